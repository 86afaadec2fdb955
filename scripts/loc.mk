# ==============================================================
# loc.mk  Launch-on-capture run on the final netlist
# ==============================================================
# make loc loc-cases

LOC            := $(BUILD)/loc
LOC_NETLIST    ?= $(BUILD)/final/$(DESIGN).v
LOC_DB         ?= $(BUILD)/final/$(DESIGN).odb
LOC_SCAN_DB    ?= $(BUILD)/place/$(DESIGN).odb
LOC_CHAINS     ?= $(BUILD)/place/scan_chains.txt

LOC_OPENROAD   := openroad -no_init -exit -threads 2
LOC_VERILATOR  := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
                  --timescale 1ns/1ps -CFLAGS -O1
LOC_LIMIT      := timeout 600
LOC_COMPARE    := python3 scripts/loc_compare.py $(LOC_CHAINS)

.PHONY: loc loc-cases

# Logs of report and refuse go to this folder
loc loc-cases: CHECKS = $(LOC)

# ==============================================================
# Netlists and benches
# ==============================================================

$(LOC)/cells.v: scripts/cell_models.tcl
	@mkdir -p $(@D)
	CELL_MODELS=$@ yosys -q -c scripts/cell_models.tcl > $(LOC)/cell_models.log 2>&1

# The databases are read, never made, here: a prerequisite on them would
# let the flow's stamps start a rebuild. Each netlist is written afresh
# and replaces the last one only when it differs.

# $(call loc_netlist,DATABASE,FAULT) writes a database's netlist as $@
define loc_netlist
	@mkdir -p $(@D)
	@test -f $(1) || { echo "no database $(1)"; exit 1; }
	CHECK_DESIGN=$(1) CHECK_FAULT=$(2) CHECK_NETLIST=$@.new $(LOC_OPENROAD) scripts/scan_netlist.tcl > $(@D)/netlist.log 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The scan-inserted netlist is the placed database's, before the clock
# trees and repair buffers.
$(LOC)/scan/$(DESIGN).v: scripts/scan_netlist.tcl FORCE
	$(call loc_netlist,$(LOC_SCAN_DB),)

$(LOC)/final/$(DESIGN).v: FORCE
	@mkdir -p $(@D)
	@test -f $(LOC_NETLIST) || { echo "no netlist $(LOC_NETLIST)"; exit 1; }
	@cmp -s $(LOC_NETLIST) $@ || cp $(LOC_NETLIST) $@

$(LOC)/fault/$(DESIGN).v: scripts/scan_netlist.tcl tests/cases/loc_inverted_capture.tcl FORCE
	$(call loc_netlist,$(LOC_DB),tests/cases/loc_inverted_capture.tcl)

# Each netlist gets its own clock-net monitors and bench
$(LOC)/%/loc_clock_nets.svh: $(LOC)/%/$(DESIGN).v scripts/loc_compare.py
	python3 scripts/loc_compare.py nets $< $@.new > $(@D)/nets.log 2>&1 || { cat $(@D)/nets.log; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LOC)/%/obj/loc_sim: $(LOC)/%/$(DESIGN).v $(LOC)/%/loc_clock_nets.svh $(LOC)/cells.v scripts/loc_tb.sv \
                      scripts/dut_instance.svh
	$(LOC_VERILATOR) --top-module loc_tb --Mdir $(LOC)/$*/obj -o loc_sim +incdir+$(LOC)/$* +incdir+scripts \
	    $(MACRO_MODELS) $(LOC)/cells.v $< scripts/loc_tb.sv > $(LOC)/$*/build.log 2>&1 \
	    || { tail -5 $(LOC)/$*/build.log; exit 1; }

.PRECIOUS: $(LOC)/%/obj/loc_sim $(LOC)/%/$(DESIGN).v $(LOC)/%/loc_clock_nets.svh

# $(call loc_run,NETLIST,RECORD,PLUSARGS) runs one bench into a record
define loc_run
	$(LOC_LIMIT) $(LOC)/$(1)/obj/loc_sim +record=$(2) $(3) > $(basename $(2)).log 2>&1
endef

# ==============================================================
# Launch and capture
# ==============================================================

loc: $(LOC)/final/obj/loc_sim $(LOC)/scan/obj/loc_sim
	$(call loc_run,final,$(LOC)/final/record.txt,)
	$(call loc_run,scan,$(LOC)/scan/record.txt,)
	$(call report,loc,$(LOC_COMPARE) $(LOC)/final/$(DESIGN).v $(LOC)/final/record.txt $(LOC)/scan/record.txt)

# ==============================================================
# Bad cases
# ==============================================================

# $(call loc_refuse,CASE,COMMAND) is refuse, followed by the case's FAIL lines
define loc_refuse
$(call refuse,$(1),$(2))
	@grep '^FAIL' $(CHECKS)/cases/$(notdir $(1)).log
endef

# Plus arguments of a case file are its lines that are not comments
LOC_ONE_PULSE  := $$(grep -v '^//' tests/cases/loc_one_pulse.args)

loc-cases: $(LOC)/final/obj/loc_sim $(LOC)/scan/obj/loc_sim $(LOC)/fault/obj/loc_sim
	@mkdir -p $(LOC)/cases
	$(call loc_run,final,$(LOC)/cases/one_pulse_final.txt,$(LOC_ONE_PULSE))
	$(call loc_run,scan,$(LOC)/cases/one_pulse_scan.txt,$(LOC_ONE_PULSE))
	$(call loc_refuse,tests/cases/loc_one_pulse.args,$(LOC_COMPARE) $(LOC)/final/$(DESIGN).v \
	    $(LOC)/cases/one_pulse_final.txt $(LOC)/cases/one_pulse_scan.txt)
	$(call loc_run,scan,$(LOC)/scan/record.txt,)
	$(call loc_run,fault,$(LOC)/cases/inverted_capture.txt,)
	$(call loc_refuse,tests/cases/loc_inverted_capture.tcl,$(LOC_COMPARE) $(LOC)/fault/$(DESIGN).v \
	    $(LOC)/cases/inverted_capture.txt $(LOC)/scan/record.txt)
