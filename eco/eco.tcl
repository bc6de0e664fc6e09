# ECO round on a routed database: slew and hold repair under the qualification stepping's constraints
source flow/setup.tcl
source flow/metrics.tcl

set round $::env(ECO_ROUND)
set start $::env(ECO_START)
set output $::env(ECO_OUTPUT)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set stage eco_$round

set ::clock_tree_built 1
read_db $start.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells that the flow held are freed, since design repair stops on a net whose driver is held (RSZ-3003). The
# derivative's flow holds its input port buffers in place and at their size; the base's final database holds
# no cell. Port nets stay held.
set freed 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 0
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
    incr freed
  }
}
puts "eco: round $round, $freed held cells freed"

proc cell_key {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc is_filler {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

# Instances of the base revision, the reference for the change budget
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE)/final.odb
set base_cells [dict create]
foreach inst [[[$base_db getChip] getBlock] getInsts] {
  if {![is_filler $inst]} {
    dict set base_cells [$inst getName] [cell_key $inst]
  }
}
odb::dbDatabase_destroy $base_db
set budget [expr {int(floor($::env(ECO_BUDGET_PCT) / 100.0 * [dict size $base_cells]))}]

# Changes against the base, fill aside. A cell that is resized and moved counts twice, as sign-off's
# formula goal counts it.
proc report_changes {step} {
  set added 0
  set resized 0
  set moved 0
  set present [dict create]
  foreach inst [$::block getInsts] {
    if {[is_filler $inst]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $::base_cells $name]} {
      incr added
      continue
    }
    set before [dict get $::base_cells $name]
    set after [cell_key $inst]
    if {[lindex $before 0] ne [lindex $after 0]} {
      incr resized
    }
    if {[lrange $before 1 end] ne [lrange $after 1 end]} {
      incr moved
    }
  }
  set removed 0
  foreach name [dict keys $::base_cells] {
    if {![dict exists $present $name]} {
      incr removed
    }
  }
  set changed [expr {$added + $removed + $resized + $moved}]
  puts [format "eco: round %d, %s: %d added, %d resized, %d moved, %d removed; %d of %d base instances (%.2f%%, budget %d)" \
    $::round $step $added $resized $moved $removed $changed [dict size $::base_cells] \
    [expr {100.0 * $changed / [dict size $::base_cells]}] $::budget]
  return $changed
}

proc report_timing_state {step} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  set figures {}
  foreach corner {slow fast} {
    # A path object lives only until the next search, so each is read at once
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0] slack]
    lappend figures [format "%s setup %+.3f hold %+.3f" $corner $setup $hold]
  }
  set hold_ends [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set setup_ends [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  puts "eco: round $::round, $step: [join $figures {, }] ns; $setup_ends setup and $hold_ends hold endpoints under 0;\
    slew $slew, capacitance $capacitance, fanout $fanout pins over"
  return [expr {$setup_ends + $hold_ends + $slew + $capacitance}]
}

# Port budgets count from the register nearest a clock's mean arrival. Sign-off picks it in a session of one
# corner, while the SDC picks one register for both corners here, 5.6 ps off the fast corner's mean on the
# release base. The budgets are pointed at the register that sign-off's session of the given corner picks, so
# port hold at the fast corner reads as sign-off reads it. At the other corner they are off by that register's
# distance from the mean there, which the log states.
proc nearest_register {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $rising $name $corner]} {
      set offsets [dict map {key time} [dict get $rising $name] {expr {$time - [dict get $means $key]}}]
      lappend ranked [list [expr {abs([dict get $offsets $corner])}] [sta::get_full_name $pin] $offsets]
    }
  }
  if {![llength $ranked]} {
    error "eco: no register of $clock to count port budgets from"
  }
  return [lrange [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] 1 2]
}

proc reference_pins {sdc} {
  set handle [open $sdc]
  set pins {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\] } \
           $line match kind clock pin]} {
      lappend pins [list $clock $pin $line]
    }
  }
  close $handle
  return $pins
}

