# ==============================================================
# test_access.mk  Chain order, STIL and the STIL-driven shift
# ==============================================================
# make test-access test-access-cases

DESIGN           ?= didgeridoo_ru
BUILD            ?= build

ACCESS           ?= $(BUILD)/test_access
ACCESS_VIEWS     ?= $(BUILD)/views
ACCESS_DB        ?= $(BUILD)/final/$(DESIGN).odb
ACCESS_PORTS     ?= $(BUILD)/final/$(DESIGN).v
ACCESS_CHAINS    ?= $(BUILD)/place/scan_chains.txt
ACCESS_SDC       ?= constraints/shift.sdc
ORDER_FILE       := $(ACCESS_VIEWS)/$(DESIGN).chains
STIL_FILE        := $(ACCESS_VIEWS)/$(DESIGN).stil

# Two threads at most, since a full build may share the machine
ACCESS_OPENROAD  := openroad -no_init -exit -threads 2
ACCESS_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
                    --timescale 1ns/1ps -CFLAGS -O1
ACCESS_SIM       := $(ACCESS)/obj/stil_shift
ACCESS_LIMIT     := timeout 600

.PHONY: test-access test-access-cases test-access-order test-access-stil test-access-tck access-force

# ==============================================================
# Helpers
# ==============================================================

# Logs of report and refuse go to this folder
test-access test-access-cases test-access-order test-access-stil test-access-tck: CHECKS = $(ACCESS)

# $(ACCESS_PLAY) STIL FOLDER turns a STIL file into events, plays them on
# the netlist and judges the trace. A run that stops early leaves strobes
# missing from the trace, which the verdict counts as a failure.
ACCESS_PLAY = sh -c 'python3 scripts/stil_vectors.py vectors "$$0" "$$1" || exit 1; \
    $(ACCESS_LIMIT) $(ACCESS_SIM) +vectors="$$1/vectors.txt" +trace="$$1/trace.txt" > "$$1/run.log" 2>&1 \
        || echo "FAIL run      simulation ended with status $$?, see $$1/run.log"; \
    python3 scripts/stil_vectors.py judge "$$1"'

# ==============================================================
# Chain order
# ==============================================================

# Traced in the database and compared with the flow's list on every run
test-access-order:
	$(call report,chain_order,CHECK_DESIGN=$(ACCESS_DB) CHECK_CHAINS=$(ACCESS_CHAINS) \
	    ORDER_OUT=$(ORDER_FILE) $(ACCESS_OPENROAD) scripts/chain_order.tcl)

# ==============================================================
# STIL description
# ==============================================================

test-access-stil: test-access-order
	$(call report,stil_write,python3 scripts/stil_write.py $(ORDER_FILE) $(ACCESS_PORTS) $(STIL_FILE))

# $(call tck_check,STIL) compares every tck waveform of the STIL with the tck of the shift constraints
tck_check = STIL_FILE=$(1) CHECK_DESIGN=$(ACCESS_DB) CHECK_SDC=$(ACCESS_SDC) $(ACCESS_OPENROAD) scripts/stil_tck.tcl

test-access-tck: test-access-stil
	$(call report,stil_tck,$(call tck_check,$(STIL_FILE)))

# ==============================================================
# Gate-level testbench
# ==============================================================

$(ACCESS)/cells.v: scripts/cell_models.tcl
	@mkdir -p $(@D)
	CELL_MODELS=$@ yosys -q -c scripts/cell_models.tcl > $(ACCESS)/cell_models.log 2>&1

# The database is a view of the flow, never rebuilt from here, so it
# enters by a stamp of its size and time instead of as a prerequisite.
$(ACCESS)/database.stamp: access-force
	@mkdir -p $(@D)
	@stat -c '%s %Y %n' $(ACCESS_DB) > $@.new || exit 1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ACCESS)/$(DESIGN).v: $(ACCESS)/database.stamp scripts/scan_netlist.tcl
	CHECK_DESIGN=$(ACCESS_DB) CHECK_NETLIST=$@ $(ACCESS_OPENROAD) scripts/scan_netlist.tcl > $(ACCESS)/netlist.log 2>&1

$(ACCESS_SIM): $(ACCESS)/cells.v $(ACCESS)/$(DESIGN).v scripts/stil_shift_tb.sv scripts/dut_instance.svh $(MACRO_MODELS)
	$(ACCESS_VERILATOR) --top-module stil_shift_tb +incdir+scripts --Mdir $(ACCESS)/obj -o stil_shift \
	    $(MACRO_MODELS) $(ACCESS)/cells.v $(ACCESS)/$(DESIGN).v scripts/stil_shift_tb.sv > $(ACCESS)/build.log 2>&1 \
	    || { tail -20 $(ACCESS)/build.log; exit 1; }

# ==============================================================
# Shift driven from the STIL
# ==============================================================

test-access: test-access-tck $(ACCESS_SIM)
	@mkdir -p $(ACCESS)/shift
	$(call report,stil_shift,$(ACCESS_PLAY) $(STIL_FILE) $(ACCESS)/shift)

# ==============================================================
# Bad cases
# ==============================================================

test-access-cases: $(ACCESS_SIM)
	@mkdir -p $(ACCESS)/cases/chain_short $(ACCESS)/cases/shift_scan_en
	$(call refuse,tests/cases/stil_order_swapped.tcl,CHECK_DESIGN=$(ACCESS_DB) CHECK_CHAINS=$(ACCESS_CHAINS) \
	    ORDER_OUT=$(ACCESS)/cases/order.chains CHECK_FAULT=tests/cases/stil_order_swapped.tcl \
	    $(ACCESS_OPENROAD) scripts/chain_order.tcl)
	$(call refuse,tests/cases/stil_chain_short.stil,$(ACCESS_PLAY) tests/cases/stil_chain_short.stil \
	    $(ACCESS)/cases/chain_short)
	$(call refuse,tests/cases/stil_shift_scan_en.stil,$(ACCESS_PLAY) tests/cases/stil_shift_scan_en.stil \
	    $(ACCESS)/cases/shift_scan_en)
	$(call refuse,tests/cases/stil_tck_half_duty.stil,$(call tck_check,tests/cases/stil_tck_half_duty.stil))
