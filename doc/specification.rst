Charge reconstructor specification
==================================

The charge reconstructor (``qrec``) is the whole digital back end of the flange
readout chip of a liquid-argon TPC. Four front-end chips of 512 integrate-and-reset
pixels each send the times at which their integrators were reset. The block merges
the four streams in time order, turns each reset interval into a current, follows
each pixel's leakage as a baseline and finds pulses above it. Closed pulses leave
as 128-bit hit records on one 64-bit AXI4-Stream, together with the read-back of
configuration. It is built as one flat level in IHP SG13G2 with 14 of the kit's
SRAM macros.

What you see at the ports, the registers and the exact pixel arithmetic are given
in the interface specification. This document describes how the block is built to
meet it. Figures marked *first cut* are estimates from the plan and will be
replaced by the first synthesis and placement.

Data flow
---------

An event word passes through these units in order:

1. An ingress unit for each stream takes the word through a two-entry skid buffer,
   so that ``ev*_ready`` comes from a flip-flop. It decodes the type, unwraps the
   20-bit timestamp to 36 bits and keeps the stream's watermark. Configuration
   words of stream 0 go straight to the configuration unit.
2. The reorder window keeps up to ``REORDER_DEPTH`` events sorted by time and
   releases the oldest when no older event can still arrive.
3. The issue unit starts one operation every two clk_core cycles, either the
   window's head or a configuration word. It holds an operation back while its
   pixel is in flight or while the hit FIFO could not take every record in flight.
4. The pixel pipeline reads the pixel's record, baseline and pulse words from the
   bank of its front end, computes interval, current, baseline and pulse state,
   and writes the words back.
5. The hit writer puts each 128-bit record into the hit FIFO as two 64-bit words.
   The link output reads them on clk_link and offers them on ``hit_tdata``.

====================  =====  =================  ============================================
Unit                  Clock  Cells (first cut)  Work
====================  =====  =================  ============================================
ingress (4)           core   4 x 450            skid buffer, type decode, unwrap, watermark
reorder window        core   9,500              sorted insert, release rule, late flag
issue                 core   1,200              cadence, in-flight table, FIFO credit, sweep
configuration         core   900                decode, registers, read-back records
bank interface (4)    core   4 x 600            pin registers of the three macros of a bank
time base             core   150                36-bit tick counter, load on first word
interval and divider  core   4,500              interval, charge per reset over interval
baseline tracker      core   700                running average outside pulses
pulse finder          core   3,000              open, extend and close, charge, peak
pipeline context      core   3,500              fields that travel with each operation
hit writer and FIFO   both   900                record to two words, Gray record pointers
link output           link   500                read port, prefetch, output registers
====================  =====  =================  ============================================

The cells are counted as synthesized logic cells without buffers and ties. The
first-cut sum is about 29,000 at a depth of 32 against an estimate of 31,000 for
the block. Each reorder entry costs about 280 cells, so ``REORDER_DEPTH`` was set
once, after the first synthesis, to the value in 24 to 40 that brings the count
nearest 31,000. No logic is added or removed to reach it.

Synthesis keeps the borders of three units only, so the measured counts are
given for those. They come from the synthesis report (``cells_by_unit.txt``) at
``REORDER_DEPTH`` 31: release 1.0.1's netlist (run 08b to run 11) and release
1.1's (run 13 on), whose reorder window keeps its entries in a ring.

===========  ==============================================  =========  ===========  ===========
Unit         Units of the table above                        First cut  Release      Release
                                                                        1.0.1        1.1
===========  ==============================================  =========  ===========  ===========
u_front      ingress (4), reorder window, time base          11,450     14,456       16,083
u_pipeline   issue, configuration, bank interface (4),        16,200     14,459       14,403
             interval and divider, baseline, pulse, context
u_hit_path   hit writer and FIFO, link output                1,400      1,955        1,964
top          reset synchronizers                             ..         42           32
total                                                        29,050     30,912       32,482
===========  ==============================================  =========  ===========  ===========

The total is held to three figures. The estimate is 31,000 cells. The measured
count at a depth of 31 is 30,912 in release 1.0.1 and 32,482 in release 1.1,
where the ring's head select and the window's new clock gates add 1,627 cells
to u_front. Sign-off reports this count as its figure ``logic_cells``. Its
figure ``synth_cells`` (30,922 and 32,492) counts every cell of the
netlist, so it also includes the ten tie cells: eight hold the scan outputs
low until scan is stitched after placement, and two give the constants of the
reset synchronizers and the macros' unused pins. The synthesized netlist has no
buffer. The specification's ceiling for the size check
is 62,000, twice the estimate, because synthesis settings alone can move a count
by half.

Clocks and modes
----------------

==========  ==========  =======================================================
Clock       Period      Contents
==========  ==========  =======================================================
clk_core    8.333 ns    ingress, window, pipeline, banks, FIFO write side
clk_link    10.0 ns     FIFO read side, link output
==========  ==========  =======================================================

The clocks are asynchronous. clk_core runs at four times the 30 MHz front-end
counter, and the time base advances one tick every fourth clk_core cycle. Only the
ratio matters, not the phase. In shift mode both clock ports carry a 25 MHz scan
clock under the same clock names.

=====  =======  =========  ===================================================
Mode   scan_en  scan_mode  Timed
=====  =======  =========  ===================================================
func   0        0          both clocks at speed, with the port budgets
shift  1        1          both clocks at 40 ns, scan chains only
=====  =======  =========  ===================================================

Every flip-flop is a scan flop. There are seven chains on clk_core, stitched from
south to north, and one on clk_link. No chain mixes clocks or ends on the first
stage of a synchronizer. ``scan_en`` also drives the test enable of every clock
gate, and with ``scan_mode`` high the reset synchronizers pass the reset pins
straight through.

Resets
------

Each reset is asserted asynchronously and released through a two-flop reset
synchronizer in its own domain. Each reset also crosses into the other domain
through a plain two-flop synchronizer, where it clears that side's FIFO pointers
synchronously. It is never used there as an asynchronous reset, because the
pointers feed the issue decision and must not resolve differently in different
flops.

A core reset clears the window, the pipeline and the registers, empties the FIFO
and drops a half-written record. On the link side it discards a record that has
only partly reached the output registers, and any FIFO read in flight. A record
whose two words are both in the output registers stays offered, because only
``rst_link_n`` clears those registers. After release the init sweep writes every
address of the twelve bank macros in 512 cycles, and the event ports become ready
when it ends.

A link reset clears the link output and the read pointer. While the link side is
in reset the core sees no free FIFO space, so issue stops and the event ports fill
and stop accepting. Words that wait for issue are not lost. Records that were in
the FIFO, or in the pipeline when the reset arrived, are lost. A link reset can
lose the records of words accepted up to three clk_core cycles after rst_link_n
falls, and of no later word.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The length is set by the slower clock, clk_link. A reset leaves its own domain
from a register and then takes up to three cycles of the receiving clock to cross
its synchronizer (two flops and one cycle for an edge that just misses the first),
about four clk_link cycles in all. It must then be seen long enough to clear the
pipeline behind it. On the link side that is the read in flight (read enable,
macro output and capture, three cycles) and the register on the converted write
pointer (one cycle). This gives 8 clk_link cycles. The interface
specification asks for 16 cycles of the slower clock (160 ns in functional mode,
19.2 clk_core cycles), which is twice the need. The testbench holds
each reset for 20 clk_core cycles (166.7 ns), the shortest whole number of core
cycles above 160 ns.

Time base and unwrapping
------------------------

The time base is a 36-bit count of front-end ticks. It is loaded by the first reset
or sync word accepted after a core reset, with EPOCH in bits [35:20] and the
word's timestamp below, and only counts after that. The value of EPOCH at the load
is kept as E0. A later write to EPOCH only moves reported times, by
(EPOCH - E0) * 2^20 modulo 2^36. Intervals, sorting and pulses keep using the
internal time, which is never changed, so you can move the epoch during traffic.

Every timestamp is unwrapped once, at acceptance in its ingress:

* While the stream is live, the word takes the 36-bit value nearest the time base,
  within [-2^19, 2^19) ticks. A stream is live after a core reset, and again after
  any cycle in which its ready is high, its valid is low and its ingress buffer
  is empty.
* Otherwise the word takes the first value at or after the stream's previous
  timestamp whose low 20 bits match.

The first rule puts every stream on the one common time base, also a stream that
starts late or stays silent for more than 2^20 ticks (35 ms). The second rule
exists for a stream that drains a backlog. A word held at the port by back-pressure
carries the time at which it was made, while the time base moves on. After more
than 2^19 ticks (17.5 ms) the nearest value would lie in the next 20-bit period.
The forward rule only needs the distance to the stream's own previous word, which
stays below 2^20 as long as the front end sends a sync word at least every 2^19
ticks. Doing this at acceptance, and not later in the window, fixes each word's
36-bit time before it is compared with any other, and no far-timestamp check is
needed.

