.. ==============================================================
.. spec.rst  Didgeridoo-RU block specification
.. ==============================================================

==================================
Didgeridoo-RU block specification
==================================

Didgeridoo-RU is the checkpoint-and-retry recovery unit of one core of
an out-of-order mainframe processor. It keeps an ECC-protected copy of
the architected and millicode registers of both threads, and on a
detected error reloads the register files from it and requests
refetch. The block is one flat ASAP7 design with 12 SRAM macros, full
scan, memory BIST and an IEEE 1149.1 TAP. Its targets are those of the
Didgeridoo-RU requirements. Ports, registers and the rules seen at them
are given in the Didgeridoo-RU interface document.

1. Function
===========

In normal operation the completion stage of the core sends a window of
up to three 64-bit results with ``cmp_valid``, against credits for 64
staging entries. Each window waits in staging for the six cycles of the
error detection of the core and is then released. The gather stage
moves the results of released windows into the bank queues, merging
results bound for one line. A bank lane reads the line, corrects it,
merges the new words, encodes it again and writes it back. A line
update holds the single port of its bank for two cycles, so four banks
sustain two line updates a cycle. A workload of windows with three
results for three different lines therefore runs at two windows in
three cycles.

When ``err_valid`` is asserted for a thread, the windows of that thread
still in staging are dropped and the released ones drain into the
checkpoint. The recovery sequencer then scrubs the 128 lines of the
thread and streams them, corrected, to the register files in ascending
line order, followed by a refetch request. The other thread keeps
checkpointing throughout. APB, on a separate clock, carries configuration,
error counters and logs and error injection. The TAP carries BIST and
scan control.

The main figures of the block are given in the table below.

===========================  ==========================================
Item                         Value
===========================  ==========================================
Core clock                   850 MHz (1.176 ns) at SS, 0.63 V, 100 C
APB clock                    100 MHz, asynchronous to ``clk``
Test clock                   50 MHz, asynchronous to ``clk``
Checkpoint                   2 threads x 128 lines x 256 bits
Banks (``NUM_BANKS``)        4
Staging                      64 windows
Line updates                 2 a cycle
Cells                        65,274 after synthesis (section 13)
Macros                       12
Core                         219.7 x 138.2 um at 56% utilization
===========================  ==========================================

2. Units and memories
=====================

2.1 Units
---------

The block is built from the units in the table below, one module per
file. Their planned and synthesized sizes are kept in section 13.

====================  ===================  ===========================================================
Unit                  Module               Function
====================  ===================  ===========================================================
Completion input      ``ru_cmp_in``        Input register, parity and sequence check, credit return
Staging               ``ru_stage``         64 windows in four two-port macros, release and drop marks
Gather                ``ru_gather``        Staging read, slot routing to the banks, stall
Bank lane (each)      ``ru_bank``          Merging queue, scrub slot, read, correct, encode, forward
ECC                   ``ru_secded_enc``    Encoder of one half line, two in each lane
ECC                   ``ru_secded_dec``    Decoder of one half line, two in each lane
Recovery              ``ru_recovery``      Drop, drain, scrub, refetch, line initialization
Reload port           ``ru_reload``        Four-place reload FIFO, ``rld_*`` output registers
APB                   ``ru_apb``           Registers, counters, log, injection, core handshake
TAP                   ``ru_tap``           IEEE 1149.1 controller and its data registers
Memory BIST           ``ru_mbist``         March C- on the 12 macros at core speed
Pulse controller      ``ru_occ``           Capture pulses in test
Clock and reset       ``ru_clkmux``,       Wrappers of the clock switch, clock gate, synchronizer
wrappers              ``ru_clkgate``,      and reset synchronizer
                      ``ru_sync``,
                      ``ru_rst_sync``
====================  ===================  ===========================================================

2.2 Memories
------------

Each macro sits behind a wrapper that also holds its BIST multiplexer.
The macros are listed in the table below, with their BIST numbers.

===========  ===================  =====  =============  ===================  ======
Use          Kit macro            Count  Size (um)      Wrapper              BIST
===========  ===================  =====  =============  ===================  ======
Staging      fakeregfile_64x64    4      8.36 x 28.0    ``ru_sram_stage``    0-3
Line data    fakeram7_64x256      4      33.25 x 46.8   ``ru_sram_data``     4-7
Check bits   fakeram7_64x21       4      5.51 x 11.2    ``ru_sram_check``    8-11
===========  ===================  =====  =============  ===================  ======

The kit gives only typical views of these macros (0.7 V, 25 C), so
their timing carries a 10% derate and the figures that rest on them
are estimates. A read takes 218 ps from ``clk``, and each input has
50 ps of setup and 50 ps of hold. The kit's simulation models of
fakeram7_64x256 (an empty stub) and fakeregfile_64x64 (wrong ports)
cannot be used, and the project keeps behavioral models of all three.

3. Checkpoint update
====================

3.1 Line map
------------

A register number is 9 bits within its thread, and four registers make
a line. The fields that place a register are given in the table below.

=====  =================================  ==================================
Field  Value                              Use
=====  =================================  ==================================
Line   L[7:0] = {thread, register[8:2]}   One of 256 lines, 128 a thread
Word   register[1:0]                      64-bit word within the line
Half   register[1]                        SEC-DED word, low (words 0 and 1)
                                          or high (words 2 and 3)
Bank   L mod ``NUM_BANKS``                Bank lane and macro pair
Row    L div ``NUM_BANKS``                Macro address
=====  =================================  ==================================

At four banks the bank is L[1:0] and the row L[7:2], so any 16
consecutive registers of a thread spread over all four banks. Each data
macro row holds one line as {word 3, word 2, word 1, word 0}.

3.2 Window timeline
-------------------

A window goes through the steps in the table below, for a window of
thread t accepted in cycle T.

==========  ===========================================================
Cycle       Step
==========  ===========================================================
T           ``cmp_valid`` high, window captured by the input register
T+1         Parity and sequence checked, window written to its staging
            entry, with a drop mark if a check failed or t is in
            recovery or in the link-error state
T+2         ``cmp_error`` pulses for a failed check
T+7         Release pointer passes the entry, which is committed
            unless marked dropped
