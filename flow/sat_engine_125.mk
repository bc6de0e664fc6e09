# Flow settings of sat_engine_125, the 125 MHz grade; stages and scripts are the base's
DESIGN ?= sat_engine
DESIGN_JSON ?= design_125.json
RESULTS ?= build/sat_engine_125
CLOCK_PERIOD_PS ?= 8000
# The grade keeps flow/mirror.tcl's own outcome at the clock tree stage
PINNED_ORIENT ?=

# Synthesis: ABC maps for delay against the clock period, less an allowance for what it cannot see. The flops'
# clock to output and setup and the clock uncertainty take about 1.0 ns at the slow corner, and placement's wires
# and buffers about as much again on the longest paths.
SYNTH_PATH_ALLOWANCE_PS ?= 2000
ABC_DELAY_TARGET_PS ?= $(shell expr $(CLOCK_PERIOD_PS) - $(SYNTH_PATH_ALLOWANCE_PS))
ABC_DELAY_SCRIPT ?= flow/abc_delay.script

# Floorplan: the grade keeps release 1.0's outline. Mapped for delay, its scan netlist is about 2,000 um2
# larger than the base's, and 16% of growth gives the frozen outline, which check_floorplan.py holds to
# FROZEN_OUTLINE. 17% gave a die one row higher.
AREA_GROWTH ?= 0.16