Every comparison of times uses the sign of the 36-bit difference, and the interval
is the difference modulo 2^36. Live times are always far less than 2^35 apart, so
the wrap of the time base every 2^36 ticks (38.2 minutes) is invisible.

Reorder window
--------------

The window holds ``REORDER_DEPTH`` entries kept sorted by time in a ring of
slots, the oldest at the head. A one-hot head pointer names the head's slot,
and the valid entries follow it without a gap. An arriving event is compared
with every entry at once. Because the entries are sorted, the results form a
thermometer code from the head, and each entry decides locally from its own
result and that of the slot before it whether to hold, move one slot on or
load the new event. No priority chain runs across the window. The arriving key
is registered and copied once for each group of eight entries to limit its
fan-out. One event can be inserted and one released in the same cycle.

A release only clears the head's slot and moves the pointer on, so no entry
moves. An insert moves the entries behind the insert point one slot on and
loads the key into the slot that they free. Each entry's clock gate opens only
for these moves, which most events make for a few entries near the tail. A
core reset clears every slot and sets the pointer to slot 0.

Each slot decides from the head after this cycle's release. The released
entry counts as empty, so the slot after it becomes the head. A slot is
*ahead* when it holds an entry whose time is not later than the key's, so an
event goes behind every entry of an equal time and each stream keeps its
order. A slot loads the key when it is not ahead and is either the new head
or follows a slot that is ahead. A slot takes the entry of the slot before it
when it is not ahead and that slot holds an entry that is not ahead. The key
waits in its register while the window is full and the head is not released
in that cycle.

The head's time and pixel reach the release rule and the output register
through a one-hot select of the 31 slots. The window is full when every slot
is valid. The release decision is registered, so it rests on the head of the
cycle before. A stale decision is still safe: an insert at the head only
makes the head older, and the cycle after a release has the output register
full, so no release can follow from the decision made on the released head.

The head is released when one of these holds:

* every enabled stream's watermark has reached it,
* the window is full,
* the newest time seen is more than SKEW_LIMIT ticks past it.

An event older than the newest time released so far is late. It is still
issued, flagged in its pulse's hit and counted in LATE_COUNT. A late event
does not change the newest time released. Each stream keeps its own order, so a
pixel's results never depend on lateness.

Skew that the depth absorbs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

When one stream lags, the window must hold every event of the other streams that
is newer than the lagging watermark. At the full rate of 60 M events/s each stream
sends 15 M events/s, or 0.5 events a tick, so the three other streams add 1.5
events a tick. The window is full after DEPTH / 1.5 ticks of lag, and later events
of the lagging stream are late.

=======  ==================  =================
Depth    Skew at full rate   Time
=======  ==================  =================
24       16 ticks            533 ns
31       20.7 ticks          689 ns
32       21.3 ticks          711 ns
40       26.7 ticks          889 ns
=======  ==================  =================

With lighter traffic the depth lasts longer, and SKEW_LIMIT (1024 ticks, 34 us,
after reset) releases the head first once the other streams send fewer than
DEPTH events in that time. The depth therefore sets the tolerated skew between
front ends, not the throughput. It was set once after the first synthesis to
31, which brought the count nearest 31,000 (30,811 logic cells, against 31,234
at 32), so the block absorbs 20.7 ticks (689 ns) of skew at the full rate.

Issue and the in-flight rule
----------------------------

Issue starts one operation every two cycles, so every bank sees at most one read
and one write in each pair of cycles. Reads use one phase of the cadence and
writes the other, which lets single-port macros serve a read-modify-write at
60 M operations/s. The pipeline never stalls after issue.

An operation waits at issue while its pixel is in the in-flight table, which holds
a pixel from its record read to its last write. It also waits while the number of
operations in flight that may still write a record is not below the free FIFO
space, so that a record is never refused. Threshold writes and pixel reads obey
the same rule as reset words. Configuration words keep their order among
themselves, but they bypass the window, so their order against events still in it
is free.

The interface promises the full rate when no pixel resets twice within 16 issue
slots (32 cycles, 8 ticks). The issue-to-last-write span must therefore stay
within 16 slots.

Pixel pipeline
--------------

Cycle 0 is the issue decision. Record reads reach the macro pins on odd cycles
and writes on even ones, so a bank never sees a read and a write in one cycle.

=====  ======  =================================================================
Cycle  Stage   Work
=====  ======  =================================================================
0      I       in-flight compare, credit, configuration first, record read pins
1      R1      record macro read
2      R2      read data captured at the macro pins
3      S       select the front end's record
4      T       interval = time minus last reset, limited to 1 .. 2^24 - 1;
               baseline and pulse read pins loaded
5      D1      first divider step, saturation flag, three times the interval;
               baseline and pulse macros read
6      D2      divider step; baseline and pulse words captured
7      D3      divider step; words selected
8      D4      divider step; baseline plus threshold, last minus start, opening time
9      D5      divider step; duration, EPOCH offset, partial products of
               baseline times interval
10     D6      divider step; forced-close compare; products paired
11     D7      divider step; charge term minus baseline times interval
12     D8      last divider step gives the current and the remainder
13     P1      compare with baseline plus threshold, new baseline, charge, peak
14     P2      learn, open, extend, close or force; write words, masks, record
15     W       record to the hit writer; write pins loaded
16             all three macros written
=====  ======  =================================================================

The contribution is taken from the division itself. The current times the
interval equals CHARGE * 4096 less the remainder, so only the baseline times the
interval is multiplied, during the division, and the multiply stays out of the
read-modify-write loop. From issue to the last write is 16 cycles, or 8 issue
slots, well inside the 16 slots that the interface promises. The in-flight table
holds the last 7 issued pixels.

Learning and forced close
~~~~~~~~~~~~~~~~~~~~~~~~~

The init sweep leaves every pixel learning. Its first reset word records the time
only, its second loads the baseline with its current, and no pulse can open before
the third. Without this, a pixel whose leakage is above the default threshold of
64 would open a pulse on its second word against a baseline of 0 and never close
it, because the baseline only moves outside pulses.

A pulse whose duration reaches MAX_DURATION is closed by force and flagged, and the
pixel goes back to learning with its reset count at 1. Its next reset word loads
the baseline again. This is what lets a pixel recover from a step in its leakage.
Were the pulse only closed and reopened, the baseline would stay at the old
leakage and the pixel would send a forced hit every MAX_DURATION ticks.

Memories
--------

==========  ===================================  =====  ==================================
Use         Kit cell                             Count  Word
==========  ===================================  =====  ==================================
record      RM_IHPSG13_1P_512x64_c2_bm_bist      4      last (36), resets (8), open, late,
                                                        peak (16)
baseline    RM_IHPSG13_1P_512x32_c2_bm_bist      4      baseline (16), threshold (12),
                                                        spare [31:28]
pulse       RM_IHPSG13_1P_512x32_c2_bm_bist      4      charge (16), start (16)
hit FIFO    RM_IHPSG13_2P_512x32_c2_bm_bist      2      bits [31:0] and [63:32] of a word
==========  ===================================  =====  ==================================

Each front end has its own bank of a record, a baseline and a pulse macro, addressed
by the 9-bit pixel field. The baseline macro writes its fields under separate bit
masks, so a threshold write leaves the baseline alone and a baseline update leaves
the threshold alone. In the base revision the data and mask pins of the spare bits
[31:28] are tied low, with tie cells of each macro's own, so that a later change
can take them over. BIST inputs are tied off and the DLY pins tied high.

Read access is 6.4 to 6.7 ns at the slow corner against an 8.333 ns period. Every
macro output is therefore captured in a register at the macro's pin edge, with
nothing else in that stage, and every address, enable, write-data and mask pin is
driven straight from a register there. The long wires to the spine run between
registers.

Macro access
~~~~~~~~~~~~

Every bank macro is enabled only for the accesses below, and its enable is low
in every other cycle, reset included. Cycles are those of the pixel pipeline,
counted from the issue decision, and an access takes place at the rising edge
that ends its cycle.

================  =========================  =========  =================  ==================================
Access            Macros of the bank         Cycle      Address            Write mask
================  =========================  =========  =================  ==================================
init sweep        all three, written         each of    0 to 511 in order  record and pulse all bits,
                                             512                           baseline [27:0]