T+7 on      Gather reads the entry in window order, moves its slots
            into the bank queues and frees it, and a credit returns
==========  ===========================================================

A window takes staging entry (window count mod 64), 256 bits across
the four staging macros, of which it uses 227 (three slots of valid,
register and data, and the header). The release, drop and thread marks
of the entries are flops.

3.3 Staging, release and drop
-----------------------------

The release mark is set in T+7 by a pointer that follows ``cmp_valid``
delayed by seven cycles. A released window is committed whether or not
it has been gathered yet, so the drop rules of the interface (section
3.4) act on the marks alone. ``err_valid[t]`` sampled in cycle X sets
the drop mark on every entry of t not yet released, which are those
accepted in X-6 to X, and every later window of t is marked dropped as
it is written, until ``refetch_valid`` for t. Windows of a thread in
the link-error state are marked in the same way.

Every window received takes an entry, including one that fails a link
check or is dropped on arrival, so every window returns its credit and
a link error leaks none. An entry is freed, and ``cmp_credit`` pulses
once, when the gather stage has read it or skipped it as dropped. At
two windows in three cycles the 64 entries keep the link at full rate
as long as the credit round trip, from sending a window to sending
against its returned credit, stays under 96 cycles.

The strobe ``cmp_valid`` is not covered by the slot parity, and the
unit cannot detect a lost strobe. The sender must deliver it reliably,
as the Didgeridoo-RU interface requires in section 3.4.

3.4 Gather and stall
--------------------

The gather stage takes released entries in window order and moves each
valid slot through its output register into the queue of its bank. A
queue holds four lines. It merges a result into the queued entry of
its line, with the later slot or window winning on the same word, and
otherwise allocates a new entry.

The gather stage reads a window only when every bank that the window
targets has room for all of its slots, counting the slots already on
their way. Every slot is counted as a new entry and no credit is taken
for a merge, so a queue never overflows. A backlog stays in staging
and the credits hold the core back. Nothing is lost when a bank falls
behind, and a window counts as released seven cycles after it arrives,
whether or not it has been gathered.

3.5 Bank lanes
--------------

Each bank starts reads only on its read phase, every other cycle, and
writes on the other phase. Its single-port macros are thus busy in
each cycle at full rate, and a line update holds the port for two cycles.
The phase flop of a bank toggles each cycle from reset. The lane
pipeline is given in the table below.

=====  =====  ============================================================
Cycle  Stage  Work
=====  =====  ============================================================
C0     RD     Scrub slot or queue entry taken, address and chip enable
              at the data and check macro pins (read phase)
C1     SYN    Macro read, syndromes of both halves, the entry's new words
              put in place of the read words, line compare with the
              write register, all registered
C2     CME    Decode and correct, select new, forwarded or corrected
              words, poison, encode, into the write register
C3     WR     Write register at the macro pins, captured at the end of
              C3 (write phase)
=====  =====  ============================================================

An update takes three cycles from read to write, within the six that
the requirements allow. A queue entry keeps its words and mask after
it is issued, and the update takes them in SYN, one cycle after the
issue. A result that arrives for the line of an entry in the cycle
that the entry is issued therefore merges into that entry and still
reaches its update. The place of an issued entry is the last in the
queue to be allocated again, so it cannot be overwritten before SYN
has read it. Allocating a new entry for such a result instead also
passed the pipeline model (Didgeridoo-RU protocol models, section 4),
and the merge is the scheme that the block uses.

The next update of the bank reads in C2 of this one, before this one
writes, so its read of the same line is stale. When its line equals
the line in the write register, its CME stage takes the write
register's data and poison in place of its corrected read, and the
errors of the stale read are neither counted nor logged. The line
compare is made in C1 of the later update and registered, so the
select that fans out to 256 bits is a flop output, duplicated for each
32-bit slice. Issues of a bank are at least two cycles apart, so the
write register cannot change between the compare and its use in CME.
This one-cycle forward is the only bypass, and it is enough because
the update after next reads after the write.

The scrub slot holds one line of a recovery and is served before the
queue. A scrub update carries no new words. Its WR cycle also writes
the corrected line and its poison into its reserved reload FIFO place.

3.6 Error correction and poison
-------------------------------

Each line is two SEC-DED code words, one a half. The data of a half is
129 bits, its 128 data bits with the poison flag of the half as bit
128, so each half is a (138,129) extended Hamming code with 9 check
bits. The code, its syndrome and the poison rules are defined in the
Didgeridoo-RU interface, section 5. The check macro word holds the low
check bits in [8:0], the high check bits in [17:9], the low poison flag
in [18] and the high one in [19]. Bit 20 is written 0 and never read.

The poison flag is stored in the check macro but covered by the code of
its half, so a single upset of a poison bit is corrected like any other
bit. A half found uncorrectable is written back as read, encoded again
with its poison set, and later reads decode it clean, so a poisoned
half raises no new count or log when it is read again. The flag is
cleared by an update that writes both words of the half.
``rld_poison`` carries the two flags of the line as written by the
scrub.

An injection (INJECT register) inverts the named stored bits of the
next write-back of its line after the check bits have been computed.
The forwarded copy of that line is the one computed, without the
injected bits.

4. Recovery
===========

``err_valid[t]`` sampled in cycle X starts the recovery of thread t.
The sequencer marks the unreleased windows of t dropped (section 3.3)
and waits for the drain of t. The drain is complete when no released
staging entry of t remains, no result of t is in the gather output
register and no bank asserts ``thread_busy[t]``, which covers a queued
or started update of t. The gather output register lies outside the
banks, so the gather stage reports it in the drain status. Without it
a scrub could read a line before the result in that register reached
the bank, and reload the stale line.

The sequencer then scrubs the 128 lines of t in ascending order. For
each line it first reserves the next place of the four-place reload
FIFO and then loads the line into the scrub slot of its bank, and the
lane writes the corrected line into that place. The reload port sends
places in order, so lines leave in ascending order whatever the order
in which the lanes finish, and ``rld_last`` goes with the 128th. After
that beat has been taken the sequencer pulses ``refetch_valid`` with
``refetch_thread`` = t, and with ``refetch_fail`` if any beat of the
pass carried a poison bit. ``rld_ready`` held low stops only the
scrub, because scrub lines never enter the bank queues.

