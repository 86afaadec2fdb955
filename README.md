# Didgeridoo-RU

Didgeridoo-RU is the checkpoint-and-retry recovery unit of one core of an
out-of-order mainframe processor. It keeps an ECC-protected copy of the
architected and millicode registers of both threads, updates it from the
core's completion stream once each window has passed the core's six-cycle
error detection, and on an error reloads the register files from it and
requests refetch. It is one flat ASAP7 block at 850 MHz with 12 SRAM macros,
full scan in 16 chains, an on-chip pulse controller for at-speed capture,
March C- memory BIST and an IEEE 1149.1 TAP.

![Routed layout](doc/layout.png)

The picture is the final GDS of run 49 (main, commit 7fdca39; SIGNOFF
PASS, not a release), drawn by `make picture`: the standard-cell rows in
blue (M1), the M5 routing in red, and the SRAM macros dark with their
names, since their GDS views are empty. The four data macros lie along
the north edge, the four check macros below them, the four staging
macros in the south band, and the APB, TAP and scan pins on the west
edge.

**Status: release 1.1 (tag v1.1, commit df9b631, run 43) is signed off
by the sign-off command, with three listed misses. Main, with the mends
after it, is signed off by the sign-off command in run 49 (SIGNOFF PASS,
29 checks, commit 7fdca39), and every own check, the annotated BIST and
launch-on-capture runs and every view check pass on its final netlist;
main is not a release.**

