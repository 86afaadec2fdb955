.. ==============================================================
.. 06-closure.rst  Runs 16 to 22, closure of timing, IR and trees
.. ==============================================================

===================================
Runs 16 to 22: closure
===================================

Run 16: power and IR on run 13 with the new limits
==================================================

The limits now add 1.75 mW to each fakeram7_64x256 alone. ``signoff run
--only power,ir`` on the final database of run 13 gave 71.7 mW at TT,
and still failed::

    fail drop/VDD: 4.0036 % (at most 3), 28 mV at u_stage.u_sram_stage_3.u_macro (189.912, 30.096)
    fail drop/VSS: 3.4686 % (at most 3), 24.3 mV at u_stage.u_sram_stage_0.u_macro (39.912, 30.096)

The drop map, read from the sign-off voltage files, showed 8.6 mV even
at the cells nearest a bump and 15 to 20 mV over most of the core, with
peaks of 26 to 28 mV at the staging macros. Each bump fed the grid
through three points, one on each strap of its net, all in one row. The
25 um pad joins those straps over its whole width, so the feed points
were spread to three along each strap, 10 um apart, as the block
specification, section 9.2, describes the pad. On the same database::

    drop/VDD: 2.698 % (at most 3), 18.9 mV at u_stage.u_sram_stage_1.u_macro (89.912, 30.096)
    drop/VSS: 2.7096 % (at most 3), 19 mV at u_stage.u_sram_stage_0.u_macro (39.912, 30.096)

The margin was thin, and the grid was changed as well (run 18).

- M8 and M9 straps went from 1.6 um at 10 um pitch to 2.0 um, the
  deck's widest (M8.W.5, M9.W.5), at 6 um pitch. That is a third of each
  layer for each rail, where it was 16%. scripts/feed_points.py writes
  the feed points for the new straps.
- Over a staging macro, current reaches M6 through the two M5 straps of
  each rail that cross it. It passes 36 V4 vias (two cuts each) from the
  M4 pins, then 10 V5 vias of two cuts, which is the narrowest step. A
  trial with a macro grid of M5 straps at 1.08 um pitch cut the core's
  M5 straps at each macro's halo, so pdngen removed the 26 rail vias of
  the row under the top macros (PDN-0195). It was not kept.

The mean toggle rates of this run's activity (0.071 at cell outputs and
0.052 at register outputs) are the activity of the early analysis
(flow/early_ir.tcl).

Run 17: clock tree trials on run 13's placement
===============================================

The latency map of run 13, read at SS on its final parasitics, showed
276 ps of the 583 ps mean core insertion ahead of the tree::

    53.5   clk (in)                       140 um of wire to the first buffer
    99.1   clkbuf_0_clk, clkbuf_1_0__f_clk
   176.6   u_clkgate.u_icg/GCLK (ICGx1)   81.7 ps of slew, 5.2 fF of wire
   275.7   u_clkmux.u_mux/Y (AO22x1)      118.1 ps of slew, 30 um from the gate
   583 mean, 666 max at the registers, after 7 to 8 BUFx12 levels

The CTS stage had moved the OCC gate and the multiplexer to the
registers' centre, and the multiplexer was legalized 26 um away from the
gate. The latest registers hung on level-5 and level-6 buffers that
drove 13 to 16 leaves spread over 70 to 120 um (75 to 84 fF, 92 to
98 ps of slew). The reload buffer's gated branches came 25 to 50 ps
early.

Three trees were built from run 13's placement with the gate and the
multiplexer at the clk pin, sized to ICGx2 and AO22x2, and held there:

======  ===============================  ==============  ==================
Trial   Sink clusters                    Clock buffers   Mean latency (ps)
======  ===============================  ==============  ==================
e1      default                          2019            485.0
e2      30 sinks, 40 um                  587             474.0
e3      12 sinks, 30 um                  1156            482.7
======  ===============================  ==============  ==================