A second ``err_valid[t]`` while t is in recovery restarts the scrub at
the first line of t and cancels the pending refetch. Places already
reserved are filled and sent without ``rld_last``. Only a pass that
starts after the last error ends with ``rld_last`` and a refetch, so
one refetch follows the last error. An error sampled in the cycle of
``refetch_valid`` for t lets that refetch stand and starts a new
recovery of t.

Recoveries are served one at a time. An error for the other thread is
applied to its staging entries in the cycle it is sampled, and its
recovery follows the current one. When both bits of ``err_valid`` are
sampled in one cycle, thread 0 is recovered first.

The unit starts no recovery by itself. A window that fails a link
check in cycle T raises ``cmp_error`` in T+2 for each thread it flags,
and the link-error state of those threads begins in T+1. Every window
of a flagged thread sent from T+1 until its refetch is dropped, and
the core must count these windows as not committed. ``cmp_error``
reaches the core before any of them could be committed in T+7. The
unit then waits for the answering ``err_valid``. A link error on a
thread that is already in recovery leaves the recovery as it is. The
answering ``err_valid`` then restarts the reload, or starts a new
recovery if the refetch has already been sent.

Sequence numbers of a thread are neither checked nor advanced while
it is in the link-error state or in recovery. At each refetch of t the
expected sequence number of t is set to 0, and the first window that
the core sends for t after the refetch carries sequence 0, so the
first window after a recovery is in sequence.

5. Resets and initialization
============================

5.1 Reset structure
-------------------

Each of ``rst_n``, ``presetn`` and ``tap_trst_n`` resets its domain
alone. ``ru_rst_sync`` asserts the reset of its domain
asynchronously and releases it on the second rising edge of the domain
clock. It is built from DFFASRHQNx1 flops, is not scanned, and passes
the pin straight through when ``test_mode`` is 1. The port gating of
each domain uses the synchronizer output directly, so no port accepts
a transfer in the cycle that the reset pin falls. All other flops of
the core and APB domains have a synchronous reset, because no ASAP7 scan
flop has an asynchronous one. The TAP flops are reset by
``tap_trst_n`` directly, so the TAP is reset even while ``tck`` is
stopped.

5.2 Reset of one domain alone
-----------------------------

The effect of each reset alone is given in the table below.

==============  ============================================  ==============================
Reset           Cleared                                       Kept
==============  ============================================  ==============================
``rst_n``       Staging marks, queues, lanes, scrub slots,    APB-domain registers, BIST
                reload FIFO, recovery state, expected         controller and results, TAP
                sequence numbers (to 0), credits,
                core-domain registers, core half of the APB
                handshake, then every line by the
                initialization
``presetn``     APB-domain registers, APB half of the         Checkpoint, core-domain state
                handshake                                     and core port traffic, BIST
                                                              results, TAP
``tap_trst_n``  TAP controller (Test-Logic-Reset, IDCODE),    Checkpoint, core and APB
                BIST_CTRL, SCAN_CTRL, BIST controller and     domains
                results
==============  ============================================  ==============================

The APB slave reaches the core-domain registers through a toggle
handshake with one half in each domain. Either reset clears both
halves, each through a synchronized copy of the reset of the other
domain, so neither side sees a stale toggle as a new command after a
reset ends. The interrupt toggles of both domains are cleared by the
APB reset alone, so an event that the core domain counted before a
core reset still sets its IRQ_STATUS bit. A core-register access that is pending when the core reset
is asserted, or that is made while the core is in reset or
initializing, ends with ``apb_pslverr`` and has no effect. The APB side
decides this from the synchronized core-ready level, without waiting on
the core. BIST_RESULT is an APB-domain register fed by the synchronized
BIST done and the qualified fail flags, so the BIST results can be read
over APB while ``rst_n`` holds the functional logic.

The APB slave starts a transfer on ``apb_psel`` alone. A transfer
whose setup phase falls in the last cycle of the APB reset is then
answered with a wait state, where it would otherwise hang the bus
with ``apb_pready`` low.

5.3 Initialization
------------------

After ``rst_n`` is released the recovery unit writes row r of all
data and check macros in cycle r, for r from 0 to 63, so initialization
takes 64 cycles. For an all-zero half with a clear poison flag all
check bits of the code are 0, so both macros are simply written with
zeros. Initialization writes use the port on both phases and bypass
the queues. The unit then returns 64 credits, one a cycle, and STATUS
bit 0 (core ready) is set. The edge at which each credit is sampled
is given in the Didgeridoo-RU interface, section 2.1.

The sender clears its credit count whenever ``rst_n`` is asserted and
counts only credits returned after the release. The first window of
each thread after a core reset carries sequence 0.

6. Clocks and crossings
=======================

The block has three clocks, named after their source ports: ``clk``
(1.176 ns), ``pclk`` (10 ns) and ``tck`` (20 ns). The clock of each
domain in each mode is given in the Didgeridoo-RU interface, section 8.
The pulse controller runs on ``clk`` in all modes, and the BIST
controller and the macros run on it in function and BIST.

``clk`` is asynchronous to ``pclk`` and ``tck``. Each crossing in the
table below passes its levels and toggles through ``ru_sync`` (two
flops). The last column gives what clears the two flops. A level whose
copy must be valid in the first cycle after the receiving reset is not
cleared by it and keeps sampling through it.

===========================  ==============  =====================================  ==========================
Signal                       From, to        Scheme                                 Synchronizer cleared by
===========================  ==============  =====================================  ==========================
Core-register request        pclk, clk       Toggle, address and data held while    ``rst_n``
                                             a request is open
Core-register acknowledge    clk, pclk       Toggle                                 ``presetn``
STATUS bits, core ready      clk, pclk       Level, also ends an open request at    Never
                                             a core reset
IRQ_STATUS events            clk, pclk       One toggle per event kind, edge        ``presetn``
                                             detected
