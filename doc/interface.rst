Interface of the charge reconstructor
=====================================

The block takes reset timestamps from four front-end chips on four 32-bit event
streams, and sends hits and configuration read-back on one 64-bit AXI4-Stream.
This document gives what you see at the ports, in enough detail to verify the
block from them. The internal structure is in the specification.

Ports
-----

====================  =====  =====  ========  =====================================================
Port                  Dir    Width  Clock     Use
====================  =====  =====  ========  =====================================================
clk_core              in     1                core clock, 120 MHz
clk_link              in     1                link clock, 100 MHz at most, asynchronous to clk_core
rst_core_n            in     1      async     core reset, active low
rst_link_n            in     1      async     link reset, active low
ev0_data..ev3_data    in     32     clk_core  event word of stream 0 to 3
ev0_valid..ev3_valid  in     1      clk_core  event word valid
ev0_ready..ev3_ready  out    1      clk_core  event word accepted, from a flip-flop
hit_tdata             out    64     clk_link  record word, low word first
hit_tvalid            out    1      clk_link  record word valid
hit_tlast             out    1      clk_link  high when the second word of a record is offered
hit_tready            in     1      clk_link  record word accepted
scan_en               in     1                scan shift enable, 0 in functional mode
scan_mode             in     1                scan test mode, 0 in functional mode
scan_in               in     8                chain inputs, chains 0 to 6 on clk_core, 7 on clk_link
scan_out              out    8                chain outputs
====================  =====  =====  ========  =====================================================

Every stream follows the valid/ready rule. A word is transferred on a rising
clock edge at which valid and ready are both high. Once valid is high, the
sender holds the word and valid until the transfer. The block keeps to the same
rule on hit_tdata. No ready or valid output of the block is high while the
logic behind the port is in reset.

Event words
-----------

=========  ======  ===================================================
Bits       Field   Meaning
=========  ======  ===================================================
[31:29]    type    0 reset, 1 sync, 2 configuration, 3 to 7 reserved
[28:20]    pixel   pixel of the front end, 0 to 511
[19:0]     time    front-end timestamp, ticks of the 30 MHz counter
=========  ======  ===================================================

Each front end must send its words in time order, so that the timestamps on
one stream never decrease. A pixel is named in records by its pixel number
(11 bits): the stream in bits [10:9] and the pixel field in bits [8:0].

A reset word reports that the pixel's integrator was reset at the given time.
A sync word carries a timestamp only. It advances the stream's watermark and
the newest time seen, and has no other effect. A configuration word is
accepted on stream 0 only. A reserved word, or a configuration word on streams
1 to 3, is counted in DROP_COUNT and has no other effect.

Time base and unwrapping
------------------------

A 36-bit time base counts front-end ticks, one every fourth clk_core cycle. It
is loaded by the first reset or sync word accepted after a core reset, with
EPOCH in bits [35:20] and the word's timestamp in bits [19:0]. After that load
it only counts.

Each stream unwraps its 20-bit timestamps to 36 bits at acceptance:

- A word accepted while the stream is *live* is unwrapped to the 36-bit value
  nearest the time base, with a difference in [-2^19, 2^19). A stream is live
  after a core reset, and again after any cycle in which its ready is high,
  its valid is low and its ingress buffer is empty. Any accepted word ends
  it. A stream that has had no reset or sync word since the core reset also
  unwraps against the time base.
- Any other word is unwrapped forward from the stream's previous timestamp:
  it becomes the first value at or after the previous one whose low 20 bits
  equal its timestamp.

So a stream that drains a backlog keeps its own count, and a stream that was
idle, started late or stayed silent for longer than the 20-bit period (35 ms)
rejoins the common time base. For the forward rule to hold, a front end must
not leave more than 2^20 - 1 ticks between consecutive words while it has words
waiting, which a sync word every 2^19 ticks guarantees. If two streams are
accepted in the cycle that loads the time base, the lower-numbered stream
loads it and the other is unwrapped against the loaded value. The time base
loads in the cycle after the acceptance and first counts four cycles later,
so allow one tick of difference against your own count.

All timestamp comparisons in the block use the sign of the 36-bit difference,
so the wrap of the time base every 2^36 ticks (38.2 minutes) is invisible.