# Each delay is given again with -add_delay, which moves its reference pin and keeps its value
proc point_port_budgets {corner} {
  set sdc $::reports/${::stage}_port_budgets.sdc
  write_sdc -no_timestamp $sdc
  set delays [reference_pins $sdc]
  set registers [dict create]
  foreach delay $delays {
    lassign $delay clock pin line
    if {![dict exists $registers $clock]} {
      dict set registers $clock [nearest_register $clock $corner]
    }
    set command [string map [list "\{$pin\}" "\{[lindex [dict get $registers $clock] 0]\}"] $line]
    if {![string match "* -add_delay *" $command]} {
      set command [string map {" -reference_pin " " -add_delay -reference_pin "} $command]
    }
    uplevel #0 $command
  }
  write_sdc -no_timestamp $sdc
  set pointed [reference_pins $sdc]
  if {[llength $pointed] != [llength $delays] || ![llength $delays]} {
    error "eco: [llength $delays] port delays with a reference pin before pointing them, [llength $pointed] after"
  }
  foreach delay $pointed {
    lassign $delay clock pin
    if {$pin ne [lindex [dict get $registers $clock] 0]} {
      error "eco: a port delay on $clock still counts from $pin"
    }
  }
  dict for {clock register} $registers {
    lassign $register pin offsets
    puts "eco: round $::round, port budgets of $clock count from $pin,\
      [join [lmap {key offset} $offsets {format "%s %+.1f ps" $key [expr {$offset * 1e12}]}] {, }] from the mean"
  }
}