record read       record, read               1          pixel field        none
side read         baseline and pulse, read   5          pixel field        none
write-back        record, written            16         pixel field        all bits
baseline update   baseline, written          16         pixel field        [15:0]
pulse update      pulse, written             16         pixel field        [15:0], and [31:16] when the pulse
                                                                           opens
threshold write   baseline, written          16         pixel field        [27:16]
================  =========================  =========  =================  ==================================

A reset word and a pixel read cause the record read and the side read. Only a
reset word writes back, and the baseline and pulse updates happen only beside
its record write. A threshold write reads nothing. A register access does not
touch the macros. In the base revision the spare bits [31:28] of the baseline
macro keep their data and mask pins low in every access (the holdoff revision
writes them, section Baseline holdoff).

The first write of the init sweep takes place at the fourth rising edge of
clk_core after rst_core_n is released. Two edges go to the reset synchronizer,
one loads the pin registers and one writes. Because issue uses every second
cycle, reads and writes fall on opposite phases. Counted from the first sweep
write, reads come an even number of cycles later and writes an odd number.

The two hit FIFO macros show identical pins on each port, and their BIST
enables stay low. Port A writes word 0 of a record at address 2r and word 1 at
2r + 1 on the next edge. The index r follows the previous record, or starts at
0 again after a reset. Port B reads addresses in order and starts at 0 again
after a core reset. Port A is idle while rst_core_n is asserted, and port B
while rst_link_n is asserted.

Hit FIFO and link output
------------------------

The FIFO holds 256 records as 512 words, word 0 then word 1 of each record. Write
port A of both macros is on clk_core and read port B on clk_link. Its pointers
count records, in Gray code, and every bit that crosses goes through a two-flop
synchronizer. The core side derives the free space (``fifo_free``) from the
synchronized read pointer, and it reads 0 while the link side is in reset.

The link output reads ahead into a small set of output registers and offers a
record only when both its words are there, with ``hit_tlast`` on word 1. Because
only ``rst_link_n`` clears these registers, a core reset can never withdraw or
split a record that is already offered.

Registers
---------

The register map, reset values and access rules are in the interface
specification, section Registers. All registers are in the configuration unit on
clk_core, except HOLDOFF of the holdoff revision (section Baseline holdoff). A
write takes effect for every operation issued after it, and a read returns the
value in force at its issue. In the base revision HOLDOFF (address 6) is
reserved and reads as zero.

Floorplan
---------

The die is a 3:2 rectangle, wider than tall. Its core holds cells and macros at 52%
utilization, with the keep-out counted in the core. Utilization is taken at the
floorplan after the flops are swapped for scan flops (sg13g2_sdfrbpq_1, 63.5 um2),
before any buffering. In the first cut this gives:

================================  ==================================
Quantity                          First cut
================================  ==================================
standard cells after scan swap    0.68 mm2
macros (4 + 8 + 2)                1.54 mm2
core at 52%                       4.27 mm2, about 2536 by 1683 um
die, core margin about 11.5 um    about 2559 by 1706 um
keep-out (south-east)             a fifth of the width by a quarter
                                  of the height, about 512 by 427 um
================================  ==================================

The first synthesis fixes these figures.

The keep-out is for the process and temperature monitor beside its bias pad. It is
blocked on every layer.

The macros block Metal1 to Metal4 and have their pins on Metal2 along one long
edge. Signals therefore cannot cross a row of macros from north to south, and the
floorplan is a comb. The macros stand in two stacks against the west and east
edges. The two macros of a pair face each other across a horizontal channel (a
finger, 120 um), and a free vertical spine runs between the stacks.

=====  ===========================================================  ==============
Stack  Fingers from south to north                                  Orientation
=====  ===========================================================  ==============
west   record 0 and 1, record 2 and 3, baseline and pulse of        lower macro
       front ends 0 and 1 (two macros side by side on each side)    MX, upper R0
east   baseline and pulse of front ends 2 and 3 above the           the same
       keep-out, hit FIFO flush with the north edge
=====  ===========================================================  ==============

A record finger is 2 x 191.3 + 120 = 503 um tall and a FIFO finger
2 x 219.8 + 120 = 560 um. The west stack is about 1510 um and the east stack,
with the keep-out below it, about 1490 um, both within the 1683 um core. Each
stack is about 833 um wide (two 416.6 um macros side by side), which leaves a
spine of about 870 um.

Events enter on the south edge between the west stack and the keep-out, streams 0
to 3 from west to east, and flow north. The ingress, window and issue sit at the
south end of the spine, the interval and divider at the height of the record
fingers, the baseline and pulse logic at the baseline fingers, the hit writer at
the FIFO finger and the link output at the north edge. Each finger's bank interface
registers sit in the finger along the macro pins. The area under the east stack,
west of the keep-out, takes the ingress of streams 2 and 3.

=============================================================  ====================
Pins                                                           Edge
=============================================================  ====================
ev0 to ev3, clk_core, rst_core_n, scan_en, scan_mode, scan_in  south, west of the
                                                               keep-out
hit_*, clk_link, rst_link_n, scan_out                          north, over the spine
=============================================================  ====================

Signals use Metal1 to Metal5. The grid has Metal1 rails under the cells, TopMetal1
vertical and TopMetal2 horizontal straps over the whole die except the keep-out,
and Metal5 straps over each macro that join its Metal4 supply pins. The Metal5
pitch over the macros leaves most Metal5 tracks for east-west signals. The top
straps are the block's supply pins. TopMetal2 lines wider than 5 um keep 5 um
apart where they run side by side for more than 50 um. Static IR drop must stay
within 3% on each rail.

Clock tree
----------

clk_core enters at the middle of the south edge of the spine and runs a trunk up
the spine with a branch into each finger. The target is 150 ps of skew over
clk_core's registers at the slow corner, macros aside, measured by the project's
own script. Sign-off holds the registers on port paths within 2% of the period
of the mean clock arrival, 167 ps for clk_core. A bound of 150 ps on every
register keeps the port registers inside that without a tree of their own, and
costs a register-to-register path at most 0.15 ns of its 6.5 ns logic budget,
which the 0.25 ns setup uncertainty does not cover. The tree is balanced on
placement estimates, and routing spreads the registers further, so the
post-route repair stage trims the drivers of the
outermost leaves on the extracted layout, in up to three rounds aiming at
135 ps. A late leaf that is already strong, or an early one that is already
weak, is held by the tree cell above it, which also drives its neighbours, so
the stage then resizes the cells above the outermost leaves, up to three
levels within one clock gate's subtree, and trims the leaves once more. Each
step is measured again once rerouted and extracted, and taken back if the
skew came out wider.
clk_link enters at the north edge and serves the FIFO read port and the
link output.

The macros' input hold times are long (about 0.9 ns at the slow corner and 0.35 ns
at the fast) against a clock-to-output of about 0.3 ns and 0.15 ns of the pin
registers. With macro and pin registers on one leaf, hold would fail by about
0.64 ns and 0.25 ns on 900 to 1,300 macro inputs, and would need two delay cells on
each. The clock pin of each macro is therefore taken from an earlier point of the
tree, about 0.7 ns (slow corner) ahead of the leaves of its pin registers. This is
a budgeted offset. Input hold then closes with few buffers, the read capture gains
the same 0.7 ns, and input setup (-0.6 to -0.9 ns on data and address, 0.3 to
0.6 ns on enables) keeps several nanoseconds.

The kit allows a fanout of eight, clock nets included. Leaf clusters hold at most
six sinks, so that the 50 to 60 flops of the baseline holdoff change can join the
frozen tree near the baseline macros without breaking that limit. The clock-tree
stage reports the free slots near each baseline macro, the free loads below
every clock gate and port (the holdoff flops join the baseline pin and capture
gates of each bank and the stage gates of cycles 8 to 15), and the free-running
clk_core leaves near the write stage, where HOLDOFF joins.

Timing budget
-------------

At the slow corner (1.08 V, 125 C) a clk_core stage has 8.333 ns, less 0.25 ns of
uncertainty, about 0.35 ns clock-to-output, 0.2 ns setup, 0.18 ns for the scan
multiplexer and 5% derate. About 6.5 ns remain for logic and wire (first cut), which
is one 36-bit add or compare with its wiring.

===================  ===============================================  =========
Path                 Budget                                           Left
===================  ===============================================  =========
event input          8.333 - 3.3 input delay - 0.25 uncertainty       4.8 ns
hit output           10.0 - 4.5 output delay - 0.3 uncertainty        5.2 ns
SRAM read capture    8.333 - 6.7 access - uncertainty, setup, scan    about
                     multiplexer and derate                           0.5 ns
SRAM read capture,   the same with the macro clock 0.7 ns early       about
with clock offset                                                     1.2 ns
===================  ===============================================  =========

