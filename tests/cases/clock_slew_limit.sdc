# expect: worst slew [0-9.]+ ns at \S+ \(limit 0\.050\)
source constraints/func.sdc
set_max_transition -clock_path 0.05 [all_clocks]
