# ==============================================================
# timing_model.mk  Liberty timing model and its check at the top
# ==============================================================
# make -f Makefile -f flow/timing_model.mk timing-model timing-model-cases

TIMING_DIR      := $(BUILD)/views/model
TIMING_OPENROAD := openroad -no_init -exit -threads 2
TIMING_STA      := sta -no_init -no_splash -exit -threads 2
TIMING_SDC      := constraints/func.sdc constraints/common.sdc constraints/scan_idle.sdc
TIMING_VIEWS    := $(TIMING_DIR)/lib/views.done
TIMING_CASE     := tests/cases/timing_model_shifted_arc.tcl

.PHONY: timing-model timing-model-cases

# The models are hand-off views, written and checked with the others
views: timing-model
views-cases: timing-model-cases

# ==============================================================
# Sequential views of all three corners
# ==============================================================

# The flow's own views cover SS and FF. TT gets the same treatment of the
# clock gates, from the same script.
$(TIMING_VIEWS): flow/clock_gate_views.sh
	@mkdir -p $(@D)
	sed 's/for corner in SS FF; do/for corner in SS TT FF; do/' $< > $(@D)/clock_gate_views.sh
	grep -q 'for corner in SS TT FF; do' $(@D)/clock_gate_views.sh
	sh $(@D)/clock_gate_views.sh $(@D)

# ==============================================================
# Model and flat figures of each corner
# ==============================================================

# Both follow the stamp of the final views in views.mk, and read the
# parasitics of the whole sign-off run, which must come first.

# $(call timing_model_corner,CORNER,SUFFIX) writes the corner's model and the flat block's port slacks
define timing_model_corner
$(BUILD)/views/$(DESIGN)_$(2).lib: flow/timing_model.tcl $(TIMING_SDC) $(TIMING_VIEWS) $(VIEW_CHECK)/final.sha
	@mkdir -p $(TIMING_DIR)/$(1)
	MODEL_CORNER=$(1) MODEL_LIB=$$@ $(TIMING_OPENROAD) flow/timing_model.tcl > $(TIMING_DIR)/$(1)/model.log 2>&1 \
	    || { tail -20 $(TIMING_DIR)/$(1)/model.log; exit 1; }
	@grep -E '^(Model|Insertion)' $(TIMING_DIR)/$(1)/model.log

$(TIMING_DIR)/$(1)/flat_slack.txt: scripts/check_timing_model.tcl $(TIMING_SDC) $(TIMING_VIEWS) $(VIEW_CHECK)/final.sha
	@mkdir -p $(TIMING_DIR)/$(1)
	CHECK_STAGE=flat CHECK_CORNER=$(1) CHECK_DIR=$(TIMING_DIR)/$(1) $(TIMING_OPENROAD) scripts/check_timing_model.tcl \
	    > $(TIMING_DIR)/$(1)/flat.log 2>&1 || { tail -20 $(TIMING_DIR)/$(1)/flat.log; exit 1; }
	@grep -E '^(PASS|FAIL|INFO)' $(TIMING_DIR)/$(1)/flat.log
endef

$(eval $(call timing_model_corner,SS,ss))
$(eval $(call timing_model_corner,TT,tt))
$(eval $(call timing_model_corner,FF,ff))

TIMING_LIBS  := $(foreach corner,ss tt ff,$(BUILD)/views/$(DESIGN)_$(corner).lib)
TIMING_FLATS := $(foreach corner,SS TT FF,$(TIMING_DIR)/$(corner)/flat_slack.txt)

# ==============================================================
# Check at the top
# ==============================================================

# $(call timing_model_check,CORNER,MODEL,SLACKS) times the wrapper with the model and compares with the flat block
timing_model_check = CHECK_STAGE=top CHECK_CORNER=$(1) CHECK_DIR=$(TIMING_DIR)/$(1) CHECK_MODEL=$(2) CHECK_SLACKS=$(3) \
              $(TIMING_STA) scripts/check_timing_model.tcl

timing-model: $(TIMING_LIBS) $(TIMING_FLATS)
	@status=0; for corner in SS TT FF; do \
	    suffix=$$(echo $$corner | tr A-Z a-z); log=$(TIMING_DIR)/$$corner/check.log; \
	    $(call timing_model_check,$$corner,$(BUILD)/views/$(DESIGN)_$$suffix.lib,$(TIMING_DIR)/$$corner/top_slack.txt) > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|INFO)' $$log; \
	    if ! grep -q '^PASS hold' $$log || ! grep -q '^PASS setup' $$log; then status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "timing model check failed, see $(TIMING_DIR)/*/check.log"; fi; exit $$status

# ==============================================================
# Bad case
# ==============================================================

# The case moves arcs of the SS model, and the check must refuse the
# result for the item that the case names.
$(TIMING_DIR)/cases/$(DESIGN)_ss.lib: $(BUILD)/views/$(DESIGN)_ss.lib $(TIMING_CASE)
	@mkdir -p $(@D)
	tclsh $(TIMING_CASE) $< $@

timing-model-cases: $(TIMING_DIR)/cases/$(DESIGN)_ss.lib $(TIMING_DIR)/SS/flat_slack.txt
	@item=$$(sed -n 's,^[#/]* *expect FAIL ,,p' $(TIMING_CASE)); log=$(TIMING_DIR)/cases/check.log; \
	if [ -z "$$item" ]; then \
	    echo "$(TIMING_CASE) names no expected failure"; exit 1; \
	elif $(call timing_model_check,SS,$<,$(TIMING_DIR)/cases/top_slack.txt) > $$log 2>&1; then \
	    echo "$(TIMING_CASE): the check passed, and must fail"; exit 1; \
	elif ! grep -q "^FAIL $$item " $$log; then \
	    echo "$(TIMING_CASE): the check failed, but not for $$item"; tail -5 $$log; exit 1; \
	else \
	    grep -E '^(PASS|FAIL)' $$log; echo "$(TIMING_CASE): fails for $$item, as it must"; \
	fi