# Clock nets are those of sig type CLOCK, those held through the repair, and any net on a clock pin
proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK" || ([info exists ::clock_nets] && [dict exists $::clock_nets [$net getName]])} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Wire paths of a net as a list of steps, for copying and comparing. A RECT step's offsets are read from the
# wire's data, since the decoder returns them only through arguments by reference.
proc wire_paths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set index [$decoder getJunctionId]
    if {$opcode == $odb::dbWireDecoder_PATH} {
      lappend steps [list path [$decoder getLayer]]
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      lappend steps [list junction [$decoder getJunctionValue] [$decoder getLayer]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lappend steps [list point $index {*}[$decoder getPoint]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend steps [list point $index {*}[$decoder getPoint_ext]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend steps [list via $index [$decoder getVia]]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend steps [list tech_via $index [$decoder getTechVia]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lappend steps [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
    } elseif {$opcode == $odb::dbWireDecoder_ITERM} {
      lappend steps [list iterm [$decoder getITerm]]
    } elseif {$opcode == $odb::dbWireDecoder_BTERM} {
      lappend steps [list bterm [$decoder getBTerm]]
    } else {
      error "eco: wire of [[$wire getNet] getName] has a step of opcode $opcode, which is not copied"
    }
  }
  return $steps
}

# Segments, vias and patches of the steps, sorted, to compare two wires whatever the order of their paths
proc wire_geometry {steps} {
  set points [dict create]
  set shapes {}
  set last {}
  foreach step $steps {
    switch [lindex $step 0] {
      path {
        set layer [[lindex $step 1] getName]
        set last {}
      }
      junction {
        set last [dict get $points [lindex $step 1]]
        set layer [[lindex $step 2] getName]
      }
      point {
        set point [lrange $step 2 end]
        if {[llength $last]} {
          lappend shapes [list $layer {*}[lsort [list $last $point]]]
        }
        set last $point
        dict set points [lindex $step 1] $point
      }
      via - tech_via {
        set via [lindex $step 2]
        lappend shapes [list [$via getName] {*}[lrange $last 0 1]]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        dict set points [lindex $step 1] $last
      }
      rect {
        lassign $last x y
        lassign [lrange $step 1 end] x1 y1 x2 y2
        lappend shapes [list $layer rect [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
  }
  return [lsort $shapes]
}

# The detailed router moves untouched nets out of the way of new pins, and in release 1.0.1's ECO it moved
# the wires of four clock leaf nets beside new hold cells and a diode. It leaves a FIXED wire as it is, so every
# clock net is marked FIXED before each detailed route and ROUTED again once the last one is done. Diode
# insertion can still tear up a clock net's wire (clknet_leaf_126_pipeline_clk beside a new diode), and the
# router then left the net without one, so a wire found missing or changed before a route is written again
# from the start of the round. After the last route a changed clock wire stops the ECO.
proc mark_clock_wires {type} {
  set restored {}
  dict for {name steps} $::clock_steps {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || ![is_clock_net $net]} {
      error "eco: clock net $name of the start is gone"
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [wire_geometry [wire_paths $wire]] ne [dict get $::clock_wires $name]} {
      if {$type ne "FIXED"} {
        error "eco: wires of clock net $name changed in the last detailed route"
      }
      if {$wire eq "NULL"} {
        set wire [odb::dbWire_create $net]
      }
      lappend restored $name
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set junctions [dict create]
    foreach step $steps {
      switch [lindex $step 0] {
        path { $encoder newPath [lindex $step 1] $type }
        junction { $encoder newPath [dict get $junctions [lindex $step 1]] $type }
        point { dict set junctions [lindex $step 1] [$encoder addPoint {*}[lrange $step 2 end]] }
        via { dict set junctions [lindex $step 1] [$encoder addVia [lindex $step 2]] }
        tech_via { dict set junctions [lindex $step 1] [$encoder addTechVia [lindex $step 2]] }
        rect { $encoder addRect {*}[lrange $step 1 end] }
        iterm { $encoder addITerm [lindex $step 1] }
        bterm { $encoder addBTerm [lindex $step 1] }
      }
    }
    $encoder end
    if {[wire_geometry [wire_paths $wire]] ne [dict get $::clock_wires $name]} {
      error "eco: wire of clock net $name changed when marked $type"
    }
  }
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [is_clock_net $net] &&
        ![dict exists $::clock_steps [$net getName]]} {
      error "eco: clock net [$net getName] has wires but none at the start of the round"
    }
  }
  puts "eco: round $::round, [dict size $::clock_steps] clock nets marked $type with the wires of the start;\
    [llength $restored] written again[expr {[llength $restored] ? ": [join $restored {, }]" : ""}]"
}

# A new cell whose pin lies under a clock wire on Metal1 or Metal2, or within 0.35 um of one, needs that wire
# for its pin access. With the clock wire FIXED the router still connected the pin there, and left shorts that
# its own count missed (four hold cells beside clock leaf nets, in the first ECO run that held them). Such
# cells go a few sites along their row before the route.
proc clock_wire_bins {} {
  set bins [dict create]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  dict for {name steps} $::clock_steps {
    $iterator begin [[$::block findNet $name] getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {[[$via getBottomLayer] getName] ni {Metal1 Metal2}} {
            continue
          }
          lassign [$shape getViaXY] x y
          set box [$via getBBox]
          set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
            [expr {$y + [$box yMax]}]]
        } elseif {[[$shape getTechLayer] getName] in {Metal1 Metal2}} {
          set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } else {
          continue
        }
        foreach bin [bins_of $rect] {
          dict lappend bins $bin $rect
        }
      }
    }
  }
  return $bins
}

proc bins_of {rect} {
  set size [expr {10 * $::dbu}]
  lassign $rect x0 y0 x1 y1
  set bins {}
  for {set x [expr {$x0 / $size}]} {$x <= $x1 / $size} {incr x} {
    for {set y [expr {$y0 / $size}]} {$y <= $y1 / $size} {incr y} {
      lappend bins $x,$y
    }
  }
  return $bins
}

proc pins_near_clock_wires {inst offset bins} {
  set margin [expr {round(0.35 * $::dbu)}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set pin [list [expr {[$box xMin] + $offset - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $offset + $margin}] [expr {[$box yMax] + $margin}]]
    lassign $pin x0 y0 x1 y1
    foreach bin [bins_of $pin] {
      if {![dict exists $bins $bin]} {
        continue
      }
      foreach rect [dict get $bins $bin] {
        lassign $rect a0 b0 a1 b1
        if {$a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1} {
          return 1
        }
      }
    }
  }
  return 0
}

# Only new and resized cells are legalized; the rest stay where they were routed
proc legalize_changed_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::cells_before $name] &&
        [dict get $::cells_before $name] eq [cell_key $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Cells by row and 10 um bin, to find a free spot along the row
proc row_bins {} {
  set size [expr {10 * $::dbu}]
  set rows [dict create]
  foreach inst [$::block getInsts] {
    if {[is_filler $inst]} {
      continue
    }
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $size}]} {$x <= [$box xMax] / $size} {incr x} {
      dict lappend rows [$box yMin],$x [list [$box xMin] [$box xMax] $inst]
    }
  }
  return $rows
}

proc spot_is_free {inst offset rows} {
  set size [expr {10 * $::dbu}]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] + $offset}]
  set x1 [expr {[$box xMax] + $offset}]
  for {set x [expr {$x0 / $size}]} {$x <= $x1 / $size} {incr x} {
    if {![dict exists $rows [$box yMin],$x]} {
      continue
    }
    foreach cell [dict get $rows [$box yMin],$x] {
      lassign $cell a0 a1 other
      if {$other ne $inst && $a0 < $x1 && $x0 < $a1} {
        return 0
      }
    }
  }
  return 1
}