IRQ_STATUS echo              pclk, clk       Level of the last toggle taken         ``presetn``, synchronized
BIST done                    clk, tck, pclk  Level, fail flags loaded as data on    ``tap_trst_n`` (tck),
                                             its synchronized rise and cleared on   never (pclk)
                                             its fall
BIST start                   tck, clk        Toggle, select qualified by it as      ``tap_trst_n``,
                                             data                                   synchronized
SCAN_CTRL one-pulse bit      tck, clk        Level, static during capture           ``test_mode`` low
Capture pulse count          clk, tck        Static when read in shift              No synchronizer
``scan_en`` to ``ru_occ``    tck, clk        Level                                  ``test_mode`` low
APB reset                    pclk, clk       Level, clears the handshake and the    Never
                                             interrupt toggles
===========================  ==============  =====================================  ==========================

7. Test
=======

7.1 Clocking in test
--------------------

The modes and the ``tck`` protocol around ``scan_en`` are given in the
Didgeridoo-RU interface, section 8. ``tck`` falls at the start of each
20 ns tester period and rises 14 ns into it, so it is high for 6 ns.
The tester changes inputs at the fall and strobes outputs 8 ns into the
period. Every mode's constraints and the STIL description take this
waveform from one definition in the constraints folder. Capture is launch-on-capture with
two ``clk`` pulses, or one for stuck-at when SCAN_CTRL bit 0 is set
(see DFT、OCC与ATPG协同:SOC流片前测试时序收敛的关键技术, sections 2.1
and 2.2, for the structure of such a controller).

A clock gate ``ru_clkgate`` (ICGx1) sits on the ``clk`` input of the
clock mux ``ru_clkmux``, which selects ``tck`` when ``test_mode`` and
``scan_en`` are both 1 and the gated ``clk`` otherwise. The gate enable
comes only from flops of ``ru_occ`` clocked by the ungated ``clk``. It
is always open when ``test_mode`` is 0. In test it opens a few cycles
after the synchronized fall of ``scan_en``, for two pulses or one. The
gate placed before the mux, and not after it, keeps ``clk`` from
reaching the core the moment ``scan_en`` falls. Because ``tck`` is low
around each ``scan_en`` edge, the mux switches only while both its
inputs are low. The APB clock mux selects ``tck`` whenever
``test_mode`` is 1. Functional clock gates are ICGx1 with SE driven by
``scan_en``, so they are open in shift.

7.2 Scan
--------

Scan is full except the TAP, pulse controller and reset synchronizer
flops, which control test. Flops are mapped as DFFHQNx* and replaced by
SDFHx* after the floorplan. A project odb script stitches them
by placement after global placement into 16 chains, whose lengths
differ by at most one flop. SDFHx* has only a QN output, so each chain
inverts at each flop. A DLLx1 lockup latch, clocked by the launching
tree, is inserted wherever a chain passes from the core tree to the APB
tree or back, which gives the receiving flop the 6 ns high phase of
``tck`` as hold. No chain ends on the first stage of a synchronizer.

7.3 Memory BIST and TAP
-----------------------

``ru_mbist`` runs March C- with solid backgrounds on the selected
macros in parallel at core speed. March C- takes 10 operations a word,
so 640 cycles for the 64 words, plus a few cycles of read latency,
within the 1,000 cycles that the interface allows. The two-port staging
macros are written through their write port and read through their
read port. Each wrapper compares its read data with the expected
background, and the controller keeps a fail flag for each macro that
stays set until the next start. A start is accepted only while ``rst_n`` holds the functional
logic in reset, because the test overwrites the checkpoint. The BIST
controller is reset by ``tap_trst_n``. Releasing ``rst_n`` afterwards
runs the normal initialization.

BIST is started and read through an IEEE 1149.1 TAP with a 4-bit
instruction register and the instructions IDCODE, BYPASS, BIST_CTRL,
BIST_STATUS and SCAN_CTRL, coded as in the Didgeridoo-RU interface,
section 7.

8. Floorplan
============

8.1 Core size
-------------

The core is sized from the flat synthesis of section 13 (``make
synth``). Scan replacement follows the floorplan, so every scan
candidate is counted at the area of its SDFH twin, which gives
9,483 um2 of cells. The macro area at four banks is derived in the
table below.

==================  =====  ============  =============
Macro               Count  Area (um2)    Total (um2)
==================  =====  ============  =============
fakeram7_64x256     4      1,556.1       6,224.4
fakeregfile_64x64   4      234.1         936.3
fakeram7_64x21      4      61.7          246.8
All macros          12                   7,407.6
==================  =====  ============  =============

Cells and macros take 16,891 um2. At the starting utilization of 56%
the core needs 16,891 / 0.56 = 30,162 um2, and at 1.6:1 that is
sqrt(30,162 x 1.6) = 219.7 um wide. The width is kept on the site
grid, and the height is rounded to a whole number of eight-row steps
(2.16 um), so the north edge, where the data macros stand, lies on the
M4 pitch. The core is 219.672 x 138.24 um (30,368 um2, 1.59:1, 55.6%),
which is 512 rows of 0.27 um. A margin of 2.16 um on each side gives a
die of 224.0 x 142.6 um (31,932 um2). Release 1.0.1, before the clock
gating of release 1.1, had 10,390 um2 of cells, a core of 225.504 x
140.40 um and a die of 33,260 um2.

8.2 Macro placement
-------------------

The macros are placed as given in the table below, with the lower-left
corner of each macro measured from the lower-left corner of the core,
as placed by ``make place``. Each lower edge is raised onto the M4
pitch (0.048 um), so the M4 pins of the macro lie on tracks.

=======================  ======  =======  ======  ================================
Macro                    Orient  x (um)   y (um)  Pins face
=======================  ======  =======  ======  ================================
Data, bank 0             MY      0.00     91.44   East, channel A
Data, bank 1             R0      76.59    91.44   West, channel A
Data, bank 2             MY      109.84   91.44   East, channel B
Data, bank 3             R0      186.42   91.44   West, channel B
Check, bank 0            MY      27.74    66.24   East, under channel A
Check, bank 1            R0      76.59    66.24   West, under channel A
Check, bank 2            MY      137.58   66.24   East, under channel B
Check, bank 3            R0      186.42   66.24   West, under channel B
Staging 0                R0      30.66    14.02   West, gather logic
Staging 1                R0      80.66    14.02   West, gather logic
Staging 2                R0      130.66   14.02   West, gather logic
Staging 3                R0      180.66   14.02   West, gather logic
=======================  ======  =======  ======  ================================

