source flow/setup.tcl
source flow/metrics.tcl
source flow/sat_engine_125/port_buffers.tcl
load_stage cts_built

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

source flow/clock_cells.tcl

# Roots of each clock's branches: the ungated buffer at its tap and the clock gates beside it
proc branch_roots {clock} {
  set ungated [$::block findInst ${clock}_ungated]
  if {$ungated eq "NULL"} {
    error "no ungated buffer at the tap of $clock"
  }
  set roots [list [[[$ungated findITerm X] getNet] getName]]
  set macros [$::block findInst ${clock}_macros]
  if {$macros ne "NULL"} {
    lappend roots [[[$macros findITerm X] getNet] getName]
  }
  # The tap buffer may share its loads with copies of itself on the same input net
  set tap [[[[$ungated findITerm A] getNet] getFirstOutput] getInst]
  foreach feed [input_iterms [[$tap findITerm A] getNet]] {
    set output [[$feed getInst] findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [input_iterms [$output getNet]] {
      if {[is_clock_gate $iterm]} {
        lappend roots [[[[$iterm getInst] findITerm GCLK] getNet] getName]
      }
    }
  }
  return $roots
}

# A branch split by region has a root of its own for each region
proc region_roots {net_name} {
  set found {}
  foreach iterm [input_iterms [$::block findNet $net_name]] {
    set inst [$iterm getInst]
    if {![string match clock_region_root_* [$inst getName]]} {
      continue
    }
    foreach region [input_iterms [[$inst findITerm X] getNet]] {
      lappend found [[[[$region getInst] findITerm X] getNet] getName]
    }
  }
  return [expr {[llength $found] ? $found : [list $net_name]}]
}

# Balance by hand at the slow corner: each root gets buffers until its sinks' mean latency is within
# BALANCE_TOLERANCE of the latest root of clk_core; then clk_ctrl's trunk gets buffers until its latest root
# matches too
# Sinks below a root, through the tree's buffers, as timing pins
proc sink_pins {net_name} {
  set pins {}
  set queue [list [$::block findNet $net_name]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [input_iterms $net] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        # Dummy loads of the tree builder drive nothing
        set below [[$inst findITerm X] getNet]
        if {$below ne "NULL"} {
          lappend queue $below
        }
      } elseif {[dict exists $::timing_pins [$iterm getId]]} {
        lappend pins [dict get $::timing_pins [$iterm getId]]
      }
    }
  }
  if {![llength $pins]} {
    error "no clock sink below $net_name"
  }
  return $pins
}

