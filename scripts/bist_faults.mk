# ==============================================================
# bist_faults.mk  BIST with a stuck bit planted in each macro
# ==============================================================
# make bist-faults bist-faults-cases

FAULTS           := $(BUILD)/bist_faults
FAULTS_DB        ?= $(BUILD)/final/$(DESIGN).odb
FAULTS_FINAL     ?= $(BUILD)/final/$(DESIGN).v
FAULTS_NETLIST   := $(FAULTS)/$(DESIGN).v

# The database keeps no record of its commit, so the newest commit that
# touched the build inputs stands for it. Give FAULTS_COMMIT when the
# tree has moved on since the database was built.
FAULTS_COMMIT    ?= $(shell git log -1 --format=%h -- design.json rtl flow constraints Makefile)
FAULTS_RESULTS   ?= $(FAULTS)/bist_results_$(FAULTS_COMMIT).txt

FAULTS_THREADS   ?= 2
FAULTS_OPENROAD  := openroad -no_init -exit -threads $(FAULTS_THREADS)
FAULTS_VERILATOR := verilator --binary --timing -j $(FAULTS_THREADS) -Wno-fatal -Wno-lint -Wno-style \
                    --timescale 1ns/1ps -CFLAGS -O1
FAULTS_LIMIT     := timeout 600

.PHONY: bist-faults bist-faults-cases

# The report and refuse helpers of the project checks keep their logs
# under CHECKS, which is pointed at this folder for these targets.
bist-faults bist-faults-cases: CHECKS = $(FAULTS)

# ==============================================================
# Cell functions and the database's netlist
# ==============================================================

$(FAULTS)/cells.v: scripts/cell_models.tcl
	@mkdir -p $(@D)
	CELL_MODELS=$@ yosys -q -c scripts/cell_models.tcl > $(FAULTS)/cell_models.log 2>&1

# Written on every run and replaced only when its content changes, so the
# simulation is rebuilt only for a new database. The database itself is
# no prerequisite, since its rule would restage the back end.
$(FAULTS_NETLIST): FORCE
	@mkdir -p $(@D)
	@test -f $(FAULTS_DB) || { echo "FAIL netlist   no database $(FAULTS_DB)"; exit 1; }
	@CHECK_DESIGN=$(FAULTS_DB) CHECK_NETLIST=$@.new \
	    $(FAULTS_OPENROAD) scripts/scan_netlist.tcl > $(FAULTS)/netlist.log 2>&1 || { tail -5 $(FAULTS)/netlist.log; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi

# ==============================================================
# Simulation
# ==============================================================

# $(call fault_sim,MODELS,FOLDER) builds the harness on the netlist and runs it
define fault_sim
	@mkdir -p $(2)
	$(FAULTS_VERILATOR) --top-module bist_fault_harness --Mdir $(2)/obj -o bist_faults \
	    $(1) $(FAULTS)/cells.v $(FAULTS_NETLIST) scripts/bist_fault_harness.sv > $(2)/build.log 2>&1 \
	    || { tail -5 $(2)/build.log; exit 1; }
	$(FAULTS_LIMIT) $(2)/obj/bist_faults > $(2)/run.log 2>&1; echo "BIST_EXIT $$?" >> $(2)/run.log
endef

# $(call fault_judge,RUN_LOG,RESULTS_FILE) is the parser's command line
fault_judge = tclsh scripts/bist_faults.tcl $(1) $(FAULTS_NETLIST) $(FAULTS_FINAL) $(FAULTS_DB) $(FAULTS_COMMIT) $(2)

bist-faults: $(FAULTS)/cells.v $(FAULTS_NETLIST)
	$(call fault_sim,$(MACRO_MODELS),$(FAULTS)/run)
	$(call report,bist_faults,$(call fault_judge,$(FAULTS)/run/run.log,$(FAULTS_RESULTS)))

# ==============================================================
# Bad cases
# ==============================================================

UNHOOKED_CASE    := tests/cases/bist_faults_unhooked_data.v
UNHOOKED_MODELS  := $(subst tb/models/fakeram7_64x256.v,$(UNHOOKED_CASE),$(MACRO_MODELS))
UNHOOKED         := $(FAULTS)/cases/unhooked
WRONG_CASE       := tests/cases/bist_faults_wrong_macro.txt
WRONG            := $(FAULTS)/cases/wrong_macro

bist-faults-cases: $(FAULTS)/cells.v $(FAULTS_NETLIST)
	$(call fault_sim,$(UNHOOKED_MODELS),$(UNHOOKED))
	$(call refuse,$(UNHOOKED_CASE),$(call fault_judge,$(UNHOOKED)/run.log,$(UNHOOKED)/bist_results.txt))
	$(call refuse,$(WRONG_CASE),$(call fault_judge,$(WRONG_CASE),$(WRONG)/bist_results.txt))
