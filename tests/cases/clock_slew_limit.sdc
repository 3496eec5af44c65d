# Clock path limit of 10 ps, which no clock tree meets
set_max_transition -clock_path 0.01 [all_clocks]
