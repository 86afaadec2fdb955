.. ==============================================================
.. README.rst  Table of flow and sign-off runs
.. ==============================================================

=====================
Didgeridoo-RU runs
=====================

Each run that decided something is listed in the table below, with the
stage it reached and its main figures. Slack is at SS with 35 ps of
uncertainty and 5% derate, and rests on the typical-only SRAM views, so
every slack figure is an estimate. A dash means the figure does not
exist at that stage. The commit is the one whose files made the run.

.. list-table::
   :header-rows: 1
   :widths: 6 16 12 10 10 10 10 8 18

   * - Run
     - Stage reached
     - Commit
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - 01
     - synthesis
     - before 841f884
     - --
     - --
     - --
     - --
     - --
     - 72,854 cells, 9,060 um2 logic
   * - 02
     - synthesis, units
     - f6fbefc
     - --
     - --
     - --
     - --
     - --
     - 74,854 cells flat, 76,390 by unit
   * - 03
     - placement
     - f6fbefc
     - +69.3
     - 0
     - --
     - --
     - --
     - core 225.5 x 140.4 um, 56.2% at floorplan
   * - 04
     - trial global route
     - f6fbefc
     - +17.1
     - 0
     - --
     - 0
     - --
     - 945 mm of wire
   * - 05
     - clock tree
     - 4a9e593
     - 0 or better
     - 0
     - 0 or better
     - --
     - --
     - 18,480 um2 of cells, 58%
   * - 06
     - global route
     - 4a9e593
     - 0 or better
     - 0
     - 0 or better
     - 0
     - --
     - 18,539 um2 of cells, 59%
   * - 07
     - detailed route
     - 4a9e593
     - --
     - --
     - --
     - 0
     - 0 (33,367 after the first pass)
     - done
   * - 08
     - final views, GDS
     - 4a9e593
     - +2.6
     - 0
     - +2.4
     - 0
     - 0 router markers
     - 79,663 cells; flow view
   * - 09
     - final views, GDS
     - a7bab7c
     - +13.4
     - 0
     - +3.4
     - 0
     - 0 router markers
     - 79,765 cells, 58.2%; flow view
   * - 10
     - whole sign-off of run 09
     - a7bab7c
     - -7,082
     - -105,600
     - -459
     - --
     - 0 (deck)
     - SIGNOFF FAIL: ir, slack, clocks, electrical
   * - 11
     - closing repair, final
     - 323dbdd
     - +12.6
     - 0
     - +1.0
     - 0
     - 0 router markers
     - 80,007 cells, 58.3%; flow view
   * - 12
     - whole sign-off of run 11
     - 323dbdd
     - +12.6
     - 0
     - -52.1
     - --
     - 0 (deck)
     - SIGNOFF FAIL: ir, slack, clocks, constrained
   * - 13
     - closing repair, final
     - 9b7c5a6
     - +11.7
     - 0
     - +3.4
     - 0
     - 0 router markers
     - 80,008 cells, 58.3%; flow view
   * - 14
     - whole sign-off of run 13
     - 9b7c5a6
     - +13.1
     - 0
     - -59.7
     - --
     - 0 (deck)
     - SIGNOFF FAIL: ir, slack, clocks
   * - 15
     - whole sign-off of run 13, pending list
     - d543701
     - +13.1
     - 0
     - -59.7
     - --
     - 0 (deck)
     - SIGNOFF OPEN: ir, slack, clocks; 26 passed with record
   * - 16
     - power and IR of run 13, new limits and feed points
     - cb99cf6, 87d2423
     - --
     - --
     - --
     - --
     - --
     - 71.7 mW; VDD 4.00% to 2.70%, VSS 3.47% to 2.71%
   * - 17
     - clock tree trials on run 13's placement
     - 8cb0894
     - --
     - --
     - --
     - --
     - --
     - 587 to 2,019 clock buffers; mean 474 to 485 ps (estimate)
   * - 18
     - closing repair, final
     - 1d74ba1
     - +9.3
     - 0
     - -0.1
     - 0
     - 0 router markers
     - 78,348 cells, 57.6%; flow view
   * - 19
     - whole sign-off of run 18
     - 1d74ba1
     - +9.3
     - 0
     - -0.2
     - --
     - 0 (deck)
     - SIGNOFF FAIL: slack (1 endpoint), ir (stale pending rows); open: clocks
   * - 20
     - tree stage to final
     - 4fc3473
     - +2.2
     - 0
     - +1.8
     - 0
     - 0 router markers
     - 77,767 cells, 57.5%; flow view
   * - 21
     - whole sign-off of run 20
     - 4fc3473
     - +2.9
     - 0
     - +1.6
     - --
     - 0 (deck)
     - every item passes; SIGNOFF FAIL on five stale pending rows
   * - 22
     - whole sign-off of run 20, empty pending list
     - 73814f1 (empty pending list)
     - +2.9
     - 0
     - +1.6
     - --
     - 0 (deck)
     - SIGNOFF PASS: 29 passed, record included
   * - 23
     - tree stage and global route, working copy
     - 41b9c80
     - 0 (-20.8 before repair)
     - 0
     - 0
     - 0
     - --
     - 18,255 um2; core skew 44 ps at global route
   * - 24
     - make signoff from an empty build folder; routed, closing repair stopped (DRT-1231), then left markers
     - 41b9c80 to 6f0f3a2
     - +22.4 (routed, before repair)
     - --
     - -59.5 (before repair)
     - 0
     - 0 router markers after routing, 1,459 after the repair
     - core skew 44 ps, insertion 478 to 522 ps, macro lead 51 ps (routed)
   * - 25
     - closing repair of run 24's routed database, routing in sessions of its own (flow view)
     - 2d56fd9
     - -0.7 (u_reload.rld_last)
     - -0.7
     - +1.8
     - --
     - 0 router markers after the repair
     - 477 new or resized cells, 766 nets routed again
   * - 26
     - make signoff from a clean checkout, to GDS and the whole sign-off run
     - 727a57a
     - +21.8
     - 0
     - +1.9
     - 0
     - 0 (deck), 0 router markers
     - SIGNOFF PASS: 28 passed; 10,762 um2 of cells, 77,034 cells
   * - 27
     - closing repair to the whole sign-off run, on run 26's routed database, with the 1.0.1 constraints
     - bf2a66a
     - +21.9
     - 0
     - +1.9
     - 0
     - 0 (deck), 0 router markers
     - SIGNOFF PASS: 28 passed; 77,031 cells; repair routed in one session
   * - 28
     - as run 27, with the repair's starting slacks read before the port buffers
     - 5b3d82d
     - +21.9
     - 0
     - +1.9
     - 0
     - 0 (deck), 0 router markers
     - SIGNOFF PASS: 28 passed; 10,761 um2 of cells, 77,023 cells
   * - 29
     - make signoff from a clean checkout, stopped in global routing
     - ced27a1
     - --
     - --
     - --
     - not converging
     - --
     - 1,292 delay buffers on tck from the tree builder's latency balancing
   * - 30
     - make signoff from a clean checkout, stopped at the global-route repair's legalization
     - e77b920
     - --
     - --
     - --
     - --
     - --
     - DPL-0036 on a wire buffer outside the core
   * - 31
     - make signoff from a clean checkout, to GDS and the whole sign-off run (release run of 1.0.1)
     - 7c88dce
     - +12.7
     - 0
     - +1.9
     - 0
     - 0 (deck), 0 router markers
     - SIGNOFF FAIL: electrical (10 pins over the slew limit at FF by up to 7.7 ps); 10,782 um2 of cells, 77,086 cells

   * - 35
     - closing repair on run 31's routed database, with the slew fix, to GDS and the whole sign-off run
     - dc4acd0
     - +13.0
     - 0
     - +1.9
     - 0
     - 0 (deck)
     - SIGNOFF PASS (28 passed) after the final stage; 22 loads of net12144 behind one buffer; 10,782 um2 of cells, 77,086 cells
   * - 36
     - make signoff from a clean checkout, to GDS, the whole sign-off run and the own checks; the checkout moved to 17832d4 before the closing repair
     - 6f08604, 17832d4
     - +13.0
     - 0
     - +1.9
     - 0
     - 0 (deck), 0 router markers
     - SIGNOFF PASS (28 passed), and 29 under --release; closing repair routed in one session; 10,782 um2 of cells, 77,086 cells; build lost before the views and the record
   * - 38
     - make signoff and make views from a clean checkout, to GDS, the whole sign-off run, the own checks and the hand-off views (release run of 1.0.1)
     - 748e53b
     - +13.0
     - 0
     - +1.9
     - 0
     - 0 (deck), 0 router markers
     - SIGNOFF PASS (28 passed); 29 passed under --release; --record wrote signoff.csv; views read back, 32 bad cases fail for their items; 10,782 um2 of cells, 77,086 cells; figures equal to run 36's

   * - 39
     - tag v1.0.1 rebuilt on a new machine to the final stage, for the breakdown of release 1.0.1
     - 748e53b
     - --
     - --
     - --
     - 0
     - --
     - tree stage 181 lift buffers, core registers 500 to 561 ps; global route 76,801 cells, no overflow
   * - 40
     - release 1.1 trial to global route (flow view): clock-gated RTL, corner-scaled SRAM constraints, 1.1 outline
     - a5627a3 with 01cabc0
     - 0
     - 0
     - 0
     - 0
     - --
     - core 219.672 x 138.24 um; 90 gates; tree stage 1,739 lift buffers, registers 603 to 638 ps; 71,039 cells at global route
   * - 41
     - tree-stage trials on run 40's placement (gate pins hung ahead, no builder insertion delay, gate clones)
     - 7b026aa, f5a4521 and trial scripts
     - --
     - --
     - --
     - --
     - --
     - trial i (gate clones as leaf drivers, no builder insertion delay): registers 503 to 539 ps, 1,215 lift buffers; global route no overflow, 70,953 cells; in the flow from f5a4521
   * - 42
     - ``make signoff`` in a clean checkout with the tree stage of 1.0.1, stopped in detailed routing
     - cf8b21b, then 9062798
     - 0
     - 0
     - 0
     - 0
     - --
     - global route as run 40 (flow view); first routing pass 49 minutes; no result past global route
   * - 43
     - ``make signoff`` from an empty build folder in a clean checkout, 8 threads
     - 72d3ba8
     - +4.2 (sign-off; -13.8 at global route, flow view)
     - 0
     - +2.3
     - 0
     - 0
     - tree stage 1,377 lift buffers, registers 504.5 to 554.3 ps; 71,363 cells at global route; detailed routing 0 markers (about 3 hours); before the closing repair -16.8 ps setup (gate enables), -33.7 ps hold at SS (capture), -369.7 ps in shift (synchronizer first stages); resumed at the closing repair: its routing 0 markers in 2 h 12 min; final 71,875 cells, 10,712.7 um2; sign-off +4.2 ps setup at SS, +2.3 ps hold at FF, IR 1.88/1.89%, 66.02 mW; release 1.1 on df9b631 (SIGNOFF PASS, also under --release); own check core skew 69 ps against 60 ps
   * - 44
     - tree-stage trial on run 43's placement: lift shared on tree nets, to global route
     - 72d3ba8 with the shared lift
     - 0 (flow view)
     - 0
     - 0
     - 0
     - --
     - 197 shared and 797 leaf lift buffers (994 against 1,377), registers 504.0 to 554.3 ps; 70,624 cells, 10,561 um2 at global route (taps left out)
   * - 45
     - tree-stage trials on run 43's placement: gates drive all their registers (ICGx4 to global route, ICGx8DC to the leaf balance)
     - 4d081d0 with trial changes
     - 0 (flow view, ICGx4)
     - 0
     - 0
     - 0
     - --
     - ICGx4: 761 lift buffers, registers 488.8 to 544.3 ps, 69,592 cells, clock-pin slew up to 133 ps at SS (estimate); ICGx8DC: registers up to 597 ps; neither taken
   * - 46
     - ``make signoff`` on a copy of run 43's build, resumed at the new leaf balance stage, 8 threads
     - 8ec15ac (release 1.1 with the leaf balance stage)
     - +7.0
     - 0
     - +2.3
     - 0
     - 0
     - leaf balance: 20 clock cells LVT to SLVT (19 leaf buffers, one gate clone), core registers 489.7 to 544.3 ps at SS (spread 54.5 ps against 69.3), every mode met; sign-off SIGNOFF PASS (29 checks), IR 1.88/1.89%, clock-pin slew 54.9 ps, 66.026 mW, SLVT 446 cells (0.6%); every own check passes, core skew 55 ps (at most 60); shift hops +21.1/+3.3 ps; not a release
   * - 47
     - ``make signoff`` from an empty build folder in a clean checkout of the mends, 8 threads, continued at later commits
     - 4051fa8, d2b8985, 30be1dc, deba044
     - +7.6
     - 0
     - +2.8
     - 0
     - 0
     - global route stopped once (GRT-0229 in setup repair), then met the flow view with setup repair keeping buffers; detailed routing 0 markers in 1 h 41 min; first closing repair: its setup repair's clone made five gate enables miss by 35.4 ps once routed, and the leaf balance stopped (spread 64.2 ps, window 55); second closing repair (no new cell in setup repair) 0 markers in 52 min; leaf balance 63 cells to SLVT, 67 to RVT, spread 55.0 ps; final 71,349 cells, 10,602 um2; SIGNOFF FAIL (27 passed): clock-pin slew 63.6 ps at TT on 10 pins, record of exceptions (24 against 27); IR 1.86/1.83%, 64.97 mW; BIST start transition +128.2 ps setup at SS
   * - 48
     - ``make signoff`` in run 47's checkout and build, continued at the clock leaf stage, 8 threads
     - 7ac616f, f0a5a58
     - +7.5
     - 0
     - +2.5
     - 0
     - 0
     - clock leaf stage: the leaf buffer of 10 registers at 67.6 ps of slew at SS moved 40 um to their centre, its two nets routed again (0 markers, 43 min), one hold miss of 1.6 ps at FF met by giving it RVT; record of exceptions renewed by --only exceptions --record; SIGNOFF PASS (29 checks), clock-pin slew 51.3 ps at TT, IR 1.86/1.83%, 64.97 mW, 71,349 cells
   * - 49
     - ``make signoff`` in run 47's checkout and build, continued at the leaf stage with port buffers, 8 threads
     - 7fdca39
     - +5.1
     - 0
     - +0.6
     - 0
     - 0
     - leaf stage: the same leaf buffer and 25 input port buffers (10 to 134 um from their pins) moved, 52 nets routed again (0 markers, 55 min), a hold miss of 3.1 ps at FF met by the next slower Vt on the 26 moved buffers; SIGNOFF PASS (29 checks), clock-pin slew 51.5 ps at TT, IR 1.86/1.83%, 64.97 mW, 71,349 cells; every own check (168 items), view check and annotated BIST and launch-on-capture run passes (launch-on-capture against the unit-delay run); Liberty models within 3.1 ps of the flat block

