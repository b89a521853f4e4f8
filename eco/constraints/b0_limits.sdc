# revised aging guidance: hold uncertainty and data-net transition
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 110 [current_design]