The event input and hit output budgets are from the pin to the first register and
from the last register to the pin. The SRAM figure is what is left for the wire
from the macro's output to its capture register, which is why that register stays
within about 50 um of the pin.

The block is one flat level, so the sign-off timing is the flat timing of the
whole design, and no budget is shared between levels.

Design rules
------------

Data nets are held to a maximum transition of 1.38 ns, a sixth of the clk_core
period rounded down, against the library's 2.507 ns. At the slow corner a
1.26 ns input transition makes a small gate about 0.35 ns slower than a 0.17 ns
one, and a 2.5 ns transition about 0.55 ns, besides leaving the net longer open
to noise and drawing more short-circuit current. Every net
is also held to 0.44 pF, the load at which an sg13g2_buf_2 reaches 1.38 ns at
the slow corner from a 0.17 ns input (the library's table gives 1.14 ns at
0.36 pF and 1.88 ns at 0.6 pF). The load limit keeps a strong driver from
hiding a long wire, which would gather coupling and current density. The clock
nets stay below it as built (0.36 pF at most in run 08b). Both limits are set in
the constraints of both modes. The flow repairs slew and load against them
after placement, after the clock tree and after global routing, and the
post-route repair mends every pin within 10% of either limit on the extracted
layout, because routed nets extract up to 12% more slew than the estimates.

Compact derivative
------------------

Release 1.2 adds a derivative of the block for a smaller slot on the chip. It
is release 1.1's design laid out again in a 3:2 outline at 65 to 66%
utilization. The RTL, the synthesized netlist, the constraints, clocks and
modes, the port names, the pin order and the testbench are those of release
1.1, and so are the targets. The floorplan, the pin positions, the power grid,
the clock tree and the layout are the derivative's. Both revisions are built
on it, the holdoff revision by the same ECO stage on the derivative's routed
base. Release 1.1's two layouts stay as they are.

The two outlines share the layout scripts. The settings in which they differ
are kept per outline in ``flow/outline/full.mk`` and
``flow/outline/compact.mk``, and ``flow/config.mk`` reads the one that
``QREC_OUTLINE`` names. You build the derivative with ``make layouts
QREC_OUTLINE=compact``, which writes to ``build/compact/``. Its sign-off levels
are ``qrec-compact`` and ``qrec-compact-holdoff``, which keep release 1.1's
limits and add a die area of 3,560,000 to 3,625,000 um2.

The derivative's figures below come from run 17, which built its layouts and
ran their sign-off without the release bars and without the drc check, and
those of release 1.1 from its own layouts in the same
flow. The floorplan trials that set the derivative's stage settings are run 16.

Outline
~~~~~~~

Utilization is measured as in section Floorplan: the cell area at the
floorplan, with each flop counted as its scan flop, plus the macro area,
over the core area with the keep-out included. The netlist and the macros are
those of release 1.1, so only the core changes.

=============================  ==========================  ==========================
Quantity                       Release 1.1                 Derivative
=============================  ==========================  ==========================
logic and tie cells            272,887.6 um2               the same
7,643 flops as scan flops      485,361.1 um2               the same
14 macros                      1,539,469.1 um2             the same
total                          2,297,717.7 um2             the same
target utilization             52%                         65.5%
core                           2568.00 by 1704.78 um,      2292.00 by 1527.12 um,
                               451 rows of 5,350 sites     404 rows of 4,775 sites
core area                      4,377,875 um2               3,500,159 um2
utilization                    52.48%                      65.65%
core margin (east and west,    11.52 um (24 sites),        16.32 um (34 sites),
north and south)               11.34 um (3 rows)           11.34 um (3 rows)
die                            2591.04 by 1727.46 um,      2324.64 by 1549.80 um,
                               4.476 mm2                   3.603 mm2
=============================  ==========================  ==========================

Release 1.1 keeps the outline of release 1.0, whose rows and sites are set in
its outline file. The derivative is sized by the floorplan from its target
instead. At 65.5%, the middle of the specification's range, the core must hold
2,297,717.7 / 0.655 = 3,507,966 um2. A die of aspect 1.5 with the margins
above, (W - 2 x 16.32)(W / 1.5 - 2 x 11.34) = 3,507,966, is 2327.22 by
1551.48 um. The core height is rounded to 404 rows of 3.78 um (1527.12 um),
which makes the die 1549.80 um tall. The core width is then the whole number
of 0.48 um sites that brings the die nearest 1.5 times that height, 4,775 sites
(2292.00 um). Rounding the rows down raises the utilization to 65.65%, inside
the range, and the die area of 3,602,727 um2 is inside sign-off's window.

Keep-out
~~~~~~~~

The keep-out keeps its size as built in release 1.1, 518.40 by 434.70 um, which
is the monitor's. It takes the south-east corner, from x = 1806.24 um to the
east edge and from the south edge to y = 434.70 um. A fifth of the derivative's
width by a quarter of its height would be only 464.93 by 387.45 um (465.12 by
389.34 um rounded outwards to the site grid), which is smaller than the
monitor. ``QREC_KEEPOUT_SIZE`` therefore gives the size in um in both outlines,
and the floorplan check holds the corner's placement blockage to it. On the
derivative the keep-out is 22.30% of the width by 28.05% of the height
(518.40 / 2324.64 and 434.70 / 1549.80), against 20.01% by 25.16% in release
1.1.

