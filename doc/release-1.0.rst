.. ==============================================================
.. release-1.0.rst  Release note of Didgeridoo-RU 1.0
.. ==============================================================

==============================
Didgeridoo-RU 1.0 release note
==============================

Release 1.0 hands the Didgeridoo-RU block to chip integration. It is the
design of commit 727a57a, tagged v1.0, built from an empty build folder
by one ``make signoff`` and one ``make views`` in a clean checkout of
that commit (run 26 in runs/README.rst; record "Runs 23 to 26: core
tree, release"). The sign-off command ends SIGNOFF PASS on that run,
and again under ``--release``, so the block is signed off at its
targets.

1. Hand-off files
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
bist_faults/bist_results_727a57a.txt  ``make signoff``    BIST of the final netlist with a stuck bit
                                      (own checks)        in each macro in turn
====================================  ==================  ==========================================

2. Verdict
==========

======================================  ==============================================
Run                                     Verdict
======================================  ==============================================
``make signoff`` (run 26), whole        SIGNOFF PASS: 28 passed; not applicable: lock,
                                        frozen, antenna, rebuilt, levels, faults
``signoff run --release``, same views   SIGNOFF PASS: 29 passed; not applicable:
                                        frozen, antenna, rebuilt, levels, faults
own checks (``make checks``)            every item passes
hand-off views (``make views``)         every view read back; Liberty models within
                                        5 ps of the flat block at every port
======================================  ==============================================

The whole ``make signoff`` took 4 hours 3 minutes from an empty build
folder, with 8 threads and 12 for detailed routing. The lock comparison is not applicable in
the whole run, whose checkout has no copy of the locked limits beside
it; the ``--release`` run, from a checkout of the same commit on the
same build folder, compared them and passed. signoff/pending was empty
in both.

3. Figures
==========

The figures below are those of run 26. Slack, power and IR rest on the
kit's typical-only SRAM views, and are estimates.

==============================  ==============================================
Figure                          Value
==============================  ==============================================
Worst setup (func, capture,     +21.8 ps at SS (1.176 ns period)
mbist)
Worst hold                      +1.9 ps in shift at FF; +2.6 ps outside shift
Clock trees at SS               core 479 to 522 ps, skew 43 ps, SRAM clocks
                                51 ps early
Clock-pin slew at TT            53.2 ps
Power at TT (workload run)      68.4 mW, 45.6 mW of it in the macros
Static IR drop                  1.86% VDD, 1.94% VSS
Die                             225.5 x 140.4 um core, 33,260 um2 die
Cells                           74,842 after synthesis, 77,034 final
Scan                            16 chains of 634 and 635 flops
Line updates                    2001 per kcycle
==============================  ==============================================

4. Open items
=============

The README, section "What is closed and what is open", lists every
open item and known weakness of this release. The ones that bear on
integration are:

- the interface rules that the block relies on and cannot enforce: a
  reliable ``cmp_valid`` strobe (review row M1) and the sender clearing
  its credits while ``rst_n`` is asserted (integration notes, section 4);
- the Liberty models are scalar, written by the project's own script,
  and read only by OpenSTA; the LEF abstract has not been read by a
  chip-level router;
- the STIL description holds a chain test only, shifts with a 30% high
  ``tck``, and has not been read by a tool outside the project;
- the launch-on-capture and BIST runs are zero-delay simulations, and no
  SDF is written;
- the DRC deck ran on 69 of the die's 345 windows.
