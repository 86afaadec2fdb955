# ==============================================================
# backend.mk  Clock trees, routing and final views
# ==============================================================

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BACKEND_TCL  := flow/corners.tcl flow/clock_gate_views.sh
ECO_TCL      := flow/eco.tcl flow/eco_common.tcl flow/eco_route.tcl flow/eco_dr.tcl

.PHONY: cts route eco balance balance-cases leaf leaf-cases final

# ==============================================================
# Clock trees
# ==============================================================

$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(DESIGN).odb $(VIEWS) FORCE
	$(call stamp,$< $(BACKEND_TCL) flow/cts.tcl $(SDC))

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha
	$(OPENROAD) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }

cts: $(BUILD)/cts/$(DESIGN).odb

# ==============================================================
# Routing
# ==============================================================

$(BUILD)/route/grt.sha: $(BUILD)/cts/$(DESIGN).odb FORCE
	$(call stamp,$< $(BACKEND_TCL) flow/global_route.tcl $(SDC))

$(BUILD)/route/grt.odb: $(BUILD)/route/grt.sha
	$(OPENROAD) flow/global_route.tcl > $(@D)/global_route.log 2>&1 || { tail -20 $(@D)/global_route.log; exit 1; }

$(BUILD)/route/inputs.sha: $(BUILD)/route/grt.odb FORCE
	$(call stamp,$< $(BACKEND_TCL) flow/route.tcl)

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha
	$(OPENROAD) flow/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }

route: $(BUILD)/route/$(DESIGN).odb

# ==============================================================
# Closing repair on the routed database
# ==============================================================

