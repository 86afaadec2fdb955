.. ==============================================================
.. release-1.0.1.rst  Release note of Didgeridoo-RU 1.0.1
.. ==============================================================

================================
Didgeridoo-RU 1.0.1 release note
================================

Release 1.0.1 corrects the hand-off of release 1.0 and changes no RTL.
It is the design of commit 748e53b, tagged v1.0.1, built from an empty
build folder by one ``make signoff`` and one ``make views`` in a clean
checkout of that commit (run 38 in runs/README.rst; record "Runs 27 to
38: hand-off corrections and release 1.0.1"). The sign-off command
ends SIGNOFF PASS on that run, and again under ``--release``, so the
block is signed off at its targets.

1. Changes since 1.0
====================

===========  ================================================================
Commit       Change
===========  ================================================================
4da9d9d      ``tck`` is defined once (constraints/tck.sdc) as the tester
716299e      applies it, falling at the start of each 20 ns period and
             rising 14 ns into it; every mode, the layout sessions and the
             STIL writer read it, and a check compares the STIL's waveform
             tables with the shift constraints
4da9d9d      the SRAM setup and hold times carry the same 10% derate as
             their delays
716299e      ``scan_en`` is timed free at SS and FF against the first
             capture pulse, the ``tck`` low window at the clock multiplexer
             and the first shift edge (``make scan-enable``)
4da9d9d      the core ports in a capture: inputs held and outputs not
4842c16      strobed, in the capture constraints, the STIL and the
             integration notes
4842c16      documents: the ``tck`` waveform, the IR bar at both supplies
             and the TAP reset release
bf2a66a      chain-head hold cells sized from their own slack, each
5b3d82d      endpoint's starting slack read before the port buffers go in
0ea45da      Liberty models with tables over input transition and output
             load, checked at three points per port
1f871ea      BIST on all 12 macros and launch-on-capture with SDF delays at
             SS and FF (``make sdf-bist sdf-loc``)
dfa7d04      SRAM paths timed with the macro views scaled to the corners by
             the kit's cell ratios (``make macro-timing``), and the memory
             timing that the block closes against given in the integration
             notes, section 10
a3562dc      the clock-tree check takes each sink's edge time from its
             clock's waveform
3f873a0      shift hops: setup at every branch change and the ``tap_tdo``
             slacks
e77b920      the tree stage builds with ``tck``'s rise at zero, so that it
             no longer balances ``tck`` with delay buffers
472734d      the global-route repair clears the macro halos to the nearest
7c88dce      side in the core, and brings cells into the core first
dc4acd0      the closing repair moves the loads that the extracted timing
             reads over the slew limit behind a buffer of their own
bf2a66a      the closing repair takes off, before it routes, the wires of
17832d4      each signal net with a kept wire end on a standard-cell pin at
             a gcell line, the cause of its routing stops (DRT-1231); the
             retry stays as a guard
6f08604      every layout session takes its thread count from the command
             line, and a change of constraints/tck.sdc restarts the layout
             stages
295cfc2      ``make ci`` runs its function checks beside the flow
===========  ================================================================

2. Hand-off files
=================

None of the files is kept in the repository: each is built by the
Makefile from committed files, into ``build/``, and each is read back by
its own check, which must also fail on its bad case in tests/cases
(``make checks-cases``, ``make views-cases``). The integration notes,
section 9, give the content of each file.

====================================  ==================  ==========================================
File (build/)                         Built by            Read back by
====================================  ==================  ==========================================
final/didgeridoo_ru.odb               ``make signoff``    the sign-off command (every layout check)
final/didgeridoo_ru.gds               ``make signoff``    the sign-off command (drc, lvs)
views/didgeridoo_ru.gds               ``make views``      top cell, outline and instance counts
views/didgeridoo_ru.lef               ``make views``      OpenROAD with the kit's technology LEF;
                                                          pins compared with the database
views/didgeridoo_ru_{ss,tt,ff}.lib    ``make views``      a top-level timing run against the flat
                                                          block, port by port
views/didgeridoo_ru.v, _physical.v    ``make views``      linked, and compared with the database
views/didgeridoo_ru_*.spef            ``make views``      read at each corner
views/didgeridoo_ru_*.sdc             ``make views``      read without a warning
views/didgeridoo_ru.chains            ``make signoff``    traced in the database against the stitch
                                      (own checks)        list
views/didgeridoo_ru.stil              ``make signoff``    the scan shift of the final netlist is
                                      (own checks)        driven from it
bist_faults/bist_results_17832d4.txt  ``make signoff``    BIST of the final netlist with a stuck bit
                                      (own checks)        in each macro in turn
====================================  ==================  ==========================================

The results file of ``make bist-faults`` is named with the newest commit
that touched the flow (17832d4), not with 748e53b. The SDF files of the
annotated BIST and capture runs (``make sdf-bist sdf-loc``, at SS and
FF) are written by those runs into build/sdf; they were not run on the
release build.

3. Verdict
==========

======================================  ==============================================
Run                                     Verdict
======================================  ==============================================
``make signoff`` (run 38), whole        SIGNOFF PASS: 28 passed; not applicable: lock,
                                        frozen, antenna, rebuilt, levels, faults
``signoff run --release``, same views   SIGNOFF PASS: 29 passed; not applicable:
                                        frozen, antenna, rebuilt, levels, faults
``signoff run --record``, same views    SIGNOFF PASS: 27 passed; writes
                                        runs/signoff.csv (record not applicable)
own checks (``make checks``)            every item passes
hand-off views (``make views``)         every view read back; Liberty models within
                                        3.2 ps of the flat block at every port
bad cases (``make views-cases           each of the 32 bad cases fails its check for
checks-cases``)                         the item it names
======================================  ==============================================

The whole ``make signoff`` took 2 hours 41 minutes from an empty build
folder, with 8 threads, and ``make views`` 63 minutes beside it. The lock
comparison is not applicable in the whole run, whose checkout has no
copy of the locked limits beside it; the ``--release`` run, from a
checkout of the same commit on the same build folder, compared them.
signoff/pending was empty in every run. Run 36, a whole run of the
same flow files, ended SIGNOFF PASS with the same figures (28 checks,
and 29 under ``--release``), but its build was lost before its views
were made.

4. Figures
==========

The figures below are those of run 26 (release 1.0) and run 38 (release
1.0.1). Slack, power and IR rest on the kit's typical-only SRAM views,
and are estimates.

==============================  ========================  ========================
Figure                          1.0 (run 26)              1.0.1 (run 38)
==============================  ========================  ========================
Worst setup (func, capture,     +21.8 ps at SS            +13.0 ps at SS
mbist)
Worst setup in shift            +505.2 ps                 +502.2 ps
Worst hold                      +1.9 ps in shift, +2.6    +1.9 ps in shift, +3.0
                                ps outside (FF)           ps outside (FF)
Clock trees at SS               core 479 to 522 ps, skew  core 475 to 526 ps, skew
                                43 ps, SRAM lead 51 ps    51 ps, SRAM lead 43 ps
Clock-pin slew at TT            53.2 ps                   57.4 ps
Power at TT (workload run)      68.4 mW                   68.8 mW
Static IR drop                  1.86% VDD, 1.94% VSS      1.87% VDD, 1.94% VSS
Die                             33,260 um2                33,260 um2
Cells                           77,034 (10,762 um2)       77,086 (10,782 um2)
Scan                            16 chains of 634 and 635  16 chains of 634 and 635
Line updates                    2001 per kcycle           2001 per kcycle
SRAM timing scaled to the       +26.7 ps setup at SS,     +55.1 ps setup at SS,
corners (``make                 -56.4 ps hold at FF (run  -64.0 ps hold at FF
macro-timing``)                 26's database, 1.0.1
                                constraints)
==============================  ========================  ========================

5. Open items
=============

The README, section "What is closed and what is open", lists every
open item and known weakness of this release. The ones that bear on
integration are:

- at the corner-scaled SRAM timing, the write paths into the macros
  miss hold at FF, by up to 64.0 ps, and the constraints still
  time the macros with the kit's views and a 10% derate; closing at the
  scaled timing is left to release 1.1 (integration notes, section 10);
- the interface rules that the block relies on and cannot enforce: a
  reliable ``cmp_valid`` strobe (review row M1) and the sender clearing
  its credits while ``rst_n`` is asserted (integration notes, section 4);
- the Liberty models take one clock transition and have been read by
  OpenSTA and Yosys only; the LEF abstract has not been read by a
  chip-level router;
- the STIL description holds a chain test only, and has not been read by
  a tool outside the project;
- the annotated BIST and capture runs use Icarus, which applies no
  timing check, with SDF that holds no SDC derate;
- the DRC deck ran on 69 of the die's 345 windows.
