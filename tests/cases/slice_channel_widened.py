# the channel between tiles 3 and 4 widened by 8 um, tiles 4 to 7 moved up
dbu = block.getDbUnitsPerMicron()
for inst in block.getInsts():
    if inst.getName() in ("u_tile4", "u_tile5", "u_tile6", "u_tile7"):
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x, y + 8 * dbu)
        inst.setPlacementStatus("FIRM")
