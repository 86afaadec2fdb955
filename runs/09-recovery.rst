.. ==============================================================
.. 09-recovery.rst  Runs 39 to 45, release 1.1 recovery and release run
.. ==============================================================

==============================================================
Runs 39 to 45: clock gating, area and power recovery
==============================================================

Release 1.0 holds 77,034 cells against the sizing estimate of about
50,000, and its sign-off workload draws 68.4 mW at TT, of which register
power is 10.0 mW and clock-tree power 5.9 mW (run 26). Run 01's sizing
record found that every flop that holds its value does so through a
multiplexer, and synthesis of 1.0 made 11 functional clock gates for
10,252 flops. Release 1.1 writes the holding registers with explicit
loads so that synthesis gates their clocks, and closes the block with
the SRAM timing scaled to each corner. Runs 32 to 34 and 37 were earlier
trials of this work whose build folders and records were lost with
their machine, so the work was begun again from release 1.0.1.

Run 39 rebuilds release 1.0.1 from a checkout of its tag on this
machine, to measure the breakdown below. Runs 40 and 41 try release 1.1
as far as global routing. Run 42 was the first whole run of release 1.1
and was stopped in routing; run 43 is the second, and the release run
of 1.1 (section 7). Runs 44 and 45 try the lift buffers of the tree
stage at their cause. Section 8 gives the figures of the recovery
against releases 1.0 and 1.0.1.

1. Breakdown of release 1.0.1
=============================

Run 39 rebuilt release 1.0.1 from its tag on this machine to the final
database. Its sign-off power check gives 68.792 mW on the workload at
TT, equal to run 38's, and ``make breakdown`` on its final database
and power output gives the tables below. Cells without a unit prefix
(54,873, named by synthesis) take the unit that most of their loads,
else their drivers, belong to. Power rests on the typical SRAM views
and the limits' added SRAM power, so it is an estimate.

The cells and their area by class are given in the table below. Tap,
fill and decap cells are left out, and multiplexing and hold logic
counts every AO, OA, AND, OR, NAND and NOR cell.

======================================  ======  ==========  ==========
Class                                   Cells   Area (um2)  Share
======================================  ======  ==========  ==========
Flops                                   10,252  3,735.9     34.6%
Multiplexing and hold logic             44,156  4,723.7     43.8%
SEC-DED logic (XOR, XNOR, MAJ)          6,335   1,016.6     9.4%
Buffers and inverters, data             14,863  1,064.4     9.9%
Buffers and inverters, clock tree       874     199.4       1.8%
Hold cells (HB)                         255     23.7        0.2%
Clock gates                             12      3.2         0.0%
Tie cells and the lockup latch          339     15.0        0.1%
All                                     77,086  10,781.8    100.0%
======================================  ======  ==========  ==========

Of the data buffers, 4,400 (325.8 um2) are hold buffers and 5,730
(520.9 um2) repair buffers added by the flow. By unit, the four bank
lanes hold 48,589 cells and 6,953 flops (about 12,150 cells and 3,410
um2 each, macros included), the staging unit 5,172 cells, the reload
buffer 6,389, the APB unit 1,918, and the flow's own buffers and taps
15,851.

Power by group, as the sign-off command gives it, is given in the
table below.

===================================  ==========  ======
Group                                Power (mW)  Share
===================================  ==========  ======
Macros (Liberty and added power)     45.621      66.3%
Registers, with their clock pins     10.034      14.6%
Clock tree                           6.558       9.5%
Combinational                        6.580       9.6%
Total                                68.792      100.0%
Leakage, within the groups           1.605       2.3%
===================================  ==========  ======

Registers and clock tree draw 16.59 mW. The flops' clock pins and the
clock-tree leaves run on every cycle, while the holding groups of
section 2 load in 2 to 34% of the cycles.

The expected gains, before layout, are these. Loads on the queue words
and the write register remove the AND-OR hold logic of 4,096 and 1,128
flops, and synthesis falls from 74,854 to 65,274 cells (9,651 to 8,743
um2, section 2), about 9,600 cells and 900 um2 that the final design
should keep. With 6,932 of the 10,252 flops behind gates that open in
2 to 34% of the cycles, their clock-pin power and that of the gated
leaves should fall by about two thirds, which would take registers and
clock tree from 16.59 mW to about 9 to 10 mW, a cut of more than a
third. The core shrinks with the cell area (section 4).

2. Registers that hold their value
==================================