The latencies are the CTS stage's own estimate from placement. Trial e2
was kept. flow/cts.tcl then splits every clock buffer with more than
40 ps of slew in the estimate (19 in three rounds) and puts a BUFx12
ahead of each gate whose registers arrive more than 12 ps before the
tree's mean (six buffers on five reload gates, which then came within
17 ps of the mean).

A second pass of the macro clock hook-up, which moved a macro pin to an
earlier tap by what its wire had added, chose trunk nets, loaded them,
and moved the whole tree 110 ps later. It was taken out.

Run 18: the whole back end with the new grid, tree and repair
=============================================================

Run 18 rebuilt the block from the floorplan with the changes of runs 16
and 17: the sequential views whose clock gates keep their rising arc
under case analysis (flow/clock_gate_views.sh), the M8 and M9 straps,
the new tree, and a closing repair that sizes hold cells from its own
timing. Placement came out as in run 13, since M8 and M9 carry no
signal. The tree stage logged::

    Round 1: 16 clock buffers over 40.0 ps of slew
    Round 2: 2 clock buffers over 40.0 ps of slew
    Round 3: 1 clock buffers over 40.0 ps of slew
    Gate _134737_           mean  435.7 ps,  -35.1 ps from the tree, 2 buffers
    Port registers: 554, outside 30.0 ps of the mean: 1
    cts        slow   setup wns     0.0 tns       0.0  hold wns     0.0 tns       0.0

Global routing had no overflow (34.8% of the M2 to M7 resources) and,
after its repair, no setup or hold miss at SS or FF in the flow's view.
Detailed routing went from 32,656 markers to none in six passes.

On the routed database, with its own extraction at SS, the project's
clock-tree check reads:

=================  ==================  ==================
Figure             Run 13              Run 18
=================  ==================  ==================
Gate output        176.6 ps            73.3 ps
Multiplexer        275.7 ps            122.4 ps
Core registers     544 to 666 ps       438 to 542 ps
Core mean          583 ps              491 ps
Core skew          122 ps              105 ps
1st to 99th pct    not read            466 to 537 ps
SRAM clock lead    -3 ps               +11 ps
APB tree           145 to 150 ps       125 to 130 ps
TAP tree           175 to 209 ps       145 to 176 ps
=================  ==================  ==================

The root now costs 122 ps where it cost 276. The tree below it is 62 ps
slower, since the trunk from the clk pin, 125 um from the registers'
centre, is now part of it. The skew is set by about 430 registers at
520 to 542 ps, below five level-5 buffers and two of the tree builder's
delay buffers, and by four registers at 438 to 446 ps behind the reload
gates. The SRAM clock pins hang on level-5 taps chosen in the tree
stage's estimate at 50 ps ahead, and the wire to each macro's west edge
brought them to 12 ps behind to 33 ps ahead (g_bank[3] data macro at
518 ps, the check macros at 458 to 463 ps).

The flow's shift timing now sees what sign-off sees. Before the closing
repair it read 56 hold misses at SS (worst -486.7 ps) and 176 at FF:
the first stages of the synchronizers from tck to the core and APB
trees, which in shift are clocked by tck through both trees, the APB
outputs, and the chain heads. The repair added 403 cells, among them
one to ten HB4xp67 cells an endpoint, sized by its own timing, for
example::

    ECO: 10 hold cells ahead of u_mbist.u_start_sync.first_stage$_SDFF_PN0_/D (slow +558.6 of 496.7 ps, fast +307.0 of 305.7 ps)
    ECO:  1 hold cells ahead of u_cmp_in.win_data[187]$_DFF_P_/D (fast +33.9 of 6.0 ps)

Sixteen chain heads have no hold path in the repair's own session,
whose constraints bound the scan ports by a maximum delay alone, so
they were sized from the fixed delays (50 ps at SS and 28 ps at FF an
HB4xp67). The measured delays were 56 ps and 34 ps, so the fixed
figures err toward more cells.

