source flow/setup.tcl
source flow/metrics.tcl
load_stage scan

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(PLACE_DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/clock_cells.tcl

# Trunk from a clock port to a point of the core with a buffer every TRUNK_SPACING, first up or down from the
# port's edge, then across. Returns the net of its last buffer.
proc build_trunk {clock x y} {
  set net [[$::block findBTerm $clock] getNet]
  set port_box [[$::block findBTerm $clock] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $::dbu}]
  set start_y [expr {[[$::block getCoreArea] yMin] / double($::dbu) + 5.0}]
  set rise [expr {$y - $start_y}]
  set length [expr {$rise + abs($x - $port_x)}]
  set stages [expr {max(1, round($length / $::env(TRUNK_SPACING)))}]
  set sinks [input_iterms $net]
  set nets [list [$net getName]]
  set driven $net
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= $rise} {
      set buffer_x $port_x
      set buffer_y [expr {$start_y + $along}]
    } else {
      set buffer_x [expr {$port_x + ($x > $port_x ? 1 : -1) * ($along - $rise)}]
      set buffer_y $y
    }
    set driven [add_buffer ${clock}_trunk_$stage $::env(TRUNK_BUFFER) $buffer_x $buffer_y $driven]
    lappend nets [$driven getName]
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $driven
  }
  puts "$clock trunk: [expr {$stages + 1}] $::env(TRUNK_BUFFER) over [format %.0f $length] um to\
    [format {%.0f %.0f} $x $y] um"
  return $nets
}

# At the tap, each clock gate takes its own branch and one buffer drives every ungated sink, so that gated
# and ungated registers start their trees at the same place and depth. Returns the roots for the tree builder.
proc split_tap {clock tap_net x y} {
  set roots {}
  set offset 0
  set free {}
  set macros {}
  foreach iterm [input_iterms $tap_net] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macros $iterm
    } elseif {[is_clock_gate $iterm]} {
      set gate [$iterm getInst]
      incr offset
      place_cell $gate [expr {$x + 4.0 * $offset}] [expr {$y + 4.0}]
      lappend roots [[[$gate findITerm GCLK] getNet] getName]
    } else {
      lappend free $iterm
    }
  }
  set free_net [add_buffer ${clock}_ungated $::env(TRUNK_BUFFER) $x [expr {$y - 4.0}] $tap_net]
  foreach iterm $free {
    $iterm disconnect
    $iterm connect $free_net
  }
  # SRAM clock pins get a branch of their own, balanced to the registers afterwards; under the ungated
  # buffer the tree builder gave them a tree of their own anyway, which reached them 1.5 ns early. The
  # branch is built here: the tree builder stops at eight sinks a net, so it drove seven SRAMs from one
  # buffer across a millimetre (0.69 ns of slew at their pins). Each SRAM gets a buffer at its clock pins,
  # and those hang in two groups, split at the median x, on buffers at the groups' centres.
  if {[llength $macros]} {
    set macro_net [add_buffer ${clock}_macros $::env(TRUNK_BUFFER) [expr {$x - 8.0}] [expr {$y - 4.0}] $tap_net]
    set pins {}
    foreach iterm $macros {
      dict lappend pins [[$iterm getInst] getName] $iterm
    }
    set places {}
    dict for {name iterms} $pins {
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $iterms {
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
      }
      lappend places [list $name [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
    }
    set places [lsort -real -index 1 $places]
    set half [expr {([llength $places] + 1) / 2}]
    set groups [list [lrange $places 0 $half-1] [lrange $places $half end]]
    if {[info exists ::env(SRAM_CLOCK_GROUPS)] && [llength $::env(SRAM_CLOCK_GROUPS)]} {
      set groups [named_groups $places $::env(SRAM_CLOCK_GROUPS)]
    }
    set group_index 0
    foreach group $groups {
      if {![llength $group]} {
        continue
      }
      set group_x [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 1}]] / [llength $group]}]
      set group_y [expr {[tcl::mathop::+ {*}[lmap place $group {lindex $place 2}]] / [llength $group]}]
      set group_net [add_buffer ${clock}_sram_group_$group_index $::env(TRUNK_BUFFER) $group_x $group_y $macro_net]
      foreach place $group {
        lassign $place name sram_x sram_y
        set sram_net [add_buffer ${clock}_sram_[incr group_index] $::env(SRAM_CLOCK_BUFFER) $sram_x $sram_y $group_net]
        foreach iterm [dict get $pins $name] {
          $iterm disconnect
          $iterm connect $sram_net
        }
      }
    }
  }
  puts "$clock tap: [llength $roots] branches, [llength $free] ungated sinks, [llength $macros] SRAM clock pins"
  return [concat [$free_net getName] $roots]
}

