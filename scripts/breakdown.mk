# ==============================================================
# breakdown.mk  Cells, area and power by class and unit
# ==============================================================

DESIGN             ?= didgeridoo_ru
BUILD              ?= build

BREAKDOWN_DB       ?= $(BUILD)/final/$(DESIGN).odb
BREAKDOWN_POWER    ?= $(BUILD)/signoff/full/power
BREAKDOWN_OUT      ?= $(BUILD)/breakdown
BREAKDOWN_OPENROAD := timeout 1800 openroad -no_init -exit -threads 2
BREAKDOWN_CELLS    := $(BREAKDOWN_OUT)/cells.tsv
BREAKDOWN_CASE     := tests/cases/breakdown_truncated_instances.tsv
BREAKDOWN_BAD      := $(BREAKDOWN_OUT)/cases/truncated

.PHONY: breakdown breakdown-cells breakdown-cases

breakdown-cases: CHECKS = $(BREAKDOWN_OUT)

# ==============================================================
# Database dump
# ==============================================================

# The database is no prerequisite, so that the report never restages the
# back end; the dump is written afresh on every call.
breakdown-cells:
	@mkdir -p $(BREAKDOWN_OUT)
	@test -f $(BREAKDOWN_DB) || { echo "FAIL database   no database $(BREAKDOWN_DB)"; exit 1; }
	@rm -f $(BREAKDOWN_CELLS)
	BREAKDOWN_DB=$(BREAKDOWN_DB) BREAKDOWN_CELLS=$(BREAKDOWN_CELLS) \
	    $(BREAKDOWN_OPENROAD) scripts/breakdown.tcl > $(BREAKDOWN_OUT)/cells.log 2>&1 \
	    || { tail -5 $(BREAKDOWN_OUT)/cells.log; echo "FAIL database   see $(BREAKDOWN_OUT)/cells.log"; exit 1; }

# ==============================================================
# Report
# ==============================================================

# BREAKDOWN_POWER is a sign-off output folder, or the power folder in one.
breakdown: breakdown-cells
	python3 scripts/breakdown.py $(BREAKDOWN_CELLS) $(BREAKDOWN_DB) $(BREAKDOWN_POWER) $(BREAKDOWN_OUT)/breakdown.txt

# ==============================================================
# Bad case
# ==============================================================

# The real report.json beside the case's instances.tsv, which ends in a
# cut line, so that the table alone is wrong.
breakdown-cases: breakdown-cells
	@rm -rf $(BREAKDOWN_BAD); mkdir -p $(BREAKDOWN_BAD)/power
	@test -f $(BREAKDOWN_POWER)/report.json -o -f $(BREAKDOWN_POWER)/../report.json \
	    || { echo "FAIL report     no report.json in or above $(BREAKDOWN_POWER)"; exit 1; }
	@if [ -f $(BREAKDOWN_POWER)/report.json ]; then cp $(BREAKDOWN_POWER)/report.json $(BREAKDOWN_BAD); \
	 else cp $(BREAKDOWN_POWER)/../report.json $(BREAKDOWN_BAD); fi
	@sed '/^#/d' $(BREAKDOWN_CASE) > $(BREAKDOWN_BAD)/power/instances.tsv
	$(call refuse,$(BREAKDOWN_CASE),python3 scripts/breakdown.py $(BREAKDOWN_CELLS) $(BREAKDOWN_DB) \
	    $(BREAKDOWN_BAD) $(BREAKDOWN_BAD)/breakdown.txt)
