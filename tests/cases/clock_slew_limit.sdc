# expect: clock pins are over their slew limit
source constraints/func.sdc
set_max_transition -clock_path 0.05 [all_clocks]
