.. ==============================================================
.. 09-recovery.rst  Runs 39 to 45, release 1.1 recovery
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
and was stopped in routing; run 43 is the second. Runs 44
and 45 try the lift buffers of the tree stage at their cause.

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
new or resized cells in, with 854 nets to route again. Its routing
session was in its first pass when this record was written, and the
final stage, the sign-off run and the own checks of run 43 had not run.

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

7. Open
=======

- No whole run of release 1.1 has finished: run 43 was in the routing
  of its closing repair when this was written. The sign-off verdict,
  the final cells, area and power, the slacks with the corner-scaled
  SRAM timing after repair, IR drop, the own checks and the recovery
  figures against release 1.0.1 are not measured. Run 43's routed
  database (before the closing repair) is kept in its build folder,
  from which ``make signoff`` goes on at the closing repair.
- At the routed block, before the closing repair, the enables of one
  group of gate clones miss setup by up to 16.8 ps, because the gates'
  clock pins, one level up the tree, arrive about 180 ps before the
  launching registers' clocks.
- The shared lift of run 44 is in the flow after release 1.1's commit,
  and has run to global route only; it still leaves 994 lift buffers,
  because the tree builder puts two leaf buffers below most gates and
  the free leaves arrive up to 114 ps before the 97th percentile.
- The expected gains of section 1 are estimates before layout.
- Control mutant 109 on the new APB launch condition survives the
  locked testbench; only the project's equivalence check refuses it.
- Release 1.1 is not made: no views, no ``--release`` or ``--record``
  run, no release note and no tag v1.1.
