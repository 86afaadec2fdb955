# ==============================================================
# sdf.mk  SDF-annotated BIST and launch-on-capture runs
# ==============================================================
# make -f Makefile -f scripts/sdf.mk sdf-bist sdf-loc sdf-cases [SDF_BUILD=folder]

SDF_BUILD       ?= $(BUILD)/sdf
SDF_DB          ?= $(BUILD)/final/$(DESIGN).odb
SDF_NETLIST     ?= $(BUILD)/final/$(DESIGN).v
SDF_PARASITICS  ?= $(BUILD)/signoff/full/parasitics
SDF_CHAINS      ?= $(BUILD)/place/scan_chains.txt
SDF_COMMIT      ?= $(shell git log -1 --format=%h -- design.json rtl flow constraints Makefile)

# The zero-delay record of the scan-inserted netlist, from make loc
SDF_VERILATOR_RECORD ?= $(BUILD)/loc/scan/record.txt

# Latest delays at the slow corner, earliest at the fast one
SDF_SIDE_SS     := max
SDF_SIDE_FF     := min

SDF_OPENROAD    := openroad -no_init -exit -threads 2
SDF_IVERILOG    := iverilog -g2012 -gspecify
SDF_KIT         := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SDF_LIBERTY     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SDF_MODELS      := python3 scripts/sdf_models.py
SDF_RUNS        := python3 scripts/sdf_runs.py

# vvp ignores SIGTERM, so the limit ends it with SIGKILL
SDF_LIMIT       := timeout -s KILL 7200
SDF_TIME        := /usr/bin/time -f "%e s, %M kB"

SIM             := $(SDF_BUILD)/sim
SDF_WARNINGS    := 'Timing checks are not supported|ifnone with an edge-sensitive path'

.PHONY: sdf sdf-bist sdf-loc sdf-loc-models sdf-cases sdf-log-cases

sdf sdf-bist sdf-loc sdf-loc-models sdf-cases sdf-log-cases: CHECKS = $(SDF_BUILD)

# ==============================================================
# SDF, one corner to a session
# ==============================================================

# $(SDF_BUILD)/sdf/MODE_CORNER.sdf. The database is read, never made here.
$(SDF_BUILD)/sdf/%.sdf: scripts/sdf_write.tcl
	@mkdir -p $(@D)
	@test -f $(SDF_DB) || { echo "no database $(SDF_DB)"; exit 1; }
	SDF_DESIGN=$(SDF_DB) SDF_MODE=$(word 1,$(subst _, ,$*)) SDF_CORNER=$(word 2,$(subst _, ,$*)) \
	    SDF_SPEF=$(SDF_PARASITICS)/$(word 2,$(subst _, ,$*)).spef SDF_OUT=$@.new \
	    $(SDF_TIME) -o $(@D)/$*.time $(SDF_OPENROAD) scripts/sdf_write.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -5 $(@D)/$*.log; exit 1; }
	mv $@.new $@
	@echo "INFO $@ written in $$(tail -1 $(@D)/$*.time)"

sdf: $(SDF_BUILD)/sdf/mbist_SS.sdf $(SDF_BUILD)/sdf/mbist_FF.sdf \
     $(SDF_BUILD)/sdf/capture_SS.sdf $(SDF_BUILD)/sdf/capture_FF.sdf

# ==============================================================
# Models, netlists and benches for Icarus
# ==============================================================

$(SIM)/cells.v: scripts/sdf_models.py
	@mkdir -p $(@D)
	$(SDF_MODELS) cells $(SDF_KIT) $@

# The renamed netlist and its name table, replaced only when they change
$(SIM)/names.txt: scripts/sdf_models.py FORCE
	@mkdir -p $(@D)
	@test -f $(SDF_NETLIST) || { echo "no netlist $(SDF_NETLIST)"; exit 1; }
	@$(SDF_MODELS) netlist $(SDF_NETLIST) $(SIM)/$(DESIGN).v.new $@.new > $(@D)/netlist.log || { cat $(@D)/netlist.log; exit 1; }
	@if cmp -s $@.new $@ && cmp -s $(SIM)/$(DESIGN).v.new $(SIM)/$(DESIGN).v; then rm $@.new $(SIM)/$(DESIGN).v.new; \
	 else mv $(SIM)/$(DESIGN).v.new $(SIM)/$(DESIGN).v; mv $@.new $@; echo "$@ changed"; fi

