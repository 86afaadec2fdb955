# ==============================================================
# views.mk  Hand-off views of the final database, each read back
# ==============================================================

VIEW_DIR      := $(BUILD)/views
VIEW_CHECK    := $(VIEW_DIR)/check
VIEW_DB       := $(BUILD)/final/$(DESIGN).odb
VIEW_TOOL     := openroad -no_init -exit -threads 2
VIEW_MODES    := func shift capture mbist
VIEW_CORNERS  := SS TT FF

VIEW_FILES    := $(VIEW_DIR)/$(DESIGN).gds $(VIEW_DIR)/$(DESIGN).lef \
                 $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN)_physical.v \
                 $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).spef) \
                 $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(DESIGN)_$(mode).sdc)
VIEW_PASSES   := $(VIEW_CHECK)/gds.pass $(VIEW_CHECK)/lef.pass \
                 $(VIEW_CHECK)/netlist.pass $(VIEW_CHECK)/netlist_physical.pass \
                 $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK)/spef_$(corner).pass) \
                 $(foreach mode,$(VIEW_MODES),$(VIEW_CHECK)/sdc_$(mode).pass)

.PHONY: views views-cases

views: $(VIEW_FILES) $(VIEW_PASSES)

# ==============================================================
# Helpers
# ==============================================================

# Logs of report and refuse go to the check folder
$(VIEW_CHECK)/%.pass: CHECKS = $(VIEW_CHECK)
views-cases: CHECKS = $(VIEW_CHECK)

# $(call view_check,NAME,COMMAND) is report, and writes the target only when
# its log has an All items passed line and no FAIL line
define view_check
	@rm -f $@
$(call report,$(1),$(2))
	@if grep -q '^FAIL' $(CHECKS)/$(1).log || ! grep -q '^All items passed' $(CHECKS)/$(1).log; then \
	    echo "$(1) failed, see $(CHECKS)/$(1).log"; exit 1; \
	fi
	@touch $@
endef

# $(call view_refuse,CASE,COMMAND) is refuse, followed by the FAIL lines of the expected item
define view_refuse
$(call refuse,$(1),$(2))
	@grep "^FAIL $$(sed -n 's,^[#/]* *expect FAIL ,,p' $(1)) " $(CHECKS)/cases/$(notdir $(1)).log | cut -c1-160
endef

# ==============================================================
# Final database
# ==============================================================

# The views follow a stamp of the final stage's results, not the stage
# itself, so that this file never starts the back end: make final first.
$(VIEW_CHECK)/final.sha: FORCE
	$(call stamp,$(VIEW_DB) $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).spef)

$(VIEW_CHECK)/database.txt: $(VIEW_CHECK)/final.sha scripts/check_views_database.tcl
	CHECK_DESIGN=$(VIEW_DB) CHECK_OUT=$@.new $(VIEW_TOOL) scripts/check_views_database.tcl \
	    > $(VIEW_CHECK)/database.log 2>&1 || { tail -20 $(VIEW_CHECK)/database.log; exit 1; }
	mv $@.new $@

# ==============================================================
# GDS
# ==============================================================

# The stream that sign-off reads, copied as it is
$(VIEW_DIR)/$(DESIGN).gds: $(VIEW_CHECK)/final.sha
	cp $(BUILD)/final/$(DESIGN).gds $@.new
	mv $@.new $@

$(VIEW_CHECK)/gds.pass: $(VIEW_DIR)/$(DESIGN).gds $(VIEW_CHECK)/database.txt scripts/check_views_gds.py
	$(call view_check,gds,klayout -b -r scripts/check_views_gds.py -rd gds=$< -rd database=$(VIEW_CHECK)/database.txt)

# ==============================================================
# LEF abstract
# ==============================================================

$(VIEW_DIR)/$(DESIGN).lef: $(VIEW_CHECK)/final.sha flow/abstract.tcl
	VIEWS_DB=$(VIEW_DB) VIEWS_LEF=$@.new $(VIEW_TOOL) flow/abstract.tcl \
	    > $(VIEW_CHECK)/abstract.log 2>&1 || { tail -20 $(VIEW_CHECK)/abstract.log; exit 1; }
	mv $@.new $@

