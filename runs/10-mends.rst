.. ==============================================================
.. 10-mends.rst  Runs 47 to 49, interrupt, BIST result and BIST start mends
.. ==============================================================

==============================================================
Run 47: interrupt crossing, BIST results and BIST start timing
==============================================================

Three faults of the design after release 1.1 are mended together, two
in the RTL and one in the mode constraints, and laid out in one whole
run (run 47) from an empty build folder. Run 48 continues run 47's
build through a new clock leaf stage and signs it off. Run 49 runs that
stage again with the input port buffers moved to their pins, and is the
layout of main; it also takes the launch-on-capture check's new
reference. No ECO script or metal patch outside the flow was written
for them.

1. Interrupt events around a core reset
=======================================

The Didgeridoo-RU interface, section 6, loses an IRQ_STATUS event only
while ``presetn`` is low. The APB unit lost events on both sides of a
core reset:

- the interrupt toggles, the pending events and the echo synchronizer
  were cleared by ``rst_n``, so a toggle that had not yet crossed was
  withdrawn before ``pclk`` saw it;
- the toggle edges were masked by the synchronized core-ready level, to
  hide the change that this clearing made, and that level stays low
  until about 25 cycles after the 64th initial credit.

The toggles, the pending events and the echo synchronizer are now
cleared by the APB reset alone, the APB reset's synchronizer into
``clk`` samples through the core reset, and the mask is gone (eaddbdc).
The block specification, section 5.2, says so.

2. BIST results across a clear
==============================

BIST_RESULT was built from the synchronized done and the raw fail
flags. A TAP reset or a new start clears done and every flag on one
``clk`` edge, while the ``pclk`` copy of done stays high for two more
edges, so a read there returned 0x001 (done, every macro passing), a
value the controller never held. Review row R13 had mended the same
crossing for a run in progress only. Each reading side now loads its
own copy of the flags on the rise of its synchronized done and clears
it on the fall (eaddbdc). On the TAP side no legal sequence reaches
the window, because BIST_STATUS can only be captured after a new
instruction scan, 11 ``tck`` edges after the start. The block
specification, section 6, now gives what clears each synchronizer, as
three of them keep sampling through the reset of the domain that
receives them.

3. BIST start timing
====================

The BIST mode held the run flag and the twelve macro selects at 1, and
the functional mode held the run flag at 0, by case analysis on their
flops. No sign-off mode therefore timed the select from the start edge
to the chip enable, write enable, address and data pins of every macro
before element 0 of March C- writes word 0 on the next edge, nor the
fall of the run flag as the core leaves reset and the initialization
starts writing. Both case analyses are removed (4051fa8), and no other
case analysis in the constraints is on a register output. The layout
flow's own view already timed these paths. ``signoff run --early`` on
run 47's placement passes ``sdc``, ``constrained`` and ``exceptions``
with the new constraints.

4. Tests
========

The testbench has new cases in two runs. ``test=resets`` sends a
parity error 1, 2 and 30 cycles after the first initial credit, and
asserts ``rst_n`` 3, 6 and 13 cycles after one, and expects IRQ_STATUS
0x4 with ``apb_irq`` high each time. ``test=tap`` plants a stuck bit in
macro 5, runs BIST with ``rst_n`` low, and reads BIST_RESULT back to
back around a TAP reset and around a second start, twice with the
reads one ``pclk`` apart, so that some read samples every edge from 5
before the clear to 6 after. Every read must be 0x041 or 0x000. On the
RTL of 1eef694 both runs fail::

   BENCH FAIL 4296.310 ns: parity error 1 cycles after the first credit: IRQ_STATUS reads 0x00000000, expected 0x00000004
   BENCH FAIL 26286.310 ns: TAP reset, phase 0: BIST_RESULT read 3 gave 0x00000001, expected 0x00000041 or 0

