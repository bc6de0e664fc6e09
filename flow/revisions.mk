# Views and sign-off of the ECO revision, and the hand-off of both revisions

# The ECO's views keep the base's cell name sat_engine, because the ECO revision is a stepping of the base that
# replaces it on the chip, and its views must drop into the base's instance without a change at the top
$(eval $(call revision_views,$(ECO_RESULTS),$(ECO_DESIGN),eco/constraints/func.sdc,$(SDC_FILES) $(ECO_SDC_FILES),$(DESIGN)))

signoff-eco: $(ECO_RESULTS)/views/views.done eco-power-sources
	$(call revision_signoff,$(ECO_CONFIG),$(ECO_RESULTS),build/signoff/$(ECO_DESIGN),eco/constraints/func.sdc,$(SIGNOFF_JOBS),check_frozen_layout)

# Each revision's views, and the grade's, in a folder of its own under their hand-off cell name, with the models'
# correlation against flat timing, the pins' antenna data and the comparison of the views with those signed off;
# beside the ECO revision's, the ECO script and its equivalence proof (the equiv, rtl and frozen checks of its
# sign-off run), which must have passed
HANDOFF ?= build/handoff
ECO_SIGNOFF_REPORT = build/signoff/$(ECO_DESIGN)/report.json
handoff: $(RESULTS)/views/views.done $(ECO_RESULTS)/views/views.done $(GRADE_RESULTS)/views/views.done
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/$(ECO_DESIGN)/eco
	@cp -r $(RESULTS)/handoff_views $(HANDOFF)/$(DESIGN)
	@cp -r $(ECO_RESULTS)/handoff_views/. $(HANDOFF)/$(ECO_DESIGN)/
	@cp -r $(GRADE_RESULTS)/handoff_views $(HANDOFF)/$$(basename $(GRADE_RESULTS))
	@cp eco/eco.tcl eco/eco.mk $(HANDOFF)/$(ECO_DESIGN)/eco/
	@for results in $(RESULTS) $(ECO_RESULTS) $(GRADE_RESULTS); do \
	  mkdir -p $(HANDOFF)/$$(basename $$results)/reports; \
	  cp $$results/reports/model_correlation.txt $$results/reports/lef_antenna.txt $$results/reports/view_names.txt \
	    $(HANDOFF)/$$(basename $$results)/reports/ || exit 1; \
	done
	@$(PYTHON) scripts/equivalence_proof.py --report $(ECO_SIGNOFF_REPORT) \
	  --out $(HANDOFF)/$(ECO_DESIGN)/eco/equivalence.txt
	@echo "flow: hand-off views in $(HANDOFF)"; ls $(HANDOFF)/*

# The derivative's views beside them, once its sign-off has run
handoff-compact: $(COMPACT_RESULTS)/views/views.done
	@rm -rf $(HANDOFF)/$$(basename $(COMPACT_RESULTS))
	@cp -r $(COMPACT_RESULTS)/handoff_views $(HANDOFF)/$$(basename $(COMPACT_RESULTS))
	@mkdir -p $(HANDOFF)/$$(basename $(COMPACT_RESULTS))/reports
	@cp $(COMPACT_RESULTS)/reports/model_correlation.txt $(COMPACT_RESULTS)/reports/lef_antenna.txt \
	  $(COMPACT_RESULTS)/reports/view_names.txt $(HANDOFF)/$$(basename $(COMPACT_RESULTS))/reports/

# Starting figures of the ECO on the base's final database, one corner per session
eco-start-figures: $(RESULTS)/final.odb
	@set -o pipefail; for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(LIB_SLOW) $(SRAM_LIBS_SLOW)"; else libs="$(LIB_FAST) $(SRAM_LIBS_FAST)"; fi; \
	  env RESULTS=$(RESULTS) CORNER=$$corner LIBS="$$libs" TMPDIR=/tmp timeout $(TIMEOUT) $(OPENROAD_TCL) \
	    scripts/eco_start_figures.tcl 2>&1 | grep "^eco_start" || exit 1; \
	done | tee $(RESULTS)/reports/eco_start.txt
