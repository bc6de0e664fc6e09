# Port path slack of one mode and corner; with CHECK_AGAINST, fails unless it matches that report within 1 ps
set corner $::env(CHECK_CORNER)
set results $::env(CHECK_RESULTS)
set report $::env(CHECK_REPORT)
set tolerance 0.001
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $results/final.odb
read_spef $results/final_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

proc worst {args} {
  set slacks {}
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    lappend slacks [sta::time_sta_ui [$path_end slack]]
  }
  if {![llength $slacks]} { return none }
  return [format %.6f [tcl::mathfunc::min {*}$slacks]]
}

# Worst slack of each port group
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set lines {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  foreach {check side} {setup max hold min} {
    lappend lines "inputs_to_$clock $check [worst -from $inputs -to [get_clocks $clock] -path_delay $side]"
    lappend lines "outputs_from_$clock $check [worst -from [get_clocks $clock] -to $outputs -path_delay $side]"
  }
}
lappend lines "all setup [format %.6f [worst_slack -max]]"
lappend lines "all hold [format %.6f [worst_slack -min]]"
set output [open $report w]
puts $output [join $lines \n]
close $output
puts "handoff_check: $report"
if {![info exists ::env(CHECK_AGAINST)]} { exit 0 }

# Comparison
proc read_report {file} {
  set values {}
  set input [open $file]
  foreach line [split [string trim [read $input]] \n] {
    if {[llength $line] != 3 || ([lindex $line 2] ne "none" && ![string is double -strict [lindex $line 2]])} {
      error "$file: unparsed line '$line'"
    }
    dict set values "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
  }
  close $input
  if {![dict size $values]} { error "$file: no slack" }
  return $values
}
set reference [read_report $::env(CHECK_AGAINST)]
set timed [read_report $report]
set failed 0
set largest 0.0
foreach key [lsort -unique [concat [dict keys $reference] [dict keys $timed]]] {
  set before [expr {[dict exists $reference $key] ? [dict get $reference $key] : "missing"}]
  set after [expr {[dict exists $timed $key] ? [dict get $timed $key] : "missing"}]
  set status ok
  set difference -
  if {"missing" in [list $before $after] || ("none" in [list $before $after] && $before ne $after)} {
    set status FAIL
  } elseif {$before ne "none"} {
    set difference [expr {abs($after - $before)}]
    set largest [expr {max($largest, $difference)}]
    if {$difference > $tolerance} { set status FAIL }
    set difference [format %.6f $difference]
  }
  if {$status ne "ok"} { set failed 1 }
  puts [format "%-22s %-5s %12s %12s %9s %s" {*}$key $before $after $difference $status]
}
puts [format "handoff_check: largest difference %.6f ns, tolerance %.3f ns, %s" $largest $tolerance \
  [expr {$failed ? "FAIL" : "PASS"}]]
exit $failed