# Constraints: the grade's clocks and electrical limits, the base's port budgets and reset bounds
FLOW_SDC ?= constraints/sat_engine_125/flow.sdc
SDC_FILES ?= $(wildcard constraints/sat_engine_125/*.sdc) constraints/ports_func.sdc constraints/ports_shift.sdc \
  constraints/resets.sdc
CHECK_SDC_FILES ?= $(FLOW_SDC) constraints/sat_engine_125/func.sdc constraints/sat_engine_125/shift.sdc

# Layout pictures stay in the build folder, so the base's pictures in runs/ are never touched
IMAGES ?= $(RESULTS)

# Hand-off views under the grade's name, from its own mode SDC files
VIEW_NAME ?= sat_engine_125
VIEW_FUNC_SDC ?= constraints/sat_engine_125/func.sdc

include flow/flow.mk

# Synthesis inputs with the delay script and its target
FLOW_VARIABLES += ABC_DELAY_TARGET_PS ABC_DELAY_SCRIPT

$(RESULTS)/synth.inputs: flow-force
	@mkdir -p $(RESULTS)/reports $(RESULTS)/logs
	@$(STAMP) $@ flow/synth.tcl flow/abc.script $(ABC_DELAY_SCRIPT) flow/buffer_map.v flow/cell_report.py $(RTL_FILES) \
	  $(LIB_SLOW) $(SRAM_LIBS_SLOW) --var WINDOW_DEPTH=$(WINDOW_DEPTH) --var CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  --var "DONT_USE_CELLS=$(DONT_USE_CELLS)" --var "RTL_FILES=$(RTL_FILES)" --var ABC_LOAD_PF=$(ABC_LOAD_PF) \
	  --var ABC_DELAY_TARGET_PS=$(ABC_DELAY_TARGET_PS)

# Equivalence of the grade's histogram with the base's, by induction in Yosys. An unproven point fails it.
GOLD_HISTOGRAM ?= rtl/histogram.sv
GATE_HISTOGRAM ?= $(filter %/histogram.sv,$(RTL_FILES))
.PHONY: histogram-equivalence
histogram-equivalence:
	@mkdir -p $(RESULTS)/reports $(RESULTS)/logs
	$(call run,histogram_equivalence,env GOLD_HISTOGRAM=$(GOLD_HISTOGRAM) GATE_HISTOGRAM=$(GATE_HISTOGRAM) \
	  REPORT=$(RESULTS)/reports/histogram_equivalence.txt $(YOSYS) -c flow/histogram_equivalence.tcl)
	@tail -3 $(RESULTS)/reports/histogram_equivalence.txt

# Sign-off of the grade with the project's own checks, on this build folder
GRADE_CONFIG ?= signoff/sat_engine_125.toml
.PHONY: signoff-125
signoff-125: override SIGNOFF_ARGS += -D build=$(RESULTS)
signoff-125: $(RESULTS)/views/views.done
	$(call revision_signoff,$(GRADE_CONFIG),$(RESULTS),build/signoff/sat_engine_125,$(VIEW_FUNC_SDC),$(SIGNOFF_JOBS))

# Every port net ends at a buffer beside its pin, so the models' input checks need no fit to the SDC's
# driving cell. They are tables over the transition at the pin (ns) instead, so that they hold for any
# driving cell, and their correlation is timed with sg13g2_buf_1 and sg13g2_buf_16 as well.
VIEW_DRIVER_FIT ?= 0
VIEW_CHECK_SLEWS ?= 0.01 0.03 0.06 0.12 0.3 0.6
export VIEW_DRIVER_FIT VIEW_CHECK_SLEWS
CORRELATION_DRIVERS ?= sg13g2_buf_1 sg13g2_buf_16
FLOW_VARIABLES += CORRELATION_DRIVERS

# Grade-own scripts of placement, scan, clock balance, global routing and post-route repair. These rules
# replace the base's recipes for those stages, so make warns that it overrides them; every other stage runs
# the base's scripts.
# Placement: the SRAM capture flops are put in front of their DOUT pins ahead of legalization, and every port
# buffer beside its pin. A port net may reach PORT_NET_REACH (um) from its pin.
PORT_NET_REACH ?= 50
PORT_BUFFERS_FIRM ?= 0
FLOW_VARIABLES += PORT_NET_REACH PORT_BUFFERS_FIRM

$(RESULTS)/placed.inputs: $(RESULTS)/global_place.odb flow-force
	@$(STAMP) $@ $(RESULTS)/global_place.odb flow/setup.tcl flow/metrics.tcl flow/sat_engine_125/place.tcl flow/mirror.tcl \
	  flow/sat_engine_125/port_buffers.tcl flow/layout_image.py $(SDC_FILES) $(KIT_VIEWS) --var SETUP_MARGIN=$(SETUP_MARGIN) \
	  --var FLOW_SDC=$(FLOW_SDC) --var "PLACE_DONT_USE=$(PLACE_DONT_USE)" --var MACRO_HALO=$(MACRO_HALO) \
	  --var PORT_BUFFER=$(PORT_BUFFER) --var PORT_NET_REACH=$(PORT_NET_REACH)

$(RESULTS)/placed.odb: $(RESULTS)/placed.inputs
	$(call run,place,$(OPENROAD_TCL) flow/sat_engine_125/place.tcl)
	$(call run,layout_image,$(PYTHON_EXE) flow/layout_image.py $(RESULTS)/placed.def $(IMAGES)/placed.png)

# Scan: the reset trees leave d2d_ready's port buffer on the synchronized reset itself
$(RESULTS)/scan.inputs: $(RESULTS)/placed.odb flow-force
	@$(STAMP) $@ $(RESULTS)/placed.odb flow/setup.tcl flow/metrics.tcl flow/scan_stitch.py \
	  flow/sat_engine_125/fanout_trees.py flow/scan.tcl $(SDC_FILES) $(KIT_VIEWS) \
	  --var SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH) --var PORT_BUFFER=$(PORT_BUFFER) --var TREE_MIN_SINKS=$(TREE_MIN_SINKS) \
	  --var FLOW_SDC=$(FLOW_SDC) --var "PLACE_DONT_USE=$(PLACE_DONT_USE)"

$(RESULTS)/scan.odb: $(RESULTS)/scan.inputs
	$(call run,scan_stitch,$(OPENROAD_PYTHON) flow/scan_stitch.py --in-db $(RESULTS)/placed.odb \
	  --out-db $(RESULTS)/scan_stitched.odb --report $(RESULTS)/reports/scan_chains.txt --max-length $(SCAN_MAX_LENGTH))
	$(call run,fanout_trees,$(OPENROAD_PYTHON) flow/sat_engine_125/fanout_trees.py \
	  --in-db $(RESULTS)/scan_stitched.odb --out-db $(RESULTS)/scan_trees.odb --report $(RESULTS)/reports/fanout_trees.txt \
	  --min-sinks $(TREE_MIN_SINKS))
	$(call run,scan,$(OPENROAD_TCL) flow/scan.tcl)

# Clock trees: the SRAM branch is balanced SRAM_CLOCK_LEAD (ns) ahead of the register branches, and the scan
# inputs' port nets are held ahead of the tree stage's repair
SRAM_CLOCK_LEAD ?= 0.1
FLOW_VARIABLES += SRAM_CLOCK_LEAD

$(RESULTS)/cts.inputs: $(RESULTS)/scan.odb flow-force
	@$(STAMP) $@ $(RESULTS)/scan.odb flow/setup.tcl flow/metrics.tcl flow/cts.tcl flow/clock_cells.tcl \
	  flow/sat_engine_125/clock_balance.tcl flow/sat_engine_125/port_buffers.tcl flow/cts_repair.tcl flow/mirror.tcl \
	  $(SDC_FILES) $(KIT_VIEWS) \
	  --var TRUNK_SPACING=$(TRUNK_SPACING) --var TRUNK_BUFFER=$(TRUNK_BUFFER) \
	  --var CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) --var CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) \
	  --var CTS_BUF_DISTANCE=$(CTS_BUF_DISTANCE) --var "CTS_BUFFERS=$(CTS_BUFFERS)" --var CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) \
	  --var BALANCE_BUFFER=$(BALANCE_BUFFER) --var BALANCE_TOLERANCE=$(BALANCE_TOLERANCE) \
	  --var CLOCK_DIODE_DISTANCE=$(CLOCK_DIODE_DISTANCE) --var HOLD_MARGIN=$(HOLD_MARGIN) \
	  --var HOLD_DELAY_CELL=$(HOLD_DELAY_CELL) --var SRAM_CLOCK_BUFFER=$(SRAM_CLOCK_BUFFER) \
	  --var SRAM_HOLD_SETUP_ROOM=$(SRAM_HOLD_SETUP_ROOM) --var SRAM_CLOCK_LEAD=$(SRAM_CLOCK_LEAD) \
	  --var SETUP_MARGIN=$(SETUP_MARGIN) --var FLOW_SDC=$(FLOW_SDC) --var "PLACE_DONT_USE=$(PLACE_DONT_USE)" \
	  --var CLOCK_ROUTING_LAYERS=$(CLOCK_ROUTING_LAYERS)

$(RESULTS)/cts.odb: $(RESULTS)/cts.inputs
	$(call run,cts,$(OPENROAD_TCL) flow/cts.tcl)
	$(call run,clock_balance,$(OPENROAD_TCL) flow/sat_engine_125/clock_balance.tcl)
	$(call run,cts_repair,$(OPENROAD_TCL) flow/cts_repair.tcl)

# Global routing: SRAM inputs short of hold get their own delay cell ahead of hold repair. From here on, the
# port delays count from the register nearest the clock's mean at the corner of each check. The delay cells
# start at the pin itself (SRAM_HOLD_REACH 0 um from the macro).
SRAM_HOLD_REACH ?= 0
# Every SRAM input but the tied and clock pins gets an antenna diode (sram_diodes.tcl), SRAM_DIODE_REACH (um)
# beyond the macro's halo in front of its pin, unless a diode of its net lies within SRAM_DIODE_NEAR (um)
SRAM_DIODE_REACH ?= 2
SRAM_DIODE_NEAR ?= 60
FLOW_VARIABLES += SRAM_DIODE_REACH SRAM_DIODE_NEAR
HOLD_REPAIR_PARASITICS ?= routes
FLOW_VARIABLES += SRAM_HOLD_REACH HOLD_REPAIR_PARASITICS

$(RESULTS)/global_route.inputs: $(RESULTS)/cts.odb flow-force
	@$(STAMP) $@ $(RESULTS)/cts.odb flow/setup.tcl flow/metrics.tcl flow/sat_engine_125/global_route.tcl \
	  flow/sat_engine_125/port_reference.tcl flow/sat_engine_125/port_buffers.tcl flow/sat_engine_125/hold_cells.tcl flow/sat_engine_125/sram_diodes.tcl $(SDC_FILES) $(KIT_VIEWS) \
	  --var CLOCK_ROUTING_LAYERS=$(CLOCK_ROUTING_LAYERS) --var "ROUTING_ADJUSTMENTS=$(ROUTING_ADJUSTMENTS)" \
	  --var "FILL_CELLS=$(FILL_CELLS)" --var HOLD_MARGIN=$(HOLD_MARGIN) --var SETUP_MARGIN=$(SETUP_MARGIN) \
	  --var FLOW_SDC=$(FLOW_SDC) --var "PLACE_DONT_USE=$(PLACE_DONT_USE)" --var SLEW_MARGIN=$(SLEW_MARGIN) \
	  --var CAP_MARGIN=$(CAP_MARGIN) --var ANTENNA_MARGIN=$(ANTENNA_MARGIN) --var HOLD_DELAY_CELL=$(HOLD_DELAY_CELL) \
	  --var SRAM_HOLD_SETUP_ROOM=$(SRAM_HOLD_SETUP_ROOM) --var SRAM_HOLD_REACH=$(SRAM_HOLD_REACH) \
	  --var HOLD_REPAIR_PARASITICS=$(HOLD_REPAIR_PARASITICS) --var PORT_BUFFERS_FIRM=$(PORT_BUFFERS_FIRM) \
	  --var MACRO_HALO=$(MACRO_HALO) --var SRAM_DIODE_REACH=$(SRAM_DIODE_REACH) --var SRAM_DIODE_NEAR=$(SRAM_DIODE_NEAR)

$(RESULTS)/global_route.odb: $(RESULTS)/global_route.inputs
	$(call run,global_route,$(OPENROAD_TCL) flow/sat_engine_125/global_route.tcl)

# Post-route repair: an SRAM input already below zero gets the tree stage's delay cell, and the SDC is read
# after the extracted parasitics
$(RESULTS)/post_route.inputs: $(RESULTS)/routed.odb flow-force
	@$(STAMP) $@ $(RESULTS)/routed.odb flow/setup.tcl flow/metrics.tcl flow/extract.tcl flow/sat_engine_125/post_route.tcl \
	  flow/sat_engine_125/port_reference.tcl flow/sat_engine_125/port_buffers.tcl flow/sat_engine_125/hold_cells.tcl flow/sat_engine_125/sram_diodes.tcl \
	  flow/clock_cells.tcl $(SDC_FILES) \
	  $(KIT_VIEWS) $(RCX_RULES) --var CLOCK_ROUTING_LAYERS=$(CLOCK_ROUTING_LAYERS) \
	  --var "ROUTING_ADJUSTMENTS=$(ROUTING_ADJUSTMENTS)" --var "FILL_CELLS=$(FILL_CELLS)" --var FLOW_SDC=$(FLOW_SDC) \
	  --var "PLACE_DONT_USE=$(PLACE_DONT_USE)" --var SLEW_MARGIN=$(SLEW_MARGIN) \
	  --var CAP_MARGIN=$(CAP_MARGIN) --var POST_ROUTE_SETUP_MARGIN=$(POST_ROUTE_SETUP_MARGIN) \
	  --var POST_ROUTE_HOLD_MARGIN=$(POST_ROUTE_HOLD_MARGIN) --var POST_ROUTE_ANTENNA_ROUNDS=$(POST_ROUTE_ANTENNA_ROUNDS) \
	  --var POST_ROUTE_HOLD_CELL=$(POST_ROUTE_HOLD_CELL) --var POST_ROUTE_SRAM_HOLD_MARGIN=$(POST_ROUTE_SRAM_HOLD_MARGIN) \
	  --var SRAM_HOLD_SETUP_ROOM=$(SRAM_HOLD_SETUP_ROOM) --var HOLD_DELAY_CELL=$(HOLD_DELAY_CELL) \
	  --var ANTENNA_MARGIN=$(ANTENNA_MARGIN) --var PORT_NET_REACH=$(PORT_NET_REACH) \
	  --var SRAM_HOLD_REACH=$(SRAM_HOLD_REACH) --var PORT_BUFFERS_FIRM=$(PORT_BUFFERS_FIRM) \
	  --var MACRO_HALO=$(MACRO_HALO) --var SRAM_DIODE_REACH=$(SRAM_DIODE_REACH) --var SRAM_DIODE_NEAR=$(SRAM_DIODE_NEAR)

$(RESULTS)/post_route.odb: $(RESULTS)/post_route.inputs
	$(call run,extract_routed,env EXTRACT_STAGE=routed $(OPENROAD_TCL) flow/extract.tcl)
	$(call run,post_route,env POST_ROUTE_START=routed POST_ROUTE_OUTPUT=post_route $(OPENROAD_TCL) \
	  flow/sat_engine_125/post_route.tcl)

# Final database: the SDC is read after the extracted parasitics, with each check against its own corner's
# reference register
PORT_REFERENCE ?= flow/sat_engine_125/port_reference.tcl
FLOW_VARIABLES += PORT_REFERENCE

$(RESULTS)/final.inputs: $(RESULTS)/post_route.odb flow-force
	@$(STAMP) $@ $(RESULTS)/post_route.odb flow/setup.tcl flow/metrics.tcl flow/final.tcl flow/layout_image.py \
	  $(PORT_REFERENCE) $(SDC_FILES) $(KIT_VIEWS) $(RCX_RULES) --var "FILL_CELLS=$(FILL_CELLS)" --var FLOW_SDC=$(FLOW_SDC) \
	  --var PORT_REFERENCE=$(PORT_REFERENCE)