After the repair the flow's own timing, one mode SDC a session with the
repair's extraction, and sign-off's run 19 read the worst slack below
(ps). They agree within 0.2 ps.

=========  ======  ===============  ===============  ===============  ===============
Mode       Corner  Setup, flow      Setup, sign-off  Hold, flow       Hold, sign-off
=========  ======  ===============  ===============  ===============  ===============
func       SS      +9.3             +9.3             +19.4            +19.4
func       FF      +243.7           +243.5           +0.2             +0.2
capture    SS      +9.3             +9.3             +18.6            +18.6
capture    FF      +243.7           +243.5           +0.1             +0.2
mbist      SS      +9.3             +9.3             +19.4            +19.4
mbist      FF      +243.7           +243.5           +0.2             +0.2
shift      SS      +503.7           +503.7           +19.4            +19.4
shift      FF      +772.2           +772.2           -0.1             -0.2
=========  ======  ===============  ===============  ===============  ===============

``make shift-hops`` on the final views times every SI pin where a chain
passes to another tree or clock-gate branch, under the shift
constraints:

==========================  =====  ==============  ==============
Hop                         Count  Worst SS (ps)   Worst FF (ps)
==========================  =====  ==============  ==============
Scan port to chain head     16     +61.0           +32.2
APB tree to core tree       1      +9730.0         +9809.6
Between gated branches      1323   +19.4           +0.2
==========================  =====  ==============  ==============

The one tree change passes through the DLLx1 lockup latch, clocked by
the APB tree, and has half a tck period of margin. The gated-branch hops
are mostly chain 15 and chain 0 stepping between the reload buffer's
gates.

The own checks on the final views of run 18 all pass but the clock-tree
check: 16 chains flush and carry a pattern, chain balance 634 and 635,
four-state reset, SLVT 0.1% of 78,348 cells, core 1.606:1 at 57.6%,
BIST on all 12 macros (bist_results.txt), and the proof of the shift
exception (10,145 SE pins at 1). The clock-tree check fails core skew
(104 ps against 60) and the SRAM lead (+11 ps against 30 to 70).

Cells by origin on the final database:

======================================  ===========  ===========
Class                                   Run 13       Run 18
======================================  ===========  ===========
Synthesis and scan                      65,521       65,520
Repair buffers                          6,300        6,306
Hold buffers, tree and routing stages   5,931        5,507
Clock tree                              2,012        612
Hold cells, closing repair              217          376
Port buffers, closing repair            26           26
Lockup latch                            1            1
Total                                   80,008       78,348
======================================  ===========  ===========

Of the 1,740 macro input pins, 223 have a hold cell directly ahead of
them, one each.

Run 19: whole sign-off of run 18
================================

``signoff run signoff/didgeridoo_ru.toml --record`` took 30 minutes::

    FAIL  slack        83 of 86 items passed
            fail hold/shift/FF: -0.000229 ns (at least 0), cmp_data[103] to u_cmp_in.win_data[103]$_DFF_P_/D; 1 of 12087 endpoints miss
    FAIL  ir           2 of 4 items passed
            (drop/VDD 1.8601 % and drop/VSS 1.9364 % pass; the two pending rows are stale)
    OPEN  clocks       31 of 35 items passed
            fail slew/func/TT: 100.84 ps (at most 60), g_bank[0].u_bank.g_entry[1].data[81]$_DFF_P_/CLK; 35 of 10253 pins over
    PASS  goals        2 of 2 items passed
    SIGNOFF FAIL didgeridoo_ru (not signed off): 25 passed; failed: ir, slack; open: clocks

The IR drop is 1.86% on VDD and 1.94% on VSS, at 67.8 mW. The early
analysis (``make early-ir``, same views, feed points and macro powers,
mean toggle rates) read 3.67% and 3.82% away from the core multiplexer,
so it errs high: its registers draw 56 mW where the workload run's draw
10 mW, since a mean toggle rate lands on every register.