With the mends, ``signoff run --only lock,design,bench,coverage,mutants``
passes: 11 runs, 30 of 30 mutants and 19 of 20 control mutants caught
(control mutant 109 survives, as before). The equivalence check
against release 1.0.1 (``make rtl-equiv``) now applies the mends to
the release side first (scripts/rtl_equiv_mends.patch) and proves
``ru_apb``, the four ``ru_bank`` lanes and ``ru_tap``; without them
``ru_apb`` (19 of 580) and ``ru_tap`` (13 of 73) stay unproven, and a
new bad case that puts the mask back fails for ``ru_apb``. The
four-state reset check passes on run 47's synthesized netlist.

5. Run 47
=========

Run 47 is ``make signoff`` at 8 threads from an empty build folder, in a
clean checkout of the mends (4051fa8), continued in the same checkout
at each of the commits below. Each continuation ran only the stages
whose inputs changed.

The first global route stopped in the setup repair with the router's
own error, after 118 iterations that had taken the flow view from
-60.6 to -7.7 ps::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (271, 30) usage=65535 limit=3400

A usage of 65535 is a count taken below zero inside the incremental
session. Removing a buffer there is the suspected move, so both setup
repairs that run in an incremental session keep their buffers
(d2b8985). Global routing then ended with no overflow and setup and
hold met in the flow view (380 hold buffers). Detailed routing ended
with 0 markers after 1 hour 41 minutes (21 and 32 minutes for the
first two passes, 24,714 and 5,809 markers).

The closing repair read the routed block in every mode before its
edits:

========  ===================  ===================  ===================
Mode      Setup at SS          Hold at SS           Hold at FF
========  ===================  ===================  ===================
func      +0.1 ps              +17.2 ps             -2.5 ps (8 misses)
capture   +0.1 ps              -37.0 ps (2)         -25.1 ps (12)
mbist     +0.1 ps              +17.2 ps             -2.5 ps (8)
shift     +947.6 ps            -359.2 ps (56)       -226.1 ps (61)
========  ===================  ===================  ===================

In the mbist mode the BIST start transition, now timed, keeps +122.7 ps
of setup at SS (run flag to the write data of a bank 2 data macro) and
+2.5 ps of hold at FF (to the chip enable of a bank 0 check macro), an
OpenSTA query of the routed database with the repair's extraction.

The repair's routing ended with 0 markers in 60 minutes, but five
enables of the clones of gate ``_116431_`` then missed setup by up to
35.4 ps. Its setup repair had cloned the BUFx16f that drives ten of
those enables to gain 7.3 ps in its own view, and once routed the
clone's net took 121.5 ps::

     15   26.7   19.4   38.2 1355.4 v wire17325/Y (BUFx16f_ASAP7_75t_R)
      5   10.4   32.5  121.5 1477.0 v clone22078/Y (BUFx8_ASAP7_75t_R)
                 33.0    2.2 1479.1 v _116431__clone325/ENA (ICGx4_ASAP7_75t_L)
                             -35.4   slack (VIOLATED)

Before the repair the same path had +30.6 ps. The leaf balance stage
then stopped, as it must with a miss, and also on its spread: the core
registers arrived at 475.9 to 561.4 ps, and after 65 swaps to a faster
Vt the latest reached 540.1 ps with no cell left that drives only late
registers (spread 64.2 ps against its window of 55 ps). Two changes
followed (30be1dc, deba044):

- the closing repair's setup repair adds no cell (no clone, no buffer,
  no split), and only swaps Vt, sizes and swaps pins, which keep every
  net as routed. Without cloning it had split the same net behind a new
  buffer, so both moves are off;
- the leaf balance stage, once the late registers can move no more,
  gives the clock cells above the earliest registers the next slower
  Vt. On the first repair's database this reached 485.2 to 540.0 ps
  (spread 54.9 ps) with 119 swaps, 54 of them to a slower Vt, and the
  worst slacks stayed as the repair left them. A first form that moved
  early and late registers in the same round swapped 722 cells.