**Release 1.1.** Run 43 is one `make signoff` from an empty build
folder in a clean checkout of 72d3ba8, stopped once in the closing
repair's routing and resumed there in the same checkout. Release 1.1
is commit df9b631, which adds three commits that no layout stage reads
(the LEF abstract's bump sites, the SDC view check, and runs/signoff.csv
as `signoff run --record` wrote it on run 43's build). In a checkout of
df9b631 on run 43's build, `make signoff` ran no layout stage again and
ends SIGNOFF PASS (29 checks) with signoff/pending empty, and `signoff
run --release` ends SIGNOFF PASS (29 checks, the lock comparison among
them). Commit df9b631 is tagged v1.1 and doc/release-1.1.rst is its
release note. The misses: the own clock-tree check fails its core skew
item (69 ps against the 60 ps of the block specification, section 10);
registers plus clock tree draw 14.53 mW, 8.6% below release 1.0,
where a third was the aim (runs/09-recovery.rst, sections 7 and 8);
and one point of the Liberty models' check misses. `make views` on run
43's build writes and reads back every view, and every view check
passes but that point (`scan_in[7]` under the strong driver, 5.3 ps
against 5.0 ps, from a port buffer of the closing repair placed 116 um
from its pin). The 33 bad cases of the views and own checks each fail
for their item there, `make macro-timing` passes, and so do BIST and
launch-on-capture with SDF delays at SS and FF (runs/09-recovery.rst,
section 7).

**Main.** Beyond release 1.1, main holds:

- three mends of the design (runs/10-mends.rst, sections 1 to 4): an
  interrupt event of the core domain reaches IRQ_STATUS across a core
  reset, as the interface, section 6, requires; BIST_RESULT returns the
  old or the cleared result across a TAP reset or a new start, never
  done with cleared flags; and the BIST start transition (run flag and
  macro selects to every macro pin in one core period) is timed in the
  mbist and func modes. The testbench checks the first two, and fails
  on the RTL before the mends;
- the tree stage's shared lift buffers (4d081d0);
- the leaf balance stage (`make balance`), which gives the clock cells
  above the latest core registers the next faster threshold voltage,
  and those above the earliest the next slower, on the routed wires;
- the leaf stage (`make leaf`), which moves each clock buffer whose
  register pins read over 60 ps of slew at SS to its registers' centre,
  and each input port buffer more than 10 um from its pin to the pin,
  routes their nets again and times every mode;
- a unit-delay reference for `make sdf-loc`: the annotated capture is
  compared with a run of the same netlist in which registers, latches
  and macros switch 1 ps after their clock and nothing else has delay.

**Run 49** is the layout of main. Its stages up to the leaf balance are
run 47's, one `make signoff` from an empty build folder at 4051fa8,
continued in the same checkout at three later commits of the flow; the
leaf stage and every stage after it ran at 7fdca39 (runs/10-mends.rst,
sections 5 to 7). It ends **SIGNOFF PASS** (29 checks): setup +5.1 ps
at SS and hold +0.6 ps at FF in every mode, clock-pin slew 51.5 ps at
TT, IR 1.86%/1.83% and 64.97 mW (estimates), 71,349 cells. On its final
netlist and database every own check of `make signoff` passes (168
items, among them BIST on all 12 macros with the per-macro faults, the
scan flush and pattern, the four-state reset, core skew 55 ps, 2,710
shift hops at +17.5/+0.6 ps, launch-on-capture and the macro timing),
`make views` writes and reads back every view and every view check
passes (the Liberty models within 3.1 ps of the flat block at every
port and check point), and BIST and launch-on-capture with SDF delays
pass at SS and FF (`make sdf-bist sdf-loc`). Main is no release, since
run 49 was not built in one run from a clean checkout; the targets
table keeps release 1.1's figures, with run 49's in rows of their own.
CI (.ci/run) passed in a fresh clone of 6701105, which holds run 49's
records, in 810 s with an empty HOME.
Release 1.0.1 (748e53b, run 38) stays tagged v1.0.1 with
doc/release-1.0.1.rst, and release 1.0 (727a57a, run 26) v1.0 with
doc/release-1.0.rst.

Release 1.1 gates the clocks of the wide holding registers (90
functional clock gates over 6,932 of 10,252 flops, in place of 11),
proves each changed RTL module sequentially equivalent to release 1.0.1
(`make rtl-equiv`), times the SRAMs with their views scaled to each
corner in every mode (block specification, section 11.3), and follows
the smaller area with a smaller core.

## Targets and results

Each target of the Didgeridoo-RU requirements is given against its
measured result, from run 43 (release 1.1, commit df9b631; layout built
from 72d3ba8) unless the row says otherwise; runs/README.rst lists every
run. Slack, power and IR figures rest on the kit's typical-only SRAM
views, and IR on the limits' added SRAM power, so they are estimates.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, every mode at SS and FF | 850 MHz (1.176 ns) | worst setup +4.2 ps (func, capture and mbist at SS, with the corner-scaled SRAM timing), +946.3 ps in shift; worst hold +2.3 ps (func, capture and shift at FF), +3.4 ps in mbist | run 43, df9b631 |
| Setup and hold uncertainty | 35 ps, 8 ps | in every mode SDC; sdc check passes | run 43, df9b631 |
| Port budgets | 590/650 ps in, 530/470 ps out, APB 4 ns, TAP and scan 8 ns | in every mode SDC; sdc and constrained pass; port skew at most 15.3 ps on `clk` (limit 58.8 ps) | run 43, df9b631 |
| Core rectangle and utilization | about 1.6:1 at 56% | 219.672 x 138.24 um, 1.589:1; 55.6% at floorplan, 59.7% final | run 43, df9b631 |
| Die area (outline at RTL freeze) | at most 33,300 um2 | 31,932 um2 (release 1.0.1: 33,260) | run 43, df9b631 |
| Static IR drop per rail | at most 3% | VDD 1.88%, VSS 1.89% at 66.0 mW (estimate) | run 43, df9b631 |
| SLVT share | at most 28% of cells | 0.6% (426 of 71,875 cells) | run 43, df9b631 |
| Chain lengths | within one flop | 16 chains of 634 and 635 flops; flush and pattern through every chain of the final netlist, also driven from the STIL description | run 43, df9b631 |
| Shift at 50 MHz | closed | setup +946.3 ps at SS; hold +2.3 ps at FF; every branch change of every chain (2,756 hops) at least +21.1 ps of hold at SS and +3.4 ps at FF (`make shift-hops`) | run 43, df9b631 |
| Shift at 50 MHz, main | closed | setup +947.4 ps at SS; hold +0.6 ps at FF; every branch change of every chain (2,710 hops) at least +17.5 ps of hold at SS and +0.6 ps at FF (`make shift-hops`) | run 49, 7fdca39 |
| Launch-on-capture | two core-clock pulses from the pulse controller | two pulses one period apart at every enabled register clock net, and the unloaded state equal to the scan-inserted netlist's capture bit by bit (`make loc`, zero delay), and with SDF delays at SS and FF (`make sdf-loc`, Icarus) | run 43, df9b631 |
| Launch-on-capture, main | as above | two pulses one period apart at every enabled register clock net; the unload equal to the scan-inserted netlist's capture (`make loc`) and, with SDF delays at SS and FF, to the unit-delay run of the final netlist bit by bit (`make sdf-loc`, Icarus) | run 49, 7fdca39 |
| Clock trees at SS (block specification, section 10) | core insertion at most 560 ps, skew at most 60 ps, SRAM clocks 30 to 70 ps early | **miss**: core 490 to 559 ps, skew 69 ps (1st to 99th percentile 493.0 to 545.5 ps); SRAM clocks 63 ps early; APB 136 to 163 ps, TAP 90 to 117 ps | run 43, df9b631 |
| Clock trees at SS, main | as above | core 485 to 540 ps, skew 55 ps; SRAM clocks 64 ps early; APB 144 to 173 ps, TAP 99 to 124 ps | run 49, 7fdca39 |
| Clock-pin slew | at most 60 ps at TT | 54.9 ps worst | run 43, df9b631 |
| Clock-pin slew, main | at most 60 ps at TT | 51.5 ps worst | run 49, 7fdca39 |
| Every mode at SS and FF, main | 850 MHz (1.176 ns) | setup +5.1 ps at SS, hold +0.6 ps at FF, in every mode; shift +947.4 ps setup at SS; IR 1.86/1.83%, 64.97 mW (estimates); SIGNOFF PASS (29 checks) | run 49, 7fdca39 |
| BIST start transition, main | timed in mbist at SS and FF | +128.2 ps setup at SS, +3.3 ps hold at FF (OpenSTA query of the final database in the mbist mode; macro pins, so estimates) | run 49, 7fdca39 |
| BIST on every macro | passes on the final routed netlist | 12 of 12 pass, and a stuck-at 1 and a stuck-at 0 planted in each macro are each flagged on that macro alone, at zero delay and with SDF delays at SS and FF (`make sdf-bist`) | run 43, df9b631 |
| BIST on every macro, main | as above | the same, with SDF delays at SS and FF (`make sdf-bist`, runs/bist_sdf_results.txt) and at zero delay (`make bist-faults`) | run 49, 7fdca39 |
| Hand-off timing models | every port within 5 ps of the flat block at three drive and load points (integration notes, section 1) | release 1.1: **miss**, `scan_in[7]` 5.3 ps (SS) and 5.4 ps (TT) under the strong driver; main: largest difference 3.1 ps, every port, corner and point | run 43, df9b631; run 49, 7fdca39 |
| DRC, LVS, routing | clean | DRC: 0 judged markers in the 69 of 345 windows that the deck ran on (markers in 17 rules that stock blocks also break are not judged; the SRAMs are black boxes); LVS clean; 0 router markers | run 43, df9b631 |
| Line updates | at least 2,000 per kcycle | 2001 | run 43, df9b631 |
| Cells | about 50,000 (sign-off ceiling 100,000) | 65,262 after synthesis, 71,875 final (release 1.0: 77,034) | run 43, df9b631 |
| Recovery: final cells | at least 4,000 fewer than 1.0's 77,034 | 5,159 fewer | run 43, df9b631 |
| Recovery: registers and clock tree | down a third from 15.9 mW (run 26) | **miss**: 14.53 mW (registers 5.14, clock tree 9.39) of 66.02 mW; 8.6% down | run 43, df9b631 |

Against release 1.0.1 (run 38, 748e53b), run 43 has 8.8 ps less setup
slack (+13.0 ps before), 5,211 fewer cells (77,086) and 69 um2 less
cell area (10,781.8 um2), a die 4.0% smaller, 66.0 mW against 68.8 mW
at TT, and the same IR drop within 0.06 points; its clock-pin slew is
54.9 ps against 57.4 ps (runs/09-recovery.rst, section 8).

The function group of the sign-off command passes: eleven bench runs,
98.43% of lines and 95.52% of branches covered, 30 of 30 mutants and
18 of 20 control mutants caught (run 43; release 1.0.1: 98.3%, 95.3%
and 20 of 20; the two survivors are listed below). Its gate-level check (gatesim) runs the same
eleven testbench runs on the synthesized netlist and on the final
netlist as sign-off exports it from the final database, each from three
random starts and from all ones. The TAP run among them reads IDCODE,
shifts BYPASS under four instruction codes, writes and reads SCAN_CTRL,
and starts BIST and reads its status, clean, with a start refused
outside core reset and with faults planted in three macros. The Murphi
message model (1.0 million states) and pipeline model (130 thousand
states) find no error.

## What is closed and what is open

Closed, at the commits named in runs/README.rst:

- specification, interface, integration notes and review table (doc/);
- RTL of every unit at full size, with `NUM_BANKS` = 4, frozen at db4082a;
- the testbench and reference model, passing under the sign-off command
  with coverage and mutants, on the RTL and on both netlists;
- the two Murphi models (`make model`);
- constraints for func, shift, capture and mbist;
- the back end to GDS with the redesigned core tree (macro clocks on
  branches of their own, leaf balance; commit 41b9c80), and a closing
  repair whose routing runs in sessions of its own (2d56fd9, 727a57a);
- run 26: one `make signoff` from a clean checkout of 727a57a, SIGNOFF
  PASS with 28 checks passing and signoff/pending empty;
- the own checks on the final netlist of run 26: scan flush and pattern
  through all 16 chains, chain balance, four-state reset, SLVT share,
  core shape, clock trees, BIST, the proof of the shift hold exception,
  the per-macro BIST faults, the STIL-driven shift and launch-on-capture;
- static IR drop at most 3% on both rails, with an early analysis at the
  floorplan on the same power model (`make early-ir`); the specification
  states the bar at the analysis' 0.70 V (21.0 mV) and gives the drop
  against 3% of the SS supply (18.9 mV) as well;
- the hand-off views of run 26's final database, each read back (`make
  views`): GDS, LEF abstract, Liberty models at SS, TT and FF, netlists
  with and without physical cells, SPEF and SDC; on run 28's database
  the 1.0.1 views read back as well, with the Liberty tables within
  4.3 ps of the flat block at every port, corner and check point;
- release 1.0: doc/release-1.0.rst, tag v1.0 on 727a57a (run 26);
- release 1.0.1: run 38, one `make signoff` and `make views` from a
  clean checkout of 748e53b, SIGNOFF PASS with 28 checks and
  signoff/pending empty, every own check passing on its final netlist;
  doc/release-1.0.1.rst, tag v1.0.1 on 748e53b; runs/signoff.csv held
  run 38's figures, written by `signoff run --record` on run 38's build
  (SIGNOFF PASS, 27 checks; the record itself not applicable); CI (.ci/run) passed in a fresh clone of
  748e53b, with 4 threads.

Corrections of release 1.0.1, first tried in runs 27 and 28 and all in
release run 38 (runs/08-handoff.rst):

- `tck` is defined once (constraints/tck.sdc) as the tester applies it,
  falling at the start of each 20 ns period and rising 14 ns into it;
  every mode, the layout sessions and the STIL writer read it, and a
  check compares the STIL's waveform tables with the shift constraints
  (4da9d9d, 716299e);
- the SRAM setup and hold times carry the same 10% as their delays
  (4da9d9d);
- `scan_en` is timed free at SS and FF against the first capture pulse,
  the `tck` low window at the clock multiplexer and the first shift edge
  (`make scan-enable`, 716299e); the first capture pulse is the fifth
  `clk` edge after the synchronizer's sampling edge;
- the core ports in a capture: inputs held, outputs not strobed, in the
  STIL, the capture constraints and the integration notes;
- chain-head hold cells sized from their own slack, with every
  endpoint's starting slack read before the port buffers (bf2a66a,
  5b3d82d); the repair's routing stop (DRT-1231) traced to a kept wire
  ending on a router worker's edge, and those wires removed before
  routing, so one session routes clean (bf2a66a);
- Liberty models with tables over transition and load, checked at three
  points per port (0ea45da);
- BIST on all 12 macros and launch-on-capture with SDF delays at SS and
  FF (`make sdf-bist sdf-loc`, 1f871ea);
- the SRAM paths timed with corner-scaled macro views, and the memory
  timing that the block is closed against given as a requirement in the
  integration notes, section 10 (`make macro-timing`, dfa7d04);
- the clock-tree check takes each sink's edge time from its clock's
  waveform (a3562dc);
- `make ci` runs its function checks beside the flow (295cfc2);
- the closing repair moves the loads that the extracted timing reads over
  the slew limit behind a buffer of their own (dc4acd0), and takes off,
  before it routes, the wires of every signal net that ends on a pin at
  a gcell line, so that its routing runs in one session in runs 36 and
  38 (17832d4);
- every layout session takes its thread count from the command line, and
  a change of constraints/tck.sdc restarts the layout stages (6f08604).

Release 1.1 (run 43, commit df9b631, tag v1.1; runs/09-recovery.rst
and doc/release-1.1.rst):

- the holding registers of the bank lanes and the APB unit load under
  explicit enables; synthesis makes 90 functional clock gates in place
  of 11 over 6,932 of the 10,252 flops, and 65,274 cells (8,743 um2) in
  place of 74,854 (9,651 um2); `make rtl-equiv` proves the changed
  modules equivalent to release 1.0.1, `make clock-gates` checks the
  gates, and the function checks of sign-off pass on the new RTL
  (01cabc0, aa8a580, 5d3e880);
- the mode constraints carry the SRAM timing scaled to each corner
  (block specification, section 11.3; a5627a3);
- the core follows the new area at 56%: 219.672 x 138.24 um, a die of
  31,932 um2 against 33,260; the feed points follow the grid (`make
  feed-points`, cf8b21b);
- the tree stage (f5a4521): with the tree stage of 1.0.1 the tree
  builder delayed the free-running tree to meet the gated branches, and
  the core registers arrived at 603 to 638 ps against the 560 ps of the
  block specification, section 10. Gates are now cloned to at most 30
  registers and made leaf drivers, and on run 40's placement the core
  registers arrive at 503 to 539 ps (run 41, trial i), and on run 43's
  placement at 504.5 to 554.3 ps with 1,377 lift buffers;
- at global route 1.1 has 71,042 cells against 1.0.1's 76,804 (5,762
  fewer), but only 1.5% less cell area (10,599 against 10,756 um2),
  because the hold cells, lift buffers and gates take back most of the
  area of the removed hold logic (runs/09-recovery.rst, section 4);
- the first whole run of 1.1 (run 42, with the tree stage of 1.0.1)
  was stopped in detailed routing. Run 43 routed with 0 markers, its
  closing repair mended the gate-enable setup and the hold misses in
  its routing (2 hours 12 minutes), and its sign-off run passed every
  design check; it failed only the record check against release
  1.0.1's figures until `signoff run --record` renewed them. Two view
  checks that had not followed 1.1 were mended: the LEF abstract's bump
  sites (7be71ff) and the SDC check's warnings on the SRAM hold derate
  of 2.44 (e5f1e79, with one new bad case). On df9b631 `make signoff`
  and `--release` end SIGNOFF PASS (runs/09-recovery.rst, section 7);
- the tree stage now shares lift buffers: a tree net whose leaves all
  need a lift takes it once (run 44, on run 43's placement: 994 lift
  buffers against 1,377, the same register arrivals, 70,624 cells and
  10,561 um2 at global route against 71,028 and 10,655 um2, taps left
  out, and timing met in the flow view where run 43 missed by 13.8 ps).
  It follows release 1.1 (4d081d0) and has run to global route only;
- gates that drive all their registers themselves (run 45) need 761
  lift buffers, but as ICGx4 they give up to 133 ps of clock slew at
  the registers at SS, and as ICGx8DC the registers arrive at up to
  597 ps, so neither is in the flow.

Open, and weaknesses:

- main (run 49, runs/10-mends.rst) is signed off but is no release,
  since run 49 was not built in one run from a clean checkout;
- run 49 meets hold at FF by 0.6 ps, at the scan input of
  `u_reload.g_place[0].data[56]`, which a register below the moved
  clock buffer feeds (shift hops: the same 0.6 ps);
- the leaf stage's bad cases (`make leaf-cases`) lower its slew limit
  and its port distance; no case gives it a database with a far leaf
  buffer or a far port buffer, and its hold round has no case of its
  own. The hold round gives every moved buffer the next slower Vt, not
  only those on the missing paths: in run 49 a hold miss of 3.1 ps at FF
  slowed all 26 moved buffers, among them the input buffer of
  `err_valid[0]`, on whose path the worst setup of run 49 lies (+5.1 ps
  at SS, where the stage's own view read +7.5 ps). Its routing session reroutes the whole die (55 minutes in run 49).
  Why the tree stage left a leaf buffer 40 um from its registers, next
  to its gate clone, is not established. Output port buffers are not
  moved and stand up to 148 um from their pins; the model check passes
  for every output;
- the leaf balance stage now also slows early registers (LVT to RVT);
  no bad case gives it a slew miss from such a swap;
- the testbench's BIST_STATUS read after a second start cannot fail on
  either RTL, since no TAP sequence captures BIST_STATUS within 11
  `tck` edges of a start; only the link-error interrupt is tested
  across a core reset; the testbench releases `tap_trst_n` with
  `tap_tms` low in its TAP and reset runs, against the interface,
  section 2.3;
- release 1.1 misses the core skew of the clock-tree plan: 69 ps
  against 60 ps at SS on run 43's final database (the own clock-tree
  check fails `core_skew`), with insertion within 560 ps; the two ends
  are write-register flops below gate clones, and the tree stage's leaf
  balance works on placement parasitics. The leaf balance stage after
  the closing repair meets it on the same database (run 46: 55 ps), but
  no release holds it yet: that needs a whole run from a clean
  checkout, about five hours;
- the leaf balance stage's bad case (`make balance-cases`) gives it a
  setup miss; no case gives it a hold, slew or capacitance miss alone;
- the Liberty models of runs 43 and 46 miss their check's 5.0 ps at one point:
  the setup of `scan_in[7]` under the strong driver (BUFx16f, 60 fF) is
  5.3 ps (SS) and 5.4 ps (TT) more optimistic than the flat block,
  because the closing repair placed the port's buffer 116 um from its
  pin and the port net carries 26 fF of wire;
- release 1.1 misses the power aim of the recovery: registers and clock
  tree 14.53 mW against at most 10.6 mW; the 550 lift buffers of the
  free-running leaves draw 3.9 mW (runs/09-recovery.rst, section 8);
- `make macro-timing`, which `make signoff` had not reached after the
  failed own check, and `make sdf-bist sdf-loc sdf-cases` (48 minutes)
  were run later on the release build and pass, the three SDF cases
  failing for their items;
- the closing repair's routing takes about two hours, as the router
  works over the whole die again;
- in release 1.0.1, at the corner-scaled SRAM timing every write path
  into a macro misses hold at FF, by up to 56 ps in run 28 (write-back
  into the bank check macros) and 64.0 ps in runs 31, 36 and 38 (staging
  write), and the BIST read compare keeps +55.1 ps of setup at SS in run
  38; these are estimates on the typical SRAM views, the hold ratio rests
  on flop hold times of a few ps, and release 1.1 closes with that
  timing in its constraints;
- control mutant 109 of the sign-off command (the core's up flag stuck
  at 0 where the APB unit launches a core access, so that the access
  ends at once with zero read data) survives the locked testbench; the
  project's equivalence check refuses it (`make rtl-equiv-cases`), and
  control mutant 107 is proven equivalent there;
- the annotated BIST and capture runs use Icarus, which applies none of
  the kit's timing checks, with SDF that holds no SDC derate. Icarus's
  unit-delay unload of the capture differs from Verilator's cycle-based
  record (`make sdf-loc-models` fails, a listed miss) in 19 bits on run
  49's final netlist: 17 flops of the BIST results (`u_mbist.fail_q`,
  `done_q`, the start synchronizer and `u_apb.bist_fail_apb`), whose
  cause is not established, and two ECC syndrome flops of bank 1 that
  Icarus reads as unknown from a macro word that was never written;
- the scan-enable check compares bare arrivals at the clock multiplexer
  (no uncertainty, no glitch model), does not check the hold side at
  the SE pins, and runs its bad cases at SS only;
- the Liberty models take one clock transition, are within 2 to 4 ps of
  the block away from the BUFx4 driver, are compared at interior points
  and not at the tables' edges, and have been read by OpenSTA and Yosys
  only. The LEF abstract has not been read by a chip-level router. The
  three SPEF files hold the same values, as the kit has one set of
  extraction rules;
- the STIL description holds a chain test only, and no tool outside the
  project has read it;
- the results file of `make bist-faults` is named with the newest commit
  that touched the flow, not with the commit that built the database;
- the cell count is about 44% over the estimate: 65,262 after synthesis
  and 71,875 final in release 1.1 against about 50,000;
- a lost `cmp_valid` strobe is not detected by the block (review row M1);
- the throughput figure sits exactly on its ceiling of 2,000;
- the early IR analysis errs high (3.67% and 3.82% against sign-off's
  1.86% and 1.94%);
- the DRC deck of the sign-off command ran on 69 of the die's 345
  windows, not on the whole die;
- repeated code (`duplicates`): the macro-clearing loops of the
  global-route repair and the tree stage, the library reads of the corner sessions
  in flow/timing_model.tcl, scripts/sdf_write.tcl, scripts/macro_timing.tcl
  and scripts/scan_enable.tcl, the axis choice of the gate clones and
  the branch split of the tree stage, the BIST result copies of the APB
  unit and the TAP, the six error counters of the APB
  unit (the same shape, one register each), the result procedures of the project's
  Tcl checks, the run-time TT views rule in flow/timing_model.mk and
  scripts/macro_timing.mk, the clock-root walk of scripts/shift_hops.tcl
  and scripts/chain_balance.tcl, the input declarations of the
  gate-level benches, and the mode timing and router-marker count of
  flow/leaf_check.tcl against flow/balance.tcl and flow/route.tcl (left
  so that the stages that run 48 kept from run 47 keep their inputs).

Every bad case in tests/cases fails its check for the item it names.
`make views-cases` and `make checks-cases` ran in full on the builds of
runs 27 and 28 (the staged runs with the 1.0.1 constraints and
scripts), and each of their 32 bad cases failed for its item both
times. The two floorplan cases run in every CI run (last in the fresh
clone of 748e53b), and the three SDF cases (`make sdf-cases`) failed
for their items on run 28's database. On release run 38's build `make
-k views-cases checks-cases` ran in full and each of the 32 bad cases
failed for its item (20 minutes); `make sdf-bist sdf-loc sdf-cases` was
not run on it. On release 1.1's build (run 43, checkout of df9b631)
`make -k views-cases checks-cases` ran in full and each of the 33 bad
cases failed for its item, among them the SDC case added in 1.1
(e5f1e79), and so did the four cases of `make clock-gates-cases
rtl-equiv-cases breakdown-cases` at df9b631 (4 minutes). The second
equivalence case, control mutant 109 (2ef17c0), is on main only; it
was refused when it was added. The leaf balance stage's case (`make
balance-cases`) fails for its item on run 46's build. On run 49's
build every case of `make leaf-cases` (2), `make checks-cases` (20),
`make sdf-cases` (4, with the slow-register case of the unit-delay
reference) and `make views-cases` (13) fails for its item; the views
case of a renamed SDC pin first passed there, since the flop it renamed
is no longer in the func SDC, and was mended (runs/10-mends.rst,
section 7).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/didgeridoo_ru.toml --only
lock,design,bench,coverage,mutants` beside the flow through placement,
then `signoff run --early` on the placed database and the floorplan and
scan check, which must also refuse the bad cases in tests/cases. In a
fresh clone of commit 295cfc2 with an empty build folder it took 926 s
(15 min 26 s) on this machine, beside a closing-repair routing run; the
same target with the function checks ahead of the flow took 1,239 s.

`make signoff` builds everything from a clean checkout to GDS (2 hours
41 minutes in run 38 at 8 threads, with the sign-off run and the own
checks; detailed routing at 8 threads needs about 34 GB of memory),
runs the early IR analysis
(`make early-ir`), the whole `signoff run` into build/signoff/full, the
own checks (`make checks`), the shift hop report (`make shift-hops`) and
the corner-scaled SRAM timing (`make macro-timing`).
`make views` then writes and reads back the hand-off views into
build/views: GDS, LEF abstract, Liberty timing models, netlists, SPEF
and SDC (doc/integration.rst, section 9). `make checks-cases` and `make
views-cases` run every bad case in tests/cases, each of which must fail
its check for the item it names.

| Target | What it runs |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `balance`, `leaf`, `final` | the stages of the flow, each rebuilt when the content of its inputs changes; `balance` gives clock cells of late core registers a faster threshold voltage on the routed database and times every mode; `leaf` moves a clock buffer whose register pins read over 60 ps of slew at SS to its registers' centre, and an input port buffer more than 10 um from its pin to the pin, routes their nets again and times every mode |
| `make early`, `make check-floorplan` | `signoff run --early` and the floorplan check on the placed database |
| `make early-ir` | static IR at the floorplan with sign-off's power model |
| `make checks` | scan flush, chain balance, four-state reset, SLVT share, core shape, clock trees, BIST, shift exception, per-macro BIST faults, STIL-driven shift, launch-on-capture and scan enable on the final netlist |
| `make test-access` | chain-order file and STIL description, its `tck` against the shift constraints, and the scan shift driven from that STIL |
| `make loc` | launch-on-capture on the final netlist against the scan-inserted netlist |
| `make bist-faults` | BIST with a stuck bit planted in each macro in turn, and the results file |
| `make timing-model` | Liberty models at SS, TT and FF, timed at the top against the flat block |
| `make shift-hops` | shift hold and setup at every branch change of every chain, and at `tap_tdo` |
| `make scan-enable` | `scan_en` free at SS and FF against its capture and shift windows |
| `make macro-timing` | SRAM paths with the macro views scaled to the corners by the kit's cell ratios |
| `make breakdown` | cells, area and power of the final database by cell class and by unit, with sign-off's power output; `make breakdown-cases` must fail on its bad case |
| `make sdf-bist`, `make sdf-loc` | BIST on all 12 macros with SDF delays at SS and FF, and launch-on-capture with SDF delays at SS and FF against a unit-delay run of the same netlist (about 70 minutes with `make views sdf-cases` at -j3 on run 49's build) |
| `make model` | the Murphi message and pipeline models |
| `make clock-gates`, `make rtl-equiv` | clock gates of the synthesized netlist (gates, flops per gate, no hold multiplexer in a gated group), and sequential equivalence of each changed RTL module with release 1.0.1 |
| `make feed-points` | the feed points of the sign-off configuration from the grid's M9 straps and bump sites |
| `make picture` | the README picture |

The flow reads run-time copies of the kit's sequential views, written
into build/lib by flow/clock_gate_views.sh. `build/` holds every result
and may be a link to a cache folder.

The project needs these tools, installed on the machine: the `signoff`
command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts at `$FLOW_HOME` with OpenROAD, OpenSTA and Yosys,
the ASAP7 kit at `$PDK_ROOT/asap7`, Verilator 5, Icarus Verilog,
KLayout with its Python module, Python 3, rumur (Debian package, for
`make model`) and ImageMagick's `convert` (for `make picture`).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog of every unit, one module per file |
| model/ | reference model used by the testbench as its scoreboard |
| tb/ | testbench and the behavioral models of the three SRAM macros |
| formal/ | Murphi message and pipeline models |
| constraints/ | one SDC per mode, the flow SDC and their shared parts |
| flow/ | synthesis settings and the Tcl stages of the flow |
| scripts/ | the project's own checks and the layout picture |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, review, protocol models |
| runs/ | table of runs, their records and report excerpts |
| tests/cases/ | bad inputs on which the own checks must fail |