The data macros stand in a row flush with the north edge. Banks 0 and 3
are flush with the west and east edges, and banks 1 and 2 abut back to
back at x = 109.84 um, where neither has pins. All macro pins are on M4
along one edge, with the read data at its lower end, next to the lanes.
Each check macro lies 14 um below its data macro with its pins on the
channel side. The staging macros stand 14 um above the south edge at a
50 um pitch, one under each bump column (section 9.2). Any other gap
between a macro and the core edge or another macro is at least 14 um,
so each row segment keeps room for its endcaps and well taps. Rows stop
2 um short of each macro.

8.3 Channels and placement regions
----------------------------------

The two channels take the width that the four data macros leave,
(219.67 - 4 x 33.25) / 2 = 43.34 um each, over the 46.8 um of macro
height, which is 2,028 um2 a channel. They hold only the pin-side
registers, BIST multiplexers and hold buffers of their two banks. Each
bank needs 264 such flops (256 write data, six address, chip enable and
write enable), so a channel holds 528 SDFHx1 (about 190 um2) and as
many multiplexers (about 70 um2), about 12% of its area before hold
buffers. The rest goes to the 1,040 macro pin connections of the
channel. These figures are estimates.

The mouth of each channel, from 8 um below to 4 um above the lower
edge of the data macros, carries a soft blockage. Global placement
would otherwise fill it with lane logic where the pin nets of the
channel turn south, and repair may still use it.

The rest of each lane, with its check macro, lies directly south of
its macro pair, lanes 0 and 1 in the west half and lanes 2 and 3 in the
east half. The bank queues, the gather stage and the staging macros
lie in the south band between the completion pins and the lanes. The
reload FIFO and ``rld_*`` output registers lie under channel B, by the
reload pins. APB, TAP, BIST and pulse controller logic lie in the
south-west corner by the west edge pins.

8.4 Pins
--------

Signals use M1 to M7. The core-domain ports, with ``clk`` and
``rst_n``, sit on the south edge, the long one facing the register
files. APB, TAP and scan ports sit on the west edge. The pin counts of
the interface and the resulting pitch are given in the table below.

==============================  ======  =====  ==========  ==========
Group                           Edge    Pins   Layer       Pitch (um)
==============================  ======  =====  ==========  ==========
``clk``, ``rst_n``              South   2      M5          0.384
Completion and error            South   236    M5          0.384
Reload and refetch              South   272    M5          0.384
APB with ``pclk``, ``presetn``  West    84     M4          0.624
TAP with ``tck``                West    5      M4          0.624
``test_mode`` and scan          West    34     M4          0.624
==============================  ======  =====  ==========  ==========

The 510 south pins on 219.7 um leave 0.43 um a pin. They are placed at
eight M5 tracks (0.384 um), so the row spans 196 um. The completion
group, with ``clk`` and ``rst_n``, ends at the middle of the edge, and
the reload group starts there. The west pins must stay below the bank 0
macro, which leaves 91.4 um. The 123 west pins are placed at 13 M4
tracks (0.624 um), spanning 76 um from 1 um above the south-west
corner. The order within each group is given in the Didgeridoo-RU
integration notes, section 2.

9. Power grid
=============

9.1 Layers
----------

The grid has rails on M1 and M2 along the rows, and straps on M5, M6
and M7 over the core. The M5 straps also cross the macros to reach
their M4 supply pins. M8 and M9 carry only power, in straps 2.0 um wide
at 6 um pitch, so that each rail has a third of both layers to spread a
bump's current. The feed points lie on M9.

9.2 Bumps
---------

One bump array at 50 um pitch feeds both rails in a checkerboard. By
area the core holds about 30,368 / 2,500 = 12.1 bump sites, so about
six for each rail. For the analysis of the block the rows of the array
lie at the centre of the core and 50 um either side, and the columns
at 25 and 75 um either side of the centre. This gives the 12 sites in
the table below, measured from the lower-left corner of the core (x
and y in um). ``make feed-points`` writes the feed points of the
sign-off configuration from these sites and the M9 straps of the grid.

=========  =======  =======  =======  =======
y \\ x      34.84    84.84    134.84   184.84
=========  =======  =======  =======  =======
119.12     VDD      VSS      VDD      VSS
69.12      VSS      VDD      VSS      VDD
19.12      VDD      VSS      VDD      VSS
=========  =======  =======  =======  =======

The pad footprint of a bump is taken as 25 x 25 um, centred on its
site. Each footprint is crossed by M9 straps of both nets, and the
feed points of the analysis lie on the straps of the net of the pad
within the footprint, three on each strap, 10 um apart along it. The staging macros, the densest sources, are
spread so that each is nearest a different VDD bump.

9.3 Power and IR budget
-----------------------

The power of the block is estimated in the table below. SRAM figures
are those stated in the Didgeridoo-RU requirements, Clocks, test and
floorplan. The logic figure is an estimate for full-rate checkpointing,
made for the planned cell count of section 13 and not yet revised for
the synthesized one.

=========================  =====  ==========  ===========
Source                     Count  Each (mW)   Total (mW)
=========================  =====  ==========  ===========
fakeram7_64x256            4      4.0         16
fakeram7_64x21             4      1.0         4
fakeregfile_64x64          4      2.5         10
Logic                                         13 to 16
Block                                         43 to 46
=========================  =====  ==========  ===========

At 46 mW the block draws 1.45 W/mm2 and 73 mA at 0.63 V, about 12 mA
for each of the six VDD bumps. The static drop is limited to 3% of
each rail, measured from the bump feed points to the cell pins. The
sign-off analysis uses the TT views and states the drop as a share of
their 0.70 V supply, so the bar it checks is 21.0 mV on each rail. At
the SS supply of 0.63 V the same 3% is 18.9 mV, which is the tighter
reading, and the drop of each release run is given against both.
As a first sizing figure the grid must keep the resistance from a bump
to the cells it feeds under about 1.5 ohm. The grid is checked for IR
at the floorplan, before placement is judged.

