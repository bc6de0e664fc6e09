source flow/setup.tcl
source flow/metrics.tcl
source flow/sat_engine_125/port_reference.tcl
source flow/sat_engine_125/port_buffers.tcl
source flow/sat_engine_125/hold_cells.tcl
source flow/sat_engine_125/sram_diodes.tcl

set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]
set_dont_use $::env(PLACE_DONT_USE)
hold_port_nets

# Signals on Metal2 to Metal5 and pin access on Metal1; nets above the clock leaves on Metal4 and Metal5.
# The adjustments keep Metal2 clear for pin access, which speeds detailed routing most.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow stops the stage
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
port_reference fast
write_metrics global_route_initial

# Repair on the routed estimate, then the routes of the changed nets. The slew and capacitance margins
# cover the step from this estimate to extracted wires.
port_reference slow
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
port_reference fast

# Hold repair on the routes' parasitics as written to a file and read back, where HOLD_REPAIR_PARASITICS is
# spef. With the routes themselves, each hold cell reroutes the nets around it, and in the compact
# derivative's rows, filled to about 0.75, 516 endpoints had not reached their first pass after 40 minutes.
# Nets made by the repair are timed on their Steiner trees until the incremental route.
set spef_hold [expr {$::env(HOLD_REPAIR_PARASITICS) eq "spef"}]
if {$spef_hold} {
  estimate_parasitics -global_routing -spef_file $results/global_route_estimate.spef
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $results/global_route_estimate_$corner.spef
  }
  port_reference fast
  global_route -start_incremental
}

# SRAM inputs short of hold with setup room to spare get a delay cell of their own at the pin, as after the
# tree and after routing, ahead of hold repair. Hold repair had put a 0.66 ns cell for lane 3's B_DIN[21]
# into the count cone that it shares with write_data[21:31], and once routed that cone was the worst setup
# path (+0.032 ns at sign-off, with B_DIN[21] then 0.46 ns over its hold).
set short_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "is_memory == 1"] -filter "direction == input"] {
  if {[get_property $pin is_register_clock]} {
    continue
  }
  set slack [get_property $pin slack_min]
  set room [get_property $pin slack_max]
  if {$slack ne "" && $slack ne "INF" && $slack < $::env(HOLD_MARGIN) &&
      $room ne "" && $room >= $::env(SRAM_HOLD_SETUP_ROOM)} {
    lappend short_pins $pin $slack
  }
}
set sram_delays 0
foreach {pin slack} $short_pins {
  incr sram_delays
  insert_buffer -buffer_cell $::env(HOLD_DELAY_CELL) -load_pins [list $pin] -location [hold_cell_location $pin] \
    -buffer_name global_route_sram_hold_$sram_delays -net_name global_route_sram_hold_${sram_delays}_net
  puts "global_route: [get_full_name $pin] at [format %.3f $slack] ns takes global_route_sram_hold_$sram_delays"
}
puts "global_route: $sram_delays SRAM inputs with a delay cell of their own"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
if {!$spef_hold} {
  global_route -start_incremental
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# Timing repair, legalization and the new routes left nets over the limits again (in the clean-checkout run of
# 213a2fc, a buf_1 driving eight loads around a line-buffer macro at 2.3 ns), so design repair runs once more
# on the final routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

# Diodes at the SRAM inputs (sram_diodes.tcl), once the repairs have settled which net reaches each pin, and
# their routes
global_route -start_incremental
sram_input_diodes global_route
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_sram_diodes.rpt

# Antennas: diodes where the router's estimate comes near the ratio. Jumpers to a higher layer are left out,
# since detailed routing need not follow them; after the repair with jumpers, the routed database of 26656c1
# had 19 nets over the ratio (up to 880), on long wires that the estimate had passed.
repair_antennas sg13g2_antennanp -iterations 5 -diode_only -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose

estimate_parasitics -global_routing
port_reference fast
write_metrics global_route

# Fill cells before detailed routing; decap cells break M1.b beside some cells
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $results/global_route.odb

port_reference slow
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/global_route_setup_paths.txt
port_reference fast
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/global_route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_drv.txt
check_antennas -report_file $reports/global_route_antennas.txt