The layer clearances are release 1.1's. The rows beside the corner end one
site (0.48 um) short of it, which trims 112 of the 404 rows, and each layer
keeps at least 0.18 um from it (integration notes, section The layout at the
corner's edges).

Macro stacks and fingers
~~~~~~~~~~~~~~~~~~~~~~~~

The comb is that of section Floorplan. A record macro is 784.48 by 191.34 um,
a baseline or pulse macro 416.64 by 191.34 um and a FIFO macro 685.49 by
219.77 um. Each finger has a channel of its own, set by
``QREC_FINGER_CHANNELS`` (116, 128 and 118 um for the west fingers from south
to north, 120 um for the east bank finger and 120 um for the FIFO finger). The
upper macro of a finger is placed on the row nearest the channel asked for, so
a built channel can differ from it by up to half a row (1.89 um). The table
gives the macro positions that the floorplan log of run 17 reports
(``2_2_floorplan_macro.log``, lines ``Macro role x y orient name``).

=====================  =====  ==========  ==========  ==========  ========  ========
Finger                 Stack  West edge   South edge  North edge  Channel   Channel
                              (x, um)     (y, um)     (y, um)     asked     built
=====================  =====  ==========  ==========  ==========  ========  ========
record 0 and 1         west   16.32       11.34       508.86      116       114.84
record 2 and 3         west   16.32       517.86      1026.72     128       126.18
pulse and baseline     west   16.32       1035.72     1537.02     118       118.62
0 and 1
baseline and pulse     east   1466.88     446.04      947.34      120       118.62
2 and 3
hit FIFO               east   1622.40     975.24      1535.21     120       120.43
=====================  =====  ==========  ==========  ==========  ========  ========

The west stack stands on the core's south edge. Its fingers are 497.52, 508.86
and 501.30 um tall and 9.00 um apart where two macros stand back to back,
1525.68 um in all, so its top is 1.44 um below the core's north edge
(1538.46 um). In the east stack the bank finger starts 11.34 um above the
keep-out, which is 8 um rounded up to the rows. It is 501.30 um tall, and
27.90 um above it the FIFO finger (559.97 um) ends 3.25 um below the core's
north edge, less than one row. Two rows (7.56 um) stay free across the east
stack between the two fingers.

The middle record finger has the widest channel because it carries about
twice the wires of the others across its mouth. Counted on the routed wires
of run 16, 318 nets cross it, against 147 at the south record finger, 175 at
the west bank finger and 154 at the east bank finger. The west stack's six
macros take 1148.04 um of the core's 1527.12 um height. Of the 379.08 um
left, the two gaps between the fingers take 18.00 um and 1.44 um stays free at
the top, so the three channels share 359.64 um. As built, the middle
finger's channel is 11.34 um wider than the south record finger's and 7.56 um
wider than the bank finger's.

The core margin is 34 sites (16.32 um) on the east and west. The west stack
blocks Metal2 to Metal4 over the whole core height (from y = 11.34 to
1537.02 um), so the nets into the far ends of its channels can only run north
and south in the corridor between the stack and the die's west edge. With
release 1.1's margin of 24 sites (11.52 um), four gcell edges in that corridor
beside record 2 stayed one track over their capacity in run 16.

Spine
~~~~~

The spine is the strip that runs the whole height clear of macros, from the
east edge of the west bank finger (x = 857.76 um) to the west edge of the east
bank finger (x = 1466.88 um), 609.12 um wide. The halos are 8 um on a macro's
pin edge and 4 um on its other edges (``QREC_HALO_PIN`` and
``QREC_HALO_SIDE``), so the spine-facing sides keep 4 um each and 601.12 um
remain between the halos. In release 1.1 the same edges are at x = 852.96 and
1738.08 um, a spine of 885.12 um and 877.12 um between the halos. The
derivative's spine is therefore 31.5% narrower (601.12 / 877.12) and carries
the same bank wiring.

Cell density
~~~~~~~~~~~~

The free rows are the rows left after the macros' halos and the keep-out,
1,584,586 um2 in the derivative against 2,439,586 um2 in release 1.1 (the
placer's available free area). The table gives the cells in them as the
placer reports them at the start of global placement and after its repairs
(``3_3_place_gp.log``, lines ``Utilization`` and ``Minimum Feasible
Density``), and the standard-cell area of the final layout over the same free
rows.

==================================  ==================  ==================
Cells in the free rows              Release 1.1         Derivative
==================================  ==================  ==================
at the start of global placement    759,849 um2,        759,849 um2,
                                    31.15%              47.95%
after the repairs of global         796,222 um2,        792,922 um2,
placement                           32.64%              50.04%
final layout, after all repairs     827,764 um2,        819,320 um2,
                                    33.93%              51.71%
==================================  ==================  ==================

The placement density of the derivative is 0.70. A target below the minimum
feasible density (cell area over free area, 0.5004 here) cannot be met, so
release 1.1's 0.45 is out of reach. At 0.62 (run 16, trial 16a) the spine's
logic spread into the middle record finger, and thirteen gcell edges stayed
over their capacity after the rerouting rounds, ten of them at that finger's
mouth. At 0.70 the spine's logic stays in the spine. Caps on the density inside
the channels were tried in the same run and made the mouths worse, since the
logic in a channel is the bank's own.

The mouth caps of release 1.1 are kept. Cells in the spine are held to 25%
density within 43.2 um of each stack's inner edge and 21.6 um of a finger's
pin edges (``QREC_MOUTH_DEPTH``, ``QREC_MOUTH_REACH`` and
``QREC_MOUTH_DENSITY``), at 19 macro corners. In run 17 the first global route
left one gcell edge one track over, in the middle finger's channel 16 to
23 um west of record 2's east edge. The first rerouting round routed its 20
nets again, and no edge was over after the repairs of global routing.

Pins
~~~~

The pins keep release 1.1's names, directions, edges, order and layer
(Metal2), on positions of the derivative's own. Release 1.1's positions cannot
be reused. Its north pins run from x = 863.52 to 1883.04 um, and 71 of the 77
would stand north of the derivative's FIFO macros, which start at
x = 1622.40 um. In run 16 the pin placer chose slots between the stacks, and
``flow/handoff/pin_slots.py`` laid release 1.1's order on them. The result is
committed as ``flow/handoff/qrec_compact_pins.csv``, from which the layouts of
run 17 place their pins.

=====  ====  ====================  ====================  =====================================
Edge   Pins  Release 1.1 (x, um)   Derivative (x, um)    Between
=====  ====  ====================  ====================  =====================================
south  148   1034.40 to 1723.68    970.08 to 1524.00     the record fingers (east edge at
                                                         800.80) and the keep-out (1806.24)
north  77    863.52 to 1883.04     868.32 to 1612.32     the west bank finger (857.76) and the
                                                         FIFO finger (1622.40)
=====  ====  ====================  ====================  =====================================

Pins of one group stand 0.96 um apart. The hand-off holds the built pin list
to release 1.1's names, directions, edges, order and layers, and shows that it
refuses a list in which two pins have traded places.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid is release 1.1's (``flow/floorplan/pdn.tcl``, section Floorplan).
TopMetal1 straps (4 um, vertical) and TopMetal2 straps (6 um, horizontal)
repeat every 100 um on each net, VDD and VSS 50 um apart, over the whole die
except the keep-out, and Metal5 straps of 2 um at a 40 um pitch join the supply
pins of each macro. The TopMetal1 straps start 20 um from the core's west edge
in both outlines. The derivative's abstract holds 46 TopMetal1 and 31
TopMetal2 straps.

Sign-off measures the static drop at the workload's power, 45.83 mW on the
derivative's base against 47.54 mW on release 1.1's (section Results), so the
block draws about the same power from a die 19.5% smaller (3.603 against
4.476 mm2). Fed over its TopMetal2 straps, the drop of run 17 is 0.086% on VSS
(1.03 mV) and 0.0625% on VDD (0.75 mV), against the specification's 3% on each
rail and release 1.1's 0.11%.

Clock tree and skew
~~~~~~~~~~~~~~~~~~~

The tree has release 1.1's structure and targets (section Clock tree). Each
macro's clock pin is tapped about 0.7 ns ahead of its pin registers, leaves
hold at most six sinks, and the target is 150 ps of skew over clk_core's
registers at the slow corner. The figures come from the clock-tree report
(``4_cts_clock.rpt``), the post-route repair (``7_post_route_repair.rpt``)
and the project's clock check on the final layouts. Release 1.1's last row is
that of section Results.

==========================================  ====================  ====================
Figure                                      Release 1.1           Derivative
==========================================  ====================  ====================
macro clock offsets, slow corner            0.674 to 0.764 ns     0.671 to 0.754 ns
worst hold slack on an SRAM input,          0.147 ns, 0.099 ns    0.208 ns, 0.100 ns
slow and fast corner
largest leaf                                6 sinks               6 sinks
clk_core register skew after routing,       0.153 ns              0.173 ns
before the leaf trim
the same after the trim                     0.130 ns              0.119 ns
tree cells resized by the trim              0                     269
clk_core register skew of the final         0.129 ns, 0.129 ns    0.108 ns, 0.145 ns
layouts, base and holdoff revision
==========================================  ====================  ====================

The routed tree of run 17 came out wider than that of run 16's trial 16h,
which had 0.115 ns before and after the trim. The trim resized 269 cells of
the outermost leaves and their parents and brought the base to 0.119 ns, below
the trim's aim of 0.135 ns. The holdoff revision's tree is the base's with the
ECO's 60 flops on its leaves, 0.145 ns. The trim weakens the early leaves, so
the ECO stage takes no leaf whose registers see more than 0.150 ns of clock
slew in the base and sets each new flop beside a register of its leaf, within
40 um. Before these rules the revision came to 0.164 ns of skew, and to
155 ps of clock slew at the typical corner where sign-off allows 150 ps
(run 17).

Stage settings
~~~~~~~~~~~~~~

The table lists the settings in which the two outline files differ. Every
other setting is in ``flow/config.mk`` and common to both outlines, and the
keep-out size, the mouth caps, the strap offset and the placer's routability
target are set alike in both files. The area of the corner picture moves with
the die's east edge.

=========  ========================  =================  =========================  ======================================
Stage      Setting                   Release 1.1        Derivative                 Reason
=========  ========================  =================  =========================  ======================================
floorplan  ``QREC_UTILIZATION``      0.52               0.655                      the middle of the derivative's range
floorplan  ``QREC_CORE_ROWS`` and    451 and 5350       not set                    release 1.1 keeps release 1.0's die,
           ``QREC_CORE_SITES``                                                     the derivative is sized from its
                                                                                   cell area
floorplan  ``QREC_CORE_MARGIN``      11.52 11.34        16.32 11.34                a corridor beside the west stack
floorplan  ``QREC_FINGER_CHANNELS``  not set (120 each  116 128 118 120 120        the middle record finger carries
                                     from config.mk)                               twice the wires of the others
pins       ``QREC_PIN_ORDER``        ``qrec_pins.csv``  ``qrec_compact_pins.csv``  release 1.1's north pins would stand
                                                                                   north of the FIFO macros
placement  ``PLACE_DENSITY``         0.45               0.70                       0.45 is below the minimum feasible
                                                                                   density, and 0.62 let the spine's
                                                                                   logic into the middle record finger
=========  ========================  =================  =========================  ======================================

Baseline holdoff
----------------

The block is delivered in two revisions. The *base* revision is the design
described above. The *holdoff* revision adds one function, after netlist
freeze: once a pulse closes, the pixel's baseline stays frozen for its next N
reset words, where N is the HOLDOFF register (0 to 15). This keeps the tail of
a pulse, whose current is still above the leakage, out of the baseline
average. Ports, record formats, pipeline timing, macros, floorplan and clock
tree are the same in both revisions. Until a value other than 0 is written to
HOLDOFF after a core reset, the holdoff revision gives the same records as the
base for any traffic. After such a write, the read-back of address 6 differs,
and a pixel's records can differ from the base's until its running count has
run out, which takes at most 15 of its reset words after HOLDOFF is 0 again.

Remaining count
~~~~~~~~~~~~~~~

Each pixel keeps its remaining count in bits [31:28] of its baseline word, the
spare bits whose pins the base ties off. The count is read with the rest of the
baseline word (cycle 5) and written back with it (cycle 16). Let h be the count
that a reset word reads. The word is processed as in the interface
specification, section Pixel processing, with two additions:

1. While h is not zero, the word does not change the baseline. The learning
   load (step 4) and the tracking update (step 6) are skipped. The comparison
   with baseline plus threshold, and the opening, extending and closing of a
   pulse, go on as in the base against the frozen baseline.
2. The word writes back this count:

   - HOLDOFF, if it closes a pulse normally,
   - 0, if it closes a pulse by force,
   - otherwise h - 1, or 0 when h is already 0.

HOLDOFF is the value in force when the word is issued. With HOLDOFF = N, the N
reset words after a normal close leave the baseline as it is, and the next word
can move it again. The table shows N = 2 with currents below the pulse limit
after the close.

========  ==================  ===============  ==========================
Word      Does                Count after it   Baseline
========  ==================  ===============  ==========================
k         closes the pulse    2                unchanged, as in the base
k + 1     below the limit     1                frozen
k + 2     below the limit     0                frozen
k + 3     below the limit     0                moves towards the current
========  ==================  ===============  ==========================

A threshold write changes only the threshold field and leaves the count alone.
A pixel read returns the whole baseline word, so bits [31:28] of its word 0
show the count, which the read does not change.

Where the holdoff meets the existing rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  ===================================================
Case                       Outcome
=========================  ===================================================
close on a word that       The close wins. The count is loaded with HOLDOFF,
would decrement            not decremented, and the closing word is not one
                           of the N.
forced close               The count is set to 0, whatever h and HOLDOFF are.
                           The pixel returns to learning with its reset count
                           at 1, and its next reset word loads the baseline.
HOLDOFF write while        Running counts keep counting down from the value
counts run                 they were loaded with. Every normal close issued
                           after the write loads the new value.
pixel in learning          Its count is always 0, so its learning load is
                           never held. HOLDOFF has no effect on a pixel until
                           its first normal close.
pulse opening during a     Allowed. It opens against the frozen baseline, and
holdoff                    the count goes down by one on every word of it.
threshold write            The count is unchanged.
init sweep                 Writes 0 to bits [31:28] of every baseline word.
core reset                 HOLDOFF returns to 0 and the sweep clears every
                           count. No holdoff outlives a core reset.
link reset                 Counts and HOLDOFF are kept. Operations already
                           issued still write their words.
same pixel back to back    The in-flight rule already orders a pixel's
                           baseline word from its read to its write, so every
                           word sees the count written by the one before.
=========================  ===================================================

A close that lands inside a holdoff begins a new tail, so it starts the full
count again. Decrementing instead would end the holdoff early on exactly the
pixels that pulse often.

The forced close is exempt because it exists to relearn the baseline after a
step in the leakage (section Learning and forced close). Were the relearning
load held, the pixel would keep its old baseline and send a forced hit every
MAX_DURATION ticks. Only the sweep and a forced close put a pixel into
learning, and both write a count of 0, which is why a learning pixel never has
a count.

A HOLDOFF write does not touch running counts, because they are held in the
2,048 baseline words. Changing them would take a sweep of the four macros and
a stop of traffic, and the outcome would depend on where the sweep stood. As
specified, a pixel's holdoff depends only on the value in force at its own
close, which you can compute from the issue order. A write of 0 therefore does
not end the holdoffs that are running. Each ends after at most 15 further
reset words of its pixel, or at a core reset.

The sweep writes the spare bits with their mask set, so that every count
starts at 0 whatever the macro held at power-up. Without it, a gate-level
simulation from all ones would start every pixel at a count of 15.

Implementation
~~~~~~~~~~~~~~

The change stays on the baseline macros' data path, in the write decision of
cycle 14 and in one 4-bit register. Every new flop takes the clock of the
registers beside it (the bank's capture or pin clock, or the stage clock of its
cycle), so no clock gate is added.

=================================================  =====  ============================
Part                                               Flops  Place
=================================================  =====  ============================
capture of bits [31:28] of each baseline macro     16     bank interface, at the pins
count of the operation's front end                 4      cycle 8, with the baseline
carry to the decision                              12     cycles 10, 12 and 14
count to write                                     4      cycle 15, with the others
write data pins [31:28] of each baseline macro     16     bank interface, at the pins
spare mask pin of each baseline macro              4      bank interface, at the pins
HOLDOFF                                            4      beside the write stage
total                                              60
=================================================  =====  ============================

The count is carried in registers at every second stage only. Operations issue
every second cycle, so a stage register keeps its operation's value for two
cycles, and the register two stages on still takes the right one.

At cycle 14 the decision forms the count to write from h, HOLDOFF and the two
close conditions with a 4-bit decrement, a zero test and two selects. The
baseline field's mask bit is the base's condition (learning load or tracking)
with h = 0 added. The spare mask is set for every reset word and during the
sweep, and clear for a threshold write. The holdoff revision therefore writes
the baseline macro on every reset word, where the base writes it for learning
loads and tracking only. The sweep loads zero data into the spare pin
registers. The base's tie cells on the spare data and mask pins are removed.

HOLDOFF is kept once, beside the write stage. It is loaded when a write to
address 6 passes cycle 14, and a read of address 6 takes its value at the same
point into the read-back record. Every operation passes cycle 14 in issue
order, so each close and each read sees exactly the writes issued before it,
and no second copy at issue is needed. For a pixel read the
count register of cycle 15 takes h unchanged, and it drives word 0 bits
[31:28] of the read-back record.

Together with about 32 hold buffers on the taken-over macro inputs (section
Clock tree gives the macros' hold times), the change comes to about 150 to 180
cells against the ECO limit of 250: the 60 flops, about 60 to 80 gates for the
select, the decision, the pin register inputs and the read-back, and the hold
buffers.

Every new flop is a scan flop (sg13g2_sdfrbpq_1, as in the base), joins an
existing leaf of the gated clock that it needs, and is stitched into the
clk_core scan chain that passes nearest it. No leaf may exceed the kit's fanout
of eight. The capture leaves of each bank hold six sinks, so the four capture
flops of a baseline macro take the seventh and eighth load of the two capture
leaves nearest bits [31:28], and can stand up to about 100 um from their pins
instead of 50 um. The pin-register clock of each bank and the stage clocks of
cycles 8 to 15 have free loads within 50 um. The ECO stage reports the leaf that
each new flop joins with its load count, and the chains with the new flops in
them, which the scan shift check of the revision reads.

Cases of the holdoff revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model takes the revision as an argument and gives the base
behaviour unless told otherwise. ``python3 model/gen_cases.py`` also writes the
holdoff revision's cases, whose files say on their second line that they apply
to that revision only.

===============  ==============================================================
Case             Shows
===============  ==============================================================
holdoff_config   run config on the holdoff revision, where address 6 is HOLDOFF
                 and reads back the written bits [3:0]
holdoff_basic    HOLDOFF reset value, ignored bits and read-back, counts of 0
                 after the sweep, and holdoffs of 0, 1, 15 and 3 with 0 to N + 2
                 resets between a close and the next pulse
holdoff_edges    closes on a running count, forced closes with and without a
                 running count and a leakage step, a HOLDOFF write while counts
                 run, learning pixels, a threshold write during a holdoff, a
                 link reset, and a core reset with counts running just after a
                 HOLDOFF write
===============  ==============================================================

The baseline in each hit shows how many of the preceding resets moved it, and
pixel reads show the counts themselves. The base runs other than config give
the same records on both revisions, because they leave HOLDOFF at 0.

The patched testbench runs these cases inside three of its twelve runs. Run
config reads holdoff_config in place of its own case, and runs wrap36 and late
go on after a reset of both domains with holdoff_basic and holdoff_edges.

Count check
~~~~~~~~~~~

Besides the records at the hit port, the testbench checks every count that a
reset word writes to bits [31:28] of the baseline macro. It keeps each pixel's
count h and open flag as last written to its baseline and record words. A
record write that clears the open flag is a close, and a forced one when it
leaves resets at 1. The written count must then be:

* 0 for a forced close,
* h - 1, or 0 when h is 0, for a word that closes nothing,
* the HOLDOFF value in force at the issue of a normal close.

The testbench sees when a HOLDOFF write is accepted at the port, but not when
it is issued, so it bounds that moment from both sides. A write is issued one
cycle after its acceptance at the earliest, so a close issued before then
still sees the value before it. Configuration words keep their order, so a
write has been issued before a close that comes after a later threshold write
(seen at the baseline macro) or after a later read whose read-back record
enters the hit FIFO ahead of the close's hit. A close that loaded one write's
value also shows that this write was issued, so a later close may not load an
earlier value. Between these bounds the order of the write and the close is
free (interface specification, section Configuration words), and the check
accepts the value of any write in that window. A close that reaches the macros
within 32 cycles of a link reset is bounded at the macros alone, because its
hit may be dropped.

Planted faults
~~~~~~~~~~~~~~

The random mutants of sign-off do not fall in the holdoff logic, so the
revision's sign-off plants the faults below instead. Each changes one or a few
lines of the RTL patch (``tests/faults/NAME.patch``), remakes the patched
copy, and must fail the testbench. Runs config, wrap36 and late are the ones
that carry the holdoff cases.

==========================  ==============================================  ==========================
Fault                       Breaks                                          Failing runs
==========================  ==============================================  ==========================
holdoff_write_bits          HOLDOFF takes data bits [7:4]                   config, wrap36, late
holdoff_read_zero           a read of HOLDOFF returns 0                     config, wrap36, late
holdoff_write_unqualified   the last HOLDOFF write comes back after a       late
                            core reset
holdoff_previous            a close loads the value before the last         config, wrap36, late
                            HOLDOFF write
close_on_running_count      a close on a running count decrements it        wrap36, late
forced_close_loads_holdoff  a forced close loads HOLDOFF                    late
count_not_decremented       a running count keeps its value                 wrap36, late
frozen_one_short            the baseline moves while the count is 1         wrap36, late
count_from_front_end_0      every operation carries front end 0's count     config, wrap36, late
sweep_skips_spare_bits      the sweep leaves bits [31:28] unwritten         all twelve
count_write_enable_base     the baseline macro is written only where the    all twelve
                            baseline moves
spare_mask_with_baseline    the spare bits' mask follows the baseline       all twelve
                            field's mask
spare_data_low              the spare data pins stay low                    config, wrap36, late
==========================  ==============================================  ==========================

A HOLDOFF read select that also matches operations other than a register read
is not planted. It feeds only the register read-back record, so it changes no
output.

Spare cells
-----------

From release 1.3 the full outline's base carries spare cells, so that a fix
after the first silicon costs metal masks only. The compact outline has none.
The spares are grouped in modules, each a block of two rows placed at a module
place and fixed there. Every register is within 200 um (Manhattan) of a module
with flops of its own clock, which is the reach that a metal-only change needs
to add or replace a register without long wires.

==================  =======================================================
Module kind         Cells
==================  =======================================================
full                two scan flops (``sg13g2_sdfrbpq_1``), two NAND2, two
                    NOR2, AND2, OR2, two inverters, AOI21, OAI21, MUX2,
                    XOR2, a buffer of drive 4, a delay cell
                    (``sg13g2_dlygate4sd3_1``), five tie-low cells and one
                    tie-high cell
flops               two scan flops, one tie-low and one tie-high cell
==================  =======================================================

The mix of a full module is set from the changes that are most likely after
silicon: a compare, a select or an enable changed by a few gates, a register
added to a pipeline stage, and a delay cell to mend hold on a new path. A
12-input compare takes eleven 2-input gates, which three modules nearby give.

Module places
~~~~~~~~~~~~~

The places follow the data flow, since they are derived from where the
registers lie. ``flow/place/spare_plan.py`` covers the registers of each clock
greedily: the 20 um bin whose middle reaches most registers not yet reached
within 180 um takes the next module. The planning reach is 20 um shorter than
the checked one, because placement still moves the registers. A module that
reaches 40 registers or more gets the whole mix, the others two flops only.
The plan is committed as ``flow/place/qrec_spares.csv``. It was derived from
the final placement of the first layout with spares (run 19b), because places
derived from release 1.1's placement left 7 registers beyond 200 um once the
spares themselves had moved the registers.

=========================================  =======  ========  ==========
Region                                     Modules  Full      clk_link
=========================================  =======  ========  ==========
each of the four bank and record fingers   5        2 or 3    0
hit FIFO finger                            3        1         3
spine and core edges                       57       35        5
total                                      80       45        8
=========================================  =======  ========  ==========

A finger's pin row is about 780 um long (830 um for the baseline fingers), so
one module at its middle reaches only about a third of it. Each finger takes
five, along its pin rows. The clk_link modules stand by the hit link at the
north-east. The keep-out and the macro halos hold none, since the rows end
there.

The spares are made in the stitch step, after the first global placement and
ahead of the stitch (``flow/place/spares.tcl``). Each module goes on the two
stacked free row spans nearest its place and is fixed there, so that the
later placement keeps it and the stitch takes its flops. Spare gates have
their inputs on their module's tie-low cells, at most 7 pins on one tie cell,
their outputs open, and dont_touch, so that no repair sizes or removes them.
Spare flops keep free of dont_touch, so that the tree builder hangs each on a
leaf of its own clock, and they are stitched into a chain of that clock. Their
data input is tied low and their reset pin high, since most pipeline
registers have no reset and sit behind stage clock gates. A change that takes
a spare flop rewires its data input and output, and its reset or a hold loop
through a spare MUX2 where the register needs one.

Count, area and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures come from the floorplan check of run 19h's final layout.

====================================  =======================================
Quantity                              Value
====================================  =======================================
spare cells                           790 (2.4% of 32,482 logic cells)
by type                               160 scan flops, 90 each of NAND2, NOR2
                                      and inverters, 45 each of AND2, OR2,
                                      AOI21, OAI21, MUX2, XOR2, BUF_4 and the
                                      delay cell
tie cells of the modules              340 (260 tie-low, 80 tie-high)
area of the spare cells               16,447.5 um2
area with their tie cells             18,915.1 um2, 0.43 points of the core
utilization at the floorplan          52.48%, as in release 1.1
utilization with the spares counted   52.92%
====================================  =======================================

The utilization at the floorplan is taken as before, ahead of any buffering,
so the spares, which are made later, are not in it. Counted in, they add
18,915.1 um2 to the 2,297,717.7 um2 of section Compact derivative, Outline,
over the same 4,377,875 um2 core. The module count is about twice what the
plan expected (35 to 50), because the registers spread over most of the free
rows at a placement density of 0.45 and a module reaches only a 200 um
diamond. The flop modules keep the cell count within the plan's 650 to 900,
while the area is 0.43 points against the plan's 0.2 to 0.3. The outline,
the pins and the abstract are release 1.1's.

Clock tree with spares
~~~~~~~~~~~~~~~~~~~~~~

The 160 spare flops hang on free-running leaves of their clock. The first
layout with spares came out with 179 ps of clk_core register skew after the
post-route trim, against 129 ps in release 1.1, and small changes to the
spares moved it between 157 and 270 ps (runs 19a to 19g). Two settings of the full
outline close it. The tree builder's sink clusters span at most 150 um
(``QREC_CLOCK_CLUSTER_SPAN``), since one leaf had gathered four bank clock
gates and a fifth 900 um away, whose subtree came 170 ps late once routed. The
trim keeps 30 ps inside the clock's span on its estimates and moves a leaf
one size a round (``QREC_BALANCE_HEADROOM``, ``QREC_BALANCE_ONE_SIZE``),
since leaves taken down to the weakest sizes came out up to 42 ps past the
latest register once rerouted. The base then reads 128 ps.

Mask revision
-------------

The mask revision is the first change after the freeze, made as a metal-only
ECO on the routed base: the same cells in the same places, with some spare
cells wired in. A pixel whose threshold is 0xfff is masked. In steps 5 and 6
of the pixel processing (interface specification, section Pixel processing),
its comparison of current with baseline plus threshold is taken as false: no
pulse opens, an open pulse closes at the pixel's next reset word, by force if
its duration has reached MAX_DURATION and normally otherwise, and the
baseline goes on tracking. A pixel read returns the threshold as written. A
threshold of 0xffe works as in the base. The base revision is unchanged.

Where it goes
~~~~~~~~~~~~~

The pulse limit is formed at cycle 9 of the pixel pipeline (section Pixel
pipeline) as the 17-bit sum of the baseline and the threshold, or the
threshold alone for a pixel read, and is carried to cycle 14, where it is
compared with the current. The change sets bit 16 of the cycle-9 limit when
the threshold is all ones and the word is not a pixel read, which puts the
limit above any 16-bit current. The read path takes bits [11:0] of the limit,
so a pixel read still returns 0xfff. No register is added or renamed. The
change is the RTL patch ``eco/mask.patch``, applied to a copy of the sources
as the holdoff patches are, and the bench patch ``eco/mask_bench.patch`` adds
the mask cases.

Cells that it takes
~~~~~~~~~~~~~~~~~~~

Only the next state of ``u_pipeline.u_baseline.g_limit[9].limit[16]``
changes. The ECO stage cuts the patched logic at 15 nets that the base
already carries (the 12 threshold bits, a baseline bit and two nets of the
adder) and maps the 6 patched gates above the cut onto the spare types: 14
cells, 7 NAND2, 4 NOR2, an OR2, an inverter and an AOI21, from the modules
nearest the limit register. The old driver of the register's data input
stays in place without this load. The list of spares taken, with their
places, is in the stage's report ``8_mask.rpt`` and in the integration notes.

Metal-only rules
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rule
     - How it is shown
   * - The same cells in the same places, fill and ties included. None is added, moved, resized or removed, and no antenna diode is added.
     - Sign-off's frozen check with base_layers, clock_tree, pins, pin_order and outline, and the stage's own count against the base.
   * - Only the nets whose pins change are routed again. Every other net, clock nets included, keeps its wiring.
     - The router holds every other net as fixed special wiring, and the new wiring is spliced into the base. Sign-off's nets_rerouted is held by a goal to the stage's list, and the frozen layers hold TopVia1 to TopMetal2.
   * - Every layer below Metal1, and TopVia1 to TopMetal2, is unchanged in the GDS. Metal1 changes only at the Via1 pads of touched pins.
     - The own GDS comparison by layer.
   * - The revision is equal to the patched RTL.
     - Sign-off's equiv and rtl checks on qrec-mask.

Hold and antennas are mended by routing and by spare cells only. The changed
nets are the 14 new nets, the 15 cut nets that gain loads, the old driver's
net and the 8 tie nets that lose loads, 38 in all. The layers that change are
Metal1 to Metal5 and Via1 to Via4, with the shapes per layer given in the
integration notes.

Verification
------------

The reference model (``model/qrec_model.py``) is written from the interface
specification. ``python3 model/qrec_model.py --self-test`` checks it against
cases worked by hand. ``python3 model/gen_cases.py`` writes the stimulus and the
expected records of every testbench run into ``tests/cases``, and its header says
what timing the testbench must create for each.

===========  =================================================================
Run          Shows
===========  =================================================================
workload     sustained traffic on all four streams, the rate and power activity
stalls       mixed traffic and configuration under random stalls on every port
config       every register, threshold writes, pixel reads, dropped words
same_pixel   back-to-back resets of one pixel, the in-flight wait
late         a stream lagging by more than the window absorbs, LATE_COUNT
wrap20       late start after a 20-bit wrap, rejoin after 2^20 ticks of
             silence, a backlog held for over 2^19 ticks
wrap36       traffic across the 36-bit wrap, EPOCH moved during traffic
reset_core   core resets at the minimum length in mid-traffic
reset_link   link resets at the minimum length in mid-traffic
reset_both   both resets together
leakage      leakage above the threshold from reset, a leakage step closed by
             force and relearned, a normal pulse
link_hold    a long link reset under traffic with no record lost
===========  =================================================================

The runs check the ports, and every macro's pins against section Macro
access. The testbench gives each of the three SRAM macros a shell of its name,
which holds the kit's behavioural model of the memory, read from the installed
PDK, and shows the pins to that check without reaching into the design. Every
simulation of the bench (RTL, netlists and mutants) therefore runs on the
kit's memory behaviour. The check also counts the words accepted at the event
ports since the last core reset. A run fails on any of these:

* a macro enabled outside the accesses of section Macro access;
* a record read of a pixel with no reset word or pixel read waiting;
* a record write with no reset word waiting;
* a baseline write on its own with no threshold write waiting.

The counts are upper bounds, since words dropped or lost in a reset leave
spare counts, so the check does not prove that every accepted word reaches the
macros. The record comparison at the hit port covers that.

RTL freeze
----------

The RTL was frozen at commit fb42cd0 for release 1.0. Release 1.1 changed the
reorder window for power, for the reason given in section Changes in release
1.1, and the RTL is frozen again at commit 27b3069. A later change to it needs
a reason from a report, a review or a failing test, named in its commit, and a
change after the freeze that is asked for as a functional ECO is kept as a
patch beside the frozen RTL.

Changes in release 1.1
----------------------

Release 1.1 lowers the workload power that sign-off measures (power_mw, the
bench's workload at the signed-off periods with extracted parasitics) by at
least 12% from release 1.0.1, to at most 49.6 mW on the base and 50.1 mW on
the holdoff revision. The breakdown of release 1.0.1's power by class and unit
is in ``runs/``. The macros (14.7 mW) are enabled only for the accesses of
section Macro access, so the saving has to come from the clock network, the
flops and the logic. Ports, registers, the record formats, the macro accesses,
REORDER_DEPTH and the macros are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Change
     - Figure that called for it
     - Effect
   * - Reorder window entries stay in their slots, a one-hot head moves on
       each release (section Reorder window)
     - The 31 entries (1,488 flops) were clocked in 47.3% of cycles, the
       release rate, because each release shifted every entry: 8.4 mW with
       their leaves, gates and logic, the largest group
     - Entries move only behind an insert point. With the gates below, the
       base fell from 56.4 to 45.9 mW on the first layout
   * - The key, watermark, newest, threshold and release registers of the
       window get clock gates on their loads
     - 310 release and 159 key flops with a free-running clock, 3.4 mW,
       whose data changed in 1.8% and 2.8% of cycles
     - Included in the figure above
   * - The outline and the pins stay those of release 1.0: the floorplan keeps
       451 rows of 5,350 sites, and every pin is placed from the committed
       pin order
     - Sized again from the cell area, the die grew to 2602.56 by 1735.02 um,
       and the pin placer moved the event pins up to 140 um with the new logic
     - 52.48% at the floorplan, the chip's outline and pins unchanged
   * - The spine side of the macros' back-edge corners is held to 25%
       density, as the pin-edge corners were
     - One gcell edge at record 1's back corner stayed a track over its
       derated capacity after the repairs of global routing
     - No edge over
   * - The tree cells above the outermost clock leaves are resized after the
       leaf trim, and a trim step that widens the skew is taken back
       (section Clock tree)
     - Late capture subtrees behind weak parents, and trim rounds that ended
       wider than they began (0.169 to 0.182 ns)
     - 0.130 ns of skew on the final layout, within the 150 ps target
   * - Rows end one site short of the keep-out, and the final database keeps
       its blockages
     - Filler cells of release 1.0.1 drew NWell 0.24 um and pSD 0.07 um into
       the keep-out, and an ECO on the final database was not fenced out
     - The integration notes give the clearances that the monitor keeps

Sign-off's power check takes its activity from a simulation without cell
delays, so it counts no glitches. Played through the routed layouts with the
gates' delays (run 15), the ring's head select and compares add 0.20 mW of
glitch power in their own cells and 0.12 mW in the flops that they feed. The
shifting window of release 1.0.1 glitched more, so the window's saving by the
same count grows from 7.07 to 7.87 mW.

Results
-------

The figures below come from release run 14 (commit bb527ae, release 1.1),
recorded in ``runs/``, with release 1.0.1's (run 11) in parentheses where
they differ. The holdoff revision's column is the ECO on the base layout.

============================  ============  =========================  =========================
Figure                        Target        Base                       Holdoff
============================  ============  =========================  =========================
logic cells                   31,000        32,482 (30,912),           32,570 (31,362)
                                            ceiling 62,000
REORDER_DEPTH                 24 to 40      31                         31
events per us (workload)      60 or more    60.002                     60.002
utilization at floorplan      52%           52.48% (51.96 to 52.08%)   the base's
workload power (power_mw)     49.6 / 50.1   47.54 mW (56.40)           48.04 mW (56.90)
                              mW
setup WNS, slow corner        0 or more     +1.298 ns (+1.412)         +1.298 ns (+1.412)
hold WNS, fast corner         0 or more     +0.045 ns (+0.067)         +0.045 ns (+0.068)
clk_core register skew        150 ps        129 ps (140)               129 ps (131)
data transition, slow         1.38 ns       1.252 ns worst (1.184)     1.359 ns worst (1.336)
static IR drop                3%            0.11%                      0.11%
ECO cells added or moved      250           \-                         205 (209)
============================  ============  =========================  =========================

Release 1.3's base, with spares, and its holdoff and mask revisions were laid
out again in the same outline. Their figures are in runs 19 and 20 and in the
README's table; the derivative's are those of release run 18.
