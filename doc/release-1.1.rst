.. ==============================================================
.. release-1.1.rst  Release note of Didgeridoo-RU 1.1
.. ==============================================================

==============================
Didgeridoo-RU 1.1 release note
==============================

Release 1.1 gates the clocks of the block's wide holding registers,
gives back the cells and area of their hold logic, and times the SRAMs
with their views scaled to each sign-off corner. It is the design of
commit df9b631, tagged v1.1 (run 43 in runs/README.rst; record "Runs 39
to 45: clock gating, area and power recovery", sections 5, 7 and 8).
Its layout is one ``make signoff`` at 8 threads from an empty build
folder in a clean checkout of 72d3ba8, stopped once in the closing
repair's routing and resumed there by ``make signoff`` in the same
checkout. df9b631 adds to 72d3ba8 three commits that no layout stage
reads: the LEF abstract's bump sites, the SDC view check and the
sign-off record. In a checkout of df9b631 on that build, ``make
signoff`` ran no layout stage again and ended SIGNOFF PASS, and so did
``signoff run --release``. The own clock-tree check misses its core
skew bound (section 3), and the power aim of the recovery is missed
(section 4).

The block's ports, registers, pipeline and latencies are those of
release 1.0.1 (interface document; block specification, sections 3 to
6): the RTL changes only how the holding registers load, and each
changed module is proven sequentially equivalent to release 1.0.1.

1. Changes since 1.0.1
======================

===========  ================================================================
Commit       Change
===========  ================================================================
01cabc0      the bank's queue words, its write register and the APB unit's
             holding registers load under explicit conditions, with the
             reset folded into the load, so that synthesis gates their
             clocks: 90 functional clock gates over 6,932 of 10,252 flops,
             in place of 11
aa8a580      ``make clock-gates`` checks the gates of the synthesized
8aaa228      netlist (gates, flops per gate, no hold multiplexer in a gated
             group), in CI and in ``make signoff``
5d3e880      ``make rtl-equiv`` proves each changed RTL module sequentially
8aaa228      equivalent to release 1.0.1, in ``make signoff``
a5627a3      the mode constraints time the SRAMs with their views scaled to
             each sign-off corner by the kit's cell ratios, with 10% on
             top (block specification, section 11.3), in place of the 10%
             derate alone
a5627a3      scan chains keep each gated branch together; the hold repair
             may use the RVT HB4xp67
a5627a3      the feed points of the IR analysis are generated from the
cf8b21b      grid (``make feed-points``), and a rule fails while the
             committed points are stale
e6543fa      the core is 219.672 x 138.24 um (die 223.992 x 142.56 um,
cf8b21b      31,932 um2 against 33,260 um2), with the macro places, pins
c6ccd1a      and bump sites of the block specification, sections 8 and 9
f5a4521      tree stage: gates cloned to at most 30 registers, each gate an
6443b83      ICGx4 leaf driver with its clock pin one level up, leaves
             lifted to the 97th percentile, and no insertion delay of the
             tree builder (block specification, section 10)
49c0ec7      ``make breakdown``: cells, area and power of a database by
5ed51f7      class and unit
38d75f1
7be71ff      the LEF abstract takes its bump sites from the core's centre
             (block specification, section 9.2)
e5f1e79      the SDC view check takes the reader's warning on each SRAM
             hold derate over 2.0, one for one, and fails on any other
df9b631      runs/signoff.csv holds run 43's figures
===========  ================================================================

2. Hand-off files
=================

The hand-off files are those of release 1.0.1 (its release note,
section 2; integration notes, section 9), built by ``make signoff`` and
``make views`` into ``build/`` and each read back by its own check.
On run 43's build, ``make views`` wrote the GDS, LEF abstract,
netlists, SPEF and mode SDCs, and each of their checks passed once
7be71ff and e5f1e79 were in. The Liberty models at SS, TT and FF were
written after this note was first committed, on the same build in
df9b631's checkout. They read cleanly in OpenSTA and Yosys, and every
point of their comparison with the flat block is within 5.0 ps but
one: the setup of ``scan_in[7]`` under the strong driver (BUFx16f,
60 fF) is 5.3 ps at SS and 5.4 ps at TT more optimistic in the model
(4.5 ps at FF). The closing repair placed that port's only load, a
BUFx2, 116 um from its pin, and the 26 fF of wire on the port net is
what one pin capacitance in a table holds only approximately. The 33
bad cases of ``make views-cases checks-cases`` each failed for their
item on that build, and ``make macro-timing`` passed. ``make sdf-bist
sdf-loc sdf-cases`` passed there too: BIST on all 12 macros and the
launch-on-capture with SDF delays at SS and FF, with each SDF case
failing for its item.
The results file of ``make bist-faults`` is named with e5f1e79, the
newest commit that touched the flow, not with df9b631.

3. Verdict
==========

======================================  ==============================================
Run                                     Verdict
======================================  ==============================================
``make signoff`` (run 43), whole        SIGNOFF PASS: 29 passed; not applicable:
sign-off run in df9b631's checkout      frozen, antenna, rebuilt, levels, faults
``signoff run --release``, same build   SIGNOFF PASS: 29 passed; not applicable:
                                        frozen, antenna, rebuilt, levels, faults
``signoff run --record``, same build    SIGNOFF PASS: 28 passed; wrote
                                        runs/signoff.csv (record not applicable)
own checks                              every item passes but ``core_skew``
                                        of the clock-tree check (69 ps, at
                                        most 60); shift hops +21.1 / +3.4
                                        ps over 2,756 hops; ``make
                                        macro-timing`` not reached (run
                                        later on the same build: passes)
======================================  ==============================================

signoff/pending was empty in every run, the lock comparison passed in
each, and the locked testbench is unchanged: its eleven runs, 98.43% of
lines and 95.52% of branches, 30 of 30 mutants and 18 of 20 control
mutants pass under the sign-off command. The first whole sign-off run,
in 72d3ba8's checkout, failed only its record check, against the
figures of release 1.0.1 (runs/09-recovery.rst, section 7).

The own clock-tree check fails its ``core_skew`` item: the core
registers arrive at 490 to 559 ps at SS, 69 ps of skew against the 60
ps of the block specification, section 10. Both ends are write-register
flops below gate clones, and the 1st to 99th percentile is 493.0 to
545.5 ps. Insertion and the SRAM lead pass, and so does the sign-off
command's clocks check.

4. Figures
==========

The figures are those of run 26 (release 1.0), runs 38 and 39 (release
1.0.1) and run 43 (release 1.1). Power is the sign-off workload at TT.
Slack, power and IR rest on the kit's typical-only SRAM views, and are
estimates.

==============================  ==================  ==================  ==================
Figure                          1.0 (run 26)        1.0.1 (runs 38/39)  1.1 (run 43)
==============================  ==================  ==================  ==================
Cells after synthesis           74,854              74,842              65,262
Final cells                     77,034              77,086              71,875
Final cell area                 10,762 um2          10,781.8 um2        10,712.7 um2
Die                             33,260 um2          33,260 um2          31,932 um2
Power, total                    68.389 mW           68.792 mW           66.022 mW
Registers and clock tree        15.9 mW             16.59 mW            14.53 mW
Worst setup (SS)                +21.8 ps            +13.0 ps            +4.2 ps
Worst hold (FF)                 +1.9 ps             +1.9 ps             +2.3 ps
Static IR drop, VDD / VSS       1.86% / 1.94%       1.87% / 1.94%       1.88% / 1.89%
Clock-pin slew at TT            53.2 ps             57.4 ps             54.9 ps
Core registers at SS            479 to 522 ps       475 to 526 ps       490 to 559 ps
Scan                            16 chains of 634    16 chains of 634    16 chains of 634
                                and 635             and 635             and 635
Line updates per kcycle         2001                2001                2001
==============================  ==================  ==================  ==================

Release 1.1 has 5,159 fewer final cells than release 1.0, more than
the 4,000 aimed at, and a die 4.0% smaller. Registers draw half their
1.0.1 power (10.03 to 5.14 mW), but the clock tree rises from 6.56 to
9.39 mW, so registers and clock tree fall by 8.6% against 1.0, where a
third was the aim. The 550 lift buffers that delay the free-running
leaves to meet the gated ones draw 3.9 mW of it (runs/09-recovery.rst,
section 8).

5. Open items
=============

The README, section "What is closed and what is open", lists every
open item and known weakness of this release. The ones that bear on
integration are:

- the core clock skew of 69 ps against the 60 ps of the tree plan, at
  an insertion of at most 559 ps; the leaf balance stage that follows
  this release meets it on the same database (run 46, 55 ps), but is
  not in release 1.1;
- the Liberty models' setup point of ``scan_in[7]`` under a strong
  driver, 5.3 ps (SS) and 5.4 ps (TT) more optimistic than the flat
  block, against 5.0 ps allowed (section 2);
- the interface rules that the block relies on and cannot enforce: a
  reliable ``cmp_valid`` strobe (review row M1) and the sender clearing
  its credits while ``rst_n`` is asserted (integration notes, section 4);
- the SRAMs are timed with their typical views scaled to the corners by
  the kit's cell ratios and 10% on top (integration notes, section 10):
  a memory that is slower than that at SS, or faster at FF, must be
  timed again;
- the Liberty models take one clock transition and have been read by
  OpenSTA and Yosys only; the LEF abstract has not been read by a
  chip-level router;
- the STIL description holds a chain test only, and has not been read by
  a tool outside the project;
- the annotated BIST and capture runs (``make sdf-bist sdf-loc``) use
  Icarus, which applies none of the kit's timing checks;
- the DRC deck ran on 69 of the die's 345 windows.
