# Flow settings of sat_engine_compact, the base's RTL in at most 2.78 mm2; stages and scripts are the grade's
DESIGN ?= sat_engine
DESIGN_JSON ?= design.json
RESULTS ?= build/sat_engine_compact_flow
CLOCK_PERIOD_PS ?= 8696
PINNED_ORIENT ?=

# Synthesis maps for delay against the clock period, less the grade's allowance (flow/sat_engine_125.mk)

# Floorplan: histogram macros on the north and south edges, line-buffer macros unturned in two rows around the
# pixel channel, each row facing it, and the channel takes the height that is left. The north lane band is
# 50 um and 1.24 um more, so that no Metal5 strap straddles a macro edge. The south band has seven rows more:
# at 50 um, global routing overflowed on Metal5 where the band passes between H3 and LB5, the only way east
# from the south pins and the register file. Seven rows keep a VDD strap over the VDD! band of LB3 to LB5.
MACRO_ARRANGEMENT ?= rows
LANE_BANDS ?= 76.46 51.24
LINE_BUFFER_CHANNEL ?= 334
# The south edge holds 136 pins at 0.96 um between the histogram halos
PIN_STRETCH ?= 131
# Die from the utilization target of 66% on the base's scan netlist, held whatever the synthesized area
DIE_SIZE ?= 1866.24 1466.64
FROZEN_OUTLINE ?= 1866.24 1466.64 10.08 11.34 1856.16 1455.30
UTILIZATION ?= 0.66
ASPECT ?= 1.272
# clk_core enters below the corridor between LB4 and LB5, clk_ctrl at the east end of the south span
PIN_PLACES ?= clk_core 903.36 clk_ctrl 1128.48

# Power grid: Metal5 straps one row lower than the base's, so that a VDD strap crosses the VDD! band along the
# pin edge of every macro row. Vias planned on VDD!, VDDARRAY! and VSS! of each macro.
STRAP_OFFSET ?= 9.45
GRID_VIAS ?= LB0 44 64 144 LB1 44 64 144 LB2 44 64 144 LB3 48 96 144 LB4 48 96 144 LB5 48 96 144 \
  H0 64 96 200 H1 64 96 200 H2 64 96 160 H3 64 96 160

# Clock trees: LB4, LB5 and their halos leave no site on the trunk's way north through the corridor, so the
# trunk has a buffer at each end only. The SRAM groups are named, since LB1 and LB4 share a clock-pin x.
TRUNK_SPACING ?= 600
SRAM_CLOCK_GROUPS ?= {LB0 LB1 LB3 H0 H2} {LB2 LB4 LB5 H1 H3}

# A branch with sinks on both sides of a line-buffer row gets a tree per region: the rows below LB3 to LB5,
# the channel, the rows above LB0 to LB2 (the line-buffer keep-outs end at y 347.57, 618.91, 872.95 and
# 1,144.29 um), and the east region beyond their halos at x 1,380 um
CLOCK_REGIONS ?= south 10.08 11.34 1380 347.57 channel 10.08 618.91 1380 872.95 \
  north 10.08 1144.29 1380 1455.30 east 1380 11.34 1856.16 1455.30

# Placement: the halos leave a free area that the cells fill to 0.74, the placer's least feasible density
PLACE_DENSITY ?= 0.75

# The SRAM hold cells after global routing start just past the halo, where the line-buffer pins face the channel
SRAM_HOLD_REACH ?= 41

# Hold repair at global routing on the routes' parasitics read back from a file, since rerouting around each
# new cell in these rows took longer than the stage's hour
HOLD_REPAIR_PARASITICS ?= spef

# Port buffers stay where placement put them from the clock tree on, since the global-route stage's hold
# cells crowd the south pin stretch
PORT_BUFFERS_FIRM ?= 1

# Post-route repair: each antenna round reroutes for about 7 minutes at 6 threads, and rounds 3 and 4 of the
# third floorplan met the same Metal2 ratio on one net (220.12) without change, so three rounds are kept and
# the ECO stage and sign-off see what is left. The stage took over an hour, the base's limit per stage.
POST_ROUTE_ANTENNA_ROUNDS ?= 3
TIMEOUT ?= 5400

