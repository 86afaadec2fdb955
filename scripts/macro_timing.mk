# ==============================================================
# macro_timing.mk  SRAM paths with corner-scaled views
# ==============================================================
# make macro-timing macro-timing-cases [MACRO_DIR=folder]

DESIGN         ?= didgeridoo_ru
BUILD          ?= build

MACRO_DIR      ?= $(BUILD)/macro_timing
MACRO_DB       ?= $(BUILD)/final/$(DESIGN).odb
MACRO_SPEF_DIR ?= $(BUILD)/signoff/full/parasitics
MACRO_LIST     ?=
MACRO_OPENROAD := openroad -no_init -exit -threads 2
MACRO_MODES    := func mbist capture shift
MACRO_VIEWS    := $(MACRO_DIR)/lib/views.done
MACRO_CASE     := tests/cases/macro_timing_13th_macro.txt

.PHONY: macro-timing macro-timing-cases

# The report and refuse helpers of the project checks keep their logs
# under CHECKS, which is pointed at this folder for these targets.
macro-timing macro-timing-cases: CHECKS = $(MACRO_DIR)

# ==============================================================
# Sequential views of all three corners
# ==============================================================

$(MACRO_VIEWS): flow/clock_gate_views.sh
	@mkdir -p $(@D)
	sed 's/for corner in SS FF; do/for corner in SS TT FF; do/' $< > $(@D)/clock_gate_views.sh
	grep -q 'for corner in SS TT FF; do' $(@D)/clock_gate_views.sh
	sh $(@D)/clock_gate_views.sh $(@D)

# ==============================================================
# Arc delays and corner ratios
# ==============================================================

# The database and parasitics are no prerequisites, since their rules
# would restage the back end.
# $(call macro_session,STEP,CORNER,MODE,LOG) runs one corner in a session of its own
define macro_session
	@test -f $(MACRO_DB) || { echo "FAIL inputs    no database $(MACRO_DB)"; exit 1; }
	@test -f $(MACRO_SPEF_DIR)/$(2).spef || { echo "FAIL inputs    no parasitics $(MACRO_SPEF_DIR)/$(2).spef"; exit 1; }
	MACRO_STEP=$(1) MACRO_CORNER=$(2) MACRO_MODE=$(3) MACRO_DIR=$(MACRO_DIR) MACRO_DB=$(MACRO_DB) \
	    MACRO_SPEF=$(MACRO_SPEF_DIR)/$(2).spef $(MACRO_OPENROAD) scripts/macro_timing.tcl > $(4) 2>&1 \
	    || { tail -20 $(4); exit 1; }
	@grep -E '^INFO' $(4)
endef

# TT writes the input slews at which SS and FF are timed again.
$(MACRO_DIR)/arcs_TT.txt: scripts/macro_timing.tcl constraints/func.sdc $(MACRO_VIEWS)
	$(call macro_session,arcs,TT,func,$(MACRO_DIR)/arcs_TT.log)

$(MACRO_DIR)/arcs_%.txt: $(MACRO_DIR)/arcs_TT.txt
	$(call macro_session,arcs,$*,func,$(MACRO_DIR)/arcs_$*.log)

$(MACRO_DIR)/ratios.txt: $(MACRO_DIR)/arcs_TT.txt $(MACRO_DIR)/arcs_SS.txt $(MACRO_DIR)/arcs_FF.txt
	MACRO_STEP=ratios MACRO_DIR=$(MACRO_DIR) tclsh scripts/macro_timing.tcl

# ==============================================================
# Paths of each corner and mode
# ==============================================================

# $(call macro_mode,CORNER,MODE) times the macros of one mode at one corner
define macro_mode
$(MACRO_DIR)/timing_$(1)_$(2).txt: $(MACRO_DIR)/ratios.txt constraints/$(2).sdc constraints/common.sdc constraints/tck.sdc
	$$(call macro_session,timing,$(1),$(2),$(MACRO_DIR)/timing_$(1)_$(2).log)
endef

$(foreach corner,SS FF,$(foreach mode,$(MACRO_MODES),$(eval $(call macro_mode,$(corner),$(mode)))))

MACRO_RESULTS  := $(foreach corner,SS FF,$(foreach mode,$(MACRO_MODES),$(MACRO_DIR)/timing_$(corner)_$(mode).txt))
macro_report   = MACRO_STEP=report MACRO_DIR=$(MACRO_DIR) MACRO_LIST=$(1) tclsh scripts/macro_timing.tcl

# ==============================================================
# Report and bad case
# ==============================================================

macro-timing: $(MACRO_RESULTS)
	$(call report,macro_timing,$(call macro_report,$(MACRO_LIST)))

# The case lists a thirteenth macro, which no result holds.
macro-timing-cases: $(MACRO_RESULTS)
	$(call refuse,$(MACRO_CASE),$(call macro_report,$(MACRO_CASE)))
