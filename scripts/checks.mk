# ==============================================================
# checks.mk  Project checks beyond the sign-off command
# ==============================================================
# Until the final views exist, the placed database and the synthesized
# netlist stand in: make -k checks CHECK_DB=build/place/didgeridoo_ru.odb
# CHECK_NETLIST=build/synth/didgeridoo_ru.v

DESIGN        ?= didgeridoo_ru
BUILD         ?= build
THREADS       ?= 8
OPENROAD      ?= openroad -no_init -exit -threads $(THREADS)

CHECKS        := $(BUILD)/checks
CHECK_DB      ?= $(BUILD)/final/$(DESIGN).odb
CHECK_NETLIST ?= $(BUILD)/final/$(DESIGN).v
CHECK_CHAINS  ?= $(BUILD)/place/scan_chains.txt
CHECK_SDC     ?= constraints/flow.sdc
CHECK_SPEF    ?=

# The gate-level runs take seconds, so the limit only stops a hang
SIM_LIMIT     := timeout 1200
VERILATOR     := verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
                 --timescale 1ns/1ps -CFLAGS -O1
MACRO_MODELS  := tb/models/ru_macro_fault_pkg.sv tb/models/fakeram7_64x256.v \
                 tb/models/fakeram7_64x21.v tb/models/fakeregfile_64x64.v
BENCH         := model/ru_ref_model.sv tb/didgeridoo_ru_tb.sv

.PHONY: checks checks-cases scan-shift chain-balance reset-x slvt-share core-shape clock-trees bist \
        shift-exception shift-hops

checks: $(VIEWS) scan-shift chain-balance reset-x slvt-share core-shape clock-trees bist shift-exception \
        bist-faults test-access loc scan-enable

# ==============================================================
# Helpers
# ==============================================================

# $(call report,NAME,COMMAND) keeps the output in $(CHECKS)/NAME.log and prints its verdict lines
define report
	@mkdir -p $(CHECKS)
	@$(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|INFO|Timing)' $(CHECKS)/$(1).log; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(CHECKS)/$(1).log; then tail -5 $(CHECKS)/$(1).log; fi; \
	if [ $$status -ne 0 ]; then echo "$(1) failed, see $(CHECKS)/$(1).log"; fi; \
	exit $$status
endef

# $(call refuse,CASE,COMMAND) passes only when COMMAND fails for the item named by the case's 'expect FAIL' line
define refuse
	@mkdir -p $(CHECKS)/cases
	@item=$$(sed -n 's,^[#/]* *expect FAIL ,,p' $(1)); log=$(CHECKS)/cases/$$(basename $(1)).log; \
	if [ -z "$$item" ]; then \
	    echo "$(1) names no expected failure"; exit 1; \
	elif $(2) > $$log 2>&1; then \
	    echo "$(1): the check passed, and must fail"; exit 1; \
	elif ! grep -q "^FAIL $$item " $$log; then \
	    echo "$(1): the check failed, but not for $$item"; tail -5 $$log; exit 1; \
	else \
	    echo "$(1): fails for $$item, as it must"; \
	fi
endef

$(CHECKS)/cells.v: scripts/cell_models.tcl
	@mkdir -p $(@D)
	CELL_MODELS=$@ yosys -q -c scripts/cell_models.tcl > $(CHECKS)/cell_models.log 2>&1

# ==============================================================
# Scan shift through every chain
# ==============================================================

# $(call scan_sim,DATABASE,FAULT,FOLDER) writes the database's netlist and shifts through it
define scan_sim
	@mkdir -p $(3)
	CHECK_DESIGN=$(1) CHECK_FAULT=$(2) CHECK_NETLIST=$(3)/$(DESIGN).v \
	    $(OPENROAD) scripts/scan_netlist.tcl > $(3)/netlist.log 2>&1
	$(VERILATOR) --top-module scan_shift_tb +incdir+scripts --Mdir $(3)/obj -o scan_shift \
	    $(MACRO_MODELS) $(CHECKS)/cells.v $(3)/$(DESIGN).v scripts/scan_shift_tb.sv > $(3)/build.log 2>&1
	$(SIM_LIMIT) $(3)/obj/scan_shift +trace=$(3)/trace.txt > $(3)/run.log 2>&1
endef

scan-shift: $(CHECKS)/cells.v
	$(call scan_sim,$(CHECK_DB),,$(CHECKS)/scan)
	$(call report,scan_shift,tclsh scripts/scan_shift.tcl $(CHECK_CHAINS) $(CHECKS)/scan/trace.txt)

# ==============================================================
# Chain balance and lockup latches
# ==============================================================

chain-balance:
	$(call report,chain_balance,CHECK_DESIGN=$(CHECK_DB) CHECK_CHAINS=$(CHECK_CHAINS) $(OPENROAD) scripts/chain_balance.tcl)

# ==============================================================
# Four-state reset
# ==============================================================

# $(call reset_sim,NETLIST,FOLDER) builds the four-state bench in Icarus
define reset_sim
	@mkdir -p $(2)
	iverilog -g2012 -I scripts -o $(2)/reset_x -s reset_x_tb $(MACRO_MODELS) $(CHECKS)/cells.v $(1) scripts/reset_x_tb.v \
	    > $(2)/build.log 2>&1
endef

reset-x: $(CHECKS)/cells.v
	$(call reset_sim,$(CHECK_NETLIST),$(CHECKS)/reset)
	$(call report,reset_x,$(SIM_LIMIT) vvp -n $(CHECKS)/reset/reset_x)

# ==============================================================
# SLVT share, core shape and clock trees
# ==============================================================

slvt-share:
	$(call report,slvt_share,CHECK_DESIGN=$(CHECK_DB) $(OPENROAD) scripts/slvt_share.tcl)