# Constraints: the derivative's clocks under the grade's rules, the base's port budgets and reset bounds
FLOW_SDC ?= constraints/sat_engine_compact/flow.sdc
SDC_FILES ?= $(wildcard constraints/sat_engine_compact/*.sdc) constraints/ports_func.sdc constraints/ports_shift.sdc \
  constraints/resets.sdc
CHECK_SDC_FILES ?= $(FLOW_SDC) constraints/sat_engine_compact/func.sdc constraints/sat_engine_compact/shift.sdc

# Layout pictures stay in the build folder
IMAGES ?= $(RESULTS)

# Hand-off views under the derivative's name
VIEW_NAME ?= sat_engine_compact
VIEW_FUNC_SDC ?= constraints/sat_engine_compact/func.sdc

include flow/sat_engine_125.mk

FLOW_VARIABLES += MACRO_ARRANGEMENT LANE_BANDS DIE_SIZE PIN_PLACES STRAP_OFFSET GRID_VIAS SRAM_CLOCK_GROUPS

# Stage inputs with the derivative's own settings. make warns that these rules override the base's and the
# grade's recipes.
$(RESULTS)/floorplan.inputs: $(RESULTS)/synth.v flow-force
	@$(STAMP) $@ $(RESULTS)/synth.v flow/setup.tcl flow/floorplan.tcl flow/core_size.py flow/place_macros.py \
	  flow/sram_ties.tcl flow/place_pins.py $(SDC_FILES) $(KIT_VIEWS) --var UTILIZATION=$(UTILIZATION) --var AREA_GROWTH=$(AREA_GROWTH) \
	  --var ASPECT=$(ASPECT) --var CORE_MARGIN_X=$(CORE_MARGIN_X) --var CORE_MARGIN_Y=$(CORE_MARGIN_Y) --var MACRO_HALO=$(MACRO_HALO) \
	  --var LINE_BUFFER_CHANNEL=$(LINE_BUFFER_CHANNEL) --var LINE_BUFFER_GAP=$(LINE_BUFFER_GAP) \
	  --var PIN_STRETCH=$(PIN_STRETCH) --var SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH) --var FLOW_SDC=$(FLOW_SDC) \
	  --var SRAM_TIE_FANOUT=$(SRAM_TIE_FANOUT) --var SRAM_TIE_SPAN=$(SRAM_TIE_SPAN) \
	  --var MACRO_ARRANGEMENT=$(MACRO_ARRANGEMENT) --var "LANE_BANDS=$(LANE_BANDS)" --var "DIE_SIZE=$(DIE_SIZE)" \
	  --var "PIN_PLACES=$(PIN_PLACES)"

$(RESULTS)/pdn.inputs: $(RESULTS)/floorplan.odb flow-force
	@$(STAMP) $@ $(RESULTS)/floorplan.odb flow/setup.tcl flow/pdn.tcl $(KIT_VIEWS) \
	  --var MACRO_ARRANGEMENT=$(MACRO_ARRANGEMENT) --var STRAP_OFFSET=$(STRAP_OFFSET)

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
	  --var CLOCK_ROUTING_LAYERS=$(CLOCK_ROUTING_LAYERS) --var "SRAM_CLOCK_GROUPS=$(SRAM_CLOCK_GROUPS)" \
	  --var "CLOCK_REGIONS=$(CLOCK_REGIONS)" --var PORT_BUFFERS_FIRM=$(PORT_BUFFERS_FIRM)

# ECO stage: the last slew and hold misses of the routed database, mended by the ECO revision's script on the
# flow's final database, with clock wires, ports and the grid held as routed. Views and sign-off read its
# output. The stage shares the derivative's sign-off configuration, so the script's check of the power feed
# points compares that file with itself.
COMPACT_CONFIG ?= signoff/sat_engine_compact.toml
ECO_DESIGN ?= sat_engine_compact
ECO_BASE ?= $(RESULTS)
ECO_RESULTS ?= build/sat_engine_compact
ECO_SDC ?= $(FLOW_SDC)
ECO_THREADS ?= 6
ECO_CONFIG ?= $(COMPACT_CONFIG)
SIGNOFF_CONFIG ?= $(COMPACT_CONFIG)
include eco/eco.mk
ECO_SDC_FILES = $(SDC_FILES)

$(eval $(call revision_views,$(ECO_RESULTS),$(VIEW_NAME),$(VIEW_FUNC_SDC),$(SDC_FILES),$(VIEW_NAME)))

# Sign-off of the derivative with the project's own checks, on the ECO stage's output
.PHONY: compact-signoff
compact-signoff: override SIGNOFF_ARGS += -D build=$(ECO_RESULTS) -D flow=$(RESULTS)
compact-signoff: $(ECO_RESULTS)/views/views.done
	$(call revision_signoff,$(COMPACT_CONFIG),$(ECO_RESULTS),build/signoff/sat_engine_compact,$(VIEW_FUNC_SDC),$(SIGNOFF_JOBS),check_frozen_layout)
