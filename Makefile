# sat_engine: top-level targets
SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
SIGNOFF_CONFIG := signoff/sat_engine.toml

export TMPDIR := /tmp

.PHONY: all test model-test cases bench rtl-checks rtl-checks-125 mutants coverage ci-flow early ci-flow-125 early-125 ci-flow-compact early-compact histogram-equivalence mutant-proofs mutant-scan-check clean

all: test

-include flow/flow.mk
-include eco/eco.mk
-include flow/revisions.mk

# reference model and generated test cases
model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py' -v

cases:
	$(PYTHON) -m model.generate --out tests/cases

# RTL checks of the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# the RTL group of CI: bench, coverage and mutants in one run
rtl-checks:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/rtl

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

# the same for the 125 MHz grade's RTL
GRADE_CONFIG := signoff/sat_engine_125.toml
rtl-checks-125:
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/rtl_125

# constraints and taps on the placed database
early: build/sat_engine/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early build/sat_engine/global_place.odb -j $(THREADS) --out build/signoff/early

# the grade's flow through global placement with the same checks, and its early sign-off
ci-flow-125:
	@$(MAKE) --no-print-directory -f flow/sat_engine_125.mk ci-flow THREADS=$(THREADS)

early-125: ci-flow-125
	signoff run $(GRADE_CONFIG) --early build/sat_engine_125/global_place.odb -D build=build/sat_engine_125 \
	  -j $(THREADS) --out build/signoff/early_125

# the compact derivative's flow through global placement with the same checks, and its early sign-off
COMPACT_CONFIG := signoff/sat_engine_compact.toml
ci-flow-compact:
	@$(MAKE) --no-print-directory -f flow/sat_engine_compact.mk ci-flow THREADS=$(THREADS)

early-compact: ci-flow-compact
	signoff run $(COMPACT_CONFIG) --early build/sat_engine_compact_flow/global_place.odb \
	  -D flow=build/sat_engine_compact_flow -D build=build/sat_engine_compact -j $(THREADS) --out build/signoff/early_compact

# the grade's histogram against the base's, by induction
histogram-equivalence:
	@$(MAKE) --no-print-directory -f flow/sat_engine_125.mk histogram-equivalence

# proofs that three surviving mutants of the grade change no output
mutant-proofs:
	$(PYTHON) scripts/mutant_proofs.py --out build/mutant_proofs

# the grade's clock gate mutant with its test enable inverted, on its scan netlist (about 10 minutes)
mutant-scan-check:
	$(PYTHON) scripts/mutant_scan_check.py --work build/mutant_scan_check --threads 4

# the GDS antenna check (scripts/check_gds_antenna.py) on five small layouts (scripts/antenna_test_layouts.py):
# it must fail the bare plate, the late diode and the plate over the allowance, each with its Metal2 figure,
# and pass the guarded plate and the one under the allowance
.PHONY: gds-antenna-selftest
GDS_ANTENNA_SELFTEST := build/gds_antenna_selftest
GDS_ANTENNA_CASES := bare:fail:589 late:fail:589 guarded:pass: marginal:pass:210 over:fail:230
gds-antenna-selftest:
	@rm -rf $(GDS_ANTENNA_SELFTEST) && mkdir -p $(GDS_ANTENNA_SELFTEST)
	$(PYTHON_EXE) scripts/antenna_test_layouts.py --out $(GDS_ANTENNA_SELFTEST)
	@status=0; for entry in $(GDS_ANTENNA_CASES); do \
	  case=$${entry%%:*}; rest=$${entry#*:}; expected=$${rest%%:*}; figure=$${rest#*:}; \
	  if timeout 600 $(PYTHON) scripts/check_gds_antenna.py --gds $(GDS_ANTENNA_SELFTEST)/$$case.gds --top antenna_test \
	    --work $(GDS_ANTENNA_SELFTEST)/$$case --report $(GDS_ANTENNA_SELFTEST)/$$case.txt --threads 2 \
	    > $(GDS_ANTENNA_SELFTEST)/$$case.log 2>&1; then result=pass; else result=fail; fi; \
	  if [ -n "$$figure" ] && ! grep -q "^[A-Z]* at .*Ant.b_Metal2.*ratio $$figure at Ant.b_Metal2" \
	    $(GDS_ANTENNA_SELFTEST)/$$case.txt; then result="$$result without a Metal2 item at $$figure"; fi; \
	  echo "gds-antenna-selftest: $$case $$result (expected $$expected)"; \
	  if [ "$$result" != $$expected ]; then status=1; tail -5 $(GDS_ANTENNA_SELFTEST)/$$case.log; fi; \
	done; exit $$status

# the test command of CI
test: model-test gds-antenna-selftest rtl-checks rtl-checks-125 histogram-equivalence mutant-proofs ci-flow early \
  ci-flow-125 early-125 ci-flow-compact early-compact

clean:
	rm -rf build/sat_engine build/sat_engine_125 build/sat_engine_compact_flow build/sat_engine_compact build/signoff