$(SIM)/macros.v: $(SIM)/names.txt $(MACRO_MODELS) scripts/sdf_models.py
	$(SDF_MODELS) macros $< $(SDF_LIBERTY) $@ $(MACRO_MODELS)

$(SIM)/bist_fault_harness.sv: scripts/bist_fault_harness.sv scripts/sdf_models.py
	$(SDF_MODELS) bench $< $@

$(SIM)/loc_clock_nets.svh: $(SIM)/names.txt scripts/loc_compare.py
	python3 scripts/loc_compare.py nets $(SIM)/$(DESIGN).v $@ > $(SIM)/nets.log || { cat $(SIM)/nets.log; exit 1; }

# $(SIM)/MODE_CORNER.v holds the SDF's delays, with an optional case file
# $(call annotate,SDF,FOLDER/NAME,SIDE,CASE)
define annotate
	@mkdir -p $(dir $(2))
	$(SDF_MODELS) sdf $(SIM)/names.txt $(1) $(2)_paths.txt $(2)_wires.txt $(3) $(4)
	$(SDF_MODELS) annotate $(SIM)/$(DESIGN).v $(2)_paths.txt $(2)_wires.txt $(2).v
endef

$(SIM)/mbist_%.v: $(SDF_BUILD)/sdf/mbist_%.sdf $(SIM)/names.txt scripts/sdf_models.py
	$(call annotate,$<,$(basename $@),$(SDF_SIDE_$*))

$(SIM)/capture_%.v: $(SDF_BUILD)/sdf/capture_%.sdf $(SIM)/names.txt scripts/sdf_models.py
	$(call annotate,$<,$(basename $@),$(SDF_SIDE_$*))

$(SIM)/bist_%.vvp: $(SIM)/mbist_%.v $(SIM)/macros.v $(SIM)/cells.v $(SIM)/bist_fault_harness.sv
	$(SDF_IVERILOG) -s bist_fault_harness -o $@ $(SIM)/macros.v $(SIM)/cells.v $< $(SIM)/bist_fault_harness.sv \
	    > $(basename $@)_build.log 2>&1 || { grep -Ev $(SDF_WARNINGS) $(basename $@)_build.log | tail -5; exit 1; }

$(SIM)/loc_%.vvp: $(SIM)/capture_%.v $(SIM)/macros.v $(SIM)/cells.v $(SIM)/loc_clock_nets.svh scripts/loc_tb.sv \
                  scripts/dut_instance.svh
	$(SDF_IVERILOG) -I $(SIM) -I scripts -s loc_tb -o $@ $(SIM)/macros.v $(SIM)/cells.v $< scripts/loc_tb.sv \
	    > $(basename $@)_build.log 2>&1 || { grep -Ev $(SDF_WARNINGS) $(basename $@)_build.log | tail -5; exit 1; }

.PRECIOUS: $(SDF_BUILD)/sdf/%.sdf $(SIM)/%.v $(SIM)/%.vvp

# ==============================================================
# Runs
# ==============================================================

# $(call sdf_sim,VVP,FOLDER,PLUSARGS,TAG) runs one annotated simulation
# and appends its exit status under TAG
define sdf_sim
	@rm -rf $(2); mkdir -p $(2)
	$(SDF_TIME) -o $(2)/time.txt $(SDF_LIMIT) stdbuf -oL vvp -n $(1) $(3) > $(2)/simulation.log 2>&1; \
	    echo "$(4) $$?" >> $(2)/simulation.log
	@echo "INFO $(2) ran for $$(tail -1 $(2)/time.txt)"
endef

# $(call bist_judge,FOLDER) is the simulator verdict, then the BIST parser
# on the bench's own lines
define bist_judge
	$(call report,$(notdir $(1))_simulator,$(SDF_RUNS) log $(1)/simulation.log $(1)/bench.log)
	$(call report,$(notdir $(1)),tclsh scripts/bist_faults.tcl $(1)/bench.log $(SDF_NETLIST) $(SDF_NETLIST) \
	    $(SDF_DB) $(SDF_COMMIT) $(1)/bist_results.txt)
