Run 01: first synthesis and the reorder depth
=============================================

The whole design was synthesized at the slow corner from the RTL at commit
09d3433, once for each reorder depth in the accepted range, to set the depth
that brings the logic cell count nearest the 31,000-cell estimate. Logic
cells are counted as the size check counts them: synthesis buffers and tie
cells left out, inverters in.

======  ===========
Depth   Logic cells
======  ===========
24      28,598
28      29,987
29      30,144
30      30,607
31      30,811
32      31,234
40      33,563
======  ===========

A window entry costs (33,563 - 28,598) / 16 = 310 cells and 52.5 flops, a
little more than the plan's 280. Depth 31 is 189 cells under the estimate and
depth 32 is 234 over, so the depth was set to 31 (commit fca172f) and will not
be changed again. The two counts were repeated on the RTL of that commit with
the same result.

=============  ===========  =====  ===========  =================
Unit           Logic cells  Flops  Clock gates  Area (um2)
=============  ===========  =====  ===========  =================
front          14,448       2,504  31           227,659
pipeline       14,374       4,508  33           314,273
hit path        1,949         596   0            41,178
top                40           4   0               492
total          30,811       7,612  64           583,602
=============  ===========  =====  ===========  =================

The front is over the plan's 11,450 cells, because each ingress carries a
two-entry skid buffer, both unwrap rules and a 36-bit previous timestamp
(about 690 cells against 450), the time base needs the plus and minus one
values of the unwrap (about 500 against 150), and each entry costs 310. The
pipeline is under its 16,200, since the contribution reuses the divider's
remainder and multiplies only the baseline by the interval.

Worst paths
-----------

Synthesis timing with ideal clocks counts wire load from the whole die and is
pessimistic, so it was read only to rank paths. Its worst paths were the
divider's radix-4 steps and the baseline times interval partial products in
the pipeline (about -1.7 ns), the 36-bit time base increment built as a
ripple chain (-1.2 ns) and the window's newest-time threshold (-1.0 ns).
Before the multiply was spread over four stages, the pipeline missed the
period in synthesis's own layout estimate. After it, the estimate met the
period with 0.12 ns to spare. Placement on the real floorplan decides, see
the next run.

Not checked here: hold, and any timing with real wires.