Time order and late events
--------------------------

Events are merged in time order through a reorder window. An event waits in
the window until every enabled stream's watermark (its latest reset or sync
time) has reached it, until the window is full, or until the newest time seen
on any stream is more than SKEW_LIMIT ticks past it. Events of one stream keep
their order, and events with equal times on different streams leave in a free
order. A stream that has sent nothing since the core reset has no watermark,
and holds back every event until one of the other two conditions releases it.

An event older than the newest time released from the window so far is *late*.
It is still processed, the hit of a pulse that it opens or continues carries
the late flag, and LATE_COUNT counts it. The window holds 31 events (the
reorder depth). The event that fills it releases the head, so 30 wait between
arrivals while issue runs. Because every stream keeps its own order, the
results of one pixel never depend on lateness. Only the late flag and the order
of different pixels' hits do.

Configuration words
-------------------

Configuration words on stream 0 bypass the reorder window and take priority
at issue. They keep their order among themselves, but their order against
reset words still waiting in the window, or arriving while the configuration
word waits, is free. To place a configuration word exactly, let the window
empty before it and after it, for example with a sync word on every enabled
stream followed by a pause. An empty window is not enough on its own: the
last event that it released can still wait at issue, behind an earlier word
of its own pixel, for up to 8 issue slots (16 cycles), and a configuration
word that arrives then is issued first. Count the pause from the acceptance
of the last sync word. It must last 16 clk_core cycles for each reset word
that may still wait inside the block then, not only those that the syncs
release, and longer while the hit stream is stalled.

=========  ========  ==============================================
Bits       Field     Meaning
=========  ========  ==============================================
[31:29]    type      2
[28:27]    op        0 write register, 1 read register,
                     2 write pixel threshold, 3 read pixel
[26:16]    pixel     pixel number, for ops 2 and 3
[19:16]    address   register address, for ops 0 and 1
[15:0]     data      register value (op 0), threshold in [11:0] (op 2)
=========  ========  ==============================================

Bits that an op does not use are ignored. A register write takes effect for
every operation issued after it. A threshold write and a pixel read obey the
same in-flight rule as reset words, so they see and are seen by every event
of that pixel that was issued before them.

Registers
---------

=======  ==============  ======  =======  ==============================================
Address  Name            Access  Reset    Use
=======  ==============  ======  =======  ==============================================
0        STREAM_ENABLE   rw      0x000f   bit k enables stream k's watermark in the release rule
1        EPOCH           rw      0x0000   upper 16 bits of reported times
2        CHARGE          rw      0x1000   charge per integrator reset
3        SKEW_LIMIT      rw      0x0400   ticks, release by the newest time seen
4        MAX_DURATION    rw      0x1000   ticks, longest pulse before a forced close
5        BASELINE_SHIFT  rw      0x0004   bits [2:0], averaging weight of the baseline
6        HOLDOFF         rw      0x0000   holdoff revision: bits [3:0], reset words after
                                          a normal close for which the baseline stays frozen
\                        r       0x0000   base revision: reserved, reads as zero
7        LATE_COUNT      r       0x0000   late events, saturates at 0xffff
8        DROP_COUNT      r       0x0000   dropped words, saturates at 0xffff
=======  ==============  ======  =======  ==============================================

Unused bits and other addresses read as zero, and writes to read-only or unused
addresses are ignored. A write to STREAM_ENABLE affects the release rule in the
cycle after it is issued. A write to EPOCH before the first reset or sync word
after a core reset sets the time base's upper bits. A later write changes only
the reported times: each record then reports its time plus
(EPOCH - E0) * 2^20, modulo 2^36, where E0 is the EPOCH value that loaded the
time base. The internal time base is never changed.

Pixel processing
----------------

Each pixel has a record, a baseline word and a pulse word. A core reset clears
every record, sets every baseline to 0, every threshold to 64 and every
holdoff count to 0, and clears every pulse word, in an init sweep of 512
clk_core cycles. The event ports are
not ready until the sweep has ended.