The register groups wider than 16 flops are listed in the table below
with their load condition and the share of clock cycles in which the
sign-off workload loads them. The shares were measured by a monitor
bound into the workload run of the testbench (3,896 core cycles after
reset, 457 ``pclk`` cycles), outside the project files. In 1.0.1 the
queue words and the bank's write register took their hold path through
logic, and most APB registers kept a hold multiplexer because their
reset overrides the enable, which synthesis does not gate.

==================  ===============================  =====  =================================  ====================  ===========
Unit                Register                         Flops  Load condition                     1.0.1 synthesis       Workload
==================  ===============================  =====  =================================  ====================  ===========
``ru_bank`` (each)  queue words, 16 x 64             1,024  a slot writes the word             AND-OR hold           0.019 a word
``ru_bank`` (each)  ``wr_row``, data, poison, check  282    ``init_write`` or ``cme_valid``    hold multiplexer      0.341
``ru_bank`` (each)  ``wr_place``, syndrome, inject   37     ``cme_valid``, no init row         clock gate            0.324
``ru_reload``       four places, data and poison     1,032  a bank writes the place            clock gates           0.016 each
``ru_reload``       ``rld_data``                     256    pop                                clock gate            0.066
``ru_apb``          six event counters               96     event, clear or reset              hold by adding zero   0.0003
``ru_apb``          error log                        20     log hit or clear                   hold multiplexer      0
``ru_apb``          injection fields                 25     injection write                    hold multiplexer      0
``ru_apb``          ``core_rdata``, ``core_error``   33     core access                        clock gate            0.0018
``ru_apb``          ``prdata_q``                     32     each APB answer                    hold multiplexer      0.024 (pclk)
``ru_apb``          request fields                   31     idle and ``psel``                  hold multiplexer      0.024 (pclk)
==================  ===============================  =====  =================================  ====================  ===========

