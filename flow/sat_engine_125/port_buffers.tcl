# Port buffers at the pins

# A port net must end at a buffer beside its pin, so that a top's driver sees one lumped gate and a short
# wire, as the timing models assume. buffer_ports leaves out a port whose loads are all buffers, and the
# timing-driven placer had put those of s_axi_araddr[4] 590 to 890 um away (108 to 135 fF on the AXI address
# nets), where a sg13g2_buf_1 driver made the model 0.13 ns optimistic.

proc port_pin_point {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_buffer_cell {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Signal ports other than the clocks, with their nets
proc signal_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [get_clocks -quiet [$bterm getName]]]} {
      continue
    }
    lappend ports $bterm $net
  }
  return $ports
}

# Each input port gets a buffer of its own where it has none, each port buffer is moved beside its pin just
# inside the core, and every port net with a cell on it is held through repair. Legalization finds the rows.
proc buffer_port_pins {buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set inserted 0
  set moved 0
  foreach {bterm net} [signal_ports] {
    set name [$bterm getName]
    set cells [$net getITerms]
    if {![llength $cells]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $cells] != 1 || ![is_buffer_cell [[lindex $cells 0] getInst]]} {
        lassign [port_pin_point $bterm] x y
        incr inserted
        insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name pin_buffer_$inserted
        set net [$bterm getNet]
        set cells [$net getITerms]
      }
    } elseif {[llength $cells] != 1 || ![is_buffer_cell [[lindex $cells 0] getInst]]} {
      error "buffer_port_pins: output $name is not driven by a buffer of its own"
    }
    set buffer [[lindex $cells 0] getInst]
    set master [$buffer getMaster]
    lassign [port_pin_point $bterm] x y
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $net setDoNotTouch 1
    incr moved
  }
  puts "buffer_port_pins: $inserted input buffers inserted, $moved port buffers placed at their pins"
}

# Ports that joined their net after placement (the scan inputs) are held too
proc hold_port_nets {} {
  set held 0
  set fixed 0
  foreach {bterm net} [signal_ports] {
    if {[$net getITermCount] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      incr held
    }
    # With PORT_BUFFERS_FIRM at 1 the legalizer leaves the input port buffers where placement put them, and
    # repair leaves their size, since a resized fixed buffer overlapped its neighbour. In the compact
    # derivative's south pin stretch, the hold cells of the global-route stage pushed the buffer of
    # s_axi_wstrb[1] from 12.9 to 64.0 um from its pin. Output buffers stay free: repair_design stops
    # (RSZ-3006) on a net with a dont_touch load, such as the last flop of a scan chain.
    if {[info exists ::env(PORT_BUFFERS_FIRM)] && $::env(PORT_BUFFERS_FIRM) && [$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_buffer_cell $inst] && [$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus FIRM
          $inst setDoNotTouch 1
          incr fixed
        }
      }
    }
  }
  puts "hold_port_nets: $held more port nets held, $fixed port buffers fixed in place"
}

# Every cell on a port net within reach (um) of its pin, and an input's only cell a buffer
proc check_port_nets {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set failed {}
  set farthest 0.0
  foreach {bterm net} [signal_ports] {
    set cells [$net getITerms]
    if {![llength $cells]} {
      continue
    }
    lassign [port_pin_point $bterm] x y
    set logic [lmap iterm $cells {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
      set iterm
    }]
    if {[$bterm getIoType] eq "INPUT" && ([llength $logic] != 1 || ![is_buffer_cell [[lindex $logic 0] getInst]])} {
      lappend failed "[$bterm getName] has [llength $logic] cells on its net, not one buffer"
    }
    foreach iterm $cells {
      lassign [port_pin_point $iterm] cell_x cell_y
      set distance [expr {(abs($cell_x - $x) + abs($cell_y - $y)) / double($dbu)}]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > $reach} {
        lappend failed [format "%s reaches %s at %.1f um" [$bterm getName] [[$iterm getInst] getName] $distance]
      }
    }
  }
  puts [format "check_port_nets: farthest cell %.1f um from its pin, reach %s um" $farthest $reach]
  if {[llength $failed]} {
    error "check_port_nets: [join $failed {; }]"
  }
}