The closing repair then ran again at deba044. Its setup repair swapped
four cells to a faster Vt and reached +7.3 ps in its own view, and its
routing ended with 0 markers in 52 minutes. Every mode then read setup
+7.6 ps at SS and hold +2.1 ps at FF (shift +947.6 ps setup, +2.1 ps
hold). The leaf balance stage found the core registers at 476.1 to
561.8 ps, swapped 63 cells to SLVT in four rounds (latest 540.4 ps) and
then 67 to RVT in two (earliest 485.4 ps), 130 cells in all, and ended
at a spread of 55.0 ps with every mode met. The final stage and the
whole sign-off run followed:

======================================  ==============================================
Run 47 (commit deba044)                 Result
======================================  ==============================================
whole sign-off run                      SIGNOFF FAIL: 27 passed; failed: clocks,
                                        record; not applicable: frozen, antenna,
                                        rebuilt, levels, faults
setup, hold                             +7.6 ps at SS, +2.8 ps at FF, every mode
clock-pin slew at TT                    **miss**: 63.6 ps on 10 of 10,279 pins
                                        (at most 60), worst
                                        ``u_reload.g_place[0].data[149]``
record                                  exceptions 24 against 27 recorded, excepted
                                        endpoints 17,000 against 16,887, from the
                                        removed case analyses; every other figure
                                        within its tolerance
IR drop                                 VDD 1.86%, VSS 1.83% (estimate)
power                                   64.97 mW on the workload at TT (estimate)
cells, area                             71,349 cells, 10,602 um2 of cells, die
                                        31,994 um2, 65,742 cells after synthesis
BIST start transition (mbist)           +128.2 ps setup at SS, +3.2 ps hold at FF
======================================  ==============================================

The slew miss is not below a swapped cell: the worst pin's leaf buffer
(BUFx12, LVT, 11 pins) below a clone of gate ``_116430_`` kept its Vt.
Its cause was not established. The tree stage of main, which shares
lift buffers on tree nets (4d081d0), had run only to global route
before run 47, and release 1.1 read 54.9 ps with the tree stage before
it. The two misses stand in signoff/pending with their figures.
runs/signoff.csv can be renewed by ``signoff run --record`` only on a
run that otherwise passes.

The own checks then ran on run 47's final netlist and database (``make
-k checks shift-hops clock-gates rtl-equiv`` with the final SPEF, and
``make macro-timing``), and every item passed (168 items, none failed):
the scan flush and pattern through all 16 chains (634 and 635 flops),
chain balance, the four-state reset, SLVT share 0.6%, core shape, the
clock trees (core registers 485 to 540 ps, skew 55 ps, at most 60;
macros 65 ps ahead), BIST on all 12 macros with the per-macro faults,
the STIL-driven shift, launch-on-capture, the scan enable, the shift
exception, 2,710 shift hops at +16.1 ps of hold at SS and +3.3 ps at
FF, the clock gates (90 gates over 6,932 of 10,278 flops), the
equivalence with release 1.0.1 and its mends, and the corner-scaled
SRAM timing. The balance stage's bad case (``make balance-cases``)
failed for ``timing`` on run 47's build, as it must. ``make views``,
the SDF runs and the views' bad cases were not run on run 47's build.

6. Run 48: clock leaf stage
===========================

Run 47's slew miss lies below one leaf buffer. On its final database,
timed at TT with the sign-off extraction, all ten pins over 60 ps hang
on ``clkbuf_1_1__f__116430__clone311_gclk`` (BUFx12, LVT), which stood
at 71.8, 102.9 um, next to its gate clone ``_116430__clone311``, while
its ten registers lay at 107 to 118, 87 to 91 um, about 40 um away.
The wire sets the slew. In the same session the SLVT twin of the buffer
read 62.4 ps at TT, and an SLVT gate clone changed nothing, so no Vt
swap of the balance stage could mend it. No other leaf read over
55.2 ps at SS.

A clock leaf stage (``make leaf``, flow/leaf.tcl and flow/leaf_check.tcl,
7ac616f and its successor) now stands between the leaf balance and the
final stage. It times the register clock pins at SS on the closing
repair's parasitics, moves each clock buffer whose registers read over
60 ps there to the centre of its registers, routes its two nets again,
extracts and times every mode. A hold miss after a move gives the
moved buffers the next slower Vt, which changes no wire.