In release 1.0 (run 26) the drop is 13.0 mV on VDD and 13.6 mV on VSS,
which is 1.86% and 1.94% of 0.70 V, or 2.07% and 2.15% of 0.63 V. IR
results rest on the stated SRAM powers and are estimates.

The sign-off analysis takes each cell's power from its Liberty view at
TT and 0.7 V, with the activity of the workload run on the final
netlist, and adds the limits' macro power to each macro's own Liberty
power. The kit's SRAM views already draw about 2.29 mW for each clock
pin at 1.176 ns, so only the 64x256 gets an addition, of 1.75 mW, which
brings it to the 4.0 mW above. The 64x21 and the two-port macros then
count more than their assumed figures, so the drop errs high. The table
below gives the model as measured on the routed block of run 13 (run 16
in the runs folder). These figures are estimates.

=========================  =====  ==============  ===========
Source                     Count  Each (mW)       Total (mW)
=========================  =====  ==============  ===========
fakeram7_64x256            4      2.50 + 1.75     17.05
fakeram7_64x21             4      2.43            9.71
fakeregfile_64x64          4      4.72            18.86
Registers                  10253                  9.94
Clock tree and gates       2024                   9.30
Other logic                                       6.81
Block                                             71.67
=========================  =====  ==============  ===========

The early analysis at the floorplan uses the same views, feed points and
macro additions, with the workload run's mean toggle rates (0.071 at cell
outputs, 0.052 at register outputs) in place of its per-net activity.

10. Clock trees
===============

There are three trees. The core tree is rooted at the output of
``ru_clkmux``, the APB tree at the output of the APB clock mux, and the
TAP tree at ``tck``. The pulse controller flops are clocked from the
``clk`` pin ahead of the gate.

The OCC gate and the core clock multiplexer stand next to the ``clk``
pin, sized to ICGx2 and AO22x2, so that the pin drives no long wire.
Before the tree is built, every functional clock gate of more than 30
registers is cloned, one gate for each group of at most 30 registers
found by halving the group along its longer side. The tree builder then
buffers the trunk from the multiplexer to the registers' centre, about
125 um away, with BUFx12 cells, in leaf clusters of at most 30 sinks
within 40 um, and without its own insertion delay for the gates, which
would delay the whole free-running tree to meet them. A branch buffer
with more than 40 ps of slew in the tree stage's estimate is split in
two along its sinks. Each gate then becomes the leaf driver of its own
registers: the buffer level below it is removed, the gate is sized to
ICGx4, and its clock pin moves up to the net that feeds its leaf
buffer, so that its registers arrive as a leaf's do. A leaf whose
registers arrive more than 20 ps before the 97th percentile of the
register arrivals then gets BUFx12 cells between its driver and its
registers, measured again after each of up to three rounds. Ahead of
those rounds, a tree net whose leaves all need a lift takes as many
whole buffers as the least of them needs, once, on that net, so that the
leaves below one gate or one branch share their first buffers.

Each macro is clocked from a branch of its own, a chain of BUFx12 at
most 40 um apart from the root of the free-running tree to its clock
pin, padded at its start to arrive 50 ps before the registers' mean.
No tree net carries a macro pin, so the macros' wires add no slew to
the register leaves.

The insertion delay follows from those stages. The table below gives
them at SS on the routed block of run 18, with the block's own
extraction.

=================================  ===========
Stage                              Arrival (ps)
=================================  ===========
OCC gate output                    73
Multiplexer output                 122
Core registers, mean               491
Core registers, 1st to 99th pct    466 to 537
Core registers, latest             542
=================================  ===========

About 10,000 registers in clusters of 30 need eight levels of buffering
below a 125 um trunk, at 30 to 45 ps each, so the core insertion is
bounded at 560 ps rather than the 400 ps first planned. With 5% OCV on
the branches that two registers do not share, this costs a core path up
to 28 ps of setup, which the budgets of section 11 carry. The skew bound
stays at 60 ps. The trees of runs 18 and 20 missed it (105 and 150 ps),
because macro pins hung on branch nets slowed those branches. The tree
described above reads 478 to 522 ps of insertion, 44 ps of skew and a
macro lead of 51 ps on the routed block of run 24, with the block's own
extraction.

The tree stage balances the leaves on placement parasitics. After the
closing repair, a leaf balance stage times the core registers with the
routed parasitics and, where they spread over 55 ps at SS, gives the
clock cells above the latest registers the next faster threshold
voltage (LVT to SLVT), which changes no wire. Where the latest can move
no further, the clock cells above the earliest registers take the next
slower one (LVT to RVT). On the routed block of run 46 it swaps 20
cells and brings the spread from 69 to 55 ps.

A clock leaf stage then times the register clock pins at SS on the same
parasitics. A clock buffer whose registers read more than 60 ps of slew
there, the sign-off limit at TT, moves to the centre of its registers,
and its two nets are routed again. A long wire between a leaf buffer and
its registers sets that slew, and no size or threshold voltage of the
buffer removes it. The same stage moves each input port buffer more
than 10 um from its pin to the pin, so that the wire to the loads lies
behind the buffer and not on the port's net, which the Liberty models
represent by its pin capacitance alone.

The macro clock pins are clocked about 50 ps ahead of the core
register tree. A register-to-macro path then needs only about 13 ps of
further delay to meet the 55 ps of derated macro hold and the 8 ps of
hold uncertainty, which its clock-to-Q alone gives. The short
register-to-macro paths in the channels lose the same 50 ps of setup,
and the macro read paths gain it. These margins are estimates. The
registers on port paths are balanced to within 30 ps of their mean
arrival. In shift the core and APB trees are driven from ``tck``
through their muxes, and hold between the trees is covered by the
lockup latches.

11. Timing budgets
==================

11.1 Core cycle
---------------

At SS a register-to-register path in the core has 1,176 ps less 35 ps
of setup uncertainty, which is 1,141 ps. With the 5% derate the
path delay, counting clock-to-Q, logic, wire and setup, must stay
within 1,141 x 0.95 = 1,084 ps. The estimated delays of the main stages
are given in the table below, in RVT before synthesis.

