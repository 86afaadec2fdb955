# ==============================================================
# scan_enable.mk  scan_en against its capture and shift windows
# ==============================================================
# make scan-enable scan-enable-cases

DESIGN          ?= didgeridoo_ru
BUILD           ?= build

ENABLE          ?= $(BUILD)/scan_enable
ENABLE_DB       ?= $(BUILD)/final/$(DESIGN).odb
ENABLE_SPEF     ?= $(BUILD)/signoff/full/parasitics
ENABLE_CORNERS  := SS FF

# One corner a session, two threads, since a full build may share the machine
ENABLE_OPENROAD := openroad -no_init -exit -threads 2
ENABLE_CHECK     = CHECK_DESIGN=$(ENABLE_DB) CHECK_SPEF=$(ENABLE_SPEF)/$(1).spef CHECK_CORNER=$(1) \
                   $(ENABLE_OPENROAD) scripts/scan_enable.tcl

.PHONY: scan-enable scan-enable-cases $(addprefix scan-enable-,$(ENABLE_CORNERS))

# Logs of report and refuse go to this folder
scan-enable scan-enable-cases $(addprefix scan-enable-,$(ENABLE_CORNERS)): CHECKS = $(ENABLE)

# ==============================================================
# Each corner
# ==============================================================

scan-enable: $(addprefix scan-enable-,$(ENABLE_CORNERS))

$(addprefix scan-enable-,$(ENABLE_CORNERS)):
	$(call report,scan_enable_$(@:scan-enable-%=%),$(call ENABLE_CHECK,$(@:scan-enable-%=%)))

# ==============================================================
# Bad cases
# ==============================================================

# Each case is run at SS only.
scan-enable-cases:
	$(call refuse,tests/cases/scan_enable_early_select.tcl,\
	    CHECK_FAULT=tests/cases/scan_enable_early_select.tcl $(call ENABLE_CHECK,SS))
	$(call refuse,tests/cases/scan_enable_one_edge.tcl,\
	    CHECK_FAULT=tests/cases/scan_enable_one_edge.tcl $(call ENABLE_CHECK,SS))
