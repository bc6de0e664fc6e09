# Flow settings of sat_engine_125, the 125 MHz grade; stages and scripts are the base's
DESIGN ?= sat_engine
DESIGN_JSON ?= design_125.json
RESULTS ?= build/sat_engine_125
CLOCK_PERIOD_PS ?= 8000

# Floorplan: the grade keeps release 1.0's outline. Its scan netlist is about 4,200 um2 smaller than the
# base's, and 16% of growth then gave a die one row lower; 17% gives the frozen outline, which
# check_floorplan.py holds to FROZEN_OUTLINE.
AREA_GROWTH ?= 0.17

# Constraints: the grade's clocks and electrical limits, the base's port budgets and reset bounds
FLOW_SDC ?= constraints/sat_engine_125/flow.sdc
SDC_FILES ?= $(wildcard constraints/sat_engine_125/*.sdc) constraints/ports_func.sdc constraints/ports_shift.sdc \
  constraints/resets.sdc
CHECK_SDC_FILES ?= $(FLOW_SDC) constraints/sat_engine_125/func.sdc constraints/sat_engine_125/shift.sdc

# Layout pictures stay in the build folder, so the base's pictures in runs/ are never touched
IMAGES ?= $(RESULTS)

include flow/flow.mk