# Latest rising arrival of the clock at a sink pin, in ns
proc clock_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "* slow *(clock prop)*" [$path tag]]} {
      continue
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

proc mean_latency {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Balance buffers go ahead of a branch's root cell, beside it, so that the root keeps driving its own
# tree; after it, the last balance buffer drove the root's wires and each one added up to 0.16 ns
proc delay_root {net_name count} {
  set net [$::block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {[[$::block getCoreArea] yMin] / double($::dbu) + 3.0}]
    set loads [input_iterms $net]
    set upstream $net
  } else {
    set root [$driver getInst]
    set input [$root findITerm CLK]
    if {$input eq "NULL"} {
      set input [$root findITerm A]
    }
    set box [$root getBBox]
    set x [expr {[$box xMin] / double($::dbu) - 3.0}]
    set y [expr {[$box yMin] / double($::dbu)}]
    set loads [list $input]
    set upstream [$input getNet]
  }
  set delayed $upstream
  for {set index 0} {$index < $count} {incr index} {
    incr ::balance_count
    set delayed [add_buffer clock_balance_$::balance_count $::env(BALANCE_BUFFER) [expr {$x - 3.0 * $index}] $y $delayed]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
}

set core_roots [concat {*}[lmap root [branch_roots clk_core] {region_roots $root}]]
set ctrl_roots [concat {*}[lmap root [branch_roots clk_ctrl] {region_roots $root}]]
set roots [concat $core_roots $ctrl_roots]
set ctrl_port_net [[[$block findBTerm clk_ctrl] getNet] getName]
set timing_pins {}
foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"]]] {
  dict set timing_pins [[sta::sta_to_db_pin $pin] getId] $pin
}
set sinks {}
foreach root $roots {
  dict set sinks $root [sink_pins $root]
}
# The SRAM branch is balanced SRAM_CLOCK_LEAD ahead of the others. At 8.0 ns the read paths are the
# limit (7.0 ns clock-to-output on the histogram macros), and the SRAMs of the eastern group arrived up to
# 0.08 ns after their capture flops; the SRAM inputs have over 1.5 ns of setup to spare, and their hold
# gains the same amount.
set macro_root [[[$block findInst clk_core_macros] findITerm X] getNet]
set macro_root [expr {$macro_root eq "NULL" ? "" : [$macro_root getName]}]
set balance_count 0
set tolerance $::env(BALANCE_TOLERANCE)
# Delay of one balance buffer at the slow corner, about; each round measures again
set step 0.1
set report [open $reports/cts_balance.txt w]
set target ""
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  worst_slack -max
  set means {}
  foreach root $roots {
    dict set means $root [mean_latency [dict get $sinks $root]]
  }
  set line "round $round: [join [lmap {root mean} $means {format {%s %.3f} $root $mean}] {, }]"
  puts $line
  puts $report $line

  # The latest branch of clk_core sets the target once; clk_ctrl first takes the common part on its trunk
  set inserted 0
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[lmap root $core_roots {dict get $means $root}]]
    set ctrl_latest [tcl::mathfunc::max {*}[lmap root $ctrl_roots {dict get $means $root}]]
    set count [expr {int(round(($target - $ctrl_latest) / $step))}]
    if {$count > 0} {
      delay_root $ctrl_port_net $count
      incr inserted $count
    }
    foreach root $ctrl_roots {
      dict set means $root [expr {[dict get $means $root] + $count * $step}]
    }
  }
  foreach root $roots {
    set lag [expr {$target - [dict get $means $root]}]
    if {$root eq $macro_root} {
      set lag [expr {$lag - $::env(SRAM_CLOCK_LEAD)}]
    }
    set count [expr {int(round($lag / $step))}]
    if {$lag > $tolerance && $count > 0} {
      delay_root $root $count
      incr inserted $count
    }
  }
  if {!$inserted} {
    break
  }
}
puts $report "$balance_count balance buffers ($::env(BALANCE_BUFFER))"

# Antenna diodes on the long clock wires, beside every input more than CLOCK_DIODE_DISTANCE from its driver.
# The post-route stage otherwise puts diodes on clock nets and routes them again: clk_ctrl_trunk_1_net broke
# the ratio on Metal4 (286) once routed, which the global-route estimate had passed.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_distance [expr {$::env(CLOCK_DIODE_DISTANCE) * $dbu}]
set diodes 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  if {$driver eq "NULL"} {
    set driver_box [[lindex [$net getBTerms] 0] getBBox]
  } else {
    set driver_box [$driver getBBox]
  }
  foreach iterm [input_iterms $net] {
    set box [$iterm getBBox]
    set distance [expr {abs([$box xMin] - [$driver_box xMin]) + abs([$box yMin] - [$driver_box yMin])}]
    if {$distance <= $diode_distance || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master clock_diode_[incr diodes]]
    place_cell $diode [expr {[$box xMin] / double($dbu) - 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    [$diode findITerm A] connect $net
  }
}
puts $report "$diodes antenna diodes on the long clock wires"
close $report

detailed_placement
estimate_parasitics -placement
report_clock_latency -digits 3 > $reports/cts_latency_tree.txt
# The scan inputs got their port buffers in the scan stage. Held from here, so that the tree stage's hold
# repair puts its delay cells behind them and not on the port nets.
hold_port_nets
write_db $results/cts_tree.odb