# SRAM groups that the settings name by the floorplan's labels, each master's instances in name order (LB0
# to LB5, H0 to H3). Every SRAM of the tap must be in exactly one group.
proc named_groups {places names} {
  set labels {}
  foreach {prefix master} [list LB $::env(LINE_BUFFER_MASTER) H $::env(HISTOGRAM_MASTER)] {
    set insts [lsort [lmap inst [$::block getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      $inst getName
    }]]
    set index 0
    foreach name $insts {
      dict set labels $prefix$index $name
      incr index
    }
  }
  set groups {}
  set taken {}
  foreach group $names {
    set members {}
    foreach label $group {
      if {![dict exists $labels $label]} {
        error "SRAM_CLOCK_GROUPS: no SRAM $label"
      }
      set name [dict get $labels $label]
      set place [lsearch -inline -index 0 -exact $places $name]
      if {$place eq "" || [dict exists $taken $name]} {
        error "SRAM_CLOCK_GROUPS: $label is not on this tap or is named twice"
      }
      dict set taken $name 1
      lappend members $place
    }
    lappend groups $members
  }
  if {[dict size $taken] != [llength $places]} {
    error "SRAM_CLOCK_GROUPS: [expr {[llength $places] - [dict size $taken]}] SRAMs of the tap are in no group"
  }
  return $groups
}

proc centroid {clock} {
  set net [[$::block findBTerm $clock] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [input_iterms $net] {
    set inst [$iterm getInst]
    set targets [list $inst]
    if {[is_clock_gate $iterm]} {
      set targets {}
      foreach load [input_iterms [[$inst findITerm GCLK] getNet]] {
        lappend targets [$load getInst]
      }
    }
    foreach target $targets {
      set box [$target getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
      incr count
    }
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# clk_core: trunk to the core centre
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]]
set core_trunk [build_trunk clk_core {*}$centre]
set core_roots [split_tap clk_core [$block findNet [lindex $core_trunk end]] {*}$centre]

# clk_ctrl: the register file lies at the south pin stretch, so its trunk ends at the centre of its registers
set ctrl_centre [centroid clk_ctrl]
set ctrl_trunk [build_trunk clk_ctrl {*}$ctrl_centre]
set ctrl_roots [split_tap clk_ctrl [$block findNet [lindex $ctrl_trunk end]] {*}$ctrl_centre]
set roots [concat $core_roots $ctrl_roots]

# Branches whose sinks lie in more than one region of CLOCK_REGIONS (name and box in die microns, the free
# rows between macro rows) get a tree per region. A buffer at the branch's root drives one buffer per region,
# placed on the region's sink nearest their centre, and the tree builder works below those. Built over the
# whole branch, its H-tree put branch points on the line-buffer rows, moved them to the nearest free row, and
# its wires crossed the rows up to four times through the corridors (clk_core skew 0.945 ns on the global
# routes of the compact derivative).
proc region_of {x y} {
  set best ""
  set nearest ""
  foreach {name left bottom right top} $::env(CLOCK_REGIONS) {
    set dx [expr {max(0.0, $left - $x, $x - $right)}]
    set dy [expr {max(0.0, $bottom - $y, $y - $top)}]
    set distance [expr {$dx + $dy}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set best $name
    }
  }
  return $best
}

proc split_regions {net_name} {
  set net [$::block findNet $net_name]
  set places [dict create]
  foreach iterm [input_iterms $net] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    dict lappend places [region_of $x $y] [list $x $y $iterm]
  }
  if {[dict size $places] < 2} {
    return [list $net_name]
  }
  set driver_box [[[$net getFirstOutput] getInst] getBBox]
  set root_net [add_buffer clock_region_root_[incr ::region_roots] $::env(CTS_ROOT_BUFFER) \
    [expr {[$driver_box xMax] / double($::dbu) + 3.0}] [expr {[$driver_box yMin] / double($::dbu)}] $net]
  set region_nets {}
  dict for {region members} $places {
    set centre_x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set spot [lindex [lsort -real -index 2 [lmap member $members {
      list {*}[lrange $member 0 1] [expr {abs([lindex $member 0] - $centre_x) + abs([lindex $member 1] - $centre_y)}]
    }]] 0]
    set region_net [add_buffer clock_region_[incr ::region_buffers] $::env(CTS_ROOT_BUFFER) \
      [lindex $spot 0] [lindex $spot 1] $root_net]
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $region_net
    }
    puts "clock regions: $net_name, [llength $members] sinks in $region on [$region_net getName]"
    lappend region_nets [$region_net getName]
  }
  return $region_nets
}

if {[info exists ::env(CLOCK_REGIONS)] && [llength $::env(CLOCK_REGIONS)]} {
  set region_roots 0
  set region_buffers 0
  set roots [concat {*}[lmap root $roots {split_regions $root}]]
}

# The trunks keep the default width. With double width and spacing, the routed database was clean, but the
# post-route stage's detailed routing twice left clk_core_trunk_3_net open (Min_Area pieces on Metal4 and
# Metal5), though none of its pins had changed; no other net was broken.

# Branches below each root. Leaves take at most eight sinks, the kit's fanout limit; the tree builder's own
# rule stays off, since repair after the tree stops with ODB-0445 otherwise.
clock_tree_synthesis -clk_nets [join $roots " "] -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -apply_ndr none

# Fanout limit on every clock net. The tree builder's clusters keep its leaves at eight, but where a gate's
# registers lie in a narrow strip, its H-tree levels are shorter than a buffer distance and the root drove
# all 32 leaf buffers (the first histogram lane). The tap of clk_core drives nine cells.
set copies 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr copies [split_clock_net $net $::env(CTS_CLUSTER_SIZE)]
  }
}
puts "clock fanout: $copies buffer copies"
detailed_placement
write_db $results/cts_built.odb

