# every RVT inverter, buffer and two-input NAND of a netlist copy swapped to SLVT
s/^\( *\(INV\|BUF\|NAND2\)x[0-9a-z]*_ASAP7_75t_\)R /\1SL /