=========  ============  =================================================
Field      Width (bits)  Meaning
=========  ============  =================================================
last       36            time of the pixel's last reset word
resets     8             resets since learning began, saturates at 255
open       1             a pulse is open
late       1             an event of the open pulse was late
peak       16            highest current of the open pulse
baseline   16            averaged current outside pulses
threshold  12            pulse threshold above the baseline
remaining  4             remaining holdoff count, holdoff revision only
start      16            bits [15:0] of the time at which the pulse opened
charge     16            charge of the open pulse, saturates at 0xffff
=========  ============  =================================================

A reset word at time t with resets = n is processed as follows. All arithmetic
is on unsigned integers, and a division rounds down.

1. interval = (t - last) mod 2^36, then limited to the range 1 to 2^24 - 1.
2. current = min(0xffff, CHARGE * 4096 / interval).
3. If n = 0, only last and resets change (learning, first reset).
4. If n = 1, the baseline is loaded with current (learning, second reset).
5. Otherwise, with a pulse open: duration = (last - start) mod 2^16 + interval.

   - If duration >= MAX_DURATION, the pulse closes by force. A hit is sent with
     duration min(duration, 0xffff) and the forced flag, and the pixel returns
     to learning with resets = 1, so that its next reset word loads the
     baseline again.
   - Else, if current > baseline + threshold, the pulse goes on: charge grows by
     contribution, peak = max(peak, current), and the late flag collects this
     event's lateness.
   - Else the pulse closes and a hit is sent with this duration.

6. Otherwise, with no pulse open:

   - If current > baseline + threshold, a pulse opens with start = t[15:0],
     charge = contribution, peak = current and this event's lateness.
   - Else the baseline moves towards the current:
     baseline = baseline + floor((current - baseline) / 2^BASELINE_SHIFT),
     on signed values with rounding towards minus infinity.

7. last = t, and resets = min(255, n + 1) unless step 5 set it to 1.

A close, normal or forced, clears open, late and peak. The late flag of a hit
collects the opening and continuing events, not the event that closes it.

Here contribution = min(0xffff, (current - baseline) * interval / 4096), and
charge saturates at 0xffff. The baseline does not change during a pulse, at
its opening or at its close.

In the holdoff revision, let h be the remaining count that the word reads.
While h is not 0, the learning load of step 4 and the baseline update of step 6
are skipped, and a pulse still opens, goes on and closes against the frozen
baseline. The word then writes back the count: HOLDOFF if step 5 closed the
pulse normally, 0 if it closed it by force, and otherwise h - 1, or 0 when h is
already 0. HOLDOFF is the value in force when the word is issued. A threshold
write and a pixel read leave the count unchanged. In the base revision the
count is always 0. The specification, section Baseline holdoff, gives the
reasons and a worked example.

In the mask revision, a threshold of 0xfff masks the pixel. The comparison of
current with baseline + threshold in steps 5 and 6 is then taken as false, so
no pulse opens and the baseline goes on moving towards the current in step 6.
Learning (steps 3 and 4) is unchanged. A pulse that is open when the mask is
written closes at the pixel's next reset word. If its duration has reached
MAX_DURATION, it closes by force with the forced flag, because that test comes
first. Otherwise it closes normally and a hit is sent with its duration. A pixel
read returns the threshold as written (0xfff). Like any threshold write, the
write that sets or clears the mask takes effect for the pixel's reset words
issued after it, and the words issued before it still compare with the old
threshold (see Configuration words). A threshold of 0xffe, or any other value
below 0xfff, works as in the base revision. In the base revision a threshold of
0xfff is an ordinary threshold.

The baseline word of a pixel, as a pixel read returns it:

=========  ==========  ==================================================
Bits       Field       Meaning
=========  ==========  ==================================================
[15:0]     baseline    averaged current outside pulses
[27:16]    threshold   pulse threshold above the baseline
[31:28]    remaining   holdoff revision: remaining holdoff count, 0 to 15;
                       base revision: zero
=========  ==========  ==================================================

Hit and read-back records
-------------------------

Every record is 128 bits and leaves as two 64-bit words, word 0 first. hit_tlast
is high on word 1. Bits [63:62] of word 0 give the kind.

Hit, kind 0:

