# Starting figures of the ECO on the base revision's final database: setup WNS at the slow corner, pins over
# the qualification stepping's 1.0 ns transition, and hold endpoints under 20 ps at each corner, from the
# base's own constraints and extracted parasitics. One corner per session (make eco-start-figures). It stops
# when a macro has no Liberty view, as it did with the SRAM views left out of LIBS.
set results $::env(RESULTS)
set corner $::env(CORNER)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $results/final.odb
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock] && [get_lib_cells -quiet */$master] eq ""} {
    error "no Liberty view of $master at the $corner corner"
  }
}
read_spef $results/final_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Hold endpoints under 20 ps
set near 0
set violated 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  if {$slack < 0.020} {
    incr near
  }
  if {$slack < 0.0} {
    incr violated
  }
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Transition against 1.0 ns, on every pin the base's limit covers
set_max_transition 1.0 [current_design]
set over 0
set worst 0.0
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew ne "INF" && $slew > 1.0} {
    incr over
    set worst [expr {max($worst, $slew)}]
  }
}
puts [format "eco_start %s: setup WNS %+.3f ns, hold WNS %+.3f ns, hold endpoints under 0.020 ns %d (under 0 %d), pins over 1.0 ns %d (worst %.3f ns)" \
  $corner $setup $hold $near $violated $over $worst]