$(BUILD)/eco/inputs.sha: $(BUILD)/route/$(DESIGN).odb FORCE
	$(call stamp,$< $(BACKEND_TCL) $(ECO_TCL) flow/extract.tcl flow/mode_sta.tcl $(wildcard constraints/*.sdc))

# The edits in one session; the routing sessions and the timing after
# them from a second script that loads no database of its own.
$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha
	$(OPENROAD) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	$(OPENROAD) flow/eco_route.tcl > $(@D)/eco_route.log 2>&1 || { tail -20 $(@D)/eco_route.log; exit 1; }

eco: $(BUILD)/eco/$(DESIGN).odb

# ==============================================================
# Leaf balance of the core tree by threshold voltage
# ==============================================================

# Swaps only the threshold voltage of clock cells, on the closing
# repair's wires and parasitics, and times every mode after.
$(BUILD)/balance/inputs.sha: $(BUILD)/eco/$(DESIGN).odb FORCE
	$(call stamp,$< $(BUILD)/eco/after.spef flow/setup.tcl flow/balance.tcl flow/mode_sta.tcl flow/corners.tcl $(wildcard constraints/*.sdc))

$(BUILD)/balance/$(DESIGN).odb: $(BUILD)/balance/inputs.sha
	$(OPENROAD) flow/balance.tcl > $(@D)/balance.log 2>&1 || { tail -20 $(@D)/balance.log; exit 1; }
	@grep -E '^Balance' $(@D)/balance.log

balance: $(BUILD)/balance/$(DESIGN).odb

# The bad case slows the worst setup path after the swaps, in a folder
# of its own
balance-cases: CHECKS = $(BUILD)/balance
balance-cases: $(BUILD)/balance/$(DESIGN).odb
	$(call refuse,tests/cases/balance_slow_path.tcl,BALANCE_DIR=$(BUILD)/balance/cases/slow_path \
	    BALANCE_FAULT=tests/cases/balance_slow_path.tcl $(OPENROAD) flow/balance.tcl)

# ==============================================================
# Clock leaves placed at their registers
# ==============================================================

# Moves a clock buffer whose register pins are over the clock-pin slew
# limit at the slow corner to its registers' centre, and an input port
# buffer more than 10 um from its pin to the pin, and routes their nets
# again (flow/leaf.tcl; the routing session takes the routing stage's
# fixed 12 threads). flow/leaf_check.tcl then checks the slew and every
# mode, in a target of its own, so that a failed check keeps the routed
# database.
LEAF_IN := $(BUILD)/balance/$(DESIGN).odb $(BUILD)/eco/after.spef $(BUILD)/eco/drc.rpt \
           flow/setup.tcl flow/leaf.tcl flow/leaf_common.tcl
LEAF_CHECK_IN := $(BUILD)/leaf/routed.odb flow/setup.tcl flow/leaf_common.tcl \
           flow/leaf_check.tcl flow/extract.tcl flow/mode_sta.tcl flow/corners.tcl $(wildcard constraints/*.sdc)

$(BUILD)/leaf/inputs.sha: $(BUILD)/balance/$(DESIGN).odb FORCE
	$(call stamp,$(LEAF_IN))

$(BUILD)/leaf/routed.odb: $(BUILD)/leaf/inputs.sha
	LEAF_STEP=edit $(OPENROAD) flow/leaf.tcl > $(@D)/edit.log 2>&1 || { tail -20 $(@D)/edit.log; exit 1; }
	LEAF_STEP=route openroad -no_init -exit -threads 12 flow/leaf.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	@grep -hE '^Leaf' $(@D)/edit.log

$(BUILD)/leaf/check.sha: $(BUILD)/leaf/routed.odb FORCE
	$(call stamp,$(LEAF_CHECK_IN))

$(BUILD)/leaf/$(DESIGN).odb: $(BUILD)/leaf/check.sha
	$(OPENROAD) flow/leaf_check.tcl > $(@D)/check.log 2>&1 || { tail -20 $(@D)/check.log; exit 1; }
	@grep -hE '^Leaf' $(@D)/check.log

leaf: $(BUILD)/leaf/$(DESIGN).odb

# The bad cases check the stage's own database against a lower slew
# limit and a shorter port distance, each in a folder of its own
leaf-cases: CHECKS = $(BUILD)/leaf
leaf-cases: $(BUILD)/leaf/$(DESIGN).odb
	$(call refuse,tests/cases/leaf_limit.txt,LEAF_LIMIT=40 LEAF_DB=$(BUILD)/leaf/$(DESIGN).odb \
	    LEAF_SPEF=$(BUILD)/leaf/routed.spef LEAF_OUT=$(BUILD)/leaf/cases/limit $(OPENROAD) flow/leaf_check.tcl)
	$(call refuse,tests/cases/leaf_port_limit.txt,PORT_LIMIT=0.5 LEAF_DB=$(BUILD)/leaf/$(DESIGN).odb \
	    LEAF_SPEF=$(BUILD)/leaf/routed.spef LEAF_OUT=$(BUILD)/leaf/cases/port $(OPENROAD) flow/leaf_check.tcl)

# ==============================================================
# Final database, netlist, GDS and picture
# ==============================================================

$(BUILD)/final/inputs.sha: $(BUILD)/leaf/$(DESIGN).odb FORCE
	$(call stamp,$< $(BACKEND_TCL) flow/final.tcl $(SDC))

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha
	$(OPENROAD) flow/final.tcl > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }

# The LEF paths in the layer map count from the DEF's folder, so the map
# is written there. A wrong path loses the vias with only a warning.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach macro,fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(@D)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(@D)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) \
	    -rd in_def=$(realpath $(@D))/$(DESIGN).def -rd in_files="$(GDS_CELLS)" \
	    -rd seal_file= -rd layer_map= -rd out_file=$(@D)/stream.gds -rd tech_file=$(@D)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@if grep -qi "warning.*via" $(@D)/gds.log; then grep -i "warning.*via" $(@D)/gds.log | head; exit 1; fi
	mv $(@D)/stream.gds $@

$(BUILD)/final/layout.png: $(BUILD)/final/$(DESIGN).odb flow/final_image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/final_image.tcl > $(@D)/layout_image.log 2>&1

final: $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/layout.png