proc clear_clock_wires {} {
  set bins [clock_wire_bins]
  set step [[[lindex [$::block getRows] 0] getSite] getWidth]
  set cells {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::cells_before [$inst getName]] && ![is_filler $inst]} {
      lappend cells $inst
    }
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    set rows [row_bins]
    set moved 0
    set stuck {}
    foreach inst $cells {
      if {![pins_near_clock_wires $inst 0 $bins]} {
        continue
      }
      lappend stuck [$inst getName]
      for {set sites 1} {$sites <= 40} {incr sites} {
        set offset [expr {($sites % 2 ? 1 : -1) * (($sites + 1) / 2) * $step}]
        if {[spot_is_free $inst $offset $rows] && ![pins_near_clock_wires $inst $offset $bins]} {
          lassign [$inst getLocation] x y
          $inst setLocation [expr {$x + $offset}] $y
          set rows [row_bins]
          incr moved
          break
        }
      }
    }
    puts "eco: round $::round, pass $pass: [llength $stuck] new cells with a pin at a clock wire, $moved moved\
      along their row"
    if {!$moved} {
      if {[llength $stuck]} {
        puts "eco: round $::round, no free spot along the row for [join $stuck {, }]; the check of the written\
          layout judges them"
      }
      break
    }
    legalize_changed_cells
  }
}

# An ECO's detailed route can stop on a pin of an untouched net that lost its access point (DRT-1231), or
# on a net that its checker finds open (DRT-0206). A signal net's wires go as well, and the route runs
# again. The ECO stops on a clock net instead, because its wires are frozen, and a trunk routed afresh moved
# clk_core skew from 0.429 to 0.514 ns in one run.
# The checker names its nets on standard output alone, so they are read from the session's log.
proc route_details {name} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set log $::reports/${name}_$attempt.log
    set session_start [file size $::env(ECO_LOG)]
    set command [list detailed_route -output_drc $::reports/${name}_drc.rpt -output_maze $::results/${name}_maze.log \
      -drc_report_iter_step 5 -verbose 1]
    set nets {}
    if {![catch {tee -file $log $command} message]} {
      # Markers left at the end (shorts over a line-buffer macro, in one run) send their signal nets
      # round again, in another order
      set handle [open $::reports/${name}_drc.rpt]
      set text [read $handle]
      close $handle
      foreach net_name [lsort -unique [regexp -all -inline {net:\S+} $text]] {
        set net [$::block findNet [string range $net_name 4 end]]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {[is_clock_net $net]} {
          puts "eco: $name, clock net [$net getName] has router markers and keeps its wires"
          continue
        }
        lappend nets $net
      }
      set markers [regexp -all {violation type} $text]
      puts "eco: $name, $markers router markers after attempt $attempt"
      if {!$markers || ![llength $nets] || $attempt == 3} {
        return
      }
      set message "$markers markers"
    } elseif {[string match *DRT-1231* $message]} {
      set handle [open $log]
      set text [read $handle]
      close $handle
      foreach {match pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set slash [string last / $pin_name]
        set inst [$::block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
          lappend nets [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
        }
      }
    } elseif {[string match *DRT-0206* $message]} {
      set handle [open $::env(ECO_LOG)]
      seek $handle $session_start
      set text [read $handle]
      close $handle
      foreach {match net_name} [regexp -all -inline {checkConnectivity break, net (\S+)} $text] {
        lappend nets [$::block findNet $net_name]
      }
    }
    if {![llength $nets]} {
      error $message
    }
    foreach net $nets {
      if {$net ne "NULL" && [is_clock_net $net]} {
        error "eco: $name stopped on clock net [$net getName] ($message); a clock net is never routed again"
      }
    }
    foreach net $nets {
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        puts "eco: $message on [$net getName] ([$net getSigType]), its wires destroyed"
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "detailed route $name still stops after three attempts"
}

proc write_layout {} {
  write_db $::results/$::output.odb
  write_def $::results/$::output.def
  write_verilog -remove_cells [concat $::env(FILL_CELLS) sg13g2_antennanp] $::results/$::output.v
}

# Nets of a DEF with a wire path of a single point and nothing else
proc broken_nets {def} {
  set handle [open $def]
  set nets {}
  set net ""
  set in_nets 0
  while {[gets $handle line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line match name]} {
      set net $name
    } elseif {[regexp {^\s*(\+ ROUTED|NEW) \S+( TAPER)? \( -?[0-9]+ -?[0-9]+( -?[0-9]+)? \)\s*;?\s*$} $line]} {
      lappend nets $net
    }
  }
  close $handle
  return [lsort -unique $nets]
}

