Run 06: whole sign-off runs
===========================

Two whole runs of the sign-off command were made, in both modes and at every
corner.

- The first read the layout of run 03 (commit 69883df) as it stood in the
  build folder.
- The second was made by ``make signoff`` at commit 27ad770, which removes the
  synthesis and flow folders, rebuilds from the netlist to GDS, runs the whole
  sign-off and then the project's own checks. It also carries the constraint
  change that times the scan chain inputs in functional mode (commit 32157bb)
  and the overflow fixes of run 04.

Results
-------

Every check up to LVS passed in both runs, except electrical in the second:

::

   FAIL  electrical   17 of 19 items passed, 137 s
     fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer9997/A 2.623 ns
       (at most 2.507), u_pipeline._15171_/Y 2.616 ns (at most 2.507)
   PASS  slack        39 of 39 items passed, 141 s
   PASS  gatesim      24 of 24 items passed, 251 s
   PASS  ir           2 of 2 items passed, 420 s
   PASS  mutants      2 of 2 items passed, 427 s
   PASS  routing      6 of 6 items passed, 465 s
   PASS  lvs          12 of 12 items passed, 744 s

The two pins are the ends of one net in the channel between the record 0 and
record 1 macros, whose route ran round the east end of record 1 (1,573 um).
The flow's extraction read 7% under the limit, and sign-off's 12% more. Run 05
records the post-route repair stage that buffers this net. The timing and
layout groups pass on the repaired layout, but a whole run on it has not been
made.

==================================  =================  =================
Figure                              First run          Second run
==================================  =================  =================
setup WNS, slow (ns)                +1.249             +1.317
hold WNS, fast (ns)                 +0.054             +0.073
clk_core register skew (ns)         0.149              see run 05
logic cells                         30,912             30,912
die (um)                            2591.04 x 1727.46  2591.04 x 1727.46
static IR drop VDD / VSS            0.11% / 0.07%      0.11% / 0.07%
slew misses                         0                  2
==================================  =================  =================

The IR drop is taken with the supply ideal at every TopMetal2 pin shape of the
block, which are its supply pins. A chip top adds its own drop on top of this
figure.

Not finished or not run
-----------------------

DRC with the kit's extra rules was still running in both runs when this record
was written, after more than an hour on the latch-up and density rule sets.
The project's own checks at the end of ``make signoff`` (scan shift, four-state
reset, clock skew, overflow, TopMetal2 spacing, floorplan) were not reached in
the second run by the time of this record.