==================  ==========  ==========  =========================
Stage               Estimate    Margin      Note
==================  ==========  ==========  =========================
Gather              780 ps      304 ps      Staging read and crossbar
SYN                 580 ps      504 ps      Includes the macro read
CME                 850 ps      234 ps      Slowest stage
==================  ==========  ==========  =========================

The SYN estimate holds the macro read, 240 ps with its 10% derate, and
the syndrome trees, and rests on the typical macro view. The early
macro clock adds 50 ps to its margin. SLVT cells may be used on the
CME and gather paths, within 28% of all cells.

After placement and timing repair (``make place``), with ideal clocks
before the clock tree, the worst setup slack at SS is +69 ps, on the
input path from ``err_valid[0]`` to the ``refetch_fail`` register. This
figure rests on the typical-only SRAM views and is an estimate.

11.2 Ports
----------

The port budgets are measured against the clock at the mean arrival of
the port registers, which are spread by up to 30 ps. The time left
inside the block for each group is derived in the table below as
1,176 - 35 - budget - 30 ps, and then reduced by the 5% derate. For an
input it covers the wire and buffers to the port register and its
setup, and for an output the clock-to-Q of the port register and the
wire and buffers to the pin.

==================================  ========  ==========  ============
Ports                               Budget    Left        With derate
==================================  ========  ==========  ============
``cmp_valid``, ``cmp_data``         590 ps    521 ps      496 ps
``err_valid``, ``rld_ready``        650 ps    461 ps      439 ps
``rld_*`` outputs, ``cmp_credit``,  530 ps    581 ps      553 ps
``cmp_error``
``refetch_*``                       470 ps    641 ps      610 ps
==================================  ========  ==========  ============

``cmp_credit`` and ``cmp_error`` have no stated budget and take the
tightest stated output budget, 530 ps, as ``rld_ready`` takes the
tightest input budget, 650 ps. In capture the core ports keep these
budgets against ``clk``, and only the APB, TAP and scan ports use the
8.0 ns ``tck`` budget. APB ports have 4.0 ns of the 10 ns ``pclk``
cycle and TAP and scan ports 8.0 ns of the 20 ns ``tck`` cycle.
``tap_tdo`` is launched on the falling edge of ``tck``, 6 ns after the
rise that its budget counts from, and so has 20 - 6 - 8.0 = 6.0 ns
inside the block, less uncertainty. Each port is
driven by BUFx4_ASAP7_75t_R and loaded with 10 fF.

11.3 Memories
-------------

The SRAM views are typical only (0.7 V, 25 C). At SS and FF the block
is closed against the view scaled as the kit's standard cells on the
macro paths scale from TT, with 10% on top. The ratios were measured by
``make macro-timing`` on the final database of release 1.0.1 (the 90th
percentile of the cell arcs, and the 10th for the faster delay at FF).
A ratio that would ease a check is not taken, so no factor is milder
than the typical view with 10%. The mode constraints apply the factors
in the table below as derates on the macro cells.

======  =============  =============  =============  =============
Corner  Delay, late    Delay, early   Setup time     Hold time
======  =============  =============  =============  =============
SS      1.478 x 1.1    0.90           1.764 x 1.1    1.365 x 1.1
TT      1.10           0.90           1.10           1.10
FF      1.10           0.692 x 0.9    1.10           2.218 x 1.1
======  =============  =============  =============  =============

The flow times both corners in one session and takes the harder
factor of each column. For the kit's views (clock to data 218 ps,
setup and hold 50 ps) this gives the timing below, which replacement
memories must meet.

============================  ========  ========
Parameter                     SS        FF
============================  ========  ========
Clock to read data, latest    354.5 ps  239.8 ps
Clock to read data, earliest  196.2 ps  135.8 ps
Setup time, largest           97.0 ps   55.0 ps
Hold time, largest            75.1 ps   122.0 ps
============================  ========  ========

These figures rest on the typical SRAM views and are estimates.

12. Verification
================

The runs of this section were made on the frozen RTL (section 12.5).
Every check of the sign-off command, the static IR drop, the setup and
hold of all four modes (capture included) and the gate-level runs among
them, has been run on the final database of the release run, a whole
``make signoff`` from a clean checkout. Its figures, and the run that
made each, are given in the README of the repository and in the runs
folder.

12.1 Testbench
--------------

The reference model is untimed SystemVerilog and holds the line array
and the ordering rules. It serves as the scoreboard of the
self-checking top-level testbench, which is written from this
specification and the interface document. The eleven runs of the
testbench are given in the table below, with T the cycle of a window.

====================  ===============================================================
Run                   Content
====================  ===============================================================
``test=workload``     Windows of three results for three lines not already queued,
                      spread so that every bank always has work. Prints
                      ``FIGURE line_updates_per_kcycle``, 3,000 times the windows
                      accepted over 2,000 steady-state cycles divided by the
                      cycles, which must be at least 2,000. A final reload of both
                      threads confirms every update.
``test=random``       Random windows, slots, errors, restarts and ``rld_ready``
                      stalls, with seeds 1, 2 and 3. Seed 1 spreads over every
                      line, seed 2 crowds six lines so that updates merge and
                      forward, and seed 3 raises the error and restart rates under
                      a slow register file.
``test=recovery``     Recovery mid-backlog with staging backed up and the other
                      thread checkpointing, ``rld_ready`` held low, both threads
                      in one cycle, second errors during a reload with beats held,
                      an error in the refetch cycle, ``err_valid`` from T+5 to
                      T+12, the drain of the gather output register with the bank
                      idle and with its queue crowded, drops at every staging entry
``test=ecc``          A second result for a line 1 to 4 cycles after the first,
                      from both read phases in every bank, back-to-back updates of
                      one line with an injected single or double error in the
                      stale read, poison kept and cleared, scrub correction,
                      counters and interrupts
``test=link``         Parity errors in data, thread bit, an invalid slot and the
                      sequence field, sequence gaps, windows before the answer and
                      during recovery, a parity error in the link-error state,
                      sequence 0 after a refetch and after a core reset