endef

sdf-bist: $(SIM)/bist_SS.vvp $(SIM)/bist_FF.vvp
	$(call sdf_sim,$(SIM)/bist_SS.vvp,$(SIM)/bist_SS,,BIST_EXIT)
	$(call sdf_sim,$(SIM)/bist_FF.vvp,$(SIM)/bist_FF,,BIST_EXIT)
	$(call bist_judge,$(SIM)/bist_SS)
	$(call bist_judge,$(SIM)/bist_FF)
	$(SDF_RUNS) results $(SDF_BUILD)/bist_results_$(SDF_COMMIT).txt $(SDF_BUILD)/sdf \
	    SS:$(SIM)/bist_SS FF:$(SIM)/bist_FF

# The reference is the same netlist and models with no delay but a 1 ps
# clock-to-output delay on every register, latch and macro
# (scripts/sdf_models.py unit), so that the compare sees what the delays
# change and nothing else, and no register takes a value launched in the
# same time step
$(SIM)/unit.v: $(SIM)/names.txt $(SIM)/cells.v $(SIM)/macros.v scripts/sdf_models.py
	$(SDF_MODELS) unit $(SIM)/$(DESIGN).v $(SIM)/unit_paths.txt $(SIM)/unit_wires.txt $(SIM)/cells.v $(SIM)/macros.v
	$(SDF_MODELS) annotate $(SIM)/$(DESIGN).v $(SIM)/unit_paths.txt $(SIM)/unit_wires.txt $@

$(SIM)/loc_unit.vvp: $(SIM)/unit.v $(SIM)/macros.v $(SIM)/cells.v $(SIM)/loc_clock_nets.svh scripts/loc_tb.sv \
                     scripts/dut_instance.svh
	$(SDF_IVERILOG) -I $(SIM) -I scripts -s loc_tb -o $@ $(SIM)/macros.v $(SIM)/cells.v $< scripts/loc_tb.sv \
	    > $(basename $@)_build.log 2>&1 || { grep -Ev $(SDF_WARNINGS) $(basename $@)_build.log | tail -5; exit 1; }

$(SIM)/loc_unit/record.txt: $(SIM)/loc_unit.vvp
	$(call sdf_sim,$<,$(@D),+record=$@,LOC_EXIT)
	$(call report,loc_unit_simulator,$(SDF_RUNS) log $(@D)/simulation.log $(@D)/bench.log)

# The record's edges are moved back to their clk rise before the compare,
# whose pulse checks assume zero delay
define loc_judge
	$(call report,$(notdir $(1))_simulator,$(SDF_RUNS) log $(1)/simulation.log $(1)/bench.log)
	$(call report,$(notdir $(1))_record,$(SDF_RUNS) record $(1)/record.txt $(1)/record_at_rise.txt)
	$(call report,$(notdir $(1)),LOC_REFERENCE="the unit-delay run" python3 scripts/loc_compare.py $(SDF_CHAINS) \
	    $(SDF_NETLIST) $(1)/record_at_rise.txt $(SIM)/loc_unit/record.txt)
endef

sdf-loc: $(SIM)/loc_SS.vvp $(SIM)/loc_FF.vvp $(SIM)/loc_unit/record.txt
	$(call sdf_sim,$(SIM)/loc_SS.vvp,$(SIM)/loc_SS,+record=$(SIM)/loc_SS/record.txt,LOC_EXIT)
	$(call sdf_sim,$(SIM)/loc_FF.vvp,$(SIM)/loc_FF,+record=$(SIM)/loc_FF/record.txt,LOC_EXIT)
	$(call loc_judge,$(SIM)/loc_SS)
	$(call loc_judge,$(SIM)/loc_FF)

# The kit's cell models against the cell functions of make loc, the
# unit-delay run against Verilator's cycle-based one
sdf-loc-models: $(SIM)/loc_unit/record.txt
	@test -f $(SDF_VERILATOR_RECORD) || { echo "no record $(SDF_VERILATOR_RECORD); make loc writes it"; exit 1; }
	$(call report,loc_models,python3 scripts/loc_compare.py $(SDF_CHAINS) $(SDF_NETLIST) \
	    $(SIM)/loc_unit/record.txt $(SDF_VERILATOR_RECORD))