core-shape:
	$(call report,core_shape,CHECK_DESIGN=$(CHECK_DB) $(OPENROAD) scripts/core_shape.tcl)

clock-trees:
	$(call report,clock_trees,CHECK_DESIGN=$(CHECK_DB) CHECK_SDC=$(CHECK_SDC) CHECK_SPEF=$(CHECK_SPEF) \
	    $(OPENROAD) scripts/clock_trees.tcl)

# ==============================================================
# Scan-shift hold exception
# ==============================================================

shift-exception:
	$(call report,shift_exception,CHECK_DESIGN=$(CHECK_DB) $(OPENROAD) scripts/shift_exception.tcl)

# ==============================================================
# Shift hold at branch changes, a report for the run record
# ==============================================================

# Needs the final parasitics: make shift-hops CHECK_SPEF=build/eco/after.spef
shift-hops: $(VIEWS)
	@mkdir -p $(CHECKS)
	CHECK_DESIGN=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_CHAINS=$(CHECK_CHAINS) \
	    $(OPENROAD) scripts/shift_hops.tcl > $(CHECKS)/shift_hops.log 2>&1
	grep -v '^\[' $(CHECKS)/shift_hops.log | grep -E '^(chain|[0-9]+ |[0-9]+ hops|tap_tdo )' > $(CHECKS)/shift_hops.txt
	tail -2 $(CHECKS)/shift_hops.txt

# ==============================================================
# BIST on the netlist
# ==============================================================

# $(call bist_sim,NETLIST,MODELS,FOLDER,PLUSARGS) runs the bench's TAP run on a netlist
define bist_sim
	@mkdir -p $(3)
	$(VERILATOR) --top-module bist_harness --Mdir $(3)/obj -o bist \
	    $(2) $(CHECKS)/cells.v $(1) $(BENCH) scripts/bist_harness.sv > $(3)/build.log 2>&1
	$(SIM_LIMIT) $(3)/obj/bist +test=tap +period_ns=1.176 $(4) > $(3)/run.log 2>&1
endef

bist: $(CHECKS)/cells.v
	$(call bist_sim,$(CHECK_NETLIST),$(MACRO_MODELS),$(CHECKS)/bist,)
	$(call report,bist,tclsh scripts/bist_results.tcl $(CHECKS)/bist/run.log $(CHECK_NETLIST) $(CHECKS)/bist_results.txt)

# ==============================================================
# Bad cases
# ==============================================================

# Each check must fail on its case, for the item that the case names
STUCK_MODELS  := $(subst tb/models/fakeram7_64x21.v,tests/cases/bist_stuck_check.v,$(MACRO_MODELS))

checks-cases: $(CHECKS)/cells.v bist-faults-cases test-access-cases loc-cases scan-enable-cases macro-timing-cases
	$(call scan_sim,$(CHECK_DB),tests/cases/scan_shift_skip_flop.tcl,$(CHECKS)/cases/scan)
	$(call refuse,tests/cases/scan_shift_skip_flop.tcl,tclsh scripts/scan_shift.tcl $(CHECK_CHAINS) $(CHECKS)/cases/scan/trace.txt)
	$(call refuse,tests/cases/chain_balance_no_lockup.tcl,CHECK_DESIGN=$(CHECK_DB) CHECK_CHAINS=$(CHECK_CHAINS) \
	    CHECK_FAULT=tests/cases/chain_balance_no_lockup.tcl $(OPENROAD) scripts/chain_balance.tcl)
	$(call reset_sim,tests/cases/reset_x_unreset_irq.v,$(CHECKS)/cases/reset)
	$(call refuse,tests/cases/reset_x_unreset_irq.v,$(SIM_LIMIT) vvp -n $(CHECKS)/cases/reset/reset_x)
	$(call refuse,tests/cases/slvt_share_swapped.tcl,CHECK_DESIGN=$(CHECK_DB) \
	    CHECK_FAULT=tests/cases/slvt_share_swapped.tcl $(OPENROAD) scripts/slvt_share.tcl)
	$(call refuse,tests/cases/core_shape_narrow.tcl,CHECK_DESIGN=$(CHECK_DB) \
	    CHECK_FAULT=tests/cases/core_shape_narrow.tcl $(OPENROAD) scripts/core_shape.tcl)
	$(call refuse,tests/cases/clock_trees_loaded_leaf.tcl,CHECK_DESIGN=$(CHECK_DB) CHECK_SDC=$(CHECK_SDC) \
	    CHECK_SPEF=$(CHECK_SPEF) CHECK_FAULT=tests/cases/clock_trees_loaded_leaf.tcl $(OPENROAD) scripts/clock_trees.tcl)
	$(call refuse,tests/cases/clock_trees_loaded_apb_leaf.tcl,CHECK_DESIGN=$(CHECK_DB) CHECK_SDC=$(CHECK_SDC) \
	    CHECK_SPEF=$(CHECK_SPEF) CHECK_FAULT=tests/cases/clock_trees_loaded_apb_leaf.tcl $(OPENROAD) scripts/clock_trees.tcl)
	$(call refuse,tests/cases/shift_exception_free_se.tcl,CHECK_DESIGN=$(CHECK_DB) \
	    CHECK_FAULT=tests/cases/shift_exception_free_se.tcl $(OPENROAD) scripts/shift_exception.tcl)
	$(call bist_sim,$(CHECK_NETLIST),$(STUCK_MODELS),$(CHECKS)/cases/bist,+max_fails=1000000)
	$(call refuse,tests/cases/bist_stuck_check.v,tclsh scripts/bist_results.tcl $(CHECKS)/cases/bist/run.log \
	    $(CHECK_NETLIST) $(CHECKS)/cases/bist/bist_results.txt)
