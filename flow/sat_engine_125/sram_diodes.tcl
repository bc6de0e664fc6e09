# Antenna diodes at the SRAM inputs. Behind each input pin the macro has wire of its own (A_ADDR[5] of the
# line-buffer macro: 13.9 um2 of Metal2 on a 0.20 um2 gate, a ratio of 70 against the technology LEF's
# cumulative limit of 200), which check_antennas and repair_antennas do not add to the top's wire, so a net
# that they pass can break the rule in the GDS. Each SRAM input whose net has no diode near the pin gets an
# sg13g2_antennanp just outside the macro's halo, in front of the pin, where legalization takes it to the
# nearest free site. A diode joins the net on Metal1, so it guards every layer from the one that joins it to
# the pin. Left out: pins held by a tie cell, whose output diffusion (0.39 um2 on Metal1) already guards the
# net from Metal1 up, and the clock pins, whose nets come from the clock tree's buffers. The GDS check
# (scripts/check_gds_antenna.py) judges every net as routed.
# Returns the number of diodes added; the caller legalizes and routes them.
proc sram_input_diodes {tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "sram_input_diodes: no sg13g2_antennanp in the libraries"
  }
  # The place is SRAM_DIODE_REACH (um) beyond the macro's edge at the pin, and a diode of the net already
  # within SRAM_DIODE_NEAR (um) of the pin serves it
  set reach [expr {round(($::env(MACRO_HALO) + $::env(SRAM_DIODE_REACH)) * $dbu)}]
  set near [expr {round($::env(SRAM_DIODE_NEAR) * $dbu)}]
  set width [$master getWidth]
  set height [$master getHeight]
  set added 0
  set served 0
  set tied 0
  set clocks 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      if {[$mterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK" || [$net getSigType] eq "CLOCK" || [$iterm isClocked]} {
        incr clocks
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[[$other getInst] getMaster] getName]
        }
      }
      if {[string match sg13g2_tie* $driver]} {
        incr tied
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set have 0
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} {
          continue
        }
        set diode [[$other getInst] getBBox]
        set dx [expr {abs(([$diode xMin] + [$diode xMax]) / 2 - $x)}]
        set dy [expr {abs(([$diode yMin] + [$diode yMax]) / 2 - $y)}]
        if {$dx + $dy <= $near} {
          set have 1
        }
      }
      if {$have} {
        incr served
        continue
      }
      # In front of the pin, beyond the nearest macro edge
      set edges [list \
        [expr {$x - [$macro xMin]}] [list [expr {[$macro xMin] - $reach - $width}] [expr {$y - $height / 2}]] \
        [expr {[$macro xMax] - $x}] [list [expr {[$macro xMax] + $reach}] [expr {$y - $height / 2}]] \
        [expr {$y - [$macro yMin]}] [list [expr {$x - $width / 2}] [expr {[$macro yMin] - $reach - $height}]] \
        [expr {[$macro yMax] - $y}] [list [expr {$x - $width / 2}] [expr {[$macro yMax] + $reach}]]]
      set place [lindex [lsort -integer -index 0 [lmap {distance place} $edges {list $distance $place}]] 0 1]
      set name sram_diode_${tag}_$added
      while {[$block findInst $name] ne "NULL"} {
        set name ${name}_
      }
      set diode [odb::dbInst_create $block $master $name]
      $diode setLocation {*}$place
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr added
    }
  }
  puts "sram_input_diodes: $added diodes added at SRAM inputs ($served served already, $tied tied pins and\
    $clocks clock pins left out)"
  return $added
}