LEF_CHECK = CHECK_DESIGN=$(VIEW_DB) CHECK_LEF=$(VIEW_DIR)/$(DESIGN).lef CHECK_SOURCES=signoff/$(DESIGN).toml

$(VIEW_CHECK)/lef.pass: $(VIEW_DIR)/$(DESIGN).lef scripts/check_views_lef.tcl signoff/$(DESIGN).toml
	$(call view_check,lef,$(LEF_CHECK) $(VIEW_TOOL) scripts/check_views_lef.tcl)

# ==============================================================
# Netlists
# ==============================================================

$(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN)_physical.v &: $(VIEW_CHECK)/final.sha flow/views_netlist.tcl
	VIEWS_DB=$(VIEW_DB) VIEWS_OUT=$(VIEW_DIR) $(VIEW_TOOL) flow/views_netlist.tcl \
	    > $(VIEW_CHECK)/netlist.log 2>&1 || { tail -20 $(VIEW_CHECK)/netlist.log; exit 1; }

NETLIST_CHECK = CHECK_DESIGN=$(VIEW_DB) $(VIEW_TOOL) scripts/check_views_netlist.tcl

$(VIEW_CHECK)/netlist.pass: $(VIEW_DIR)/$(DESIGN).v scripts/check_views_netlist.tcl
	$(call view_check,netlist,CHECK_NETLIST=$< CHECK_PHYSICAL=0 $(NETLIST_CHECK))

$(VIEW_CHECK)/netlist_physical.pass: $(VIEW_DIR)/$(DESIGN)_physical.v scripts/check_views_netlist.tcl
	$(call view_check,netlist_physical,CHECK_NETLIST=$< CHECK_PHYSICAL=1 $(NETLIST_CHECK))

# ==============================================================
# Parasitics at each extraction corner
# ==============================================================

# One session for each corner
$(VIEW_DIR)/$(DESIGN)_%.spef: $(VIEW_CHECK)/final.sha flow/views_extract.tcl flow/corners.tcl
	VIEWS_DB=$(VIEW_DB) VIEWS_CORNER=$* VIEWS_SPEF=$@.new $(VIEW_TOOL) flow/views_extract.tcl \
	    > $(VIEW_CHECK)/extract_$*.log 2>&1 || { tail -20 $(VIEW_CHECK)/extract_$*.log; exit 1; }
	mv $@.new $@

$(VIEW_CHECK)/spef_%.pass: $(VIEW_DIR)/$(DESIGN)_%.spef scripts/check_views_spef.tcl
	$(call view_check,spef_$*,CHECK_DESIGN=$(VIEW_DB) CHECK_SPEF=$< $(VIEW_TOOL) scripts/check_views_spef.tcl)

# ==============================================================
# Constraints of each mode
# ==============================================================

# Written from the session that read the mode file, with the flow's
# final parasitics, which place the port budgets
$(VIEW_DIR)/$(DESIGN)_%.sdc $(VIEW_CHECK)/sdc_%.clocks: $(VIEW_CHECK)/final.sha flow/views_sdc.tcl flow/corners.tcl \
                                                      constraints/%.sdc constraints/common.sdc
	VIEWS_DB=$(VIEW_DB) VIEWS_SPEF=$(BUILD)/final/$(DESIGN).spef VIEWS_MODE=$* VIEWS_SDC=$(VIEW_DIR)/$(DESIGN)_$*.sdc \
	    VIEWS_CLOCKS=$(VIEW_CHECK)/sdc_$*.clocks $(VIEW_TOOL) flow/views_sdc.tcl \
	    > $(VIEW_CHECK)/sdc_$*_write.log 2>&1 || { tail -20 $(VIEW_CHECK)/sdc_$*_write.log; exit 1; }

