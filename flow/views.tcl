# One corner per session: with several loaded, the fast view takes the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
set results $::env(VIEW_RESULTS)
set views $results/views
file mkdir $views
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $results/final.odb
read_spef $results/final_$corner.spef

# The model's arcs start at the port, so the constraints are read without their driving cell, which the
# top would otherwise count twice (set_drive does not replace a driving cell in the timer)
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(VIEW_NAME)_$corner $views/$::env(VIEW_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(VIEW_NAME).lef
}
