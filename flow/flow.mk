# Layout flow of sat_engine: synthesis to GDS and the hand-off views

DESIGN ?= sat_engine
RESULTS ?= build/$(DESIGN)
THREADS ?= 8
WINDOW_DEPTH ?= 32
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
TIMEOUT ?= 3600

# Sources in the order of design.json
DESIGN_JSON ?= design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
else
RTL_FILES ?= rtl/sat_engine_pkg.sv rtl/sat_engine.sv
endif
FLOW_SDC ?= constraints/flow.sdc
SDC_FILES ?= $(wildcard constraints/*.sdc)
# Layout pictures of this build
IMAGES ?= runs

# Kit views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LINE_BUFFER_MASTER ?= RM_IHPSG13_1P_512x32_c2_bm_bist
HISTOGRAM_MASTER ?= RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_MASTERS = $(LINE_BUFFER_MASTER) $(HISTOGRAM_MASTER)
TECH_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEFS ?= $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
LIB_SLOW ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_FAST ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIBS_SLOW ?= $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SRAM_LIBS_FAST ?= $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
KIT_VIEWS = $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) $(LIB_SLOW) $(LIB_FAST) $(SRAM_LIBS_SLOW) $(SRAM_LIBS_FAST)

# Synthesis
CLOCK_PERIOD_PS ?= 8696
ABC_DRIVER_CELL ?= sg13g2_buf_4
ABC_LOAD_PF ?= 0.006
# Clock gates stay the RTL's own, every flop maps to the twin of the planned scan flop, and delay cells are
# kept for hold repair
DONT_USE_CELLS ?= sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 \
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 \
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# Floorplan
PLACE_SITE ?= CoreSite
UTILIZATION ?= 0.52
UTILIZATION_TOLERANCE ?= 0.02
# Outline fixed at RTL freeze: die width and height, core lower left and upper right, um. The floorplan still
# sizes the core from the netlist; scripts/check_floorplan.py fails if that ever differs from this outline.
FROZEN_OUTLINE ?= 2358.72 1474.20 10.08 11.34 2348.64 1462.86
AREA_GROWTH ?= 0.16
ASPECT ?= 1.6
# Margins on the site and row grids
CORE_MARGIN_X ?= 10.08
CORE_MARGIN_Y ?= 11.34
MACRO_HALO ?= 40
LINE_BUFFER_CHANNEL ?= 150
LINE_BUFFER_GAP ?= 150
PIN_STRETCH ?= 320
SRAM_TIE_FANOUT ?= 8
SRAM_TIE_SPAN ?= 48
SCAN_MAX_LENGTH ?= 600

# Signal routing layers; TopMetal1 carries the grid and TopMetal2 belongs to the chip
MIN_ROUTING_LAYER ?= Metal2
MAX_ROUTING_LAYER ?= Metal5
SCAN_FLOP ?= sg13g2_sdfrbpq_1

# Placement
PLACE_DENSITY ?= 0.60
# The routability mode took 7 minutes in place of 3 at about 50% utilization and lost 0.3 ns of setup
GLOBAL_PLACE_ARGS ?= -timing_driven
PLACE_DONT_USE ?= sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
SETUP_MARGIN ?= 0.0
# Orientations pinned after the clock tree stage's mirroring, as pairs of instance and orientation
PINNED_ORIENT ?=

# Scan stitching and buffer trees for the synchronized resets and the scan enable
PORT_BUFFER ?= sg13g2_buf_4
TREE_MIN_SINKS ?= 200

# Clock trees
TRUNK_SPACING ?= 400
TRUNK_BUFFER ?= sg13g2_buf_16
CTS_CLUSTER_SIZE ?= 8
CTS_CLUSTER_DIAMETER ?= 60
CTS_BUF_DISTANCE ?= 200
CTS_BUFFERS ?= sg13g2_buf_4 sg13g2_buf_8
CTS_ROOT_BUFFER ?= sg13g2_buf_16
BALANCE_BUFFER ?= sg13g2_buf_2
BALANCE_TOLERANCE ?= 0.05
CLOCK_DIODE_DISTANCE ?= 150
CLOCK_REGIONS ?=
SRAM_CLOCK_BUFFER ?= sg13g2_buf_4
HOLD_MARGIN ?= 0.05
HOLD_DELAY_CELL ?= sg13g2_dlygate4sd3_1
SRAM_HOLD_SETUP_ROOM ?= 1.0

# Post-route repair on extracted parasitics
POST_ROUTE_SETUP_MARGIN ?= 0.02
POST_ROUTE_HOLD_MARGIN ?= 0.02
POST_ROUTE_HOLD_CELL ?= sg13g2_dlygate4sd1_1
POST_ROUTE_SRAM_HOLD_MARGIN ?= 0.05
POST_ROUTE_ANTENNA_ROUNDS ?= 5

# The specification's transition limit, as constraints/electrical.sdc sets it
SLEW_LIMIT ?= 1.5

# Routing: nets above the clock leaves on Metal4 and Metal5; Metal2 and Metal3 kept clear for pin access.
# Design repair at global routing and after it keeps slew and capacitance margins, in percent of the limits.
# The SRAM outputs (64 fF limit) came out of extraction at the slow corner up to 1.43 times their global-route
# estimate where the router detoured near the macro pins, so their margin must exceed 30%.
SLEW_MARGIN ?= 20
CAP_MARGIN ?= 35
ANTENNA_MARGIN ?= 20
CLOCK_ROUTING_LAYERS ?= Metal4-Metal5
ROUTING_ADJUSTMENTS ?= Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
FILL_CELLS ?= sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
RCX_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# GDS
KLAYOUT_TECH ?= $(PLATFORM_DIR)/sg13g2.lyt
LAYER_MAP ?= $(PLATFORM_DIR)/sg13g2.map
SC_GDS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS ?= $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)

FLOW_VARIABLES = DESIGN RESULTS THREADS WINDOW_DEPTH PYTHON RTL_FILES FLOW_SDC PLATFORM_DIR \
  LINE_BUFFER_MASTER HISTOGRAM_MASTER TECH_LEF SC_LEF SRAM_LEFS LIB_SLOW LIB_FAST SRAM_LIBS_SLOW SRAM_LIBS_FAST \
  CLOCK_PERIOD_PS ABC_DRIVER_CELL ABC_LOAD_PF DONT_USE_CELLS PLACE_SITE UTILIZATION UTILIZATION_TOLERANCE \
  AREA_GROWTH ASPECT CORE_MARGIN_X CORE_MARGIN_Y MACRO_HALO LINE_BUFFER_CHANNEL LINE_BUFFER_GAP PIN_STRETCH SCAN_MAX_LENGTH \
  SRAM_TIE_FANOUT SRAM_TIE_SPAN \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_FLOP PLACE_DENSITY GLOBAL_PLACE_ARGS PLACE_DONT_USE SETUP_MARGIN \
  PORT_BUFFER TREE_MIN_SINKS TRUNK_SPACING TRUNK_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE \
  CTS_BUFFERS CTS_ROOT_BUFFER BALANCE_BUFFER BALANCE_TOLERANCE CLOCK_REGIONS SRAM_CLOCK_BUFFER HOLD_MARGIN HOLD_DELAY_CELL \
  SRAM_HOLD_SETUP_ROOM PINNED_ORIENT CLOCK_DIODE_DISTANCE CLOCK_ROUTING_LAYERS ROUTING_ADJUSTMENTS FILL_CELLS RCX_RULES FROZEN_OUTLINE \
  SLEW_LIMIT SLEW_MARGIN CAP_MARGIN ANTENNA_MARGIN POST_ROUTE_SETUP_MARGIN POST_ROUTE_HOLD_MARGIN POST_ROUTE_HOLD_CELL POST_ROUTE_SRAM_HOLD_MARGIN POST_ROUTE_ANTENNA_ROUNDS
FLOW_ENV = $(foreach v,$(FLOW_VARIABLES),$(v)='$($(v))') TMPDIR=/tmp
STAMP = $(PYTHON) flow/stamp.py
# $(call run,LOG,COMMAND): the command's output goes to its log, whose tail shows on a failure. A failed
# stage leaves no output behind, so the next make runs it again.
run = @echo "flow: $(1)"; $(FLOW_ENV) timeout $(TIMEOUT) $(2) > $(RESULTS)/logs/$(1).log 2>&1 \
  || { rm -f $@; tail -25 $(RESULTS)/logs/$(1).log; echo "flow: $(1) failed, see $(RESULTS)/logs/$(1).log"; exit 1; }
OPENROAD_TCL = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON = $(OPENROAD) -no_splash -python -exit

.PHONY: synth floorplan pdn global_place place scan cts global_route route post_route final gds ci-flow check-floorplan \
  clean-flow flow-force
flow-force:

synth: $(RESULTS)/synth.v
floorplan: $(RESULTS)/floorplan.odb
pdn: $(RESULTS)/pdn.odb
global_place: $(RESULTS)/global_place.odb
place: $(RESULTS)/placed.odb
scan: $(RESULTS)/scan.odb
cts: $(RESULTS)/cts.odb
global_route: $(RESULTS)/global_route.odb
route: $(RESULTS)/routed.odb
post_route: $(RESULTS)/post_route.odb
final: $(RESULTS)/final.odb
gds: $(RESULTS)/final.gds

# Each stage reruns only when the digest of its inputs changes
$(RESULTS)/synth.inputs: flow-force
	@mkdir -p $(RESULTS)/reports $(RESULTS)/logs
	@$(STAMP) $@ flow/synth.tcl flow/abc.script flow/buffer_map.v flow/cell_report.py $(RTL_FILES) \
	  $(LIB_SLOW) $(SRAM_LIBS_SLOW) --var WINDOW_DEPTH=$(WINDOW_DEPTH) --var CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  --var "DONT_USE_CELLS=$(DONT_USE_CELLS)" --var "RTL_FILES=$(RTL_FILES)" --var ABC_LOAD_PF=$(ABC_LOAD_PF)

$(RESULTS)/synth.v: $(RESULTS)/synth.inputs
	$(call run,synth,env ABC_SCRIPT=flow/abc.script ABC_PERIOD_PS=$(CLOCK_PERIOD_PS) BUFFER_MAP=flow/buffer_map.v \
	  $(YOSYS) -c flow/synth.tcl)
	@$(PYTHON) flow/cell_report.py $(RESULTS)/reports/synth_stat.json --liberty $(LIB_SLOW) $(SRAM_LIBS_SLOW) \
	  | tee $(RESULTS)/reports/synth_cells.txt

$(RESULTS)/floorplan.inputs: $(RESULTS)/synth.v flow-force
	@$(STAMP) $@ $(RESULTS)/synth.v flow/setup.tcl flow/floorplan.tcl flow/core_size.py flow/place_macros.py \
	  flow/sram_ties.tcl flow/place_pins.py $(SDC_FILES) $(KIT_VIEWS) --var UTILIZATION=$(UTILIZATION) --var AREA_GROWTH=$(AREA_GROWTH) \
	  --var ASPECT=$(ASPECT) --var CORE_MARGIN_X=$(CORE_MARGIN_X) --var CORE_MARGIN_Y=$(CORE_MARGIN_Y) --var MACRO_HALO=$(MACRO_HALO) \
	  --var LINE_BUFFER_CHANNEL=$(LINE_BUFFER_CHANNEL) --var LINE_BUFFER_GAP=$(LINE_BUFFER_GAP) \
	  --var PIN_STRETCH=$(PIN_STRETCH) --var SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH) --var FLOW_SDC=$(FLOW_SDC) \
	  --var SRAM_TIE_FANOUT=$(SRAM_TIE_FANOUT) --var SRAM_TIE_SPAN=$(SRAM_TIE_SPAN)

$(RESULTS)/floorplan.odb: $(RESULTS)/floorplan.inputs
	$(call run,floorplan,$(OPENROAD_TCL) flow/floorplan.tcl)
	$(call run,place_macros,$(OPENROAD_PYTHON) flow/place_macros.py)
	$(call run,sram_ties,$(OPENROAD_TCL) flow/sram_ties.tcl)
	$(call run,place_pins,$(OPENROAD_PYTHON) flow/place_pins.py)

$(RESULTS)/pdn.inputs: $(RESULTS)/floorplan.odb flow-force
	@$(STAMP) $@ $(RESULTS)/floorplan.odb flow/setup.tcl flow/pdn.tcl $(KIT_VIEWS)

$(RESULTS)/pdn.odb: $(RESULTS)/pdn.inputs
	$(call run,pdn,$(OPENROAD_TCL) flow/pdn.tcl)

$(RESULTS)/global_place.inputs: $(RESULTS)/pdn.odb flow-force
	@$(STAMP) $@ $(RESULTS)/pdn.odb flow/setup.tcl flow/metrics.tcl flow/global_place.tcl $(SDC_FILES) $(KIT_VIEWS) \
	  --var PLACE_DENSITY=$(PLACE_DENSITY) --var "GLOBAL_PLACE_ARGS=$(GLOBAL_PLACE_ARGS)" \
	  --var "PLACE_DONT_USE=$(PLACE_DONT_USE)" --var FLOW_SDC=$(FLOW_SDC)

$(RESULTS)/global_place.odb: $(RESULTS)/global_place.inputs
	$(call run,global_place,$(OPENROAD_TCL) flow/global_place.tcl)

$(RESULTS)/placed.inputs: $(RESULTS)/global_place.odb flow-force
	@$(STAMP) $@ $(RESULTS)/global_place.odb flow/setup.tcl flow/metrics.tcl flow/place.tcl flow/mirror.tcl flow/layout_image.py $(SDC_FILES) \
	  $(KIT_VIEWS) --var SETUP_MARGIN=$(SETUP_MARGIN) --var FLOW_SDC=$(FLOW_SDC) \
	  --var "PLACE_DONT_USE=$(PLACE_DONT_USE)"

$(RESULTS)/placed.odb: $(RESULTS)/placed.inputs
	$(call run,place,$(OPENROAD_TCL) flow/place.tcl)
	$(call run,layout_image,$(PYTHON_EXE) flow/layout_image.py $(RESULTS)/placed.def $(IMAGES)/placed.png)

# Scan chains by location on the placed database, then buffer trees for the resets and the scan enable
$(RESULTS)/scan.inputs: $(RESULTS)/placed.odb flow-force
	@$(STAMP) $@ $(RESULTS)/placed.odb flow/setup.tcl flow/metrics.tcl flow/scan_stitch.py flow/fanout_trees.py \
	  flow/scan.tcl $(SDC_FILES) $(KIT_VIEWS) --var SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH) --var PORT_BUFFER=$(PORT_BUFFER) \
	  --var TREE_MIN_SINKS=$(TREE_MIN_SINKS) --var FLOW_SDC=$(FLOW_SDC) --var "PLACE_DONT_USE=$(PLACE_DONT_USE)"

$(RESULTS)/scan.odb: $(RESULTS)/scan.inputs
	$(call run,scan_stitch,$(OPENROAD_PYTHON) flow/scan_stitch.py --in-db $(RESULTS)/placed.odb \
	  --out-db $(RESULTS)/scan_stitched.odb --report $(RESULTS)/reports/scan_chains.txt --max-length $(SCAN_MAX_LENGTH))
	$(call run,fanout_trees,$(OPENROAD_PYTHON) flow/fanout_trees.py --in-db $(RESULTS)/scan_stitched.odb \
	  --out-db $(RESULTS)/scan_trees.odb --report $(RESULTS)/reports/fanout_trees.txt --min-sinks $(TREE_MIN_SINKS))
	$(call run,scan,$(OPENROAD_TCL) flow/scan.tcl)

# Clock trunks and trees, balanced by hand, then repair at both corners with the port budgets of the tree
$(RESULTS)/cts.inputs: $(RESULTS)/scan.odb flow-force
	@$(STAMP) $@ $(RESULTS)/scan.odb flow/setup.tcl flow/metrics.tcl flow/cts.tcl flow/clock_cells.tcl \
	  flow/clock_balance.tcl flow/cts_repair.tcl flow/mirror.tcl $(SDC_FILES) $(KIT_VIEWS) --var TRUNK_SPACING=$(TRUNK_SPACING) --var TRUNK_BUFFER=$(TRUNK_BUFFER) \
	  --var CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) --var CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) \
	  --var CTS_BUF_DISTANCE=$(CTS_BUF_DISTANCE) --var "CTS_BUFFERS=$(CTS_BUFFERS)" --var CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) \
	  --var BALANCE_BUFFER=$(BALANCE_BUFFER) --var BALANCE_TOLERANCE=$(BALANCE_TOLERANCE) \
	  --var CLOCK_DIODE_DISTANCE=$(CLOCK_DIODE_DISTANCE) --var HOLD_MARGIN=$(HOLD_MARGIN) \
	  --var HOLD_DELAY_CELL=$(HOLD_DELAY_CELL) --var SRAM_CLOCK_BUFFER=$(SRAM_CLOCK_BUFFER) \
	  --var SRAM_HOLD_SETUP_ROOM=$(SRAM_HOLD_SETUP_ROOM) \
	  --var SETUP_MARGIN=$(SETUP_MARGIN) --var FLOW_SDC=$(FLOW_SDC) --var "PLACE_DONT_USE=$(PLACE_DONT_USE)" \
	  --var CLOCK_ROUTING_LAYERS=$(CLOCK_ROUTING_LAYERS) --var "PINNED_ORIENT=$(PINNED_ORIENT)"

$(RESULTS)/cts.odb: $(RESULTS)/cts.inputs
	$(call run,cts,$(OPENROAD_TCL) flow/cts.tcl)
	$(call run,clock_balance,$(OPENROAD_TCL) flow/clock_balance.tcl)
	$(call run,cts_repair,$(OPENROAD_TCL) flow/cts_repair.tcl)

# Global routing with repair, antenna diodes and fill; it stops on overflow
$(RESULTS)/global_route.inputs: $(RESULTS)/cts.odb flow-force
	@$(STAMP) $@ $(RESULTS)/cts.odb flow/setup.tcl flow/metrics.tcl flow/global_route.tcl $(SDC_FILES) $(KIT_VIEWS) \
	  --var CLOCK_ROUTING_LAYERS=$(CLOCK_ROUTING_LAYERS) --var "ROUTING_ADJUSTMENTS=$(ROUTING_ADJUSTMENTS)" \
	  --var "FILL_CELLS=$(FILL_CELLS)" --var HOLD_MARGIN=$(HOLD_MARGIN) --var SETUP_MARGIN=$(SETUP_MARGIN) \
	  --var FLOW_SDC=$(FLOW_SDC) --var "PLACE_DONT_USE=$(PLACE_DONT_USE)" --var SLEW_MARGIN=$(SLEW_MARGIN) \
	  --var CAP_MARGIN=$(CAP_MARGIN) --var ANTENNA_MARGIN=$(ANTENNA_MARGIN)

$(RESULTS)/global_route.odb: $(RESULTS)/global_route.inputs
	$(call run,global_route,$(OPENROAD_TCL) flow/global_route.tcl)

$(RESULTS)/routed.inputs: $(RESULTS)/global_route.odb flow-force
	@$(STAMP) $@ $(RESULTS)/global_route.odb flow/setup.tcl flow/detail_route.tcl $(KIT_VIEWS) \
	  --var CLOCK_ROUTING_LAYERS=$(CLOCK_ROUTING_LAYERS)

$(RESULTS)/routed.odb: $(RESULTS)/routed.inputs
	$(call run,detail_route,$(OPENROAD_TCL) flow/detail_route.tcl)

# Repair of slew, capacitance, setup and hold on the extracted routed database, then routing of the changed
# nets and antenna diodes
$(RESULTS)/post_route.inputs: $(RESULTS)/routed.odb flow-force
	@$(STAMP) $@ $(RESULTS)/routed.odb flow/setup.tcl flow/metrics.tcl flow/extract.tcl flow/post_route.tcl flow/clock_cells.tcl \
	  $(SDC_FILES) $(KIT_VIEWS) $(RCX_RULES) --var CLOCK_ROUTING_LAYERS=$(CLOCK_ROUTING_LAYERS) \
	  --var "ROUTING_ADJUSTMENTS=$(ROUTING_ADJUSTMENTS)" --var "FILL_CELLS=$(FILL_CELLS)" --var FLOW_SDC=$(FLOW_SDC) \
	  --var "PLACE_DONT_USE=$(PLACE_DONT_USE)" --var SLEW_MARGIN=$(SLEW_MARGIN) \
	  --var CAP_MARGIN=$(CAP_MARGIN) --var POST_ROUTE_SETUP_MARGIN=$(POST_ROUTE_SETUP_MARGIN) \
	  --var POST_ROUTE_HOLD_MARGIN=$(POST_ROUTE_HOLD_MARGIN) --var POST_ROUTE_ANTENNA_ROUNDS=$(POST_ROUTE_ANTENNA_ROUNDS) \
	  --var POST_ROUTE_HOLD_CELL=$(POST_ROUTE_HOLD_CELL) --var POST_ROUTE_SRAM_HOLD_MARGIN=$(POST_ROUTE_SRAM_HOLD_MARGIN) \
	  --var SRAM_HOLD_SETUP_ROOM=$(SRAM_HOLD_SETUP_ROOM) --var SLEW_LIMIT=$(SLEW_LIMIT) --var PORT_BUFFER=$(PORT_BUFFER) \
	  --var ANTENNA_MARGIN=$(ANTENNA_MARGIN)

$(RESULTS)/post_route.odb: $(RESULTS)/post_route.inputs
	$(call run,extract_routed,env EXTRACT_STAGE=routed $(OPENROAD_TCL) flow/extract.tcl)
	$(call run,post_route,env POST_ROUTE_START=routed POST_ROUTE_OUTPUT=post_route $(OPENROAD_TCL) flow/post_route.tcl)

# Final database, DEF, netlist and extracted timing; the routed picture
$(RESULTS)/final.inputs: $(RESULTS)/post_route.odb flow-force
	@$(STAMP) $@ $(RESULTS)/post_route.odb flow/setup.tcl flow/metrics.tcl flow/final.tcl flow/layout_image.py \
	  $(SDC_FILES) $(KIT_VIEWS) $(RCX_RULES) --var "FILL_CELLS=$(FILL_CELLS)" --var FLOW_SDC=$(FLOW_SDC)

$(RESULTS)/final.odb: $(RESULTS)/final.inputs
	$(call run,final,$(OPENROAD_TCL) flow/final.tcl)
	$(call run,routed_image,$(PYTHON_EXE) flow/layout_image.py $(RESULTS)/final.def $(IMAGES)/routed.png)

$(RESULTS)/final.gds: $(RESULTS)/final.odb flow/stream_gds.py scripts/render_gds.py
	$(call run,stream_gds,$(PYTHON_EXE) flow/stream_gds.py --def $(RESULTS)/final.def --top $(DESIGN) \
	  --tech $(KLAYOUT_TECH) --map $(LAYER_MAP) --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) --gds $(SC_GDS) $(SRAM_GDS) \
	  --out $@)
	$(call run,layout_render,$(PYTHON_EXE) scripts/render_gds.py --gds $@ --top $(DESIGN) --out $(IMAGES)/layout.png \
	  --title "$(VIEW_NAME): final GDS of commit $$(git rev-parse --short HEAD)")

# Hand-off views of a revision: abstract LEF with antenna data, timing models of both modes per corner, a
# self-contained SDC per mode and corner (timed against the mode's own SDC, which it must equal), parasitics
# per corner, netlist and GDS. Each corner and mode is a session of its own. The shift SDC lies beside the
# functional one.
# The views keep the database's cell name, which sign-off and the project's checks judge. Their copy for the
# hand-off, in handoff_views, names the cell CELL NAME, and each file of it must equal its original but for
# that name.
# $(call revision_views,RESULTS,VIEW NAME,FUNC SDC,SDC FILES,CELL NAME)
VIEW_SCRIPTS = flow/views.tcl flow/handoff_sdc.tcl flow/handoff_check.tcl flow/lef_antenna.py flow/rename_views.py
define revision_views
$(1)/views/views.done: $(1)/final.gds $$(VIEW_SCRIPTS) $(4)
	@rm -rf $(1)/views $(1)/handoff_views
	@mkdir -p $(1)/views/constraints $(1)/logs $(1)/reports
	@echo "flow: views of $(1)"
	@for corner in slow fast; do \
	  if [ $$$$corner = slow ]; then libs="$$(LIB_SLOW) $$(SRAM_LIBS_SLOW)"; else libs="$$(LIB_FAST) $$(SRAM_LIBS_FAST)"; fi; \
	  for mode in func shift; do \
	    sdc=$(dir $(3))$$$$mode.sdc; name=$(2); abstract=1; \
	    if [ $$$$mode = shift ]; then name=$(2)_shift; abstract=0; fi; \
	    log=$(1)/logs/views_$$$${mode}_$$$$corner.log; \
	    env TMPDIR=/tmp VIEW_RESULTS=$(1) VIEW_NAME=$$$$name VIEW_SDC=$$$$sdc VIEW_ABSTRACT=$$$$abstract VIEW_CORNER=$$$$corner \
	      VIEW_LIBS="$$$$libs" timeout $$(TIMEOUT) $$(OPENROAD_TCL) flow/views.tcl > $$$$log 2>&1 \
	      || { tail -25 $$$$log; echo "flow: $$$$mode model of $(1) failed"; exit 1; }; \
	    handoff=$(1)/views/constraints/$(2)_$$$${mode}_$$$$corner.sdc; log=$(1)/logs/handoff_sdc_$$$${mode}_$$$$corner.log; \
	    env TMPDIR=/tmp VIEW_RESULTS=$(1) VIEW_NAME=$(2) VIEW_MODE=$$$$mode VIEW_SDC=$$$$sdc VIEW_CORNER=$$$$corner \
	      VIEW_LIBS="$$$$libs" VIEW_OUTPUT=$$$$handoff timeout $$(TIMEOUT) $$(OPENROAD_TCL) flow/handoff_sdc.tcl > $$$$log 2>&1 \
	      || { tail -25 $$$$log; echo "flow: hand-off SDC of $(1) failed"; exit 1; }; \
	    original=$(1)/reports/handoff_$$$${mode}_$$$${corner}_original.txt; log=$(1)/logs/handoff_original_$$$${mode}_$$$$corner.log; \
	    env TMPDIR=/tmp CHECK_RESULTS=$(1) CHECK_CORNER=$$$$corner CHECK_LIBS="$$$$libs" CHECK_SDC=$$$$sdc \
	      CHECK_REPORT=$$$$original timeout $$(TIMEOUT) $$(OPENROAD_TCL) flow/handoff_check.tcl > $$$$log 2>&1 \
	      || { tail -25 $$$$log; echo "flow: timing of $$$$sdc failed"; exit 1; }; \
	    log=$(1)/logs/handoff_check_$$$${mode}_$$$$corner.log; \
	    env TMPDIR=/tmp CHECK_RESULTS=$(1) CHECK_CORNER=$$$$corner CHECK_LIBS="$$$$libs" CHECK_SDC=$$$$handoff \
	      CHECK_REPORT=$(1)/reports/handoff_$$$${mode}_$$$$corner.txt CHECK_AGAINST=$$$$original \
	      timeout $$(TIMEOUT) $$(OPENROAD_TCL) flow/handoff_check.tcl > $$$$log 2>&1 \
	      || { grep -v '^\[' $$$$log | tail -15; echo "flow: hand-off SDC of $(1) does not time like $$$$sdc"; exit 1; }; \
	  done; \
	done
	@timeout $$(TIMEOUT) $$(OPENROAD_PYTHON) flow/lef_antenna.py --db $(1)/final.odb --lef $(1)/views/$(2).lef \
	  --out $(1)/views/$(2)_antenna.lef --report $(1)/reports/lef_antenna.txt > $(1)/logs/lef_antenna.log 2>&1 \
	  || { tail -25 $(1)/logs/lef_antenna.log; echo "flow: antenna data of $(1) failed"; exit 1; }
	@mv $(1)/views/$(2)_antenna.lef $(1)/views/$(2).lef
	@cp $(1)/final.v $(1)/views/$(2).v
	@cp $(1)/final.gds $(1)/views/$(2).gds
	@for corner in slow fast; do cp $(1)/final_$$$$corner.spef $(1)/views/$(2)_$$$$corner.spef; done
	@$$(PYTHON) flow/rename_views.py rename --views $(1)/views --out $(1)/handoff_views --cell $$(DESIGN) --name $(5) \
	  > $(1)/logs/rename_views.log 2>&1 || { tail -25 $(1)/logs/rename_views.log; echo "flow: hand-off views of $(1) failed"; exit 1; }
	@$$(PYTHON) flow/rename_views.py compare --views $(1)/views --renamed $(1)/handoff_views --cell $$(DESIGN) --name $(5) \
	  --report $(1)/reports/view_names.txt > $(1)/logs/view_names.log 2>&1 \
	  || { grep -v '^PASS' $(1)/logs/view_names.log | tail -25; echo "flow: hand-off views of $(1) differ in more than the cell name"; exit 1; }
	@touch $$@
endef
# Hand-off views and the cell in them are named VIEW_NAME
VIEW_NAME ?= $(DESIGN)
VIEW_FUNC_SDC ?= constraints/func.sdc
$(eval $(call revision_views,$(RESULTS),$(VIEW_NAME),$(VIEW_FUNC_SDC),$(SDC_FILES),$(VIEW_NAME)))
views: $(RESULTS)/views/views.done

# Sign-off of a revision from a clean checkout: the sign-off command, then the project's own checks, each with
# a line in own_checks.txt. Every check runs; the revision's status file holds 0 only if all passed.
# $(call revision_signoff,CONFIG,RESULTS,SIGNOFF OUT,FUNC SDC,THREADS,EXTRA CHECKS)
OWN_CHECKS = scan_shift_sim four_state_sim check_floorplan clock_report hold_share reset_clear_timing \
  spef_compare lef_antenna model_correlation gds_antenna
# The GDS antenna deck takes over half an hour on a revision's GDS, at GDS_ANTENNA_THREADS. A gate of rule
# Ant.b at a cumulative ratio up to GDS_ANTENNA_ALLOWANCE may stand, and is listed in the report.
GDS_ANTENNA_THREADS ?= 4
GDS_ANTENNA_ALLOWANCE ?= 220
GDS_ANTENNA_TIMEOUT ?= 5400
SIGNOFF_JOBS ?= 6
# --record renews the revision's rows of runs/signoff.csv, for the run of record
SIGNOFF_ARGS ?=
define revision_signoff
	@status=0; results=$(2); \
	echo "flow: signoff run $(1)"; \
	signoff run $(1) -j $(5) $(SIGNOFF_ARGS) --out $(3) > $$results/logs/signoff.log 2>&1 || status=1; \
	tail -3 $$results/logs/signoff.log; \
	: > $$results/reports/own_checks.txt; \
	for check in $(OWN_CHECKS) $(6); do \
	  limit=$(TIMEOUT); \
	  case $$check in \
	    scan_shift_sim) command="$(PYTHON) scripts/scan_shift_sim.py --netlist $$results/final.v \
	      --chains $(RESULTS)/reports/scan_chains.json --work $$results/scan_shift --threads $(5)";; \
	    four_state_sim) command="$(PYTHON) scripts/four_state_sim.py --netlist $(RESULTS)/synth.v \
	      --work $$results/four_state";; \
	    check_floorplan) command="env CHECK_FLOORPLAN_ODB=$$results/final.odb $(OPENROAD_PYTHON) scripts/check_floorplan.py";; \
	    clock_report) command="$(OPENROAD_PYTHON) scripts/clock_report.py --db $$results/final.odb --sdc $(4) \
	      --spef $$results/final_slow.spef --report $$results/reports/clock_report.txt";; \
	    hold_share) command="$(OPENROAD_PYTHON) scripts/hold_share.py --db $$results/final.odb";; \
	    reset_clear_timing) command="$(OPENROAD_PYTHON) scripts/reset_clear_timing.py --db $$results/final.odb \
	      --sdc $(4) --spef $$results/final_{corner}.spef --report $$results/reports/reset_clear_timing.txt";; \
	    spef_compare) command="$(PYTHON) scripts/spef_compare.py \
	      $$(ls $$results/views/*_slow.spef)=$(3)/parasitics/slow_1p08V_125C.spef \
	      $$(ls $$results/views/*_fast.spef)=$(3)/parasitics/fast_1p32V_m40C.spef";; \
	    lef_antenna) command="$(OPENROAD_PYTHON) scripts/check_lef_antenna.py --db $$results/final.odb \
	      --lef $$(ls $$results/views/*.lef)";; \
	    check_frozen_layout) command="$(OPENROAD_PYTHON) scripts/check_frozen_layout.py \
	      --base $(ECO_BASE)/final.odb --eco $$results/final.odb";; \
	    model_correlation) command="$(PYTHON) scripts/model_correlation.py --build $$(dirname $$results) \
	      --revisions $$(basename $$results) --work $$results/model_correlation --threads 2 \
	      --signoff $$(basename $$results)=$(3) --report $$results/reports/model_correlation.txt";; \
	    gds_antenna) command="$(OPENROAD_PYTHON) scripts/check_gds_antenna.py --gds $$results/final.gds --top $(DESIGN) \
	      --db $$results/final.odb --work $$results/gds_antenna --report $$results/reports/gds_antenna.txt \
	      --threads $(GDS_ANTENNA_THREADS) --allowance $(GDS_ANTENNA_ALLOWANCE) --timeout $(GDS_ANTENNA_TIMEOUT)"; limit=$$(( $(GDS_ANTENNA_TIMEOUT) + 300 ));; \
	    *) command="false";; \
	  esac; \
	  echo "flow: $$check on $$results"; \
	  if $(FLOW_ENV) timeout $$limit $$command > $$results/logs/$$check.log 2>&1; then \
	    echo "PASS $$check" >> $$results/reports/own_checks.txt; \
	  else \
	    echo "FAIL $$check (see $$results/logs/$$check.log)" >> $$results/reports/own_checks.txt; status=1; \
	  fi; \
	done; \
	cat $$results/reports/own_checks.txt; \
	echo $$status > $$results/signoff.status
endef

.PHONY: signoff signoff-base signoff-eco signoff-grade signoff-compact handoff handoff-compact
signoff-base: $(RESULTS)/views/views.done
	$(call revision_signoff,$(SIGNOFF_CONFIG),$(RESULTS),build/signoff/full,constraints/func.sdc,$(SIGNOFF_JOBS))

# The 125 MHz grade from its own flow settings and build folder, at the thread count of its trial runs. Its
# layout repeats only at that count. With the base's 8 threads it takes 16 threads for the first half hour,
# and 8 to 14 after that, with the sign-off runs beside it.
GRADE_RESULTS ?= build/sat_engine_125
GRADE_THREADS ?= 8
signoff-grade:
	@$(MAKE) --no-print-directory -f flow/sat_engine_125.mk signoff-125 RESULTS=$(GRADE_RESULTS) THREADS=$(GRADE_THREADS)

# The compact derivative likewise, with its ECO stage in a build folder of its own
COMPACT_FLOW_RESULTS ?= build/sat_engine_compact_flow
COMPACT_RESULTS ?= build/sat_engine_compact
COMPACT_THREADS ?= 6
signoff-compact:
	@$(MAKE) --no-print-directory -f flow/sat_engine_compact.mk compact-signoff RESULTS=$(COMPACT_FLOW_RESULTS) \
	  ECO_RESULTS=$(COMPACT_RESULTS) THREADS=$(COMPACT_THREADS)

# Both revisions, the grade and the derivative: the ECO revision is built from the base's final database while
# the base is signed off, and the grade and the derivative alongside. The four-state simulation runs on the
# synthesized netlist for both revisions, since the ECO leaves the logic as it is (its equivalence proof is
# part of its sign-off). A design that fails leaves the others to finish, and the run then fails.
signoff:
	@rm -f $(RESULTS)/signoff.status $(ECO_RESULTS)/signoff.status $(GRADE_RESULTS)/signoff.status \
	  $(COMPACT_RESULTS)/signoff.status
	@$(MAKE) --no-print-directory -k -j4 signoff-base signoff-eco signoff-grade signoff-compact; \
	  $(MAKE) --no-print-directory handoff || failed=1; \
	  $(MAKE) --no-print-directory handoff-compact || failed=1; \
	  for results in $(RESULTS) $(ECO_RESULTS) $(GRADE_RESULTS) $(COMPACT_RESULTS); do \
	  if [ "$$(cat $$results/signoff.status 2>/dev/null)" != 0 ]; then \
	    echo "flow: sign-off of $$results is not clean"; failed=1; fi; \
	done; exit $${failed:-0}

clean-flow:
	rm -rf $(RESULTS)

# CI: through global placement, then constraints, legality, supplies and the floorplan targets
CHECK_SDC_FILES ?= $(FLOW_SDC) constraints/func.sdc constraints/shift.sdc
ci-flow: $(RESULTS)/global_place.odb
	@for sdc in $(CHECK_SDC_FILES); do \
	  mode=$$(basename $$sdc .sdc); log=$(RESULTS)/logs/check_sdc_$$mode.log; \
	  echo "flow: check_sdc $$sdc"; \
	  $(FLOW_ENV) CHECK_SDC=$$sdc timeout $(TIMEOUT) $(OPENROAD_TCL) flow/check_sdc.tcl > $$log 2>&1 \
	    || { tail -20 $$log; echo "flow: reading $$sdc failed"; exit 1; }; \
	  if grep -E "\[(WARNING|ERROR) STA-[0-9]+\]" $$log; then echo "flow: $$sdc names something that is not there"; exit 1; fi; \
	  if [ -s $(RESULTS)/reports/check_setup_$$mode.txt ]; then \
	    head -40 $(RESULTS)/reports/check_setup_$$mode.txt; echo "flow: check_setup failed on $$sdc"; exit 1; fi; \
	done
	$(call run,ci_check,$(OPENROAD_TCL) flow/ci_check.tcl)
	@if grep -E "\[(WARNING|ERROR) (PSM|DPL)-[0-9]+\]" $(RESULTS)/logs/ci_check.log; then \
	  echo "flow: unconnected supply or illegal placement, see $(RESULTS)/logs/ci_check.log"; exit 1; fi
	$(call run,check_floorplan,env CHECK_FLOORPLAN_ODB=$(RESULTS)/ci_legal.odb $(OPENROAD_PYTHON) scripts/check_floorplan.py)
	@cat $(RESULTS)/logs/check_floorplan.log | grep -E "^(pass|FAIL|check_floorplan)"

check-floorplan: $(RESULTS)/placed.odb
	$(call run,check_floorplan,$(OPENROAD_PYTHON) scripts/check_floorplan.py)
	@grep -E "^(pass|FAIL|check_floorplan)" $(RESULTS)/logs/check_floorplan.log
