source flow/setup.tcl
source flow/metrics.tcl
source flow/sat_engine_125/port_reference.tcl
source flow/sat_engine_125/port_buffers.tcl
source flow/sat_engine_125/hold_cells.tcl
source flow/sat_engine_125/sram_diodes.tcl

set ::clock_tree_built 1
# Each pass starts from the last one's database and extracted parasitics. The SDC waits for the parasitics
# below, so that the port budgets count from a register picked on extracted wires.
set start $::env(POST_ROUTE_START)
set pass $::env(POST_ROUTE_OUTPUT)
read_db $results/$start.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers [split [string map {- " "} $::env(CLOCK_ROUTING_LAYERS)]]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]
hold_port_nets

# Cells and connections before the edits, to find what the repair touched
remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
}

# Timing on the extracted routed database. The placement estimate comes first, so that the repair estimates
# each net it changes on its Steiner tree; with the parasitics read alone (EST-0027), it timed new nets without
# wire, and its buf_1 cells then drove 400 um to SRAM data pins at 1.16 ns.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $results/${start}_$corner.spef
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
port_reference fast
write_metrics ${pass}_initial
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/${pass}_initial_drv.txt
report_checks -path_delay min -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/${pass}_initial_hold_slow_paths.txt
check_antennas -report_file $reports/${pass}_initial_antennas.txt

# Slew, capacitance and fanout with a margin, then setup and hold at both corners
global_route -start_incremental

# SRAM inputs are judged on the extracted wires alone, ahead of any repair. Once repair has changed a net, the
# session times it on its Steiner estimate: hold repair then counted line-buffer macro 3 A_ADDR[1] as met,
# which read -0.011 ns here and -0.018 ns after routing. Each SRAM input under POST_ROUTE_SRAM_HOLD_MARGIN
# with setup room to spare gets a delay cell of its own at the pin, as after the clock tree. insert_buffer keeps
# the estimator's state; cells made in OpenDB here stopped design repair (EST-0104).
set short_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "is_memory == 1"] -filter "direction == input"] {
  if {[get_property $pin is_register_clock]} {
    continue
  }
  set slack [get_property $pin slack_min]
  set room [get_property $pin slack_max]
  if {$slack ne "" && $slack ne "INF" && $slack < $::env(POST_ROUTE_SRAM_HOLD_MARGIN) &&
      $room ne "" && $room >= $::env(SRAM_HOLD_SETUP_ROOM)} {
    lappend short_pins $pin $slack sram
  }
}

# Register inputs behind an input port are judged the same way. Hold repair had buffered the other load of a
# die-to-die port buffer and then timed the register on that net's Steiner estimate, 0.06 ns slower than the
# extracted wire, so d2d_data[15] read met in the repair and -0.028 ns on the final database.
set data_inputs [lmap port [all_inputs] {
  if {[llength [get_clocks -quiet [get_full_name $port]]]} continue
  set port
}]
set chosen [lmap {pin slack kind} $short_pins {get_full_name $pin}]
# A path object lives only until the next search, so the endpoints are read before any slack
set ends [lmap path [find_timing_paths -from $data_inputs -path_delay min -group_path_count 10000 \
                       -endpoint_path_count 1 -slack_max $::env(POST_ROUTE_SRAM_HOLD_MARGIN)] {
  get_property $path endpoint
}]
foreach pin $ends {
  if {[get_full_name $pin] in $chosen} {
    continue
  }
  set slack [get_property $pin slack_min]
  set room [get_property $pin slack_max]
  if {$room ne "" && $room >= $::env(SRAM_HOLD_SETUP_ROOM)} {
    lappend short_pins $pin $slack port
    lappend chosen [get_full_name $pin]
  }
}

# All pins are chosen first: a cell on one pin of a net has the session time the net's other pins on its
# Steiner estimate (line-buffer macro 5 A_DIN[25] then read met and was left at -0.016 ns)
# A pin already below zero takes the tree stage's longer cell. The short one adds only 0.05 to 0.07 ns at the
# fast corner, and hold repair leaves these pins alone afterwards, so line-buffer macro 0 A_DIN[9] went from
# -0.070 ns to +0.001 ns at sign-off.
set pin_delays [dict create sram 0 port 0]
foreach {pin slack kind} $short_pins {
  dict incr pin_delays $kind
  set name post_route_${kind}_hold_[dict get $pin_delays $kind]
  set cell [expr {$slack < 0 ? $::env(HOLD_DELAY_CELL) : $::env(POST_ROUTE_HOLD_CELL)}]
  insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [hold_cell_location $pin] \
    -buffer_name $name -net_name ${name}_net
  puts "post_route: [get_full_name $pin] at [format %.3f $slack] ns takes $name ($cell)"
}
puts "post_route: [dict get $pin_delays sram] SRAM inputs and [dict get $pin_delays port] registers behind input ports\
  with a delay cell of their own"

# Nets over the fanout limit of 8 only by their antenna diodes are held through design repair. Sign-off
# counts no diode as fanout, and on the routed database of 26656c1 the repair split such nets with buf_1
# cells that then drove SRAM address and data pins at up to 1.12 ns.
set held {}
foreach net [$block getNets] {
  set loads 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
      }
    }
  }
  if {$diodes && $loads > 8 && $loads - $diodes <= 8 && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "post_route: [llength $held] nets held through design repair"
port_reference slow
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
foreach net $held {
  $net setDoNotTouch 0
}
repair_timing -setup -setup_margin $::env(POST_ROUTE_SETUP_MARGIN) -skip_pin_swap
port_reference fast
report_checks -path_delay min -corner fast -from [get_ports {d2d_valid d2d_data[*]}] -group_path_count 5 \
  -endpoint_path_count 1 -sort_by_slack -format end -digits 4 > $reports/${pass}_d2d_hold.txt
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(POST_ROUTE_HOLD_MARGIN)

# Hold repair puts its delay cells next to the driver, so that a weak delay cell drives the whole wire (on the
# routed database of 26656c1, one 32 um from its driver and 299 um from its SRAM pin). Each new cell goes to
# the middle of its loads instead, beside an SRAM's pins just outside its halo.
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $before_hold [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($sum_x / $count - [$master getWidth] / 2.0)}] \
      [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
    incr moved
  }
}
puts "post_route: [expr {[llength [$block getInsts]] - [dict size $before_hold]}] hold cells, $moved moved to their loads"

# A diode at each SRAM input whose net the repair has changed (sram_diodes.tcl)
sram_input_diodes post_route

# Only new and resized cells are legalized; the rest stay where they were routed
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed, moved or were resized are routed again
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] ||
    [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $cells_before $inst_name] || [dict get $cells_before $inst_name] ne
          [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "post_route: $changed nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_$pass.rpt

proc route_details {name} {
  detailed_route -output_drc $::reports/${name}_drc.rpt -output_maze $::results/${name}_maze.log \
    -drc_report_iter_step 5 -verbose 1
}
route_details $pass

# Diodes where the routed wires break the ratio, each round with its own detailed route
for {set round 1} {$round <= $::env(POST_ROUTE_ANTENNA_ROUNDS)} {incr round} {
  set violations [check_antennas -report_file $reports/${pass}_antennas_$round.txt]
  puts "post_route: antenna round $round, $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  check_placement -verbose
  route_details ${pass}_antennas_$round
}

puts "post_route: [check_antennas -report_file $reports/${pass}_antennas.txt] nets over the ratio at the end"

filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_port_nets $::env(PORT_NET_REACH)
global_connect
write_db $results/$pass.odb
