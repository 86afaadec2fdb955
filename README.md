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

The picture is the final database of run 20 (commit 4fc3473, `make final`,
then `make picture PICTURE_FROM=build/final/layout.png`): the macro
outlines and the routed clock nets, with the core clock entering at the
`clk` pin on the south edge. Data macros lie along the north edge, check
macros below them, staging macros in the south band, and the APB, TAP
and scan pins on the west edge.

**Status: the sign-off command ends SIGNOFF PASS (run 22); the design
is not yet signed off**, since the project's own clock-tree check fails
(see below). The block is routed to GDS. The whole sign-off run in all
four modes at SS, TT and FF (run 21, on the views of run 20) passed
every item of every check. With the rows that no longer failed taken out
of the pending list, the same run on the same views (run 22) ends
**SIGNOFF PASS**: 29 checks passed, record included, and five are not
applicable. The views came from stage-by-stage runs in the working
build, each stage rebuilt from committed files; one `make signoff` from
a clean checkout has not yet been run on this commit. The RTL is frozen
(block specification, section 12.5).

## Targets and results

Each target of the Didgeridoo-RU requirements is given against its
measured result, with the run that made it. The layout figures come from
run 20 and the sign-off figures from run 21, both made from the files of
commit 4fc3473, and the verdict from run 22, which adds only the empty
pending list; runs/README.rst lists every run and its commit. Slack,
power and IR figures rest on the kit's typical-only SRAM views, and IR on
the limits' added SRAM power, so they are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, every mode at SS and FF | 850 MHz (1.176 ns) | worst setup +2.9 ps (func, capture and mbist at SS), +503.8 ps in shift; worst hold +2.4 ps outside shift (FF), +1.6 ps in shift (FF) | run 21 |
| Setup and hold uncertainty | 35 ps, 8 ps | in every mode SDC; sdc check passes | run 21 |
| Port budgets | 590/650 ps in, 530/470 ps out, APB 4 ns, TAP and scan 8 ns | in every mode SDC; sdc and constrained pass; port skew check passes | run 21 |
| Core rectangle and utilization | about 1.6:1 at 56% | 225.5 x 140.4 um, 1.606:1; 56.2% at floorplan, 57.5% final | `make checks`, run 20 |
| Die area (outline at RTL freeze) | at most 33,300 um2 | 33,260 um2 | run 21 |
| Static IR drop per rail | at most 3% | VDD 1.86%, VSS 1.94% at 67.8 mW (estimate) | run 21 |
| SLVT share | at most 28% of cells | 0.1% (54 of 77,767 cells) | `make checks`, run 20 |
| Chain lengths | within one flop | 16 chains of 634 and 635 flops; flush and pattern seen through every chain of the final netlist | `make checks`, run 20 |
| Shift at 50 MHz | closed | setup +503.8 ps at SS; hold +20.8 ps at SS and +1.6 ps at FF; every branch change of every chain at least +23.9 ps at SS and +2.4 ps at FF (`make shift-hops`) | run 21, run 20 |
| Clock trees at SS (block specification, section 10) | core insertion at most 560 ps, skew at most 60 ps, SRAM clocks 30 to 70 ps early | core 425 to 575 ps, skew 150 ps, SRAM clocks 2 ps early on average (all open); APB 145 to 150 ps, TAP 146 to 176 ps | `make checks`, run 20 |
| Clock-pin slew | at most 60 ps at TT | 48.5 ps worst | run 21 |
| BIST on every macro | passes on the final routed netlist | 12 of 12 pass, and each planted fault is flagged (runs/bist_results.txt) | `make checks`, run 20 |
| DRC, LVS, routing | clean | DRC: 0 judged markers in the 69 of 345 windows that the deck ran on (markers in 16 rules that stock blocks also break are not judged; the SRAMs are black boxes); LVS clean; 0 router markers, no open or short | run 21 |
| Line updates | at least 2,000 per kcycle | 2001 | run 21 |
| Cells | about 50,000 (sign-off ceiling 100,000) | 74,842 after synthesis, 77,767 final | run 21, run 20 |

The function group of the sign-off command passes: eleven bench runs,
98.3% of lines and 95.3% of branches covered, 30 of 30 mutants (20 of 20
in control logic) caught, and the bench passing on the synthesized and the
final netlist from three random starts and from all ones (gatesim). The
Murphi message model (1.0 million states) and pipeline model (130
thousand states) find no error.

## What is closed and what is open

Closed, at the commits named in runs/README.rst:

- specification, interface, integration notes and review table (doc/);
- RTL of every unit at full size, with `NUM_BANKS` = 4, frozen at db4082a;
- the testbench and reference model, passing under the sign-off command
  with coverage and mutants, on the RTL and on both netlists;
- the two Murphi models (`make model`);
- constraints for func, shift, capture and mbist, with the BIST
  multiplexers held by case analysis in func and mbist;