===========  ==========================================================
Bits         Field
===========  ==========================================================
w0[35:0]     start time, the opening reset's time with the EPOCH offset
w0[46:36]    pixel number
w0[47]       late
w0[48]       forced close
w0[61:49]    zero
w0[63:62]    0
w1[15:0]     charge
w1[31:16]    peak current
w1[47:32]    duration in ticks
w1[63:48]    baseline at the close
===========  ==========================================================

Register read-back, kind 1: w0[15:0] is the value, w0[19:16] the address,
w0[63:62] is 1 and every other bit is zero. The value is the one in force when
the read is issued, so a read after a write shows the write.

Pixel read-back, kind 2: w0[31:0] is the baseline word (see Pixel
processing), w0[46:36] the pixel number, w0[63:62]
is 2 and the rest zero. w1 is the record word: last in [35:0] with the EPOCH
offset, resets in [43:36], open in [44], late in [45], zero in [47:46] and
peak in [63:48]. Until the time base has been loaded, E0 reads as zero.

Hits and read-back records leave in the order in which their operations were
issued. The hit FIFO holds 256 records. When it has no room for every
operation in flight, issue waits, the window fills and the event ports stop
accepting.

Throughput
----------

The block issues one operation every two clk_core cycles, 60 M per second at
120 MHz. A reset word waits while an earlier operation on the same pixel is
still in flight. For the full rate, a pixel must not reset twice within 16
issue slots (32 clk_core cycles, or 8 front-end ticks). Sync words are not
issued and cost no slot. Configuration words take one slot each.

While records are waiting and hit_tready is high, the link output sends one
word every clk_link cycle, so a record takes two cycles.

Resets
------

Both resets are asserted asynchronously and released synchronously to their
own clock. Hold each reset low for at least 16 cycles of the slower clock
(160 ns with clk_link at 100 MHz), so that the other domain sees it through
its synchronizer.

====================  ===================================================
Event                 What you see
====================  ===================================================
rst_core_n low        Every ev*_ready falls at once. The window, pipeline
                      and registers are cleared, the hit FIFO is flushed
                      and a half-written record is dropped. A record whose
                      two words both sit in the link output stays offered
                      until it is accepted. A record of which only part
                      has reached the link output is discarded, with any
                      read in flight. After release, the init sweep runs
                      and ev*_ready rises when it ends.
rst_link_n low        hit_tvalid falls at once, and the link output and the
                      hit FIFO are emptied. Records written while the link
                      side is in reset are dropped. Issue stops while the
                      link side is in reset, so the event ports fill and
                      stop accepting instead of losing hits.
both low              Both of the above.
====================  ===================================================

Records that are flushed by a reset are lost, and the operations in the
pipeline at a core reset are lost with them. A link reset can lose the records
of words accepted up to three clk_core cycles after rst_link_n falls, and of no
later word. Of the records in the link output at a core reset, only the one on
offer survives, and it is never withdrawn or split by rst_core_n. Records
already in the link output can still leave for up to three clk_link cycles
after rst_core_n falls, while the reset crosses. A link reset ends the record
on offer at once, so a receiver that has taken word 0 must discard it when
rst_link_n is asserted.
A transfer in the first cycle after a reset ends is accepted normally.

Order where requests meet
-------------------------

==============================================  =====================================================
Requests                                        Outcome
==============================================  =====================================================
threshold write and reset word, one pixel       issue order; each sees the other if issued before it
pixel read and reset word, one pixel            issue order, as above
configuration against events in the window      free; send a sync on every stream and pause first
register write and a read of it                 issue order; the read shows the write
HOLDOFF write and running holdoff counts        running counts keep their value; closes issued
                                                after the write load the new value
read-back records against hits                  issue order
two streams in the cycle that loads the time    stream with the lower number loads it
base
equal times on different streams                free
late event                                      processed, flagged, counted
full hit FIFO                                   issue waits; event ports stall; nothing is lost
reset of one domain alone                       see Resets
==============================================  =====================================================

Scan test
---------

In scan test (scan_mode high) the reset synchronizers are bypassed and the
reset pins drive both domains directly, so hold rst_core_n and rst_link_n high
while shifting. With scan_en high, both clocks shift at 25 MHz (40 ns).
Chains 0 to 6 run on clk_core from the south of the die to the north, and chain
7 runs on clk_link. Their lengths are given by the chain report of the layout
that is delivered.