# Clock wires of the start, against which every route of the round is checked
set clock_steps [dict create]
set clock_wires [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [is_clock_net $net]} {
    dict set clock_steps [$net getName] [wire_paths [$net getWire]]
    dict set clock_wires [$net getName] [wire_geometry [dict get $clock_steps [$net getName]]]
  }
}

# Fill goes ahead of the parasitics: removing cells after them leaves the estimator inconsistent (EST-0104)
remove_fillers

# Timing on the start's extracted parasitics. The placement estimate comes first so that nets the repair
# makes or changes are timed on their Steiner trees rather than without wire (EST-0027).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner ${start}_$corner.spef
}

# The SDC follows the parasitics, as in sign-off. Read before them, its port budgets counted from a register
# picked on clock arrivals without wire delay, 26 ps late at the fast corner on the extracted wires, and
# every port hold read 25 ps better than sign-off's.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
point_port_budgets fast
write_metrics ${stage}_initial
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/${stage}_initial_drv.txt
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 50 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/${stage}_initial_hold_${corner}.txt
}
report_changes start
set misses [report_timing_state start]

if {$misses} {
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_key $inst]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
  }

  # The clock tree is frozen. Its nets and their drivers are held through the repair, and the masters of
  # every clocked cell go out of use, so that no register is resized and moves its clock pin off a wire that
  # is not routed again.
  set clock_nets [dict create]
  set clock_drivers {}
  set clocked_masters [dict create]
  foreach net [$block getNets] {
    set clocked [expr {[$net getSigType] eq "CLOCK"}]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clocked 1
        dict set clocked_masters [[[$iterm getInst] getMaster] getName] 1
      }
    }
    if {$clocked} {
      dict set clock_nets [$net getName] 1
      $net setDoNotTouch 1
    }
  }
  set_dont_use [dict keys $clocked_masters]

  # Clock gates are held by their masters alone: a gate held whole stops design repair on its enable's
  # net (RSZ-3006)
  dict for {name value} $clock_nets {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![dict exists $clocked_masters [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        lappend clock_drivers $inst
      }
    }
  }
  puts "eco: [dict size $clock_nets] clock nets and [llength $clock_drivers] drivers held;\
    [join [dict keys $clocked_masters]] out of use"

  global_route -start_incremental

  # Slew and capacitance first. Nets over the fanout limit only by their antenna diodes are held, as in the
  # post-route stage: sign-off counts no diode as fanout.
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
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  foreach net $held {
    $net setDoNotTouch 0
  }

  # Design repair passes over a few nets that its own estimate finds within the limit, while the extracted
  # wire (around a line-buffer macro, say) stays over it. Each gets a buffer beside its driver.
  report_check_types -max_slew -violators -digits 3 > $reports/${stage}_design_repair_drv.txt
  set handle [open $reports/${stage}_design_repair_drv.txt]
  set slow_nets [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match pin_name]} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
      if {$net ne "" && ![dict exists $clock_nets [get_full_name $net]]} {
        dict set slow_nets [get_full_name $net] 1
      }
    }
  }
  close $handle
  foreach net_name [dict keys $slow_nets] {
    set net [get_nets $net_name]
    set driver [sta::sta_to_db_pin [lindex [get_pins -of_objects $net -filter "direction == output"] 0]]
    if {$driver eq "NULL"} {
      continue
    }
    set box [$driver getBBox]
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net $net \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
      -buffer_name slew_eco${round}_ -net_name slew_eco${round}_net
  }
  puts "eco: round $round, [dict size $slow_nets] nets over the slew limit after design repair buffered at their drivers"

  # The list of capacitance violators leaves out an SRAM output over its 64 fF limit that the verbose report
  # of the worst pin shows (line-buffer macro 4 A_DOUT[23] at 64.57 fF in the base), so the worst pin is
  # buffered at its driver until it passes
  set buffered [dict create]
  while {1} {
    tee -quiet -variable report {report_check_types -max_capacitance -verbose -digits 4}
    if {![regexp {Pin (\S+) [^\n]*\n.*?Slack\s+-[0-9.]+ \(VIOLATED\)} $report match pin_name]} {
      break
    }
    set net [get_nets -of_objects [get_pins $pin_name]]
    if {[dict exists $buffered $pin_name] || [dict exists $clock_nets [get_full_name $net]]} {
      puts "eco: round $round, $pin_name stays over its capacitance limit"
      break
    }
    dict set buffered $pin_name 1
    set box [[sta::sta_to_db_pin [get_pins $pin_name]] getBBox]
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net $net \
      -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
      -buffer_name load_eco${round}_ -net_name load_eco${round}_net
  }
  puts "eco: round $round, [dict size $buffered] nets over the capacitance limit buffered at their drivers"
  report_changes "design repair"
  report_timing_state "design repair"

  # Setup is repaired only where the start misses it, since every fix counts against the budget
  if {[get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] slack] < 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
    report_changes "setup repair"
    report_timing_state "setup repair"
  }

  # Hold: most new misses are the 20 ps step of the uncertainty, so each failing endpoint first gets a cell
  # of its own, right at its pin, on a branch that delays no other load. The cell grows from buf_1 (about
  # 60 ps at the fast corner, half the area of the smallest delay cell) through the delay cells while the
  # endpoint still fails hold, and shrinks again, or goes, where it costs setup.
  set ladder $::env(ECO_HOLD_CELLS)
  set hold_count 0
  set branch [dict create]
  set setup_bound [dict create]
  for {set pass 1} {$pass <= $::env(ECO_HOLD_PASSES)} {incr pass} {
    set grown 0
    set inserted 0
    set failing [lmap path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
                              -endpoint_path_count 1] {get_full_name [get_property $path endpoint]}]
    foreach pin_name [lsort -unique $failing] {
      if {[dict exists $setup_bound $pin_name]} {
        continue
      }
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [dict exists $clock_nets [[$iterm getNet] getName]]} {
        continue
      }
      if {[dict exists $branch $pin_name]} {
        set cell [$block findInst [dict get $branch $pin_name]]
        set rung [lsearch $ladder [[$cell getMaster] getName]]
        if {$rung + 1 < [llength $ladder]} {
          $cell swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$rung + 1}]]]
          incr grown
        }
        continue
      }
      set box [$iterm getBBox]
      # insert_buffer appends a number to the names given
      set name hold_eco${round}_[incr hold_count]_
      set cell [insert_buffer -buffer_cell [lindex $ladder 0] -load_pins $pin \
        -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
        -buffer_name $name -net_name ${name}net]
      dict set branch $pin_name [get_full_name $cell]
      incr inserted
    }

    # Setup at the slow corner keeps the last word
    set shrunk 0
    dict for {pin_name name} $branch {
      set pin [get_pins $pin_name]
      if {[get_property $pin slack_max] >= $setup_margin} {
        continue
      }
      set cell [$block findInst $name]
      set rung [lsearch $ladder [[$cell getMaster] getName]]
      dict set setup_bound $pin_name 1
      incr shrunk
      if {$rung > 0} {
        $cell swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$rung - 1}]]]
        continue
      }
      set input [[$cell findITerm A] getNet]
      set iterm [sta::sta_to_db_pin $pin]
      set branch_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $input
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $branch_net
      dict unset branch $pin_name
    }
    puts "eco: round $round, hold pass $pass: $inserted cells inserted, $grown grown, $shrunk shrunk or removed for setup"
    if {!$inserted && !$grown} {
      break
    }
  }
  report_changes "hold cells at the endpoints"
  report_timing_state "hold cells at the endpoints"

  # What the endpoint cells could not mend, for lack of setup room or on ports, goes to hold repair, which
  # weighs setup along the whole path
  set before_repair [dict create]
  foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] 1
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

  # Hold repair puts its cells beside the driver, where a weak cell drives the whole wire; each goes to the
  # middle of its loads instead, as in the post-route stage
  foreach inst [$block getInsts] {
    if {[dict exists $before_repair [$inst getName]]} {
      continue
    }
    set output_pin [$inst findITerm X]
    if {$output_pin eq "NULL" || [$output_pin getNet] eq "NULL"} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[$output_pin getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + [$box xCenter]}]
        set sum_y [expr {$sum_y + [$box yCenter]}]
        incr count
      }
    }
    if {$count} {
      set master [$inst getMaster]
      $inst setLocation [expr {round($sum_x / $count - [$master getWidth] / 2.0)}] \
        [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
    }
  }
  report_changes "hold repair"
  report_timing_state "hold repair"

  foreach name [dict keys $clock_nets] {
    [$block findNet $name] setDoNotTouch 0
  }
  foreach inst $clock_drivers {
    $inst setDoNotTouch 0
  }

  legalize_changed_cells
  clear_clock_wires
  check_placement -verbose
  report_changes legalization

  # Wires of every net whose pins changed or moved are routed again; clock nets keep theirs
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $pins_before $name] ||
      [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {![dict exists $cells_before $inst_name] ||
            [dict get $cells_before $inst_name] ne [cell_key [$iterm getInst]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched && [dict exists $clock_nets $name]} {
      puts "eco: clock net $name touched by the repair keeps its wires"
      continue
    }
    if {$touched} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: round $round, $rerouted nets to route again"
  global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

  mark_clock_wires FIXED
  route_details ${stage}_route

  # Diodes where the new wires break the ratio, each round with its own detailed route
  for {set antenna_round 1} {$antenna_round <= $::env(ECO_ANTENNA_ROUNDS)} {incr antenna_round} {
    set violations [check_antennas -report_file $reports/${stage}_antennas_$antenna_round.txt]
    puts "eco: round $round, antenna round $antenna_round, $violations nets over the ratio"
    if {$violations == 0} {
      break
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    check_placement -verbose
    mark_clock_wires FIXED
    route_details ${stage}_antennas_$antenna_round
  }
  puts "eco: round $round, [check_antennas -report_file $reports/${stage}_antennas.txt] nets over the ratio at the end"

  # The router can write a net that it tore up and routed again back without one of its segments, while its
  # own check passes: clk_core_trunk_3_net lost a Metal4 segment between two vias in the base's post-route
  # stage and again in this script's second round. A last detailed route reads every net back from the
  # database, stops on such a net (DRT-0206) and routes it afresh.
  mark_clock_wires FIXED
  route_details ${stage}_check
  mark_clock_wires ROUTED
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Signal nets with pins on two or more cells and no wire at all
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "eco: net [$net getName] has no wires"
    incr unrouted
  }
}
puts "eco: round $round, $unrouted signal nets without wires"

global_connect
write_layout

# The router can write a net that it tore up and routed again back to the database without some of its
# segments, while its own check passes in the same session: clk_core_trunk_3_net came out of the base's
# post-route stage, and out of this script's second round, with wire paths of a single point where a Metal4
# or Metal5 segment had been. A signal net found so is routed afresh, which came out whole every time. A
# clock net stops the ECO, as in the detailed route above.
for {set mend 1} {1} {incr mend} {
  set broken [broken_nets $results/$output.def]
  puts "eco: round $round, [llength $broken] nets written with a broken wire"
  if {![llength $broken]} {
    break
  }
  if {$mend > 3} {
    error "eco: [join $broken] still written with broken wires"
  }
  set nets {}
  foreach name $broken {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: net $name of $output.def is not in the database"
    }
    if {[is_clock_net $net]} {
      error "eco: clock net $name written with a broken wire; a clock net is never routed again"
    }
    lappend nets $net
  }
  foreach net $nets {
    puts "eco: round $round, [$net getName] written with a broken wire, routed afresh"
    odb::dbWire_destroy [$net getWire]
  }
  mark_clock_wires FIXED
  route_details ${stage}_mend_$mend
  mark_clock_wires ROUTED
  puts "eco: round $round, [check_antennas -report_file $reports/${stage}_mend_antennas.txt] nets over the antenna ratio"
  write_layout
}

