# the west inputs cut off, as a lost port budget would leave them
set_false_path -from [get_ports {w_in_* w_seg_in*}]
