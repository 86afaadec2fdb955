.. ==============================================================
.. 05-signoff.rst  Runs 09 to 15, back end, sign-off and closing repair
.. ==============================================================

=========================================================
Run 09 to 15, back end, whole sign-off and closing repair
=========================================================

Run 09: back end from synthesis to GDS
======================================

The whole flow ran again from the files of commit a7bab7c, at 8 threads
and 12 for detailed routing. Synthesis gave
74,854 cells again, and placement +69 ps of setup slack with ideal
clocks, as in run 03. Global-route repair now keeps 20% of slew in
hand; it inserted 118 buffers on 59 nets, and no slew violation was
left after detailed routing (run 08 had about 50). Global routing had
no overflow. Detailed routing took 67 minutes and ended with no marker::

    [INFO DRT-0199]   Number of violations = 33794.     (first pass)
    [INFO DRT-0199]   Number of violations = 0.         (sixth pass)

The final stage, timed with the flow SDC and OpenROAD's extraction read
at each corner, reported::

    setup worst slack      slow       13.4 ps
    hold worst slack       fast        3.4 ps
    tree clk               slow  10067 sinks  latency  507.6 ..  623.8, mean  545.2, skew 116.2 ps
    tree pclk              slow    112 sinks  latency  113.9 ..  126.3, mean  116.0, skew  12.4 ps
    tree tck               slow     74 sinks  latency  163.7 ..  195.8, mean  169.2, skew  32.1 ps
    SRAM clocks            slow     16 pins   ahead of the mean -18.9 ..  23.5 ps
    port registers         slow    554 regs   worst  +22.2 ps from the mean, 0 beyond 30 ps
    cells                      79765
    utilization                 58.2 %
    SLVT share                   0.5 % of cells, 0.3 % of area

The first closing-repair run extracted the database in the session that
then routed. Extraction drops the router's patches, and the rerouting
of 30 nets counted 1,385,212 markers at 30% of its first pass, so it was
stopped; the extraction now runs in a session of its own.

Run 10: whole sign-off on run 09
================================

``signoff run signoff/didgeridoo_ru.toml --record`` on the views of run
09 took 27 minutes and ended ``SIGNOFF FAIL``: 24 checks passed, among
them gatesim (22 runs on the synthesized and the final netlist), lvs,
drc, routing, power, equiv, rtl, crossings, exceptions and constrained.
Four failed:

- slack: setup -7.08 ns in func, capture and mbist, from scan_in to the
  first flop of each chain and from each chain tail to scan_out; setup
  -7.13 ns in shift from rst_n to the gated core outputs; 197 hold misses
  in shift at SS (worst -459 ps, from the TAP into the core tree, which
  runs on tck about 550 ps later than the TAP's flops); 35 output hold
  misses in shift on the APB outputs (worst -111 ps); 2 to 33 hold misses
  in capture (worst -51 ps at SS, scan_in[0] and the APB inputs).
- electrical: 25 ports meet logic with no buffer: the 16 scan inputs
  and 9 scan outputs whose chain tail also feeds logic.
- clocks: 3 clock pins over the 60 ps slew limit at TT (62.0 ps, on
  gated leaves of the reload buffer).
- ir: 5.48% on VDD and 4.84% on VSS against 3%, at the staging macros.

The slack misses in func, capture and mbist and the setup miss in shift
came from the mode constraints, not from the layout: scan_in and
scan_out kept the 8 ns tck budget under the 1176 ps bound between tck
and clk, and rst_n kept the core period in shift, where the core runs on
tck. 150 of the 197 hold misses in shift were at the D pins of scan
flops, which SE = 1 keeps from sampling. The constraints were mended
(``scan_idle.sdc`` and ``shift.sdc``); timed by the project's own
sessions on the same database, func and mbist then had no miss, and the
rest (53 in shift, 33 in capture) went to the closing repair.

The power of the workload run is 94.7 mW at TT, of which 68.6 mW is
macro power: each macro's Liberty power (38.5 mW over the 12 macros)
with the requirements' assumed SRAM power (30 mW) added on top by the
limits' ``macro_mw``. The drop map rises from about 2.5% near the bump
feed points to 3 to 4% over most of the south-east quarter, and to
5.5% at the single point where each staging macro's current enters the
grid. The IR figures are estimates, since they rest on the typical-only
SRAM views and on assumed SRAM power.

Run 11: closing repair
======================

The closing-repair stage (commit 323dbdd) extracted the routed database
of run 09 and timed the four mode SDCs at SS and FF, each in a session
of its own. It found 141 endpoints that missed hold (33 in capture and
53 in shift at each corner) and 26 ports that met logic bare, and it:

- buffered the 26 ports (the 25 that sign-off named and pclk, which
  meets the APB clock multiplexer);
- put 2 to 11 HB4xp67 cells ahead of each hold miss, enough for its
  deficit at both corners with 10 ps (SS) and 6 ps (FF) in hand;
- upsized 5 clock leaf buffers whose sinks saw over 60 ps of slew at SS.

247 cells were new or resized and 351 nets were routed again, with no
marker after the sixth pass. The repair's own timing then showed no miss
in any mode at either corner.

Run 12: whole sign-off on run 11
================================

``SIGNOFF FAIL`` in 18 minutes: electrical now passed, and 4 checks
failed:

- slack: 3 hold misses in shift, worst -52 ps at SS from scan_in[2] to
  the first flop of an APB chain. The repair's sessions had read the SDC
  before the SPEF, so their port budgets sat at a mean clock arrival
  without parasitics, and did not show these.
- clocks: the worst clock-pin slew at TT rose from 62.0 to 72.8 ps (4
  pins over 60): the larger leaf buffers made it worse.
- constrained: the shift exception also cut hold from 272 clocked ports
  to scan-flop D pins, and a clocked port must keep its hold check.
- ir: unchanged, 5.48% (VDD) and 4.84% (VSS).

All three of the first were mended in the files (commit 9b7c5a6): the
exception starts at registers only, the timing sessions read the SPEF
first, and the leaf upsizing was taken out of the repair.

Run 13: closing repair again
============================

The same stage (commit 9b7c5a6) on the routed database of run 09, now
with the shift exception starting at registers, the parasitics read
ahead of each mode SDC, and no clock-leaf upsizing. It found 143 hold
misses (2 and 33 in capture, 53 and 55 in shift, at SS and FF) and the
26 bare ports, made 244 cells new or resized, and routed 349 nets again
with no marker after the sixth pass. Its own timing then showed no miss
in any mode at either corner. The final stage reported, in the flow's
view::

    setup worst slack      slow       11.7 ps
    hold worst slack       fast        3.4 ps
    tree clk               slow  10067 sinks  latency  507.5 ..  624.2, mean  545.4, skew 116.7 ps
    tree pclk              slow    112 sinks  latency  133.4 ..  147.9, mean  135.5, skew  14.5 ps
    tree tck               slow     74 sinks  latency  164.1 ..  196.1, mean  169.5, skew  32.1 ps
    SRAM clocks            slow     16 pins   ahead of the mean -18.9 ..  23.4 ps
    cells                      80008
    utilization                 58.3 %

The own checks on these views (``make checks``) pass but the clock-tree
check, which finds the core tree outside the plan (insertion 544 to 666
ps against 400, skew 122 ps against 60, SRAM lead -3 ps against 30 to
70). BIST passes on all 12 macros of the routed netlist
(bist_results.txt in this folder).

Run 14: whole sign-off on run 13
================================

``signoff run signoff/didgeridoo_ru.toml --record`` took 23 minutes and
ended ``SIGNOFF FAIL``: 25 checks passed and three failed. From its
report::

    FAIL  slack        81 of 84 items passed
            fail hold/shift/SS: -0.059682 ns (at least 0), scan_in[2] to u_apb.core_rdata[20]$_SDFFCE_PN0P_/SI; 3 of 12087 endpoints miss
            fail hold/shift/TT: -0.040486 ns (at least 0), scan_in[2] to u_apb.core_rdata[20]$_SDFFCE_PN0P_/SI; 3 of 12087 endpoints miss
            fail hold/shift/FF: -0.029509 ns (at least 0), scan_in[2] to u_apb.core_rdata[20]$_SDFFCE_PN0P_/SI; 12 of 12087 endpoints miss
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.4764 % (at most 3), 38.3 mV at u_stage.u_sram_stage_3.u_macro (189.912, 30.096)
            fail drop/VSS: 4.8376 % (at most 3), 33.9 mV at u_stage.u_sram_stage_0.u_macro (39.912, 30.096)
    FAIL  clocks       31 of 35 items passed
            fail slew/func/TT: 62.027 ps (at most 60), u_reload.g_place[0].data[216]$_DFFE_PP_/CLK; 3 of 10253 pins over
            (the same in shift, capture and mbist)

Worst setup slack is +13.1 ps at SS in func, capture and mbist and +332
ps in shift; worst hold outside shift is +0.4 ps (capture at FF). The
shift misses lie at chain heads behind clock gates. In the repair's own
sessions a gate whose SE is held at 1 passes no clock edge in OpenSTA,
so those registers are untimed there and the repair did not see them;
the sign-off command times them. The power is 94.7 mW, as in run 10.
The DRC deck ran on 69 of the die's 345 windows and judged no marker.

Run 15: whole sign-off with the pending list
============================================

The three misses of run 14 went to signoff/pending, each with its
figure, and the whole run was repeated on the same views without
``--record``, so that its figures are compared with runs/signoff.csv.
It ended::

    SIGNOFF OPEN didgeridoo_ru (not signed off): 26 passed; open: ir, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

with every figure within 2% of runs/signoff.csv (record, 16 of 16).
