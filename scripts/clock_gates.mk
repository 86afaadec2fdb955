# ==============================================================
# clock_gates.mk  Clock gates of the synthesized netlist
# ==============================================================
# make clock-gates clock-gates-cases [GATES_NETLIST=netlist]

DESIGN        ?= didgeridoo_ru
BUILD         ?= build

GATES_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
GATES_MIN     := $(shell sed -n 's/^export CLOCK_GATE_MIN_FLOPS *= *//p' flow/config.mk)
GATES_CHECK   := python3 scripts/clock_gates.py $(GATES_NETLIST) --min-flops $(GATES_MIN)

.PHONY: clock-gates clock-gates-cases

# The gate minimum is the one that synthesis was given
clock-gates: $(GATES_NETLIST)
	@test -n "$(GATES_MIN)" || { echo "FAIL inputs   no CLOCK_GATE_MIN_FLOPS in flow/config.mk"; exit 1; }
	$(call report,clock_gates,$(GATES_CHECK))

# ==============================================================
# Bad cases
# ==============================================================

clock-gates-cases: $(GATES_NETLIST)
	@test -n "$(GATES_MIN)" || { echo "FAIL inputs   no CLOCK_GATE_MIN_FLOPS in flow/config.mk"; exit 1; }
	$(call refuse,tests/cases/clock_gates_hold_word.txt,$(GATES_CHECK) --fault tests/cases/clock_gates_hold_word.txt)
	$(call refuse,tests/cases/clock_gates_small_gate.txt,$(GATES_CHECK) --fault tests/cases/clock_gates_small_gate.txt)