Runs 32 to 34 and 37 were trials of release 1.1 whose build folders and
records were lost with their machine; release 1.1 was begun again from
release 1.0.1 in runs 39 to 45, recorded in "Runs 39 to 45: clock
gating, area and power recovery". Run 47, the layout of the mends to
the interrupt crossing, the BIST result copies and the BIST start
timing, run 48, which signs it off after a clock leaf stage, and run
49, which moves the input port buffers to their pins in the same stage
and is the layout of main, are
recorded in "Run 47: interrupt crossing, BIST results and BIST start
timing".

Runs 05 to 07 time the flow SDC alone, with placement or global-route
parasitics, at SS and FF, so "0 or better" is the flow's own view and
not a sign-off figure; so are the rows marked "flow view". Runs 10, 12,
14 and 15 are whole runs of the sign-off command, whose slack is the
worst over the four modes at SS, TT and FF (setup in func at SS, hold
in shift at SS), with TNS the worst mode's total. Eight records in this
folder give cause, diagnosis and outcome: "Run 01 and 02, sizing"
(cells per unit and the bank count), "Run 03 and 04, placement"
(floorplan, early IR, placement and a trial global route), "Bench and
mutant runs" (the functional sign-off runs and the two faults that the
reset-release checks found), "Run 05 to 07, clock tree and routing",
"Run 09 to 15, back end, whole sign-off and closing repair", "Runs 16
to 22: closure" (IR model and grid, clock tree, correlated timing) and
"Runs 23 to 26: core tree, release" (the redesigned core tree and the
builds from an empty folder, the closing repair's routing and release
1.0) and "Runs 27 to 38: hand-off corrections and release 1.0.1" (the
corrections of release 1.0.1, tried from the closing repair on run 26's
routed database, the two stops of the first whole run with them, the
slew and routing-stop fixes of the closing repair, and the release
run). signoff.csv holds the figures of run 43 (release 1.1), written by
``signoff run --record`` on run 43's build, but for the exceptions and
excepted endpoints, which ``signoff run --only exceptions --record``
renewed on run 48's build, bist_results.txt the per-macro BIST faults on the final netlist of
run 38, and bist_sdf_results.txt the same with SDF delays at SS and FF
on the final database of run 49 (main).
