# ==============================================================
# timing_model.mk  Liberty timing model and its check at the top
# ==============================================================
# make timing-model timing-model-cases

TIMING_DIR      := $(BUILD)/views/model
TIMING_OPENROAD := openroad -no_init -exit -threads 2
TIMING_STA      := sta -no_init -no_splash -exit -threads 2
TIMING_SDC      := constraints/func.sdc constraints/common.sdc constraints/scan_idle.sdc
TIMING_VIEWS    := $(TIMING_DIR)/lib/views.done
TIMING_ITEMS    := liberty setup hold setup_strong hold_strong setup_weak hold_weak
TIMING_CASES    := $(wildcard tests/cases/timing_model_*.tcl)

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
	MODEL_CORNER=$(1) MODEL_LIB=$$@ MODEL_BUILD=$(BUILD) MODEL_VIEWS=$(TIMING_DIR)/lib \
	    $(TIMING_OPENROAD) flow/timing_model.tcl > $(TIMING_DIR)/$(1)/model.log 2>&1 \
	    || { tail -20 $(TIMING_DIR)/$(1)/model.log; exit 1; }
	@grep -E '^(Model|Insertion|Transitions|Loads|Measured)' $(TIMING_DIR)/$(1)/model.log

$(TIMING_DIR)/$(1)/flat_slack.txt: scripts/check_timing_model.tcl $(TIMING_SDC) $(TIMING_VIEWS) $(VIEW_CHECK)/final.sha
	@mkdir -p $(TIMING_DIR)/$(1)
	CHECK_STAGE=flat CHECK_CORNER=$(1) CHECK_DIR=$(TIMING_DIR)/$(1) CHECK_BUILD=$(BUILD) CHECK_VIEWS=$(TIMING_DIR)/lib \
	    $(TIMING_OPENROAD) scripts/check_timing_model.tcl \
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

# Each corner passes when the check exits cleanly with a PASS line for
# every item and no FAIL line.
timing-model: $(TIMING_LIBS) $(TIMING_FLATS)
	@status=0; for corner in SS TT FF; do \
	    suffix=$$(echo $$corner | tr A-Z a-z); log=$(TIMING_DIR)/$$corner/check.log; \
	    $(call timing_model_check,$$corner,$(BUILD)/views/$(DESIGN)_$$suffix.lib,$(TIMING_DIR)/$$corner/top_slack.txt) > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|INFO)' $$log | grep -v 'not compared$$'; \
	    for item in $(TIMING_ITEMS); do grep -q "^PASS $$item " $$log || status=1; done; \
	    if grep -q '^FAIL' $$log; then status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "timing model check failed, see $(TIMING_DIR)/*/check.log"; fi; exit $$status

# ==============================================================
# Bad cases
# ==============================================================

# Each case edits the SS model, and the check must refuse the result
# for the item that the case names.
$(TIMING_DIR)/cases/%/$(DESIGN)_ss.lib: tests/cases/%.tcl $(BUILD)/views/$(DESIGN)_ss.lib
	@mkdir -p $(@D)
	tclsh $< $(BUILD)/views/$(DESIGN)_ss.lib $@

timing-model-cases: $(foreach case,$(TIMING_CASES),$(TIMING_DIR)/cases/$(basename $(notdir $(case)))/$(DESIGN)_ss.lib) \
                    $(TIMING_DIR)/SS/flat_slack.txt
	@status=0; for case in $(TIMING_CASES); do \
	    name=$$(basename $$case .tcl); folder=$(TIMING_DIR)/cases/$$name; log=$$folder/check.log; \
	    item=$$(sed -n 's,^[#/]* *expect FAIL ,,p' $$case); \
	    if [ -z "$$item" ]; then \
	        echo "$$case names no expected failure"; status=1; \
	    elif $(call timing_model_check,SS,$$folder/$(DESIGN)_ss.lib,$$folder/top_slack.txt) > $$log 2>&1; then \
	        echo "$$case: the check passed, and must fail"; status=1; \
	    elif ! grep -q "^FAIL $$item " $$log; then \
	        echo "$$case: the check failed, but not for $$item"; tail -5 $$log; status=1; \
	    else \
	        grep -E '^(PASS|FAIL)' $$log; echo "$$case: fails for $$item, as it must"; \
	    fi; \
	done; exit $$status