$(VIEW_CHECK)/sdc_%.pass: $(VIEW_DIR)/$(DESIGN)_%.sdc $(VIEW_CHECK)/sdc_%.clocks scripts/check_views_sdc.tcl
	$(call view_check,sdc_$*,CHECK_DESIGN=$(VIEW_DB) CHECK_SDC=$< CHECK_CLOCKS=$(VIEW_CHECK)/sdc_$*.clocks \
	    $(VIEW_TOOL) scripts/check_views_sdc.tcl)

# ==============================================================
# Bad cases
# ==============================================================

# Each check must fail on its case, for the item that the case names
views-cases: $(VIEW_FILES) $(VIEW_CHECK)/database.txt $(VIEW_CHECK)/sdc_func.clocks
	$(call view_refuse,tests/cases/views_gds_empty_top.py,klayout -b -r scripts/check_views_gds.py \
	    -rd gds=$(VIEW_DIR)/$(DESIGN).gds -rd database=$(VIEW_CHECK)/database.txt -rd fault=tests/cases/views_gds_empty_top.py)
	$(call view_refuse,tests/cases/views_lef_pin_moved.tcl,$(LEF_CHECK) CHECK_FAULT=tests/cases/views_lef_pin_moved.tcl \
	    $(VIEW_TOOL) scripts/check_views_lef.tcl)
	$(call view_refuse,tests/cases/views_lef_supply_swapped.tcl,$(LEF_CHECK) CHECK_FAULT=tests/cases/views_lef_supply_swapped.tcl \
	    $(VIEW_TOOL) scripts/check_views_lef.tcl)
	$(call view_refuse,tests/cases/views_lef_blanket_grid.tcl,$(LEF_CHECK) CHECK_FAULT=tests/cases/views_lef_blanket_grid.tcl \
	    $(VIEW_TOOL) scripts/check_views_lef.tcl)
	$(call view_refuse,tests/cases/views_netlist_lost_cell.tcl,CHECK_NETLIST=$(VIEW_DIR)/$(DESIGN).v CHECK_PHYSICAL=0 \
	    CHECK_FAULT=tests/cases/views_netlist_lost_cell.tcl $(NETLIST_CHECK))
	$(call view_refuse,tests/cases/views_spef_lost_net.tcl,CHECK_DESIGN=$(VIEW_DB) CHECK_SPEF=$(VIEW_DIR)/$(DESIGN)_SS.spef \
	    CHECK_FAULT=tests/cases/views_spef_lost_net.tcl $(VIEW_TOOL) scripts/check_views_spef.tcl)
	$(call view_refuse,tests/cases/views_sdc_lost_clock.tcl,CHECK_DESIGN=$(VIEW_DB) CHECK_SDC=$(VIEW_DIR)/$(DESIGN)_func.sdc \
	    CHECK_CLOCKS=$(VIEW_CHECK)/sdc_func.clocks CHECK_FAULT=tests/cases/views_sdc_lost_clock.tcl $(VIEW_TOOL) scripts/check_views_sdc.tcl)
	$(call view_refuse,tests/cases/views_sdc_renamed_pin.tcl,CHECK_DESIGN=$(VIEW_DB) CHECK_SDC=$(VIEW_DIR)/$(DESIGN)_func.sdc \
	    CHECK_CLOCKS=$(VIEW_CHECK)/sdc_func.clocks CHECK_FAULT=tests/cases/views_sdc_renamed_pin.tcl $(VIEW_TOOL) scripts/check_views_sdc.tcl)
	$(call view_refuse,tests/cases/views_sdc_large_derate.tcl,CHECK_DESIGN=$(VIEW_DB) CHECK_SDC=$(VIEW_DIR)/$(DESIGN)_func.sdc \
	    CHECK_CLOCKS=$(VIEW_CHECK)/sdc_func.clocks CHECK_FAULT=tests/cases/views_sdc_large_derate.tcl $(VIEW_TOOL) scripts/check_views_sdc.tcl)
