.. ==============================================================
.. 08-handoff.rst  Runs 27 to 38, hand-off corrections and 1.0.1
.. ==============================================================

==========================================================
Runs 27 to 38: hand-off corrections and release 1.0.1
==========================================================

Release 1.0 left the hand-off with faults that a chip integrator or a
test engineer would meet: the STIL description and the constraints gave
``tck`` different waveforms, ``scan_en`` was timed in no sign-off mode,
the SRAM checks carried no derate, the chain heads took hold cells from
fixed delays, the closing repair always stopped once in routing, the
Liberty models were scalar and the BIST and capture runs had no delays.
None of the corrections changes the RTL. Each was tried on a copy of
run 26's build, restarted at the closing repair on run 26's routed
database, so that the stages before it are those of release 1.0.

Constraints
===========

``tck`` is now defined once, in the constraints folder, as the tester
applies it: it falls at the start of each 20 ns period and rises 14 ns
into it. Every mode and the layout sessions create ``tck`` from that
definition, and the STIL writer reads the same file. A new check
compares every ``WaveformTable`` of the STIL with ``tck`` as the timer
reads it from the shift constraints, and fails on a STIL at 50%.

The SRAM views are typical only. Their delays already carried 10%; their
setup and hold times now carry it too. A trial on one macro pin showed
that the timer scales a setup time by the late factor and a hold time by
the early one, so both checks take 1.10::

    library setup time  50.00 -> 55.00   (-late 1.10 -cell_check)
    library hold time   50.00 -> 55.00   (-early 1.10 -cell_check)

The capture constraints say how the core ports are treated in a
capture, and the STIL now applies the core inputs before ``scan_en``
falls, holds them through the capture and strobes no core output.

Run 27: closing repair with the new constraints
===============================================

The closing repair, the final database and the whole sign-off run were
run again on run 26's routed database with the constraints above and
two repair changes. The chain heads now get their hold cells from the
growth of their own hold slack: the repair session gives the scan
inputs a hold check on ``clk``, ``pclk`` and ``tck``, which the flow's
constraints leave out, and the fixed per-cell delay rule is gone. The
DRT-1231 stop of runs 24 to 26 was traced to its cause (below), and the
wires that caused it are removed before routing.

The first routing session logged one net and routed clean::

    ECO route: net17370 (SIGNAL) loses its wires, it ends on g_bank\[1\].u_bank.cme_data\[147\]$_DFF_P_/SE at 63.840 100.395 um on a worker edge
    ECO route: session 1 routed, see build/eco/route_1.log
    ECO route: router markers after the last pass: 0

The sign-off command ended SIGNOFF PASS with 28 checks passing. Its
figures against run 26:

==========================  ==================  ==================
Figure                      Run 26              Run 27
==========================  ==================  ==================
Setup, func at SS           +21.8 ps            +21.9 ps
Hold, shift at FF           +1.9 ps             +1.9 ps
Hold, func at FF            +2.6 ps             +3.4 ps (macro pin)
Cells                       77,034              77,031
Repair                      477 cells, 766      474 cells, 763
                            nets, 2 sessions    nets, 1 session
IR drop VDD / VSS           1.86% / 1.94%       1.86% / 1.94%
Clock-pin slew at TT        53.2 ps             53.2 ps
==========================  ==================  ==================

The worst func hold at FF is now the write into a check macro
(``g_bank[3].u_bank.wr_check[15]`` to ``wd_in[15]``), whose hold time
grew from 50 to 55 ps with the new derate.

The own clock-tree check failed on the TAP tree (10,175 to 14,169 ps of
insertion), because it took a sink's arrival as measured and subtracted
half a period for a falling sink, which holds only for a 50% waveform
that rises at 0. It now subtracts the time of the edge that reaches the
sink, from the clock's waveform, and reads the TAP tree at 144 to
175 ps with 31 ps of skew.

Run 28: the repair's starting slacks
====================================

Run 28 repeated run 27 from the closing repair with commit 5b3d82d, in
which the repair reads each endpoint's starting hold slack before it
buffers the bare ports (see Chain heads below). The repair put in 466
new or resized cells and routed 755 nets again, in one session with 0
violations, and the sign-off command ended::

    SIGNOFF PASS didgeridoo_ru: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with +21.9 ps of setup (func at SS), +1.9 ps of hold (shift at FF),