======  ===================  =========
Rail    Early, floorplan     Sign-off
======  ===================  =========
VDD     3.67%                1.86%
VSS     3.82%                1.94%
======  ===================  =========

The one hold miss lies on a port path that the repair did not list,
since it passed before the repair rerouted its neighbours. The clock
slew miss comes from a single leaf: its buffer landed on the staging
macro u_stage.u_sram_stage_0, and the tree stage moved it below the
macro's halo, 30 um south of its 30 registers (at 30 to 50 um x, 37 to
49 um y). Both causes are fixed in the committed scripts (closing repair
with a 2 ps hold guard, clock buffers moved to the nearest side of a
macro), and run 20 rebuilds from the tree stage with them.

Run 20: tree stage and closing repair again
===========================================

Run 20 rebuilt the block from the tree stage, with the two fixes named
above. The tree stage moved 16 buffers off macros by 0.2 to 2.6 um each,
where run 18 had moved them below the macros. Global routing had no
overflow, and detailed routing went from 33,175 markers to none in six
passes. Before the closing repair the flow read 56 hold misses at SS and
252 at FF, and setup +5.5 ps at SS. The repair added 498 cells, among
them hold cells for endpoints within 2 ps of a miss, and routed again
with no marker. Its own timing then read:

=========  ======  ===============  ===============
Mode       Corner  Setup (ps)       Hold (ps)
=========  ======  ===============  ===============
func       SS      +2.2             +20.8
func       FF      +233.0           +2.4
capture    SS      +2.2             +20.8
capture    FF      +233.0           +2.4
mbist      SS      +2.2             +20.8
mbist      FF      +233.0           +2.4
shift      SS      +503.8           +20.8
shift      FF      +772.3           +1.8
=========  ======  ===============  ===============

The shift hop report reads chain heads at +75.9 ps (SS) and +37.8 ps
(FF), the APB-to-core hop at +9722.4 ps, and the 1,323 gated-branch hops
at +23.9 ps and +2.4 ps. The block has 77,767 cells (hold cells of the
tree and routing stages 4,845, of the closing repair 471, clock tree
605), and 142 of the 1,740 macro input pins have hold cells, 187 cells in
all.

The own checks pass as in run 18, but for the clock-tree check, which
reads a core insertion of 425 to 575 ps (bound 560 ps), a skew of 150
ps and an SRAM lead of +2 ps. The clock-pin slew was mended, but the
tree's spread grew. Which branches make the 575 ps and the 425 ps was
not read in this run.

Run 21 and 22: whole sign-off of run 20
=======================================

Run 21 (``--record``) passed every item of every check. It ended
``SIGNOFF FAIL`` only because the five rows of the pending list no
longer had anything failing under them::

    FAIL  slack        84 of 85 items passed
            fail pending/hold/shift/FF: nothing fails under the pending row didgeridoo_ru:slack:hold/shift/FF: remove the row
    FAIL  clocks       35 of 39 items passed
            fail pending/slew/func/TT: nothing fails under the pending row didgeridoo_ru:clocks:slew/func/TT: remove the row

Its main figures: setup +2.9 ps (func, capture and mbist at SS, from
rld_ready), hold +2.4 ps at FF outside shift and +1.6 ps in shift, worst
clock-pin slew 48.5 ps at TT, IR drop 1.86% (VDD) and 1.94% (VSS) at
67.8 mW, die area 33,260 um2. The pending list was emptied, and run 22
repeated the whole run on the same views, without ``--record``, so that
its figures are compared with runs/signoff.csv.

Run 22 ended::

    SIGNOFF PASS didgeridoo_ru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with every figure within 2% of runs/signoff.csv. The project's own
clock-tree check still fails on the same views (run 20 above).
