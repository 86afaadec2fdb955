#!/bin/sh
# ==============================================================
# clock_gate_views.sh  Sequential views with unconditional ICG arcs
# ==============================================================
# The kit's ICG views give the falling CLK to GCLK arc the condition
# ENA | SE, and the rising arc none. OpenSTA takes an arc without a
# condition as the default, and disables it once a condition evaluates
# to 1, so a gate whose ENA or SE is held at 1 by case analysis passes no
# rising edge and its registers go untimed. The condition is dropped
# here, as sign-off does, so that the flow times the same paths.
set -e
out=${1:-build/lib}
mkdir -p "$out"
for vt in LVT RVT SLVT; do
    for corner in SS FF; do
        name=asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        awk '
            previous ~ /timing_type : combinational_fall;/ && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { previous = $0; dropped++; next }
            { print; previous = $0 }
            END { if (dropped != 10) { print "expected 10 ICG arcs, found " dropped > "/dev/stderr"; exit 1 } }
        ' "$FLOW_HOME/platforms/asap7/lib/NLDM/$name" > "$out/$name.new"
        mv "$out/$name.new" "$out/$name"
    done
done
touch "$out/views.done"
