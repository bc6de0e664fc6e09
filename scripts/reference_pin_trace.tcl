# Reference register that at_mean_arrival picks, its arrival against the clock's mean, and the worst d2d input
# hold at the fast corner, with one or two corners loaded and the SDC read before or after the SPEF
set results $::env(TRACE_RESULTS)
set corners $::env(TRACE_CORNERS)

define_corners {*}$corners
foreach corner $corners {
  if {$corner eq "slow"} {
    set libs [concat $::env(LIB_SLOW) $::env(SRAM_LIBS_SLOW)]
  } else {
    set libs [concat $::env(LIB_FAST) $::env(SRAM_LIBS_FAST)]
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $results/final.odb
set ::clock_tree_built 1

proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::results/final_$corner.spef
  }
}
if {$::env(TRACE_ORDER) eq "sdc_first"} {
  read_sdc $::env(TRACE_SDC)
  read_parasitics
} else {
  read_parasitics
  read_sdc $::env(TRACE_SDC)
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  set arrivals [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
  foreach corner $corners {
    set arrival [expr {[dict get $arrivals $clock $corner] * 1e9}]
    set mean [mean_clock_arrival $clock $corner]
    puts [format "reference %s %s %s arrival %.4f mean %.4f off %+.4f" $clock $corner $pin $arrival $mean \
      [expr {$arrival - $mean}]]
  }
}

foreach bit {4 5 6 7} {
  set path [lindex [find_timing_paths -path_delay min -corner fast -from [get_ports d2d_data[$bit]] \
    -to [get_pins u_threshold_unit/d2d_word_threshold[$bit]_reg/D]] 0]
  puts [format "hold fast d2d_data\[%d\] -> d2d_word_threshold\[%d\]_reg %.4f" $bit $bit [get_property $path slack]]
}
set worst [lindex [find_timing_paths -path_delay min -corner fast -from [get_ports d2d_*] -sort_by_slack] 0]
puts [format "worst d2d hold fast %s -> %s %.4f" [get_full_name [get_property $worst startpoint]] \
  [get_full_name [get_property $worst endpoint]] [get_property $worst slack]]