Registers loaded every cycle (``cme_*``, ``win_data``, ``enq_*``, the
SYN stage's line and syndrome) hold no value and are not gated. The
staging entries of ``ru_stage`` hold 9 flops each, below the gate
minimum of 16.

Each group is now written with one load condition, and a reset is
folded into that condition as a zero under the load, because yosys'
``clockgate`` leaves out a flop whose reset overrides its enable. The
queue words take one gate each, 16 gates of 64 flops a lane.

========================  ==========  ==========
Synthesis                 1.0.1       1.1
========================  ==========  ==========
Flops                     10,252      10,252
Functional clock gates    11          90
Gated flops               1,488       6,932
Flops per gate            135.3       77.0
Cells                     74,854      65,274
Cell area (um2)           9,650.7     8,743.4
========================  ==========  ==========

``make rtl-equiv`` proves ``ru_apb`` (578 of 578 points) and ``ru_bank``
(4,275 of 4,275 at each of the four lanes) sequentially equivalent to
release 1.0.1, with the macros cut out and their outputs shared, and
fails on its bad case (a queue word that ignores slot 0: 1,024 points
unproven). ``make clock-gates`` finds 90 gates over 6,932 flops, at
least 16 each, and no gated data group that feeds its own output back;
on the 1.0.1 netlist it fails on the 4,096 queue word flops, and each of
its two bad cases fails for its item. The function checks of sign-off
(``--only lock,design,bench,coverage,mutants``) pass on the new RTL:
eleven bench runs, 98.43% of lines and 95.52% of branches, 30 of 30
mutants and 18 of 20 control mutants caught, 2,001 line updates per
kcycle. The two control mutants that survive are on new APB lines.
Mutant 107 (the clear term stuck at 1 in the load of the protocol error
count) loads the count every cycle, adding zero where it would hold;
sign-off's proof of it did not finish. ``make rtl-equiv`` with that
mutant applied proves ``ru_apb`` equal to release 1.0.1 register for
register (578 equivalences), so it is equivalent; the patch is kept as a
case that the proof must pass. Mutant 109 (``core_up_apb`` stuck at 0
where an access to a core register is launched) answers every such
access at once with zero read data instead of forwarding it to the core,
and the locked testbench does not observe it. The testbench is locked,
so this weakness stays listed; ``make rtl-equiv`` refuses the mutant
(32 of 578 equivalences unproven), and it is now the second bad case of
``make rtl-equiv-cases``. The
Murphi models pass (1,004,112 and 129,590 states).

3. SRAM timing at the corner
============================

The mode constraints now scale the SRAM view to each sign-off corner by
the ratios that run 38 measured, with 10% on top (block specification,
section 11.3). The flow's sessions time both corners at once, so they
take the harder factor of each kind. ``signoff run --early`` on run
39's placement passes ``sdc``, ``constrained`` and ``exceptions`` with
the new factors; OpenSTA notes the hold factor of 2.44 as a derate
above 2.0.

4. Outline, chains and tree
===========================

The core follows the synthesized area at 56%: 219.672 x 138.24 um
(55.6%) in place of 225.504 x 140.40 um, a die of 223.99 x 142.56 um
(31,932 um2) in place of 33,260 um2. The bump sites move with the
core's centre, and ``make feed-points`` wrote the 138 feed points of
the new grid into the sign-off configuration; the rule behind it fails
while the committed points differ from the grid, as it did on the first
trial. The early IR check of run 40 reads 3.72% on VDD and 3.83% on VSS
10 um or more from the clock multiplexer (5.40% and 5.77% at it), a
pre-placement estimate on sign-off's power model.

With the new width the first reload pin fell exactly on the middle of
the south edge, and the floorplan check refused run 40's placement::

    FAIL pins         633 pins: rld_ready not on the east half of the south edge in M5 (M5 112.00 0.04)

The two south pin groups now meet half a pitch either side of the
middle (c6ccd1a). On that commit placement, ``signoff run --early``
(placement, exceptions, constrained and sdc), the floorplan check with
both of its bad cases, and the clock gate check pass.

Scan stitching keeps each gated branch together in the band of its
centre. Run 40 stitched 10,045 core and 100 APB flops in 3,282 groups,
87 of them gated branches, into 16 chains of 634 and 635 flops with one
lockup latch. The hold repair may now use the RVT HB4xp67, the longest
delay of one cell.

The tree stage is where release 1.1 has not yet recovered what the RTL
gave. In run 40 the tree builder timed each gate's clock pin as a sink
and built up to three buffer levels below it, then delayed the whole
free-running register tree by a chain of six BUFx12 (about 150 ps) so
that free and gated registers met. The leaf balance, which lifts every
leaf more than 20 ps before the 97th percentile of the register
arrivals, then added 1,739 BUFx12 and left the core registers at 603 to
638 ps, past the 560 ps of insertion that the block specification,
section 10, derives, where release 1.0.1 needed 181 buffers (run 39:
500 to 561 ps). Run 41 tried the tree stage again on run 40's
placement, each trial read at the leaf balance. The stopped trials give
the arrivals before the lift, whose reference was already 600 ps or more.

=====  ===============================================  ===========  =============  ==========
Trial  Tree stage                                       Gates moved  Arrivals (ps)  Lift bufs
=====  ===============================================  ===========  =============  ==========
a      builder's balance (runs 39 and 40)               --           603 to 638     1,739
b      a: each gate's clock pin hung on an earlier net  0            603 to 638     1,739
c      no builder insertion delay, gates hung freely    87           426 to 606     stopped
d      c, at most three gates on one tree net           87           424 to 624     stopped
e      d, only nets with a pin within 30 um             82           373 to 631     stopped
f      e, through one new buffer at each tree net       80           412 to 633     stopped
g      a, gates cloned to at most 30 registers each     --           566 to 599     1,190
h      g, no builder insertion delay                    --           530 to 569     1,465
i      h, each gate an ICGx4 leaf driver, pin one up    424          503 to 539     1,215
=====  ===============================================  ===========  =============  ==========

In trial b no gate moved, because the builder's delay chain had already
brought every gate's registers within 15 ps of the free mean. Without
that chain the free registers came at 410 ps, but the gates with three
buffer levels below them (143 to 190 ps from clock pin to registers)
needed their clock at 220 to 270 ps, which only the
trunk reaches, and the pins and wires of the moved gates loaded the
trunk nets so that they came 57 ps later (trial e, 680 ps at the latest
gated leaves). Cloning the 80 gates of more than 30 registers into 334
more gates of one leaf each (trials g and h) cut the gated branches to
one level and the lift to 1,190 buffers, but neither meets 560 ps. In
trial i each of the 424 gates then drives its registers itself, sized
to ICGx4 in place of the buffer below it, with its clock pin moved up
to the net that feeds its own leaf buffer. Its registers then arrive as
a leaf's do, and the core registers arrive at 503 to 539 ps (1st to
99th percentile 504 to 531 ps), within the 560 ps and the 60 ps of skew
of the block specification, section 10. The leaf balance still adds
1,215 buffers, because the free-running leaves arrive from 429 ps and
the 97th percentile is 523 ps. Run 42 was started before trial i, with
the builder's balance of release 1.0.1 (trial a).

Cells at global route
---------------------

