source constraints/clocks_shift.sdc

# Scan shift: clock gates open through the test enable and reset pins straight to the flops. scan_en
# stays free, so that its buffer tree and the scan multiplexers are timed like any other shift input
set_case_analysis 1 [get_ports scan_mode]

source constraints/electrical.sdc
source constraints/ports_shift.sdc
source constraints/resets.sdc