- the back end to GDS: synthesis, floorplan, scan swap and stitching,
  power grid, placement, clock trees, global and detailed routing, a
  scripted closing repair on the routed database (flow/eco.tcl) and the
  final views;
- the flow's own timing agrees with sign-off's within 0.7 ps in every
  mode at SS and FF (runs/, "Runs 16 to 22"), since the flow now reads
  sequential views whose clock gates keep their rising arc under case
  analysis, as sign-off does;
- static IR drop at most 3% on both rails, with the power model of the
  block specification, section 9.3, and an early analysis at the
  floorplan with the same views and feed points (`make early-ir`);
- setup and hold in every mode at SS, TT and FF, shift included, and
  clock-pin slew at TT;
- the whole sign-off run: every item of lock, design, bench, coverage,
  mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
  macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack,
  clocks, electrical, sdc, constrained, exceptions and goals (run 21), and
  record (run 22);
- the own checks on the final netlist: scan flush and pattern through all
  16 chains, chain balance (634 and 635 flops), four-state reset, SLVT
  share, core shape, BIST on all 12 macros, and the proof of the shift
  hold exception (every SE pin of the 10,145 scan flops is 1 under the
  shift constraints, and the SDFH function ignores D when SE is 1).

Open:

- the own clock-tree check fails against the plan of the block
  specification, section 10: core insertion 425 to 575 ps (bound 560 ps,
  itself re-derived from the built tree's stages in place of the first
  plan's 400 ps), core skew 150 ps (bound 60 ps) and the SRAM clocks 2 ps
  ahead of the registers' mean (plan 30 to 70 ps). The SRAM pins hang on
  taps chosen in the tree stage's estimate, and the wire to each macro's
  west edge adds up to 60 ps. Hold at the SRAM inputs is met by hold
  cells instead (142 of 1,740 macro input pins have them). Which branches
  make the spread of run 20 has not been read;
- the hand-off views LEF abstract, Liberty timing model and test-access
  description are not built (integration notes, section 9);
- the cell count is about 55% over the estimate: 74,842 after synthesis
  and 77,767 final against about 50,000 (runs/, "Run 01 and 02, sizing");
- a lost `cmp_valid` strobe is not detected by the block (review row M1);
- the throughput figure sits exactly on its ceiling of 2,000;
- sixteen chain heads get hold cells from fixed per-cell delays, since
  the closing repair's own constraints bound the scan ports by a maximum
  delay alone and give it no hold path to time them; the shift hop report
  reads them at +75.9 ps (SS) and +37.8 ps (FF);
- the early IR analysis errs high (3.67% and 3.82% against sign-off's
  1.86% and 1.94%), since it puts a mean toggle rate on every register;
- the bad case of the clock-tree check on the core leaf fails for core
  skew, which the final design also fails; a second case on an APB leaf,
  which the clean tree passes, fails for APB skew;
- the DRC deck of the sign-off command ran on 69 of the die's 345
  windows, not on the whole die;
- scripts/shift_hops.tcl repeats the clock-root walk of
  scripts/chain_balance.tcl and the session set-up of flow/mode_sta.tcl.

Every bad case in tests/cases fails its check for the item it names
(`make checks-cases`, last run in full on the final views of run 13). Of
the two cases added since, the shift-exception case was run on the final
views of run 13 and the APB-leaf case on the routed database of run 18.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/didgeridoo_ru.toml --only
lock,design,bench,coverage,mutants`, the flow through placement,
`signoff run --early` on the placed database and the floorplan and scan
check, which must also refuse the bad cases in tests/cases. It took 24
minutes in a fresh clone on this machine.

`make signoff` builds everything from a clean checkout to GDS (about 3 h
at 8 threads, 12 for detailed routing, which with the closing repair's
second routing takes most of it), runs the early IR analysis
(`make early-ir`), the whole `signoff run` into build/signoff/full, the
own checks (`make checks`, with `make checks-cases` for their bad cases)
and the shift hop report (`make shift-hops`). The stages are `make
synth`, `floorplan`, `place`, `cts`, `route`, `eco` and `final`;
`make early`, `make check-floorplan`, `make model` (the Murphi models,
outside CI) and `make picture` complete the set. The flow reads run-time
copies of the kit's sequential views, written into build/lib by
flow/clock_gate_views.sh. Every
stage is rebuilt from committed files when the content of its inputs
changes. `build/` holds every result and may be a link to a cache
folder.

The project needs these tools, installed on the machine: the `signoff`
command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts at `$FLOW_HOME` with OpenROAD and Yosys, the ASAP7 kit
at `$PDK_ROOT/asap7`, Verilator 5, Icarus Verilog, KLayout, rumur (Debian
package, for `make model`) and ImageMagick's `convert` (for `make picture`).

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
