.. ==============================================================
.. 07-release.rst  Runs 23 to 26, core tree and release build
.. ==============================================================

=================================
Runs 23 to 26: core tree, release
=================================

Run 23: core tree from the latency map
======================================

The clock-tree check on the final views of run 20 failed three items::

    FAIL core_insertion  425 to 575 ps over 10058 registers, at most 560 ps
    FAIL core_skew       150 ps, at most 60 ps
    FAIL core_macro_lead macros 2 ps ahead of the registers' mean over 16 pins, 30 to 70 ps

The latency map of run 20 (arrival at SS of every register clock pin,
with the buffers back to the multiplexer, on the flow's final
extraction) showed the cause. The within-leaf spread of the 362 leaves
is at most 11 ps, so the skew lies between leaves. All 150 registers
later than 550 ps hang on five leaves of one branch buffer, whose net
drove 98 um of wire at 189 ps of slew. The eight branch nets on which
the tree stage had hung the 16 macro clock pins all had 56 to 189 ps of
slew, and their leaves were the latest of the tree. The earliest
registers, 425 to 440 ps, sat behind the reload buffer's clock gates,
each of which had a BUFx12 ahead of it from the gate-delay step, with
one leaf still 30 ps early against the gate's other leaves.

Two changes followed in flow/cts.tcl:

- Each macro gets a branch of its own from the root of the free-running
  tree: a chain of BUFx12 at most 40 um apart on the line to its clock
  pin, padded at its start with BUFx12 up to 50 ps before the
  registers' mean. The tree's nets carry no macro load. A first trial
  that put one buffer per macro on the nearest tree net missed the
  target by -104 to +110 ps, since the long wires were estimated
  poorly, and loaded the tree's upper nets.
- The delays ahead of clock gates are replaced by a leaf balance. Each
  leaf whose registers arrive more than 20 ps before the 97th
  percentile of the register arrivals gets BUFx12 between its driver
  and its registers, in up to three measured rounds. A first buffer
  gains only about 10 ps, because it also unloads the leaf driver.

The tree stage now reports::

    Leaf balance: register arrival 425.8 to 557.6 ps, reference 515.0 ps
    Leaf balance: 107 buffers, register latency 494.8 to 557.6 ps, 1% at 495.8, 99% at 520.6
    Core registers: 10067, mean arrival 506.4 ps, macro target 456.4 ps
    Port registers: 554, outside 30.0 ps of the mean: 0

The 557.6 ps are the pulse controller's nine flops on the ``clk`` tree,
which the core figures leave out. The idea was judged at global route
in a working copy, with the clock-tree check reading the parasitics of
the global routes, against the same check on run 20's global route.

==================================  ================  ================
Figure (SS, global-route estimate)  Run 20 tree       Run 23 tree
==================================  ================  ================
Core insertion                      462 to 611 ps     514 to 557 ps
Core skew                           149 ps            44 ps
Macro lead over register mean       3 ps              58 ps
Hold at the tree stage, SS / FF     -86.5 / -70.8 ps  -64.2 / -46.2 ps
Setup at global route, unrepaired   -30.7 ps          -20.8 ps
Setup and hold after repair         0 / 0             0 / 0
Cell area after global route        18,277 um2        18,255 um2
==================================  ================  ================

The global-route estimate reads the insertion of run 20 36 ps later
than its final extraction did (611 against 575 ps), so the 557 ps of
run 23 leaves more margin to the 560 ps bound than it seems. The change
was committed (41b9c80) and taken to GDS by run 24.

Run 24: make signoff from an empty build folder
===============================================

Commit 41b9c80 was cloned into a new folder, with ``build/`` linked to
an empty cache folder, and ``make signoff`` was started there. The
stages up to the tree reproduced the working copy's run 23 line for line
(the same leaf balance, macro leads and global-route slack). Detailed
routing ended with 0 violations in 60 minutes, and the clock-tree check
on the routed database, with the closing repair's first extraction,
already passed every item::

    PASS core_insertion  478 to 522 ps over 10058 registers, at most 560 ps
    PASS core_skew       44 ps, at most 60 ps
    PASS core_macro_lead macros 51 ps ahead of the registers' mean over 16 pins, 30 to 70 ps