+3.4 ps of hold outside shift (func at FF, a check macro's data pin),
77,023 cells and 10,761 um2 of cell area, 1.86% and 1.94% of IR drop and
53.2 ps of clock-pin slew. Every own check passed on its final
database, among them the clock trees (core 479 to 522 ps, skew 43 ps,
SRAM lead 52 ps; TAP 144 to 175 ps), the shift hops (1,340 hops, hold
at least +21.1 ps at SS and +5.5 ps at FF; ``tap_tdo`` hold +5,674 /
+5,790 ps and setup +6,313 / +6,192 ps at SS / FF) and the scan enable
(fall to first pulse +5,099 / +5,358 ps, multiplexer select +93.7 /
+81.7 ps after the ``tck`` fall and +109.3 / +70.2 ps on the rise).
``make views`` then wrote and read back every view (the Liberty tables
within 4.3 ps of the flat block at every port, corner and point), and
``make views-cases checks-cases`` saw each of its 32 bad cases fail for
its item, as on run 27's build. ``make sdf-bist sdf-loc sdf-cases``
on run 28's database passed BIST on all 12 macros, clean and with each
planted fault flagged on its macro alone, at SS (2,311 s) and FF
(2,285 s), and launch-on-capture at both corners, and its three bad
cases failed for their items; bist_sdf_results.txt in this folder is
the results file of that run.

Runs 29 and 30: two stops of the first whole run
================================================

Runs 27 and 28 began at the closing repair, so the stages before it
never ran with the 1.0.1 constraints. The first whole run from a clean
checkout of ced27a1 (run 29) was stopped in global routing, which had
spent 20 minutes in its extra iterations (run 26 needed 3) and found
2,110 clock nets against 731. The tree stage had put 1,292 delay
buffers on ``tck``, against 24 in run 26::

    [INFO CTS-0033] Balancing latency for clock tck
    [INFO CTS-0036]  inserted 1292 delay buffers

The tree builder balances latency on clock arrivals that include the
clock's edge times, and ``tck`` now rises 14 ns into its period. The
tree stage builds the trees with the rise of ``tck`` moved to zero at
the same high time, and reads the constraints again before its repair
(e77b920). A trial of the tree stage on run 29's placement then gave 25
delay buffers on ``tck``.

Run 30, a clean checkout of e77b920, stopped at the legalization after
the global-route repair::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire21706
    [ERROR DPL-0036] Detailed placement failed.

The repair had put the wire buffer at y = 142.6 um, above a north data
macro and outside the core, and the stage moved only cells whose origin
lay on a macro, and then always below it. Each placed cell is now first
brought into the core and, if it then stands on a macro, moved to the
nearest side of the macro's halo inside the core; a failed legalization
is logged and tried once more with a wider window (7c88dce). The first
form of that change also moved the legal cells in the halos (1,263 of
them, in a trial on run 30's tree database) and was replaced before any
run used it. On run 30's tree database the stage then moved two buffers
and legalized every cell.

Run 31: the release run of 1.0.1
================================

Run 31 is one ``make signoff`` from an empty build folder in a clean
checkout of 7c88dce, at 8 threads. Detailed routing ended with 0
violations, and the closing repair put in 285 new or resized cells and
routed 409 nets again. Its first routing session stopped with DRT-1231
on the SE pin of ``u_reload.g_place[3].data[190]`` during the second
optimization pass, not pass 0, and the guard routed the block clean in
a second session::

    ECO route: guard acts, session 1 stopped on u_reload.g_place\[3\].data\[190\]$_DFFE_PP_/SE without access point (DRT-1231)
    ECO route: session 2 routed, see build/eco/route_2.log
    ECO route: router markers after the last pass: 0

The worker-edge removal of bf2a66a covers the tiling of pass 0 only;
that the later passes' shifted workers stop on the same kind of wire
end is likely and was not proved.

The whole sign-off run, and ``signoff run --release`` on the same
views from a checkout of 7c88dce beside the locked limits, both ended::

    FAIL  electrical   21 of 25 items passed
            fail slew/func/FF: 10 pins over; worst _099164_/C 0.3277 ns (at most 0.32), _099188_/B 0.3275 ns (at most 0.32)
    SIGNOFF FAIL didgeridoo_ru (not signed off): 28 passed; failed: electrical

The ten pins are loads of one net, ``net12144``, which a placement
repair buffer (BUFx10) drives to 64 pins. The slew is over its limit at
FF only, by 1.7 to 7.7 ps in every mode. The routed database came to
the closing repair with it at 350.5 ps, and the repair's count of 22
slew misses included it, but ``repair_design`` found only 2 of them and
left this net. A session on run 31's final database with the sign-off
parasitics showed the cause: the timer reads 10 misses from the
extracted nets, while ``repair_design`` works on its own wire estimate
(EST-0027, wire-load models), finds 2 and changes nothing::

    DIAG slew violations, all corners: 10
    [INFO RSZ-0034] Found 2 slew violations.
    DIAG after repair_design: 10

A first change sized up the driver of each such pin within its family:
in a trial on run 31's routed database it took the BUFx10 to BUFx24 and
the extracted timing still read the loads over the limit, since the
wire sets their slew. The closing repair now moves the loads that the
extracted timing reads over their limit, after ``repair_design``,
behind a buffer of their own placed at their centre (on run 31's
routed database: 22 loads of ``net12144`` behind one BUFx4). Run 35
repeats the closing repair with this change (dc4acd0) on run 31's
routed database. Its first routing session stopped on the same
DRT-1231 and the guard's second session routed clean. The repair's own
extraction after routing, which read the same ten misses as sign-off in
run 31, then read no slew or capacitance miss in any mode, with +13.0
ps of setup at SS and +1.9 ps of hold at FF. The final stage and the
whole sign-off run on it then ended SIGNOFF PASS (28 checks passed),
with the electrical check clean in every mode and corner::

    PASS  electrical   25 of 25 items passed, 846 s
    SIGNOFF PASS didgeridoo_ru: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Run 35's other sign-off figures equal run 31's to the stated digits
(setup +13.0 ps, hold +1.9 ps shift and +3.0 ps func at FF, 77,086
cells, 10,782 um2, 68.8 mW, IR 1.94%, clock-pin slew 57.4 ps). Run 35
is a repair on run 31's database, not a release run: its own checks,
views and ``--release`` were not run. Every other sign-off figure of
run 31 is close to run 28's:

==========================  ==================  ==================
Figure                      Run 28              Run 31
==========================  ==================  ==================
Setup, func at SS           +21.9 ps            +12.7 ps
Hold, shift at FF           +1.9 ps             +1.9 ps
Hold, func at FF            +3.4 ps             +3.0 ps
Cells                       77,023              77,086
Cell area                   10,761 um2          10,782 um2
Power at TT                 68.4 mW             68.8 mW
IR drop, worst rail         1.94%               1.94%
Clock-pin slew at TT        53.2 ps             57.4 ps
Slew at FF                  within limits       10 pins over
==========================  ==================  ==================

Because sign-off failed, ``make signoff`` stopped before the own checks
and ``make macro-timing``, which were then run on run 31's build with
the same command lines. Every own check passed (162 items): the clock
trees (core 475 to 526 ps, skew 51 ps, SRAM lead 43 ps; TAP 169 to 204
ps), the shift hops (1,347 hops, hold at least +21.3 ps at SS and +7.0
ps at FF; ``tap_tdo`` hold +5,696 / +5,798 ps and setup +6,286 / +6,183
ps at SS / FF), the scan enable (multiplexer select at least +71.6 ps
after the ``tck`` fall, at FF), the STIL ``tck`` tables, SLVT 0.1%, and
BIST, the per-macro faults and launch-on-capture on the final netlist.
``make macro-timing`` gives +55.1 ps of SS setup (BIST compare) and
-64.0 ps of FF hold (staging write from ``u_cmp_in.win_data``) at the
scaled SRAM timing, against +3.0 ps with the kit's views.
``make views``, ``signoff run --record`` and the bad cases were not run
on this build, and release 1.0.1 was not tagged.

Run 36: a whole run with the repair's fixes
===========================================

Run 36 is one ``make signoff`` from an empty build folder in a clean
checkout of 6f08604, at 8 threads. While it was in detailed routing,
its checkout was moved on to 17832d4, which changes flow/eco_dr.tcl
only, a file that no stage before the closing repair reads; the
closing repair and every later stage ran with 17832d4. Detailed
routing ended with 0 violations. The closing repair took the wires off
the five nets that the rule of 17832d4 finds (see DRT-1231 below),
among them ``net17406`` of the SE pin that stopped runs 31 and 35, and
routed the block clean in one session, with 0 router markers; the
guard did not act. The whole sign-off run ended::

    SIGNOFF PASS didgeridoo_ru: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures equal run 35's to the stated digits: +13.0 ps of setup
(func, capture and mbist at SS), +502.2 ps in shift, +1.9 ps of hold in
shift and +3.0 ps outside it (FF), 77,086 cells and 10,782 um2 of cell
area, 68.8 mW at TT, 1.87% and 1.94% of IR drop, 57.4 ps of clock-pin
slew and 19.9 ps of port skew on ``clk``. Every own check passed on its
final netlist, and ``make macro-timing`` gave +55.1 ps of SS setup and
-64.0 ps of FF hold at the scaled SRAM timing, as in run 31.
``signoff run --release`` on the same views, from a checkout of 17832d4
beside the locked limits, ended SIGNOFF PASS with 29 checks passed.
Run 36's build folder was lost with its machine before ``make views``,
``signoff run --record`` and the bad cases ran on it, and its checkout
changed commit during the run, so it is not the release run of 1.0.1;
run 38 below is.

Run 38: the release run of 1.0.1
================================

Run 38 is one ``make signoff`` from an empty build folder in a clean
checkout of 748e53b, at 8 threads, on a new machine; it took 2 hours 41
minutes to the end of ``make macro-timing``. Its flow files are those of
run 36's closing repair and later stages. Detailed routing ended with 0
violations; the closing repair took the wires off the same five nets as
in run 36 and routed the block in one session with 0 router markers.
The whole sign-off run ended::

    SIGNOFF PASS didgeridoo_ru: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with the figures of run 36 to every digit of the report: +12.957 ps of
setup (func, capture and mbist at SS, ``u_gather.enq_line[2]`` to a
bank entry), +502.2 ps in shift, +1.861 ps of hold in shift and +2.95 ps
outside it (FF, a staging write into ``u_sram_stage_0``), 77,086 cells,
10,782 um2 of cell area, 802,600 um of wire, 68.792 mW at TT, IR drop
1.87% (13.1 mV) on VDD and 1.944% (13.6 mV) on VSS, 57.4 ps of
clock-pin slew at TT, at most 314.5 ps of slew at FF (limit 320 ps),
19.9 ps of port skew on ``clk``, and 0 opens and 0 shorts. Every own
check passed (0 FAIL lines): the 16 chains flush and take a pattern,
the four-state reset, SLVT 0.1% (50 of 77,086 cells), the clock trees
(core 475 to 526 ps, skew 51 ps, SRAM lead 43 ps; APB 134 to 137 ps;
TAP 169 to 204 ps), BIST on all 12 macros and a stuck-at 1 and 0 in
each macro flagged on that macro alone (bist_results.txt in this
folder), the STIL ``tck`` tables and the STIL-driven shift,
launch-on-capture (first pulse 6.468 ns, 5.5 ``clk`` cycles, after the
``scan_en`` fall; both pulses 1.176 ns apart; the unload equal to the
scan-inserted netlist's capture bit by bit), the scan enable (select at
least +71.7 ps after the ``tck`` fall, at FF) and the shift hops (1,347
hops, hold at least +21.3 ps at SS and +7.0 ps at FF). ``make
macro-timing`` gives, at the scaled SRAM timing, +55.1 ps of SS setup
(BIST compare) and -64.0 ps of FF hold (staging write from
``u_cmp_in.win_data[49]``), as in runs 31 and 36.

``make views`` on the same build then wrote and read back every view;
the Liberty models are within 3.2 ps of the flat block at every port,
corner and drive point. ``signoff run --release`` on the same views, from a checkout of
748e53b beside the locked limits, ended SIGNOFF PASS with 29 checks
(lock 3 of 3), and ``signoff run --record`` SIGNOFF PASS with 27 checks,
writing signoff.csv in this folder. ``make -k views-cases
checks-cases`` on the same build saw each of its 32 bad cases fail for
its item. The annotated runs (``make sdf-bist sdf-loc``) were not run on
this build. CI (.ci/run) passed in a fresh clone of 748e53b with 4 threads
(9 minutes 41 seconds).

DRT-1231 in the closing repair
==============================

On a routed database the router's first pass opens every worker of 7
by 7 gcells, tiled from the grid's origin, and takes a pin as a
terminal wherever a kept wire ends on it inside the worker, the
worker's edges included. If none of the pin's access points lies in
that worker, it stops with DRT-1231. The gcell step is 570 nm, so x =
63,840 nm (gcell 112) is a worker edge. The SE pin of
``g_bank[1].u_bank.cme_data[147]`` spans x 62,851 to 63,869 nm on M2,
and the routing stage left a wire of its net ending exactly at 63,840
nm, while every access point of the pin lies west of it. The register,
its neighbours, its net and its guides were the same in the routed and
the repaired databases, and no new or resized cell stood within 15 um
of it, so the one-site padding that had been tried against the stop
could not help. The repair's routing session now takes the wires off
every signal net with such an end on a standard-cell pin before it
routes; the retry stays as a guard and says when it acts.

Runs 31 and 35 stopped in the third optimization pass instead, on the
SE pin of ``u_reload.g_place[3].data[190]``, whose net ``net17406`` has
a wire end of the routing stage on the pin at x = 132.810 um, gcell
line 233. That line is no edge of the first pass's tiling, but the
later passes shift the workers by whole gcells (the third by five), so
every gcell line is a worker edge in some pass. The rule now takes
every gcell line (17832d4): on run 35's database it finds five nets,
the stopping one among them, against none before, and run 36's closing
repair routed clean in one session.

Chain heads
===========

The shift hop report gives each chain head's hold at SS and FF, before
(run 26, fixed delays) and after (runs 27 and 28, sized from timing):

=====  ============================================  ================  ================  ================
Chain  Head                                          Run 26 SS / FF    Run 27 SS / FF    Run 28 SS / FF
=====  ============================================  ================  ================  ================
0      ``u_apb.wait_count[0]``                       +347.9 / +205.9   +322.4 / +190.6   +322.4 / +190.6
1      ``u_apb.core_error``                          +122.5 / +68.9    +53.9 / +31.2     +42.8 / +25.0
2      ``u_apb.core_rdata[20]``                      +118.4 / +66.3    +60.9 / +34.7     +49.2 / +28.0
3      ``g_bank[0].u_bank.g_entry[2].data[4]``       +94.3 / +40.3     +59.2 / +21.3     +59.2 / +21.3
4      ``g_bank[0].u_bank.g_entry[2].data[27]``      +97.9 / +42.6     +58.2 / +20.7     +63.1 / +22.6
5      ``g_bank[0].u_bank.g_entry[1].data[49]``      +98.0 / +43.3     +63.5 / +24.7     +38.7 / +10.7
6      ``g_bank[0].u_bank.g_entry[2].data[75]``      +94.4 / +42.6     +61.6 / +25.0     +42.6 / +14.3
7      ``g_bank[0].u_bank.g_entry[2].data[92]``      +93.3 / +42.8     +52.9 / +21.0     +34.0 / +10.4
8      ``g_bank[0].u_bank.g_entry[1].data[146]``     +99.6 / +46.9     +63.4 / +27.0     +30.3 / +8.5
9      ``g_bank[0].u_bank.g_entry[0].data[163]``     +94.6 / +44.1     +57.9 / +24.0     +40.2 / +13.9
10     ``g_bank[0].u_bank.g_entry[0].data[192]``     +95.5 / +44.4     +57.9 / +24.0     +39.1 / +13.4
11     ``g_bank[0].u_bank.g_entry[1].data[219]``     +96.5 / +45.0     +59.5 / +24.8     +40.7 / +14.2
12     ``g_bank[0].u_bank.cme_use_read[0]``          +98.2 / +45.8     +63.3 / +26.7     +43.8 / +15.7
13     ``g_bank[0].u_bank.cme_use_new[3]``           +104.7 / +50.0    +50.3 / +19.8     +37.5 / +12.6
14     ``g_bank[0].u_bank.cme_syndrome[13]``         +83.9 / +40.6     +70.7 / +33.3     +70.7 / +33.3
15     ``g_bank[0].u_bank.wr_inject_bit1[0]``        +75.2 / +41.8     +50.2 / +27.5     +50.2 / +27.5
=====  ============================================  ================  ================  ================

The need of each head comes from the mode that misses worst. For the
head of chain 0, on the APB tree, that is capture, where the APB tree
runs on ``tck`` and ``scan_in`` is timed from the mean ``tck`` arrival
at the port registers of that mode (0.278 ns at SS, -59.5 ps before the
repair). In shift the mean covers the core tree's port registers too
(0.648 ns at SS), which gives the same head its large shift slack. In run 27 the repair still read each endpoint's starting
slack after it had buffered the bare ports, so the port buffers' delay
did not count towards a need. From run 28 it reads them before any
edit, and the heads took 34 hold cells instead of 42 (439 in all
instead of 447). Their shift hold at FF is now 8.5 to 33.3 ps.

Checks added
============

========================  ===============================================  ==========================
Check                     Result on run 26 or 27's final database          Bad cases
========================  ===============================================  ==========================
``make scan-enable``      ``scan_en`` fall to first pulse +5099 / +5358    select fed ahead of its
                          ps (SS / FF) over 10,057 SE pins; multiplexer    gate; pulse on the
                          select +93.7 / +81.7 ps after the ``tck`` fall   sampling edge
                          (fall), +109.2 / +70.2 ps (rise)
STIL ``tck`` check        every table equal to the shift SDC's ``tck``     STIL at 50%
``make macro-timing``     see below                                        a 13th macro
Liberty tables            every port within 4.2 ps at three points, SS,    shifted arc, clamped
                          TT and FF                                        tables, short row, open
                                                                           table
``make sdf-bist``,        BIST 12 of 12 and LOC pass at SS and FF,         1400 ps macro access,
``sdf-loc``               annotated (Icarus, no timing checks)             crash, late edge
========================  ===============================================  ==========================

The first capture pulse comes on the fifth ``clk`` edge after the one
on which the pulse controller's synchronizer takes ``scan_en`` low, and
the second on the sixth. The synchronizer samples from 144.7 ps before
to 22.7 ps after the fall at the pins at SS, so counted at the pins the
first pulse is the 5th to 7th ``clk`` rise after the fall, and the 6th
with the STIL's ``clk`` phase.

The annotated runs compile every SDF delay into run-time copies of the
kit's cell models, since Verilator ignores SDF and Icarus's
``$sdf_annotate`` did not finish on this netlist. Icarus prints that it
applies no timing check (``Timing checks are not supported``), so a
violation shows only as a wrong value, and the SDF holds no SDC derate.
Icarus's unload of the capture differs from Verilator's zero-delay
record in 388 bits of bank ECC and BIST flops, at zero delay as well;
this is a difference between the simulators, not of timing, and the
comparison (``make sdf-loc-models``) is kept as a listed miss.

SRAM timing at the corners
==========================

``make macro-timing`` measures the kit's standard-cell arcs on the
macro paths at SS, TT and FF (12,498 cells, 73,492 arcs) and times
every macro path with the macro delays and checks scaled by the ratios
(SS: delay 1.478, setup 1.762, hold 1.316; FF: 0.692, 0.874, 2.085).
On run 26's database, with the constraints above, the worst slack of
each group is as below; on run 28's final database each figure is
within 0.2 ps of it (FF hold -56.4 ps, SS setup +26.8 ps):

==========================  ==============  ==============  ==============  ==============
Group                       SS setup        SS hold         FF setup        FF hold
==========================  ==============  ==============  ==============  ==============
Read into the SYN stage     +194.1          +189.9          +678.6          +70.6
Write-back into the banks   +111.0          +50.1           +596.1          -56.4
Staging read                +633.0          +168.2          +904.0          +51.4
Staging write               +531.2          +50.1           +817.0          -53.1
BIST                        +26.7           +73.3           +501.6          -42.8
==========================  ==============  ==============  ==============  ==============

Every write path into a macro misses hold at FF at this scaling, by 19
to 56 ps. The hold ratio rests on flop hold times of a few ps, so the
figure is a bound rather than an estimate; with the kit's views these
paths meet hold by 3.3 ps. The figures rest on the typical SRAM views
and are estimates.
