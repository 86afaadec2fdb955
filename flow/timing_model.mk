# ==============================================================
# timing_model.mk  Liberty timing model and its check at the top
# ==============================================================
# make -f Makefile -f flow/timing_model.mk timing-model timing-model-cases

MODEL_DIR      := $(BUILD)/views/model
MODEL_OPENROAD := openroad -no_init -exit -threads 2
MODEL_STA      := sta -no_init -no_splash -exit -threads 2
MODEL_SDC      := constraints/func.sdc constraints/common.sdc constraints/scan_idle.sdc
MODEL_VIEWS    := $(MODEL_DIR)/lib/views.done
MODEL_CASE     := tests/cases/timing_model_shifted_arc.tcl

.PHONY: timing-model timing-model-cases

# The models are hand-off views, written and checked with the others
views: timing-model
views-cases: timing-model-cases

# ==============================================================
# Sequential views of all three corners
# ==============================================================

# The flow's own views cover SS and FF. TT gets the same treatment of the
# clock gates, from the same script.
$(MODEL_VIEWS): flow/clock_gate_views.sh
	@mkdir -p $(@D)
	sed 's/for corner in SS FF; do/for corner in SS TT FF; do/' $< > $(@D)/clock_gate_views.sh
	grep -q 'for corner in SS TT FF; do' $(@D)/clock_gate_views.sh
	sh $(@D)/clock_gate_views.sh $(@D)

# ==============================================================
# Model and flat figures of each corner
# ==============================================================

# Both follow the stamp of the final views in views.mk, and read the
# parasitics of the whole sign-off run, which must come first.

# $(call model_corner,CORNER,SUFFIX) writes the corner's model and the flat block's port slacks
define model_corner
$(BUILD)/views/$(DESIGN)_$(2).lib: flow/timing_model.tcl $(MODEL_SDC) $(MODEL_VIEWS) $(VIEW_CHECK)/final.sha
	@mkdir -p $(MODEL_DIR)/$(1)
	MODEL_CORNER=$(1) MODEL_LIB=$$@ $(MODEL_OPENROAD) flow/timing_model.tcl > $(MODEL_DIR)/$(1)/model.log 2>&1 \
	    || { tail -20 $(MODEL_DIR)/$(1)/model.log; exit 1; }
	@grep -E '^(Model|Insertion)' $(MODEL_DIR)/$(1)/model.log

$(MODEL_DIR)/$(1)/flat_slack.txt: scripts/check_timing_model.tcl $(MODEL_SDC) $(MODEL_VIEWS) $(VIEW_CHECK)/final.sha
	@mkdir -p $(MODEL_DIR)/$(1)
	CHECK_STAGE=flat CHECK_CORNER=$(1) CHECK_DIR=$(MODEL_DIR)/$(1) $(MODEL_OPENROAD) scripts/check_timing_model.tcl \
	    > $(MODEL_DIR)/$(1)/flat.log 2>&1 || { tail -20 $(MODEL_DIR)/$(1)/flat.log; exit 1; }
	@grep -E '^(PASS|FAIL|INFO)' $(MODEL_DIR)/$(1)/flat.log
endef

$(eval $(call model_corner,SS,ss))
$(eval $(call model_corner,TT,tt))
$(eval $(call model_corner,FF,ff))

MODEL_LIBS  := $(foreach corner,ss tt ff,$(BUILD)/views/$(DESIGN)_$(corner).lib)
MODEL_FLATS := $(foreach corner,SS TT FF,$(MODEL_DIR)/$(corner)/flat_slack.txt)

# ==============================================================
# Check at the top
# ==============================================================

# $(call model_check,CORNER,MODEL,SLACKS) times the wrapper with the model and compares with the flat block
model_check = CHECK_STAGE=top CHECK_CORNER=$(1) CHECK_DIR=$(MODEL_DIR)/$(1) CHECK_MODEL=$(2) CHECK_SLACKS=$(3) \
              $(MODEL_STA) scripts/check_timing_model.tcl

timing-model: $(MODEL_LIBS) $(MODEL_FLATS)
	@status=0; for corner in SS TT FF; do \
	    suffix=$$(echo $$corner | tr A-Z a-z); log=$(MODEL_DIR)/$$corner/check.log; \
	    $(call model_check,$$corner,$(BUILD)/views/$(DESIGN)_$$suffix.lib,$(MODEL_DIR)/$$corner/top_slack.txt) > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|INFO)' $$log; \
	    if ! grep -q '^PASS hold' $$log || ! grep -q '^PASS setup' $$log; then status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "timing model check failed, see $(MODEL_DIR)/*/check.log"; fi; exit $$status

# ==============================================================
# Bad case
# ==============================================================

# The case moves arcs of the SS model, and the check must refuse the
# result for the item that the case names.
$(MODEL_DIR)/cases/$(DESIGN)_ss.lib: $(BUILD)/views/$(DESIGN)_ss.lib $(MODEL_CASE)
	@mkdir -p $(@D)
	tclsh $(MODEL_CASE) $< $@

timing-model-cases: $(MODEL_DIR)/cases/$(DESIGN)_ss.lib $(MODEL_DIR)/SS/flat_slack.txt
	@item=$$(sed -n 's,^[#/]* *expect FAIL ,,p' $(MODEL_CASE)); log=$(MODEL_DIR)/cases/check.log; \
	if [ -z "$$item" ]; then \
	    echo "$(MODEL_CASE) names no expected failure"; exit 1; \
	elif $(call model_check,SS,$<,$(MODEL_DIR)/cases/top_slack.txt) > $$log 2>&1; then \
	    echo "$(MODEL_CASE): the check passed, and must fail"; exit 1; \
	elif ! grep -q "^FAIL $$item " $$log; then \
	    echo "$(MODEL_CASE): the check failed, but not for $$item"; tail -5 $$log; exit 1; \
	else \
	    grep -E '^(PASS|FAIL)' $$log; echo "$(MODEL_CASE): fails for $$item, as it must"; \
	fi
