source flow/setup.tcl
source flow/metrics.tcl
source flow/mirror.tcl
load_stage global_place

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(PLACE_DONT_USE)
estimate_parasitics -placement

# Port buffers, then slew, capacitance, fanout and long wires
buffer_ports -inputs -outputs
repair_design

detailed_placement
estimate_parasitics -placement

# Setup at the slow corner; hold waits for the clock tree
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
repair_design
detailed_placement
mirror_cells
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $results/placed.odb
write_def $results/placed.def

# Reports
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/placed_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/placed_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_drv.txt
check_setup -verbose > $reports/placed_check_setup.txt

write_metrics placed
