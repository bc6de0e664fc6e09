# Qualification stepping: hold uncertainty and transition limit

# Hold uncertainty rises from 40 to 60 ps on every clock after engineering-sample correlation
set_clock_uncertainty -hold 0.06 [all_clocks]

# Paths between the clocks keep the 150 ps port skew on top of the new 60 ps
set_clock_uncertainty -hold 0.21 -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
set_clock_uncertainty -hold 0.21 -from [get_clocks clk_ctrl] -to [get_clocks clk_core]

# Transition limit on every net tightened from 1.5 to 1.0 ns
set_max_transition 1.0 [current_design]