On the same database and parasitics, each bad case of the check now
fails for the fault it plants alone, since the clean tree passes::

    clock_trees_loaded_leaf.tcl      FAIL core_skew  102 ps, at most 60 ps   (and core_insertion, 580 ps)
    clock_trees_loaded_apb_leaf.tcl  FAIL apb_skew   188 ps, at most 100 ps  (every core item passes)

Before the closing repair, setup at SS was +22.4 ps in func, capture and
mbist, against +5.5 ps on run 20's tree, and hold misses were of the
same size as run 20's (-59.5 ps in capture at SS, -496 ps at the shift
heads). The closing repair then stopped in its detailed routing::

    [ERROR DRT-1231] Pin g_bank\[1\].u_bank.cme_data\[147\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 330 DRT-1231

Three changes to flow/eco.tcl were each taken through the closing
repair in the same checkout, with ``git pull`` and ``make signoff``,
which found every earlier stage unchanged by content and started at the
repair:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Change (commit)
     - Outcome
   * - Reroute the signal nets of the cells within 1 um of each new or
       resized cell, and within 3 um after a stop (62f5bf3)
     - DRT-1231 on the same pin, and again after the 3 um fallback
   * - Keep one site free beside each new or resized cell (bfb3667)
     - DRT-1231 on the same pin
   * - After a stop, read the pins named in the log, remove the wires of
       their cells' signal nets and route again, up to four times
       (6f0f3a2)
     - the first routing stopped on the pin, 4 nets lost their wires, and
       the second routing passed it, but ended after 64 iterations with
       1,459 router markers

The pin is an SE pin of a register with no new cell beside it, and
neither a new neighbour nor a rerouted neighbour explains the stop. In
the last attempt the count of 1,459 markers stood from the first pass of
the second routing to its end, and the router's report gives::

    614 Short    589 Lef58EolKeepOut    151 Metal Spacing
     68 Lef58SpacingEndOfLine    32 Lef58CutSpacingTable    5 Cut Short

Of these, 126 involve a clock net, whose wires the repair keeps. Whether
the markers come from the first, stopped routing of the same session or
from the 7,700 nets unrouted around the new cells was not found. Each
attempt takes about 20 minutes of extraction, mode sessions and repair
before its routing, and the last routing took 45 minutes. Run 24
therefore has no clean final database, no sign-off run and no own
checks on its final netlist, and the block's released figures stay
those of run 20 (commit 4fc3473). The next attempt should start from a
repair that reroutes only the touched nets, as in run 20, and rip up the
wires of every pin the router names before its first routing, or
reroute every signal net with the global guides kept.

Nothing in the tree stage depends on the repair: the clock-tree check
above was run on run 24's routed database with the repair's own first
extraction (build/eco/before.spef), before any repair cell existed.

Run 25: closing repair with routing in sessions of its own
==========================================================

Cause. In the last attempt of run 24 the router stopped once in the
session of the edits, and the second ``detailed_route`` of that same
session began with 6,066 violations and held 1,459 from its fourth pass
to its sixty-fourth. Why that session's retry kept them was not found;
what stood apart from every clean routing of the project was that the
retry ran in a session whose first routing had stopped, and that 3,301
nets had lost their wires around the new cells.

Fix (commit 2d56fd9). The edit session of flow/eco.tcl now ends after
global route by writing build/eco/unrouted.odb. A new script,
flow/eco_route.tcl, loads no database: each detailed routing runs in a
session of flow/eco_dr.tcl that reads unrouted.odb, and the cell of a
pin that the router names in DRT-1231 has its signal nets unrouted in
the next session as well, up to four sessions. The neighbour rerouting
of 62f5bf3 is removed, so only the touched nets (766, against 3,301 with
neighbours) lose their wires.

Run. In run 24's checkout, ``git pull`` and ``make eco`` started at the
closing repair, with every earlier stage unchanged by content::

    ECO: 313 mode misses, 335 hold deficits, 26 bare ports, 2 slew and 0 capacitance violations
    ECO: 477 new or resized cells
    ECO: 766 nets routed again
    ECO route: session 1 stopped on g_bank\[1\].u_bank.cme_data\[147\]$_DFF_P_/SE without access point (DRT-1231)
    ECO route: 4 nets of 1 named cells lose their wires
    [INFO DRT-0199]   Number of violations = 783.
    [INFO DRT-0199]   Number of violations = 253.
    [INFO DRT-0199]   Number of violations = 250.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    ECO route: router markers after the last pass: 0

The first session stopped after about ten minutes on the same pin as in
run 24; the second routed clean in 36 minutes (peak 34.7 GB). The mode
timing on the repaired, extracted database, in the flow's own sessions:

==========================  ===============  ===============
Mode                        setup SS (ps)    hold FF (ps)
==========================  ===============  ===============
func                        -0.7             +5.5
capture                     -0.7             +2.6
mbist                       -0.7             +5.5
shift                       +505.1           +1.8
==========================  ===============  ===============

No hold miss is left in any mode. The one setup miss is
``u_reload.rld_last`` from the input ``rld_ready``, as in run 24: a
single HB4xp67 ahead of it gives +34 ps of hold at FF for a need of
15 ps, and costs 80 ps at SS. Commit 727a57a therefore swaps the last
hold cell of each endpoint for the smallest HB cell that still covers
the need at both corners, and raises repair_timing's setup margin in the
repair from 2 to 6 ps. With that change, the repair's log on the same
routed database gives the endpoint +16.9 ps for a need of 15.2 ps. Run
26 takes it through routing.

Run 26: make signoff from a clean checkout of 727a57a
=====================================================

Commit 727a57a was cloned into a new folder, with ``build/`` linked to
an empty cache folder, and one ``make signoff`` was started there at
09:05 UTC, followed by ``make views``. The stage times, from the logs'
dates:

========================================  ==========  ==================
Stage                                     Ended       Minutes
========================================  ==========  ==================
synthesis                                 09:09       4
floorplan, scan swap, grid                09:11       2
placement and stitching                   09:21       10
clock trees                               09:28       7
global route                              09:35       7
detailed route (0 violations)             10:46       71
closing repair: edits                     10:56       10
closing repair: routing session 1         11:06       10 (DRT-1231)
closing repair: routing session 2         11:41       35 (0 violations)
closing repair: timing after              11:46       5
final database, GDS, early IR             11:57       11
sign-off command (28 checks)              12:30       33
own checks and shift hops                 13:08       38
========================================  ==========  ==================

Every stage up to the closing repair gave the figures of run 24 line
for line: the same 0 router markers, and before the repair the same
+22.4 ps of setup at SS and the same 335 hold deficits. The repair put
477 new or resized cells in, routed 766 nets again, and its first
routing session stopped on the SE pin of
``g_bank[1].u_bank.cme_data[147]``, as in runs 24 and 25; the second
session, with that cell's four nets unrouted as well, ended with 0
violations. The hold cell ahead of ``u_reload.rld_last`` is now one cell
trimmed to its need (+16.9 ps at FF for 15.2 ps), and the endpoint's
setup miss of runs 24 and 25 is gone. The flow's own timing after the
repair, and the sign-off command's on the final views:

==========================  ==================  ==================
Mode and check              flow view (ps)      sign-off (ps)
==========================  ==================  ==================
func, capture, mbist setup  +21.8 (SS)          +21.8 (SS)
func, mbist hold            +5.5 (FF)           +5.5 (FF)
capture hold                +2.6 (FF)           +2.6 (FF)
shift setup                 +505.2 (SS)         +505.2 (SS)
shift hold                  +1.8 (FF)           +1.9 (FF)
==========================  ==================  ==================

The sign-off command's verdict on the whole run::

    SIGNOFF PASS didgeridoo_ru: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: bench_line_updates_per_kcycle=2001 synth_cells=74842 die_area_um2=33260 core_area_um2=31661
             cell_area_um2=10762 wire_length_um=8.042e+05 power_mw=68.389 period_ns=1.176
             setup_slack_ns=0.021766 hold_slack_ns=0.001859 timed_endpoints=89105 exceptions=27
             excepted_endpoints=16923 max_delays_ns=40.352

The lock comparison was not applicable there, because the checkout's
folder has no copy of the locked limits beside it; ``signoff run
--release`` was run on the same build folder from a checkout of the
same commit beside those limits (below). The record check compared the
figures with runs/signoff.csv, which then held run 21's, and passed every
figure within 2%.

Other figures of the run: IR drop 1.86% on VDD and 1.94% on VSS at
68.4 mW (estimate), clock-pin slew at TT 53.2 ps at most, 77,034 cells,
SLVT 0.1%, DRC 0 judged markers in the 69 of 345 windows the deck ran
on, LVS and routing clean.

The own checks on the same final views (``make checks``, run by ``make
signoff``): every item passes. Excerpts::

    PASS chains   16 chains, 10145 flops, 3072 shift cycles
    PASS balance  lengths 634 to 635 flops
    PASS core_insertion  479 to 522 ps over 10058 registers, at most 560 ps
    PASS core_skew       43 ps, at most 60 ps
    PASS core_macro_lead macros 51 ps ahead of the registers' mean over 16 pins, 30 to 70 ps
    PASS apb_skew        5 ps, at most 100 ps
    PASS tap_skew        31 ps, at most 100 ps
    PASS slvt     0.1% of 77034 cells, at most 28% (SLVT 55, LVT 32815, RVT 44164, other 0)
    PASS se_constant SE at 1 on all 10145 SDFH instances
    PASS clean    2 runs without a planted fault, done with no fail flag
    INFO results written to build/bist_faults/bist_results_727a57a.txt
    PASS order    every chain agrees with build/place/scan_chains.txt
    PASS chains   16 chains, 10145 cells, 1948 cycles in 39.0 us        (shift driven from the STIL)
    PASS spacing  8832 flops with two pulses, spacing 1.176 to 1.176 ns against clk 1.176 ns (zero delay)
    PASS count    SCAN_CTRL[2:1] reads 2 after the capture, 2 expected
    PASS capture  10145 flops in 16 chains equal the scan-inserted netlist's capture bit by bit
    1340 hops, worst shift hold 21.1 ps at SS and 5.5 ps at FF

The twelve macros each flag their planted stuck-at 1 and stuck-at 0
alone (runs/bist_results.txt). The sixteen chain heads, whose hold
cells come from fixed delays, read +75.2 ps at SS and +40.3 ps at FF in
the shift hop report. ``make signoff`` ended at 13:08 with exit status
0, 4 hours 3 minutes after it started.

``make views`` then built every hand-off view of the same database in
48 minutes and ended with exit status 0 at 13:56; each view read back::

    PASS gds_content  953061 shapes in the top, 496151 instances of 148 cells expected, 0 counts differ [], 0 empty cells []
    PASS pins         633 signal pins compared (name, direction, layer, edge, position to 5 nm), 0 problems
    PASS supply       VDD 6 ports, 23 shapes, 69 feed points; VSS 6 ports, 24 shapes, 72 feed points
    PASS connections  296461 signal pins, 0 missing or on another net
    PASS annotation   78620 routed signal nets, 85 drivers unannotated (85 with no net or no load), 0 partially, 0 missing
    PASS objects  1929 commands read, 0 warnings
    PASS setup      SS: 606 ports, 0 beyond 5.0 ps, 0 timed on one side only; largest difference 0.0 ps at apb_prdata[8]
    PASS hold       SS: 588 ports, 0 beyond 5.0 ps, 0 timed on one side only; largest difference 0.0 ps at cmp_data[155]
    PASS setup      FF: 606 ports, 0 beyond 5.0 ps, 0 timed on one side only; largest difference 0.0 ps at cmp_data[215]
    PASS hold       FF: 588 ports, 0 beyond 5.0 ps, 0 timed on one side only; largest difference 0.0 ps at apb_irq

Release. ``signoff run --release`` was run from a second checkout of
727a57a, beside the locked limits, on run 26's build folder, from 12:24
to 12:59::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS didgeridoo_ru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --record`` from the same checkout and build folder (13:02
to 13:35, SIGNOFF PASS, 28 passed) then wrote run 26's figures into
runs/signoff.csv. Commit 727a57a is tagged v1.0. The bad cases of
``make checks-cases`` and ``make views-cases`` were not run again on
these views.