# The layout as written is checked once more, in a session of its own: in the ECO's session the router's
# checker left out shorts with clock wires that sign-off then found (two on Metal2 in the ECO revision of
# eeb8b6e), and a fresh read of the written database shows them. The signal nets of a violation on a clock net
# are routed afresh around the held clock wires, up to three times; a violation that stays, or one between
# clock nets alone, stops the ECO. The other violations are counted here and judged at sign-off.
# A pin of a cell within a micron of a marker box (dbu), with the cell moved by offset along its row
proc pin_at_box {inst offset box} {
  set margin $::dbu
  lassign $box x0 y0 x1 y1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] + $offset - $margin < $x1 && $x0 < [$pin xMax] + $offset + $margin &&
        [$pin yMin] - $margin < $y1 && $y0 < [$pin yMax] + $margin} {
      return 1
    }
  }
  return 0
}

proc check_written_layout {report} {
  set script $::results/${::stage}_check_drc.tcl
  set handle [open $script w]
  puts $handle "read_db $::results/$::output.odb"
  puts $handle "drt::check_drc -output_file $report"
  close $handle
  exec [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) -exit $script \
    > $::reports/${::stage}_check_drc.log 2>@1
  file delete $script
}
for {set mend 1} {1} {incr mend} {
  check_written_layout $reports/${stage}_drc.rpt
  set handle [open $reports/${stage}_drc.rpt]
  set violations 0
  set on_clock {}
  set partners [dict create]
  set marks {}
  set clocks {}
  set signals {}
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line match x0 y0 x1 y1] &&
        [llength $clocks]} {
      set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
      foreach net $signals {
        lappend marks $net $box
      }
    }
    if {[regexp {^\s*srcs:(.*)$} $line match sources]} {
      set clocks {}
      set signals {}
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net eq "NULL"} {
          continue
        }
        if {[is_clock_net $net]} {
          lappend clocks [$net getName]
        } else {
          lappend signals $net
        }
      }
      if {[llength $clocks]} {
        lappend on_clock {*}$clocks
        foreach net $signals {
          dict set partners [$net getName] $net
        }
      }
    }
  }
  close $handle
  if {![llength $on_clock]} {
    break
  }
  if {$mend > 3 || ![dict size $partners]} {
    error "eco: violations in the written layout on clock nets [join [lsort -unique $on_clock] {, }]"
  }
  # A cell that the ECO added with a pin at the marker goes along its row to a free spot clear of it and of
  # the clock wires, as clear_clock_wires does. In the ECO revision of 05645b3 the pin A of a new hold cell
  # and of a new slew buffer lay under a clock leaf's Metal2, and routing their nets again gave the same
  # short each time.
  remove_fillers
  set rows [row_bins]
  set bins [clock_wire_bins]
  set step [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach {net box} $marks {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $base_cells [$inst getName]] || ![pin_at_box $inst 0 $box]} {
        continue
      }
      # A spot clear of every clock wire first, else one clear of the marker; clear_clock_wires found
      # none within 40 sites for these cells
      set target ""
      foreach clear {1 0} {
        for {set sites 1} {$sites <= 200 && $target eq ""} {incr sites} {
          set offset [expr {($sites % 2 ? 1 : -1) * (($sites + 1) / 2) * $step}]
          if {[spot_is_free $inst $offset $rows] && ![pin_at_box $inst $offset $box] &&
              !($clear && [pins_near_clock_wires $inst $offset $bins])} {
            set target $offset
          }
        }
        if {$target ne ""} {
          break
        }
      }
      if {$target eq ""} {
        continue
      }
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $target}] $y
      set rows [row_bins]
      puts "eco: round $round, [$inst getName] moved [expr {$target / double($dbu)}] um off a clock short"
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && [$other getSigType] ni {POWER GROUND} && ![is_clock_net $other_net]} {
          dict set partners [$other_net getName] $other_net
        }
      }
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  dict for {name net} $partners {
    puts "eco: round $round, $name in a violation with a clock net, routed afresh"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  mark_clock_wires FIXED
  route_details ${stage}_clock_mend_$mend
  mark_clock_wires ROUTED
  puts "eco: round $round, [check_antennas -report_file $reports/${stage}_clock_mend_antennas.txt] nets over the antenna ratio"
  write_layout
}
puts "eco: round $round, $violations violations in the written layout, none on a clock net"

# Extracted parasitics, capacitance scaled up 12% at the slow corner and down 12% at the fast one as in the
# base's final step
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$output.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  set handle [open $results/$output.spef]
  set text [read $handle]
  close $handle
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    error "$output.spef has no *C_UNIT 1 PF line to scale"
  }
  set handle [open $results/${output}_$corner.spef w]
  puts -nonewline $handle $text
  close $handle
  read_spef -corner $corner $results/${output}_$corner.spef
}
point_port_budgets fast
write_metrics ${stage}_final
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/${stage}_final_drv.txt
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 50 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/${stage}_final_hold_${corner}.txt
}
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/${stage}_final_setup_slow.txt
report_checks -path_delay min -corner fast -from [get_ports d2d_*] -group_path_count 5 -endpoint_path_count 1 \
  -sort_by_slack -format end -digits 4 > $reports/${stage}_final_d2d_hold_fast.txt
report_timing_state extracted
set changed [report_changes extracted]
if {$changed > $budget} {
  error "$changed changed instances exceed the budget of $budget"
}