``test=resets``       Each reset alone in mid-traffic with a transfer in flight,
                      transfers in the first cycles after each reset ends, a link
                      error during the APB reset, the first credit at exactly
                      the edge of the Didgeridoo-RU interface, section 2.1
``test=apb``          Every register, reserved bits, write-one-to-clear, interrupts,
                      unmapped addresses, INJECT fields, accesses during core reset
``test=tap``          IDCODE, BYPASS, SCAN_CTRL, BIST refused out of core reset, no
                      BIST without a start, BIST clean and with a fault planted in
                      each macro model, results over TAP and APB, capture pulse
                      counts of two and one, APB on ``tck`` in capture
``test=inject``       Every bit of a line injected and read back by an update or
                      by the scrub, double errors in each half of every bank
====================  ===============================================================

Every run passes under the sign-off command. The table below gives the
function checks of the release 1.0 run (run 26 of the runs folder).

============================  ==========================================
Check                         Result
============================  ==========================================
lock, design, bench           PASS, all eleven runs
mutants                       PASS, 30 of 30 caught, and 20 of 20
                              control mutants
coverage                      PASS, 98.3% of lines and 95.3% of branches,
                              against at least 90%
line_updates_per_kcycle       2001, against at least 2,000
============================  ==========================================

12.2 Protocol models
--------------------

The completion link with recovery and the merge pipeline of one bank
lane are model-checked in Murphi, as described in the Didgeridoo-RU
protocol models document. Both were run by ``make model`` and found
no error. The message model ``ru_link`` reached 1,004,112 states in
52 s, and the pipeline model ``ru_lane`` 129,590 states in 6 s. The
rules that the models fixed are stated in sections 3.3 to 4, and each
of their counterexamples has a directed case in the runs above.

12.3 Project scripts
--------------------

The project scripts (``make checks``) cover a scan shift simulation
through each chain of the final netlist, a four-state reset check in
Icarus in which no control output is unknown after reset, utilization
and aspect ratio, SLVT share, chain balance, the clock trees, BIST on the
routed netlist, the proof of the shift hold exception (every SE pin
of every scan flop is 1 under the shift constraints, and the scan flop's
function ignores D when SE is 1), the timing of ``scan_en`` against its
capture and shift windows with ``scan_en`` free, and the STIL's ``tck``
against the shift constraints, and in CI the floorplan and scan
targets of the placed design. ``make macro-timing`` times the SRAM
paths with corner-scaled macro views (section 11.3), and ``make
sdf-bist sdf-loc`` run BIST and launch-on-capture on the final netlist
with SDF delays at SS and FF, in a simulator that applies no timing
check; the launch-on-capture unload is compared with a run of the same
netlist in which only registers, latches and macros have a delay, of
1 ps from their clock. Each fails on its bad case in
``tests/cases`` (``make checks-cases``). On the final views of run 26
(release 1.0) all pass; the clock-tree check reads the core tree's
insertion at 479 to 522 ps (at most 560 ps), its skew at 43 ps (at most
60 ps) and the SRAM clock lead at 51 ps (30 to 70 ps), the plan of
section 10. On the final database of run 28, built with the
constraints of release 1.0.1 from the closing repair on, all pass as
well, the scan-enable check among them.

12.4 Sign-off
-------------

Sign-off is the ``signoff`` command, configured for the block in the
signoff folder, on all four modes at the SS and FF corners with extracted
parasitics and 5% OCV. ``make signoff`` rebuilds the block from a clean
checkout to GDS, runs the command and then the scripts above. The
verdict of the last run, the items it leaves open and the run that made
each figure are in the README of the repository and in the runs folder.

12.5 RTL freeze
---------------

The RTL is frozen at commit db4082a, the last commit that changed
``rtl/``. The freeze follows the function group of the sign-off command
passing on it: eleven bench runs, 98.3% of lines and 95.3% of branches
covered against the 90% bar, and 30 of 30 mutants and 20 of 20 control
mutants caught. Coverage is part of the continuous-integration run.

After the freeze an RTL change needs a reason from a report, a review
row or a failing test, and its commit names that reason. The testbench,
the models and the back end are not frozen.

13. Sizing
==========

The cells of each unit were counted by a trial synthesis that keeps
the hierarchy of the units (``make synth-units``, ASAP7, slow corner).
They are given in the table below against the plan.

=========================  ===============  ==========================
Unit                       Planned cells    Synthesized cells
=========================  ===============  ==========================
``ru_cmp_in``              1,000            899
``ru_stage``               1,500            5,853
``ru_gather``              4,000            680
``ru_bank`` (4)            4 x 7,500        59,665
``ru_recovery``            1,500            250
``ru_reload``              2,000            6,161
``ru_apb``                 2,500            2,182
``ru_tap``                 500              361
``ru_mbist``               4,000            254
``ru_occ`` and top level   300              85
Total                      47,300           76,390
=========================  ===============  ==========================

The flat synthesis of release 1.0.1 gave 74,854 cells. Release 1.1
loads the holding registers of the banks and the APB unit under
explicit enables, which synthesis maps to clock gates in place of hold
logic, and the flat synthesis (``make synth``) then gives 65,274 cells
(8,743 um2 against 9,651), from which the floorplan is sized (section
8.1). The unit counts of the table are those of release 1.0.1. The ``ru_stage``
count includes its four macro wrappers. Each bank takes between 14,646
and 15,277 cells. The slot merge sits in each bank queue, not in the
gather stage, and the BIST compare sits in each SRAM wrapper, not in
``ru_mbist``, so those units come out below the plan and the banks and
staging above it.

Neither count comes near the 50,000 cells of the requirements. The
queue, pipeline and reload registers of the 256-bit lines are built
from flops and wide multiplexers, and this is where the excess lies.
Each bank holds four queued lines and its pipeline registers, and the
reload FIFO holds four 267-bit places, each writable from every bank.
Both counts stay within the 100,000-cell ceiling of the sign-off
limits.

``NUM_BANKS`` stays at 4. A fifth bank would add one lane of about
15,000 cells, for about 90,000 in all, further from the 50,000 of the
requirements, and would make 14 macros where the requirements fix 12.
Four banks already meet the throughput figure (section 12.1).