# ==============================================================
# Bad cases
# ==============================================================

SLOW_CASE       := tests/cases/sdf_slow_macro.txt
SLOW            := $(SIM)/cases/slow_macro
LATE_REG_CASE   := tests/cases/sdf_loc_slow_register.txt
LATE_REG        := $(SIM)/cases/slow_register
CRASH_CASE      := tests/cases/sdf_simulator_crash.txt
LATE_CASE       := tests/cases/sdf_record_late_edge.txt

$(SLOW).v: $(SDF_BUILD)/sdf/mbist_SS.sdf $(SIM)/names.txt $(SLOW_CASE) scripts/sdf_models.py
	$(call annotate,$<,$(SLOW),max,$(SLOW_CASE))

$(SLOW).vvp: $(SLOW).v $(SIM)/macros.v $(SIM)/cells.v $(SIM)/bist_fault_harness.sv
	$(SDF_IVERILOG) -s bist_fault_harness -o $@ $(SIM)/macros.v $(SIM)/cells.v $< $(SIM)/bist_fault_harness.sv \
	    > $(SLOW)_build.log 2>&1 || { grep -Ev $(SDF_WARNINGS) $(SLOW)_build.log | tail -5; exit 1; }

$(LATE_REG).v: $(SDF_BUILD)/sdf/capture_SS.sdf $(SIM)/names.txt $(LATE_REG_CASE) scripts/sdf_models.py
	$(call annotate,$<,$(LATE_REG),max,$(LATE_REG_CASE))

$(LATE_REG).vvp: $(LATE_REG).v $(SIM)/macros.v $(SIM)/cells.v $(SIM)/loc_clock_nets.svh scripts/loc_tb.sv \
                 scripts/dut_instance.svh
	$(SDF_IVERILOG) -I $(SIM) -I scripts -s loc_tb -o $@ $(SIM)/macros.v $(SIM)/cells.v $< scripts/loc_tb.sv \
	    > $(LATE_REG)_build.log 2>&1 || { grep -Ev $(SDF_WARNINGS) $(LATE_REG)_build.log | tail -5; exit 1; }

# The parsers' own cases, which need no simulation
sdf-log-cases:
	$(call refuse,$(CRASH_CASE),$(SDF_RUNS) log $(CRASH_CASE) $(CHECKS)/cases/crash_bench.log)
	$(call refuse,$(LATE_CASE),$(SDF_RUNS) record $(LATE_CASE) $(CHECKS)/cases/late_edge_at_rise.txt)

sdf-cases: sdf-log-cases $(SLOW).vvp $(LATE_REG).vvp $(SIM)/loc_unit/record.txt
	$(call sdf_sim,$(SLOW).vvp,$(SLOW),,BIST_EXIT)
	$(call report,slow_macro_simulator,$(SDF_RUNS) log $(SLOW)/simulation.log $(SLOW)/bench.log)
	$(call refuse,$(SLOW_CASE),tclsh scripts/bist_faults.tcl $(SLOW)/bench.log $(SDF_NETLIST) $(SDF_NETLIST) $(SDF_DB) \
	    $(SDF_COMMIT) $(SLOW)/bist_results.txt)
	@grep '^FAIL' $(CHECKS)/cases/$(notdir $(SLOW_CASE)).log
	$(call sdf_sim,$(LATE_REG).vvp,$(LATE_REG),+record=$(LATE_REG)/record.txt,LOC_EXIT)
	$(call report,slow_register_simulator,$(SDF_RUNS) log $(LATE_REG)/simulation.log $(LATE_REG)/bench.log)
	$(call report,slow_register_record,$(SDF_RUNS) record $(LATE_REG)/record.txt $(LATE_REG)/record_at_rise.txt)
	$(call refuse,$(LATE_REG_CASE),LOC_REFERENCE="the unit-delay run" python3 scripts/loc_compare.py $(SDF_CHAINS) \
	    $(SDF_NETLIST) $(LATE_REG)/record_at_rise.txt $(SIM)/loc_unit/record.txt)
	@grep '^FAIL' $(CHECKS)/cases/$(notdir $(LATE_REG_CASE)).log
