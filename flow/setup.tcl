# Timing libraries, corners and threads for every OpenROAD stage
set_thread_count $::env(THREADS)

# Slow corner for setup, fast corner for hold; the SRAM's fast view is characterized at -55 C
define_corners slow fast
foreach lib [concat $::env(LIB_SLOW) $::env(SRAM_LIBS_SLOW)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(LIB_FAST) $::env(SRAM_LIBS_FAST)] {
  read_liberty -corner fast $lib
}

set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

proc load_stage {name} {
  read_db $::results/$name.odb
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Clock wires are estimated on their own routing layers. The platform's clock value has about four times
  # the resistance of Metal4, so a tree balanced on it came out 0.3 ns faster on clk_core than on clk_ctrl
  # once routed and extracted.
  set_wire_rc -clock -layers [split [string map {- " "} $::env(CLOCK_ROUTING_LAYERS)]]
}