Run 48 is ``make signoff`` at 8 threads in run 47's checkout and build,
continued at f0a5a58, so every stage up to the leaf balance is run
47's. The first trial of the stage failed its check, and make deleted
its routed database with it. The route now writes a file of its own,
and the check has its own target. Run 48's leaf stage:

- moved the one buffer over the limit (67.6 ps at SS) from 71.8, 102.9
  um to 112.4, 88.6 um;
- detailed routing on the routed database ended with 0 markers after
  43 minutes (1,167, 1,101, 1,101, 3 and 0 markers over five passes);
- the worst register clock-pin slew then read 54.6 ps at SS;
- ``u_reload.g_place[0].data[56]`` missed hold by 1.6 ps at FF in every
  mode. Its scan input comes from ``data[149]``, one of the moved
  buffer's registers, which were now clocked earlier;
- one round gave the moved buffer RVT, and every mode then met: setup
  +7.5 ps at SS, hold +2.5 ps at FF.

In the same checkout, ``signoff run --only exceptions --record`` renewed
the two figures that the removed case analyses change (exceptions 24,
excepted endpoints 17,000; the exceptions check passed 3 of 3 items),
and signoff/pending was emptied.

======================================  ==============================================
Run 48 (commit f0a5a58)                 Result
======================================  ==============================================
whole sign-off run                      SIGNOFF PASS: 29 passed; not applicable:
                                        frozen, antenna, rebuilt, levels, faults
setup, hold                             +7.5 ps at SS, +2.5 ps at FF, every mode;
                                        shift +947.7 ps setup at SS
clock-pin slew at TT                    51.3 ps worst, 0 of 10,279 pins over 60 ps
IR drop                                 VDD 1.86%, VSS 1.83% (estimate)
power                                   64.97 mW on the workload at TT (estimate);
                                        clock 8.35 mW, sequential 5.17 mW
cells, area                             71,349 cells, 10,602 um2 of cells, die
                                        31,994 um2, 65,742 cells after synthesis
record                                  16 of 16 items within tolerance
======================================  ==============================================

The BIST start transition was not timed again on run 48's database.
The leaf stage changed only the clock of ten ``u_reload`` registers,
none of them on that transition, so run 47's figures (+128.2 ps setup
at SS, +3.2 ps hold at FF) are the latest.

The own checks ran on run 48's final netlist and database as part of
``make signoff`` (``make -k checks shift-hops clock-gates rtl-equiv``
with the final SPEF, then ``make macro-timing``), and every item passed
(168 items, none failed): the core registers at 485 to 540 ps (skew
55 ps, at most 60; macros 64 ps ahead), 2,710 shift hops at +17.3 ps of
hold at SS and +2.5 ps at FF, BIST on all 12 macros with the per-macro
faults, the scan flush and pattern, the four-state reset,
launch-on-capture and the rest as in run 47. The clock leaf stage's bad
case (``make leaf-cases``) failed for ``slew`` on run 48's build, as it
must (54.6 ps against a limit of 40 ps, below 17 clock buffers).

Then ``make -k -j3 views sdf-bist sdf-loc THREADS=4`` ran on run 48's
build at b26bcd2 (about 65 minutes):

- ``make views`` wrote every view and read each back, and every view
  check passed but one item of the Liberty models' check: the setup of
  ``scan_in[8]`` under the strong driver (BUFx16f, 60 fF) is 5.5 ps (SS)
  and 5.0 ps (TT, over by less than 0.1 ps) more optimistic than the
  flat block, against 5.0 ps allowed. Release 1.1 missed the same item
  at ``scan_in[7]``. The cause was not examined on run 48;
- ``make sdf-bist`` passed at SS and FF: BIST on all 12 macros with SDF
  delays, and the stuck bits planted in each macro flagged on that
  macro alone (runs/bist_sdf_results.txt, now from run 48);