Until a whole run of 1.1 finishes, the cells of the global-route
databases give the first measured comparison, in the table below (taps
left out, 1.0.1's hold buffers counted with the buffers). They are not
final figures, because the closing repair and the final stage add hold
and slew cells.

=================================  ================  ================  ================
Class at global route              Run 39 (1.0.1)    Run 42 (trial a)  Run 41 (trial i)
=================================  ================  ================  ================
Flops and the lockup latch         10,253 / 3,736.1  10,253 / 3,736.1  10,253 / 3,736.1
Multiplexing and hold logic        44,156 / 4,723.7  37,127 / 3,960.2  37,126 / 3,959.5
SEC-DED logic                      6,335 / 1,016.6   6,367 / 1,022.2   6,367 / 1,022.2
Buffers and inverters              15,710 / 1,261.9  12,858 / 1,432.3  12,323 / 1,331.6
Hold cells (HB)                    0 / 0.0           4,008 / 409.1     4,124 / 420.9
Clock gates                        12 / 3.2          91 / 23.9         425 / 130.1
Tie cells                          338 / 14.8        338 / 14.8        338 / 14.8
All                                76,804 / 10,756   71,042 / 10,599   70,956 / 10,615
=================================  ================  ================  ================

Each entry gives cells and area in um2. The clock gating removes 7,030
cells and 763 um2 of hold logic, and the cell count falls by 5,762.
The area falls by only 1.5%, because the hold repair now takes the
larger RVT HB4xp67, the lift buffers of the leaf balance are BUFx12,
and in trial i the 424 gates are ICGx4. These are the next places to
look for area.

5. Runs 42 and 43
=================

Run 42 is one ``make signoff`` at 8 threads in a clean checkout. Its
synthesis, floorplan, grid and placement ran at cf8b21b, and the
checkout then moved to 9062798, which changes none of their inputs, so
that the tree stage and the stages after it run with the tree stage of
release 1.0.1 (trial a). Its global route equals run 40's (no overflow,
setup and hold met in the flow's view). It was stopped in detailed
routing, whose first pass had taken 49 minutes, to free the machine, and
it has no result past global route.

Run 43 is one ``make signoff`` at 8 threads from an empty build folder
in a clean checkout of 72d3ba8, with trial i's tree stage and the
south pin groups of c6ccd1a. Its tree stage put 1,377 lift buffers in
(registers 504.5 to 554.3 ps, 1st to 99th percentile 505.7 to 548.0
ps), more than trial i's 1,215 on run 40's placement. Global route had
no overflow and 71,363 cells; in the flow's view it left setup at -13.8
ps, on the enables of three clones of one gate (``_115423_``), from a
bank entry's valid flop whose clock arrives at 564 ps to the gate's
clock pin at 386 ps, and hold at -0.2 ps at FF.

Detailed routing ended with 0 markers after four passes over the whole
die (36, 63, 53 and 32 minutes, leaving 29,905, 5,934, 4,765 and 213
markers) and a few short ones, about three hours in all. The trials of
runs 44 and 45 ran beside it at 2 to 4 threads each, over the 12
threads of the router, which slowed it; run 38's whole run of release
1.0.1 took 2 hours 41 minutes. The closing repair then read the routed
block with its own extraction in the four sign-off modes:

========  ===================  ===================  ===================
Mode      Setup at SS          Hold at SS           Hold at FF
========  ===================  ===================  ===================
func      -16.8 ps (4 misses)  +19.7 ps             -6.7 ps (4 misses)
capture   -16.8 ps (4)         -33.7 ps (1)         -21.1 ps (5)
mbist     -16.8 ps (4)         +19.7 ps             -6.7 ps (4)
shift     +946.3 ps            -369.7 ps (56)       -230.7 ps (62)
========  ===================  ===================  ===================

The setup misses are the enables of ``_115423_`` and two of its clones,
as at global route, and one APB syndrome register (-11.6 ps). The shift
misses are the first stages of the synchronizers that ``tck`` clocks in
shift, and the capture miss at SS is the scan input of ``pready_q``.
The repair swapped three cells to a faster threshold (setup +8.3 ps in
its own view), placed hold cells ahead of 125 endpoints, and put 512
new or resized cells in, with 854 nets to route again. The run was
stopped in the first pass of that routing. ``make signoff`` in the same
checkout then went on from the closing repair, which made the same
edits again (512 cells, 854 nets), and section 7 gives the rest.

6. Shared lift (run 44)
=======================

Run 43's tree stage (section 5) put 1,377 BUFx12 between leaf drivers
and their registers. A dump of the leaf nets of run 43's placement just
before the leaf balance shows why. Of 1,051 core leaves, 213 are free
leaves of 3,208 registers (mean arrival 411 to 519 ps, median 458 ps),
and 838 are gated leaves of 6,850 registers, because the tree builder
put two leaf buffers of about eight registers each below most of the
424 gates (427 to 553 ps, median 493 ps). The 97th percentile of the
register arrivals is 524.6 ps, so 710 leaves with 7,286 registers took
one to four buffers each. Two leaves below one gate, or a dozen below
one tree net, each took a chain of their own.

Run 44 tries the tree stage of run 43 again on run 43's placement, with
one change ahead of the leaf-by-leaf lift: each tree net whose leaves
all need a lift takes the smallest of their needs once, on that net, at
the highest net where that holds, in whole buffers of 22 ps. The
leaf-by-leaf rounds then add the rest. A session that measures only the
leaf balance, on the same database as run 43's tree stage, gives:

==========================  ================  ================
Figure                      Run 43            Run 44 (shared)
==========================  ================  ================
Lift buffers                1,377             994 (197 shared)
Registers, first to last    504.5 to 554.3    504.0 to 554.3
Registers, 1% to 99%        505.7 to 548.0    505.3 to 548.0
Clock group power at SS     16.7 mW           14.9 mW
Cells at global route       71,028            70,624
Cell area at global route   10,655.3 um2      10,561.4 um2
Flow view at global route   setup -13.8 ps,   setup and hold
                            hold -0.2 ps      met
==========================  ================  ================

Of the shared buffers, 181 sit on the outputs of 168 gates whose leaves
all need a lift, where they run only while the gate is open, and 16 on
10 tree nets above free leaves. The clock power
figure is OpenSTA's report at SS with one activity for all data nets
and the clock at full rate on every net, gated or not, so it compares
the two trees only; it is no workload figure. Cells and area leave out
the tap cells. Run 44 went as far as global route (no overflow); it was
not routed, since detailed routing needs the machine's whole memory and
run 43 was routing at the time.

Gates that drive all their registers (run 45)
---------------------------------------------

Run 45 tries the rest of run 44's lift at its cause: the two leaf
buffers below most gates. With run 44's tree stage on run 43's
placement, the step that makes gates leaf drivers removed every buffer
level below each gate instead of one (1,272 buffers in place of 424),
so that each gate drives its up to 30 registers itself. Two gate sizes
were tried, each to the leaf balance, and the first to global route:

==========================  ================  ================  ================
Figure                      Run 44            Run 45, ICGx4     Run 45, ICGx8DC
==========================  ================  ================  ================
Lift buffers                994               761               1,296
Registers, first to last    504.0 to 554.3    488.8 to 544.3    540.5 to 596.8
Cells at global route       70,959            69,592            --
                            (taps included)   (taps included)
Flow view at global route   met               met               --
Clock-pin slew at SS,       --                133.1 ps (ICGx4)  --
placement estimate                            77.6 ps (BUFx12)
==========================  ================  ================  ================

With ICGx4 the tree loses 1,367 cells at global route against run 44,
but a gate's registers see up to 133 ps of clock slew at SS in the
placement estimate, where the BUFx12 leaves of run 43's global route
see at most 67 ps by the same measure, and the block's bar is 60 ps at
TT. With ICGx8DC the larger clock pins
of the 424 gates load the tree nets above them, and the registers
arrive at up to 597 ps, past the 560 ps of the block specification,
section 10. Neither is taken into the flow. A gate that drives its
registers itself would need at most about ten of them, or a buffer of
its own below it, as now.

7. Run 43 to sign-off: release 1.1
==================================

The closing repair's routing ended with 0 markers after seven
iterations of the router, 2 hours 12 minutes at 12 threads (45, 44,
20 and 19 minutes, leaving 2,005, 1,425, 1,403 and 13 markers, then
three short ones). The router takes the whole routed die again from its
first iteration, so the repair's routing costs as much as the later
passes of the main routing. The repair's own extraction then read, in
every mode, setup +7.9 ps at SS and hold +2.3 ps at FF, with shift at
+946.3 ps of setup and +21.1 / +2.3 ps of hold at SS / FF. The final
database holds 71,875 cells (10,712.7 um2, taps left out) at 59.7%
utilization, SLVT 0.6% of the cells.

The whole sign-off run of ``make signoff`` then passed 28 checks and
failed one, record, which compares the main figures with
runs/signoff.csv, then release 1.0.1's: die, core and cell area,
synthesized cells, power and excepted endpoints had moved with the
changes of 1.1, as intended. Every design check passed, with the
corner-scaled SRAM timing in every mode. ``make views`` on the same
database failed two of its own view checks, each a script that had not
followed the 1.1 outline or constraints:

- the LEF abstract kept release 1.0.1's bump sites as fixed offsets, so
  four of its supply pins held no feed point (``supply`` item). The
  sites now follow the block specification, section 9.2, from the core
  (7be71ff);
- the SDC view check counted every warning of the reader, and OpenSTA
  warns of each derating factor over 2.0 (STA-0469), which the SRAM hold
  factor of 2.44 at FF is. Each such warning must now answer an SRAM
  check derate in the text, one for one, and the new bad case
  views_sdc_large_derate.tcl (a factor of 2.5 on a buffer) fails the
  item (e5f1e79).

No layout stage reads either file. ``signoff run --record`` on run 43's
build ended SIGNOFF PASS (28 checks) and wrote runs/signoff.csv, which
is committed as df9b631, the release commit. In a checkout of df9b631
on run 43's build folder, ``make signoff`` found every stage's inputs
unchanged, ran no layout stage, and ran the whole sign-off run and the
own checks:

======================================  ==============================================
Run (commit df9b631, run 43's build)    Verdict
======================================  ==============================================
``make signoff``, whole sign-off run    SIGNOFF PASS: 29 passed; not applicable:
                                        frozen, antenna, rebuilt, levels, faults
``signoff run --release``               SIGNOFF PASS: 29 passed; not applicable:
                                        frozen, antenna, rebuilt, levels, faults
``signoff run --record`` (on 7be71ff's  SIGNOFF PASS: 28 passed; wrote
checkout, same build)                   runs/signoff.csv (record not applicable)
own checks (``make checks``)            every item passes but ``core_skew``
                                        of the clock-tree check (69 ps, at
                                        most 60); shift hops +21.1 / +3.4
                                        ps over 2,756 hops; ``make
                                        macro-timing`` not reached (run
                                        later: passes)
======================================  ==============================================

signoff/pending was empty in every run. The lock comparison passed in
each, the checkout standing beside the locked limits. Both sign-off
runs give the same figures: setup +4.2 ps at SS in func, capture and
mbist, +946.3 ps in shift; hold +2.3 ps at FF (func, capture, shift),
+3.4 ps in mbist; IR drop 1.88% on VDD and 1.89% on VSS; clock-pin slew
54.9 ps at TT; port skew on ``clk`` 15.3 ps at SS; 66.022 mW on the
workload at TT. Slack, power and IR rest on the typical-only SRAM views
and are estimates.

The own clock-tree check fails its ``core_skew`` item: the core
registers arrive at 490 to 559 ps at SS with the final parasitics, 69
ps of skew against the 60 ps of the block specification, section 10,
while insertion (at most 560 ps) and the SRAM lead (63 ps, 30 to 70 ps)
pass. A session on run 43's final database gives the two ends: the
earliest core registers are write-register flops of lane 3 below clone
51 of gate ``_115430_`` (489.7 ps), the latest those of lane 0 below
clone 249 of gate ``_115484_`` (559.0 ps); the 1st to 99th percentile
is 493.0 to 545.5 ps (52.4 ps). The tree stage balanced the leaves on
placement parasitics, where the registers came at 504.5 to 554.3 ps,
and routing and the closing repair moved the two ends by 15 and 5 ps.
The sign-off command's clocks check, which bounds port skew and
clock-pin slew, passes.

The checks that ``make signoff`` had not reached, and the views, were
run later on the same build in df9b631's checkout:

- ``make macro-timing``: every item passes (1,742 lines read, 12
  macros in 8 of 8 corner and mode results);
- ``make views``: the GDS, LEF abstract, both netlists, the three SPEF
  files and the four mode SDCs are written and read back, and each
  view check passes. The Liberty models' check fails one point: with
  the strong driver (BUFx16f, 60 fF) the setup of ``scan_in[7]`` is
  5.3 ps (SS) and 5.4 ps (TT) more optimistic in the model than in the
  flat block, against 5.0 ps allowed; every other point of every
  corner is within 3.3 ps. A session on the final database shows the
  cause: the port's only load is the closing repair's buffer
  ``eco_port_27622818`` (BUFx2), placed 116 um from the pin at the
  west edge, so the port net carries 26 fF of wire, which a table with
  one pin capacitance holds only approximately;
- ``make -k views-cases checks-cases``: each of the 33 bad cases fails
  its check for the item it names;
- ``make clock-gates-cases rtl-equiv-cases breakdown-cases``: each of
  the four cases of df9b631 fails for its item;
- ``make -k -j3 sdf-bist sdf-loc sdf-cases`` (48 minutes): BIST passes
  on all 12 macros with SDF delays at SS and FF, each planted stuck-at
  flagged on its macro alone (runs/bist_sdf_results.txt); the
  launch-on-capture with SDF delays at SS and FF unloads every chain
  equal to the scan-inserted netlist's capture; each of the three SDF
  cases fails for its item.

8. Figures of the recovery
==========================

The table below gives release 1.0 (run 26), release 1.0.1 (run 38; the
power groups from run 39, which rebuilt it with the same sign-off
power) and release 1.1 (run 43). Power is the sign-off workload at TT
on the same power model; slack, power and IR are estimates.

==============================  ==================  ==================  ==================
Figure                          1.0 (run 26)        1.0.1 (runs 38/39)  1.1 (run 43)
==============================  ==================  ==================  ==================
Cells after synthesis           74,854              74,842              65,262
Final cells                     77,034              77,086              71,875
Final cell area                 10,762 um2          10,781.8 um2        10,712.7 um2
Die                             33,260 um2          33,260 um2          31,932 um2
Core                            31,660.8 um2        31,660.8 um2        30,367.5 um2
Power, total                    68.389 mW           68.792 mW           66.022 mW
Macros                          45.6 mW             45.621 mW           45.621 mW
Registers, with clock pins      10.0 mW             10.034 mW           5.137 mW
Clock tree                      5.9 mW              6.558 mW            9.392 mW
Registers and clock tree        15.9 mW             16.59 mW            14.53 mW
Combinational                   --                  6.580 mW            5.872 mW
Leakage (within the groups)     1.6 mW              1.605 mW            1.623 mW
Worst setup (SS)                +21.8 ps            +13.0 ps            +4.2 ps
Worst hold (FF)                 +1.9 ps             +1.9 ps             +2.3 ps
Static IR drop, VDD / VSS       1.86% / 1.94%       1.87% / 1.94%       1.88% / 1.89%
Clock-pin slew at TT            53.2 ps             57.4 ps             54.9 ps
Core registers at SS            479 to 522 ps       475 to 526 ps       490 to 559 ps
==============================  ==================  ==================  ==================

The cell aim is met: 5,159 fewer final cells than release 1.0 (at
least 4,000 asked). The cell area falls by only 0.5% against 1.0.1,
and the die by 4.0%, because the hold cells (4,598, 467.8 um2), the
clock-tree cells (3,074, 666.9 um2, against 874 and 199.4 um2) and the
424 ICGx4 (130.1 um2) take back most of the 764 um2 of hold logic that
the enables remove (``make breakdown`` on run 43's final database).

The power aim is missed: registers and clock tree draw 14.53 mW, 8.6%
below release 1.0's 15.9 mW and 12.4% below 1.0.1's 16.59 mW, where a
third (at most 10.6 mW) was the aim. The register group falls as
expected, by half (10.03 to 5.14 mW), but the clock tree rises by 2.83
mW. A session on run 43's final database sorts the tree's buffers by
whether a clock gate lies above them, with the sign-off run's power of
each instance:

====================================  =====  ==========
Clock-tree buffers (run 43)           Cells  Power (mW)
====================================  =====  ==========
Lift buffers on free-running leaves   550    3.935
Lift buffers below a gate             827    0.508
Tree builder's, free-running          297    2.995
Tree builder's, below a gate          848    0.436
Clock gates (ICGx4)                   424    0.384
====================================  =====  ==========

Below a gate the tree costs little, as intended. The cost is the 550
lift buffers that delay the free-running leaves, which run on every
cycle: they draw 3.9 mW, and without them registers and clock tree
would come to about 10.6 mW. The free leaves need them because the
gated leaves arrive later (median 493 ps against 458 ps, section 6):
each gate adds its own delay and the two leaf buffers that the tree
builder puts below it. Three attempts at the lift were made (sections
4 to 6): gates as leaf drivers one level up (run 43, 1,377 lift
buffers), the lift shared on tree nets (run 44, 994, of which 181 on
gate outputs and 16 above free leaves, so that it would save mostly
gated buffers and little workload power; to global route only), and
gates that drive their registers themselves (run 45, clock-pin slew up
to 133 ps or insertion up to 597 ps). The way on that the record
points to is to bring the gated leaves earlier rather than the free
ones later: gates of at most about ten registers driving them without
a buffer, or the free leaves' lift taken once on the tree nets above
them.

9. Leaf balance by threshold voltage (run 46)
=============================================

The spread of section 7 sits in a few leaves: only the 18 registers
below gate clone 249 arrive after 549 ps, and the 1st to 99th
percentile spans 52.4 ps. A cell of the kit has the same footprint,
pins and blockages in LVT, RVT and SLVT and differs only in its
implant layers, so a clock cell can change its threshold voltage on
the routed database without a new wire. A session on run 43's final
database swapped gate clone 249 and its two leaf buffers to SLVT: its
registers came 20 ps earlier (559.0 to 538.9 ps), with hold into the
next scan flops still 53 ps at SS.

The new stage ``balance`` (flow/balance.tcl, 8ec15ac) runs between the
closing repair and the final stage. It times the core registers' clock
pins at SS with the closing repair's parasitics. While they spread over
a window of 55 ps (the 60 ps of the block specification, section 10,
less 5 ps for the final extraction), each register past the window has
one clock cell on its way up take the next faster Vt: the lowest one
not yet swapped whose registers all lie in the later half of the
window, so that none of them can become the earliest. The registers
are timed again after each round. The stage then times every mode at
both corners in sessions of their own, and stops on any setup, hold,
slew or capacitance miss. Its first two trials stopped with the
spread over the window: one read the arrivals in the wrong unit, and
one allowed only cells whose registers were all past the window, which
left gate clone 249 with one leaf inside it.

The stage's stop on a timing miss has one bad case (``make
balance-cases``, 10dd10f): after the swaps, the five combinational
cells of the worst setup path take the smallest RVT cell of their
family, and the stage reads setup -24.6 ps at SS in func and mbist and
stops for ``timing``, as it must. A first form of the case, which only
gave the three LVT cells of that path RVT, left every mode met and so
was no bad input. With the output folder and the hook added, the stage
writes the same database on run 46's build as at 8ec15ac (the same
swaps, worst slacks and file hash).

Run 46 is ``make signoff`` in a checkout of 8ec15ac on a copy of run
43's build, which resumed at the new stage:

======================================  ==============================================
Run 46 (commit 8ec15ac)                 Result
======================================  ==============================================
leaf balance                            20 cells LVT to SLVT in two rounds: 19 leaf
                                        buffers below 10 gate clones, then gate
                                        clone 249; core registers 489.7 to 544.3 ps
                                        (spread 54.5 ps, from 69.3 ps); worst slacks
                                        of every mode as after the closing repair
                                        (mbist hold at FF +3.3 ps against +3.4)
whole sign-off run                      SIGNOFF PASS: 29 passed; not applicable:
                                        frozen, antenna, rebuilt, levels, faults
own checks (``make checks``)            every item passes; core registers 490 to
                                        544 ps at SS with the final parasitics,
                                        skew 55 ps (at most 60), SRAM lead 63 ps
shift hops                              2,756 hops, hold +21.1 ps at SS and +3.3 ps
                                        at FF
``make macro-timing``                   every item passes
``make -k views``                       every view written and read back; every
                                        view check passes but the Liberty point
                                        of ``scan_in[7]`` under the strong
                                        driver, 5.3 ps (SS) and 5.4 ps (TT), as
                                        in run 43
======================================  ==============================================

The sign-off figures: setup +7.0 ps at SS (+4.2 in run 43), hold +2.3
ps at FF, IR drop 1.88% on VDD and 1.89% on VSS, clock-pin slew 54.9 ps
at TT, port skew on ``clk`` 15.2 ps at SS, 66.026 mW on the workload at
TT (66.022 in run 43), 71,875 cells and 10,712.7 um2 as in run 43, and
446 SLVT cells (0.6%). Slack, power and IR rest on the typical-only SRAM
views and are estimates. The stage is in the main branch after release
1.1 (merge 9e9b459), whose tree stage also shares lift buffers (4d081d0),
so main as a whole has not run past global route. Run 46 is not a
release: it resumes from run 43's closing repair and was not rebuilt
from a clean checkout.

10. Open
========

- Release 1.1 (run 43) fails the own clock-tree check's ``core_skew``:
  69 ps against 60 ps at SS (section 7). The leaf balance stage meets
  it on the same database (run 46, 55 ps, section 9); a release with
  it needs a whole run from a clean checkout.
- The power aim is missed: registers and clock tree 14.53 mW against at
  most 10.6 mW, from the lift buffers of the free-running leaves
  (section 8).
- The Liberty models of runs 43 and 46 miss the 5.0 ps of their check
  at one point: ``scan_in[7]`` under the
  strong driver, 5.3 / 5.4 ps, from a port buffer of the closing repair
  placed 116 um from its pin (section 7).
- The closing repair's routing takes 2 hours 12 minutes, since the
  router works over the whole die again for 854 nets.
- The shared lift of run 44 is in the flow after release 1.1 (4d081d0)
  and has run to global route only.
- The expected gains of section 1 were estimates before layout; section
  8 gives the measured ones.
- Control mutant 109 on the new APB launch condition survives the
  locked testbench; only the project's equivalence check refuses it.
- The leaf balance stage's bad case slows the worst setup path of the
  flow's constraints; no case yet gives it a hold, slew or capacitance
  miss alone.
