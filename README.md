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

The picture is the final database of run 13 (commit 9b7c5a6, `make final`,
then `make picture PICTURE_FROM=build/final/layout.png`): the macro
outlines and the routed clock nets. Data macros lie along the north edge,
check macros below them, staging macros in the south band, and the APB,
TAP and scan pins on the west edge.

**Status: not signed off.** The block is routed to GDS, and the whole
sign-off run in all four modes at SS, TT and FF (run 14) ends
SIGNOFF FAIL on three checks, and with those misses listed in
`signoff/pending` the same run (run 15) ends **SIGNOFF OPEN**.
The RTL is frozen (block specification, section 12.5).

## Targets and results

Each target of the Didgeridoo-RU requirements is given against its measured
result, with the run that made it. The layout figures come from runs 13
and 14, made from the files of commit 9b7c5a6, and the verdict from run
15 at commit d543701, which adds only the pending list; runs/README.rst
lists every run and its commit. Slack, power and IR figures rest on the kit's typical-only SRAM
views, and IR on the assumed SRAM power, so they are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, every mode at SS and FF | 850 MHz (1.176 ns) | worst setup +13.1 ps (func, capture and mbist at SS), +332 ps in shift; worst hold +0.4 ps (capture, FF) outside shift, -59.7 ps in shift at SS on 3 chain heads (open) | run 14, 9b7c5a6 |
| Setup and hold uncertainty | 35 ps, 8 ps | in every mode SDC; sdc check passes | run 14 |
| Port budgets | 590/650 ps in, 530/470 ps out, APB 4 ns, TAP and scan 8 ns | in every mode SDC; sdc and constrained pass; port registers within 12 ps of the mean at SS | run 14 |
| Core rectangle and utilization | about 1.6:1 at 56% | 225.5 x 140.4 um, 1.606:1; 56.2% at floorplan, 58.3% final | `make checks`, run 13 |
| Static IR drop per rail | at most 3% | VDD 5.48%, VSS 4.84% (estimate; open) | run 14 |
| Power | (no target) | 94.7 mW at TT on the workload run, 68.6 mW of it macro power (estimate) | run 14 |
| SLVT share | at most 28% of cells | 0.5% (397 of 80,008 cells) | `make checks`, run 13 |
| Chain lengths | within one flop | 16 chains of 634 and 635 flops; flush and pattern seen through every chain of the final netlist | `make checks`, run 13 |
| Shift at 50 MHz | closed | setup +332 ps at SS; hold open on 3 endpoints (see above) | run 14 |
| Clock trees, insertion and skew at SS | plan: core at most 400 ps and 60 ps, SRAM clocks 30 to 70 ps early | core 507 to 624 ps (mean 545), skew 117 ps; APB (pclk) 133 to 148 ps, skew 15 ps; TAP (tck) 164 to 196 ps, skew 32 ps; SRAM clocks -19 to +23 ps of the core mean | `make final`, run 13 |
| Clock-pin slew | at most 60 ps at TT | 62.0 ps on 3 pins (open) | run 14 |
| BIST on every macro | passes on the final routed netlist | 12 of 12 pass, and each planted fault is flagged (runs/bist_results.txt) | `make checks`, run 13 |
| DRC, LVS, routing | clean | DRC: 0 judged markers in the 69 of 345 windows that the deck ran on (49,320 markers in 17 rules that stock blocks also break are not judged; the SRAMs are black boxes); LVS clean; 0 router markers, no open or short | run 14 |
| Line updates | at least 2,000 per kcycle | 2001 | run 14 |
| Cells | about 50,000 (sign-off ceiling 100,000) | 74,854 after synthesis, 80,008 final | run 14 |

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
- constraints for func, shift, capture and mbist;
- the back end to GDS: synthesis, floorplan, scan swap and stitching,
  power grid, placement, clock trees, global and detailed routing, a
  scripted closing repair on the routed database (flow/eco.tcl) and the
  final views;
- in the whole sign-off run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, drc, lvs, corners, parasitics, electrical, sdc, constrained, exceptions and goals (run 14), and record (run 15);
- the own checks on the final netlist: scan flush and pattern through all
  16 chains, chain balance (634 and 635 flops), four-state reset, SLVT
  share, core shape, and BIST passing on all 12 macros of the routed
  netlist (results in runs/bist_results.txt).

Open:

- slack: 3 hold misses in shift at SS (worst -59.7 ps, 12 endpoints at FF),
  at chain heads behind clock gates; the closing repair's own timing
  holds each gate's SE at 1 and then sees no clock edge at those
  registers, so it cannot find them;
- clocks: 3 clock pins at 62.0 ps of slew at TT against 60 ps, on two
  long gated leaves of the reload buffer;
- ir: 5.48% (VDD) and 4.84% (VSS) against 3%. The sign-off command adds
  the limits' SRAM power (the requirements' assumed 30 mW) to each
  macro's own Liberty power (38.5 mW), so the analysis carries 68.6 mW of
  macro power where the requirements assume 30 mW; the limit as read
  does not state the requirement, and the drop over the south-east
  quarter is 3 to 4% even away from the macros;
- the own clock-tree check fails against the plan of the block
  specification, section 10: core insertion 544 to 666 ps (plan at most
  400 ps), core skew 121 ps (plan 60 ps), and the SRAM clocks -3 ps
  ahead of the registers' mean instead of 30 to 70 ps; hold at the SRAM
  inputs is met by hold cells instead;
- the hand-off views LEF abstract, Liberty timing model and test-access
  description are not built (integration notes, section 9);
- the cell count is 50 to 60% over the estimate: 74,854 after synthesis and
  80,008 after the closing repair against about 50,000 (runs/, "Run 01
  and 02, sizing");
- a lost `cmp_valid` strobe is not detected by the block (review row M1);
- the throughput figure sits exactly on its ceiling of 2,000;
- the shift exception on scan-flop D pins rests on the cells' Liberty
  function and the own scan shift check, not on a formal proof;
- the closing repair sizes its hold cells from fixed per-cell delays
  (50 ps at SS, 28 ps at FF) and checks them only by timing afterwards;
- the bad case of the clock-tree check fails for core skew, which the
  final design now fails too, so on the final views it no longer shows
  that the check tells a good tree from a bad one;
- the DRC deck of the sign-off command ran on 69 of the die's 345
  windows in run 14, not on the whole die.

Every bad case in tests/cases fails its check for the item it names on
the final views of run 13 (`make checks-cases`).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/didgeridoo_ru.toml --only
lock,design,bench,coverage,mutants`, the flow through placement,
`signoff run --early` on the placed database and the floorplan and scan
check, which must also refuse the bad cases in tests/cases. It took 24
minutes in a fresh clone on this machine.

`make signoff` builds everything from a clean checkout to GDS (about 2 h
30 min at 8 threads, 12 for detailed routing), runs the whole
`signoff run` into build/signoff/full and then the own checks
(`make checks`, with `make checks-cases` for their bad cases). The
stages are `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`
and `final`; `make early`, `make check-floorplan`, `make model` (the
Murphi models, outside CI) and `make picture` complete the set. Every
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