- ``make sdf-loc`` **failed** at SS: the pulses, their spacing, their
  start and the count passed, but 7 of the 16 chains unloaded values
  that differ from the scan-inserted netlist's capture (1 to 273 bits a
  chain; first ``u_reload.rld_poison[1]``, ``u_apb.err_line[3]``,
  ``g_bank[0].u_bank.cme_syndrome[1]``, ``g_bank[0].u_bank.wr_data[80]``).
  The zero-delay run of the same final netlist passed, and so did the
  sign-off timing of the capture mode (setup +7.5 ps at SS, hold +2.5 ps
  at FF). The FF run did not start, since make stopped that target at
  SS. The cause is not established. Run 43 passed this check; runs 47
  and 48 are the first layouts of the mends to run it;
- ``make views-cases`` and ``make sdf-cases`` were not run on run 48's
  build.

7. Run 49: port buffers at their pins, launch-on-capture reference
==================================================================

**Launch-on-capture with SDF delays.** ``make sdf-loc`` compared the
SS-annotated unload of run 48's final netlist with an Icarus run of the
same netlist at zero delay. A probe of both runs that printed D, SE, SI
and QN of every register at each of its clock edges in the capture
window, and a comparison of the three unloads with Verilator's
cycle-based record of the scan-inserted netlist (``make loc``), gave:

===========================================  =============================
Unloads compared, run 48's final netlist     Bits that differ (16 chains)
===========================================  =============================
SS-annotated against zero delay (the check)  664 in 7 chains
zero delay against Verilator                 681 in 8 chains
SS-annotated against Verilator               19 in 5 chains
SS-annotated against unit delay              0
===========================================  =============================

At zero delay every clock edge reaches every register pin in the time
step of the clock source, and Icarus takes the events of that step in
the order in which the buffers of each tree pass them on. A register
behind fewer buffers can therefore change its output, and the logic
behind it, before a register behind more buffers takes its edge, which
then takes the new value. The reference was wrong, not the netlist:
the SS run follows the timed netlist, and the sign-off timing of the
capture mode passed. The check now compares with a run in which every
register, latch and macro output changes 1 ps after its clock pin and
nothing else has delay (``sdf_models.py unit``, 10,291 arcs), so every
clock pin has its edge before any data moves. Its new bad case raises
the clock-to-output of bank 3's ``syn_place[0]`` to 1400 ps in the SS
SDF (tests/cases/sdf_loc_slow_register.txt). The 19 bits between the
annotated runs and Verilator are 17 flops of the BIST results
(``u_mbist.fail_q``, ``done_q``, the start synchronizer and
``u_apb.bist_fail_apb``), whose cause is not established, and two ECC
syndrome flops of bank 1 that Icarus reads as unknown from a macro word
that was never written; ``make sdf-loc-models`` keeps that difference
as a listed miss.

**Liberty models.** The closing repair inserts each input port buffer
with ``insert_buffer`` and leaves it where the tool puts it, at its
loads. On run 48's final database the buffer of ``scan_in[8]`` stood
133.9 um from its pin and that of ``scan_in[14]`` 134.5 um; 25 input
buffers stood more than 10 um away. The wire to such a buffer lies on
the port's own net, which the models represent by a pin capacitance
alone, so under the strong driver the model read ``scan_in[8]`` 5.5 ps
more optimistic than the flat block. The leaf stage now moves every
input port buffer more than 10 um from its pin to the nearest point of
the core, in the same edit and routing sessions as the leaf buffers,
and its check fails for a buffer still over 10 um (``FAIL port``, with
a bad case at 0.5 um). Output buffers drive their port's wire, which the
models' output tables take in as load, and are left where they are.

Run 49 is ``make signoff`` at 8 threads in run 47's checkout and build,
continued at 7fdca39, so every stage up to the leaf balance is run
47's and the leaf stage and every stage after it ran again:

- the edit step moved the same leaf buffer as run 48 (67.6 ps at SS)
  and 25 input buffers (``scan_in`` 0 to 9 and 11 to 14, ``tap_tdi``,
  ``tap_tms``, ``tap_trst_n``, ``test_mode``, ``cmp_data[228:225]``,
  ``err_valid[0]``, ``rld_ready`` and ``apb_pwdata[31]``), each legal
  within 1.6 um of its target, and 52 nets lost their wires;
- detailed routing ended with 0 markers after 55 minutes (1,389, 1,107,
  1,107, 6 and 0 markers over five passes);
- the check read 54.9 ps of clock-pin slew at SS and the furthest port
  buffer 9.4 um from ``scan_in[10]``, whose buffer had not needed to
  move. Every mode met setup, but hold missed by 3.1 ps at FF in the
  first round; one round gave the 26 moved buffers the next slower Vt,
  and every mode then met (setup +7.5 ps at SS, hold +0.6 ps at FF in
  the stage's view).

======================================  ==============================================
Run 49 (commit 7fdca39)                 Result
======================================  ==============================================
whole sign-off run                      SIGNOFF PASS: 29 passed; not applicable:
                                        frozen, antenna, rebuilt, levels, faults
setup, hold                             +5.1 ps at SS (``err_valid[0]`` to
                                        ``u_recovery.refetch_fail``), +0.6 ps at FF
                                        (``u_reload.g_place[0].data[56]``), every
                                        mode; shift +947.4 ps setup at SS
clock-pin slew at TT                    51.5 ps worst
IR drop                                 VDD 1.86%, VSS 1.83% (estimate)
power                                   64.97 mW on the workload at TT (estimate);
                                        clock 8.35 mW, sequential 5.17 mW
cells, area                             71,349 cells, 10,602 um2 of cells, die
                                        31,994 um2, 65,742 cells after synthesis
record                                  16 of 16 items within tolerance
BIST start transition (mbist)           +128.2 ps setup at SS, +3.3 ps hold at FF
own checks (``make signoff``)           168 items, none failed: core registers 485
                                        to 540 ps (skew 55 ps), macros 64 ps ahead,
                                        2,710 shift hops at +17.5 ps of hold at SS
                                        and +0.6 ps at FF, BIST with the per-macro
                                        faults, scan, four-state reset,
                                        launch-on-capture, macro timing
views (``make views``)                  every view written and read back, every
                                        check passed; Liberty models within 3.1 ps
                                        of the flat block (setup under the strong
                                        driver -3.0 ps at ``rld_data[94]``)
``make sdf-bist``                       BIST on all 12 macros, each planted fault
                                        flagged on its macro alone, at SS and FF
``make sdf-loc``                        pulses, spacing, start and count pass; every
                                        chain equal to the unit-delay run bit by bit
                                        at SS and FF (2,510 flops changed by the
                                        capture)
======================================  ==============================================

The worst setup path of the sign-off run (+5.1 ps, against run 48's
+7.5 ps) starts at ``err_valid[0]``, whose input buffer the stage moved
to its pin and then gave RVT in its hold round, which that hold miss did
not need; the stage's own view read +7.5 ps. Which of the two changes
costs the 2.4 ps was not measured. The hold margin at FF is 0.6 ps, at
the same scan input that missed in run 48.

The bad cases then ran on run 49's build (``make -k leaf-cases
views-cases checks-cases``, and ``make sdf-cases`` with the SDF runs).
Every case of the leaf stage (2), the own checks (20) and the SDF runs
(4, among them the new slow register, whose unload differs from the
unit-delay run in 2 bits of chain 4) failed for its item. Of the 13
views cases, one passed where it must fail: ``views_sdc_renamed_pin``
renamed ``u_mbist.running`` in the written func SDC, and the mends had
removed the case analysis that named it, so the fault matched nothing.
The case now renames the first flop that the written SDC names by a pin
(on run 49 ``u_apb.irq_seen_last[1]``, a reference pin of the APB port
budgets) and stops if there is none; run again, all 13 views cases
failed for their items.

