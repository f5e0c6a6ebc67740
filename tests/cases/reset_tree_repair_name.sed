# expect: u_core_reset tree: 1 of [0-9]+ cells come from repair: load_slew90000
s/\<core_reset_root0\>/load_slew90000/g
