Run 13: release 1.1 candidate, the ring reorder window
======================================================

Run 12 found the reorder window's entries to be the largest group of the
workload's power: 1,488 flops clocked in 47.3% of cycles, because every
release shifted all 31 entries, 8.4 mW with their leaves, gates and logic. The
window's key and release registers (469 flops) ran on the free clock, 3.4 mW.
Run 13 is the base and holdoff layouts after the changes below, checked by
sign-off without the release bars. It is not a release run.

The changes
-----------

The window keeps its entries in a ring of slots with a one-hot head, so that
a release only clears a slot (specification, section Reorder window). The
key, watermark, newest, threshold and release registers got clock gates on
their loads. The RTL commit is 27b3069. ``make rtl-equiv`` runs the new
window in lockstep with its release 1.0.1 copy for a million cycles of random
traffic from a random power-up state, and compares every output in every
cycle:

::

   rtl-equiv: reorder: lockstep: 257444 releases, 66754 of them from a window not full, 109399 late, 591774 cycles with a full window, 54331 inserts at the head, 232 resets
   rtl-equiv: reorder: PASS, equal in lockstep (a simulation, not a proof)

An unbounded proof of the window against its release 1.0.1 copy did not end:
the proof engine gave no answer in 15 minutes at depth 31, nor in 20 minutes
at depths 4 and 8 for two identical copies, and a bounded check of 24 steps at
depth 4 ran past 28 minutes. The lockstep run stands in, and the documents
call it a simulation.

Ten changes of the ring logic were planted by hand and run in lockstep:

=================================================  ==========================================
Planted change                                     Result
=================================================  ==========================================
new head loads the key from the old head           fails
window full taken from the last slot               fails (planted fault)
head pointer turning the wrong way                 fails
released head still counting as ahead              fails (planted fault)
key gate closed in reset                           passed from zero start state, fails from a
                                                   random one (planted fault)
newest time released taken from the output         fails
released head excluded twice from the previous     passes: equivalent, the condition is
slot's results                                     redundant and was taken out of the RTL
new head may take the previous entry               passes: equivalent, taken out of the RTL
slot ahead of the key may take its neighbour       passes: equivalent while the window is
                                                   sorted, which it always is
threshold gate ignoring its valid bit              passes: differs only for a first event
                                                   whose time equals the skew limit, and then
                                                   only on a head more than 2^35 ticks older,
                                                   which the ingress never lets in
=================================================  ==========================================

The run starts from a random state, resets every 5,000 cycles on average and
restarts the times at the skew limit after half of the resets, which it did
not at first. The three planted faults are in the sign-off configuration,
each caught by ``make rtl-equiv``.

A first layout gave 45.9 mW on the workload against run 11's 56.4 mW, before
any change to the flow.

Closure of the new layout
-------------------------

The ring's head select adds about 1,500 cells to the south spine, and the
first layouts differed from release 1.0.1 in three ways that the chip would
see or that a target of release 1.0.1 caught.

The floorplan sized the die again from the cell area at 52%, and grew it to
2602.56 by 1735.02 um, against the outline of 2591.04 by 1727.46 um that the
specification's die area goal and the chip hold. The floorplan now keeps that
outline, 451 rows of 5,350 sites, and comes to 52.48% (the floorplan check
allows 52% plus or minus 0.5 points).

The pin placer puts each pin near the logic that it reaches, so the event
pins moved up to 140 um west with the new logic. Each pin is now placed at its
position in the committed pin order of release 1.0 before the pin placer
runs, and all 225 signal pins land exactly there.

On the layouts with the grown outline and the moved pins, one gcell edge
stayed a track over its derated capacity after the repairs of the
global-route stage, in a new place on each try, and the post-route leaf trim
left clk_core's skew at 0.159 to 0.170 ns against the 150 ps target. These
were tried on those layouts, each on a whole layout run:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Tried
     - Result
   * - density cap on both sides of every back-edge corner
     - 8 edges over; dropped
   * - routability target 0.75
     - 1 edge; dropped
   * - Metal3 adjustment 0.45
     - 5 edges; dropped
   * - place density 0.43 and 0.42
     - 1 and 10 edges; dropped
   * - cap on the channel side of the pin-edge corners
     - 6 and 16 edges; dropped
   * - spreading the cells around each edge, with a full route after each round
     - 1 to 16 edges; dropped
   * - routing the nets through each marked edge again once the old markers are out
     - the edge stays, so it is real; kept, since the stage's incremental routes keep stale markers for nets that they leave alone
   * - density cap on the spine side of the back-edge corners
     - no edge over; kept
   * - leaf trim: resize the cells above the outermost leaves, and take back a step that widens the skew
     - 0.159 to 0.141 ns on the first layout, 0.160 on later ones; kept
   * - the router's own repair of routed trees
     - counts the macro clock offsets as skew (839 ps) and took its round back; dropped
   * - a buffer ahead of early clock gates
     - no gain after rerouting; dropped
   * - a tighter bound for the tree builder (0.03 ns)
     - the same tree; dropped
   * - the reorder window's new gates taken out of the RTL
     - 57.7 ps at the tree builder (72.1 with them), 0.164 ns after the trim; dropped

With the outline and the pins of release 1.0 the placement is close to that
of release 1.0.1 again, and the layout closes with the kept changes: no gcell
edge over, and 0.153 ns of skew before the trim, 0.130 ns after it.

Sign-off of the candidate
-------------------------

.. image:: img/13_routed.png
   :width: 480

The layouts were rebuilt from the content of commit 99b9bdf, and sign-off ran
without the release bars on both. Every check that ran passed: lock, design,
size, structure, equivalence, bench, crossings, coverage, mutants, rtl,
gate-level simulation, placement, antennas, grid, parasitics, slack, corners,
clocks, electrical, constraints, power, IR drop, routing, macros and LVS, and
in a second run of power, slack, clocks, electrical, frozen, goals and faults
the planted faults (5 of 5 on the base, 15 of 15 on the holdoff revision), the
frozen base and the power and ECO goals. The whole-deck drc check was stopped
after half an hour, since without the release bars it runs the extra rules,
whose latch-up set takes hours, and ``make drc-full`` was not run. The goals
of the second run that need the bench and the die figures had none to read
in that run, which left out the checks that measure them.

::

   figures: power_mw=47.543 period_ns=8.333 setup_slack_ns=1.2977 hold_slack_ns=0.044819
   figures: power_mw=48.035 period_ns=8.333 setup_slack_ns=1.298 hold_slack_ns=0.045201 eco_cells=205
   check clock_skew_clk_core_slow: PASS skew 0.12867499999999987 ns within 0.150 ns
   check abstract_shapes: PASS .../handoff/base/qrec.lef: outline, 227 pins and 16 obstruction shapes equal to tests/cases/handoff_101/abstract_shapes.txt

Between run 11 and run 13 the power by class (mW), from ``make
power-breakdown`` on both sign-off folders (``runs/12_power`` and
``runs/13_power``):

=============  =======  =======  =======  =======
Class          Base 11  Base 13  Hold 11  Hold 13
=============  =======  =======  =======  =======
clock network  13.62    12.93    13.68    13.00
flops          22.80    17.06    22.93    17.19
combinational  5.26     2.83     5.32     2.88
macros         14.72    14.72    14.97    14.97
total          56.40    47.54    56.90    48.04
=============  =======  =======  =======  =======

The reorder window's three groups fell from 11.80 to 2.40 mW (entries 8.39 to
0.52, release 2.09 to 1.08, key 1.32 to 0.79). The entries' clock runs in
1.6% of cycles against 47.3%. The tree rows outside the leaves and gates fell
from 8.13 to 6.69 mW. Some groups rose, since the post-route trim upsized
their leaves and the tree was built anew: the context stages by 0.62 mW, the
hit link by 0.33, the divider by 0.23 and the pulse finder by 0.16. The base is
15.7% and the holdoff revision 15.6% below run 11.

Glitch power was not simulated. Sign-off's activity comes from a run without
cell delays, so the saving leaves out the glitches of the new head select and
of the threshold compare. No estimate was made at placement or at the clock
tree either: each measure was judged on the routed layout by sign-off's power
check.

Further saving
--------------

Two measures of run 12's ranked list were built and measured on layouts of
their own, each by sign-off's power check, and were not taken into this
release, since the window change alone reaches the goals with 2 mW to spare
and each costs more in timing and cells:

- clock gates on the free-running enable registers of the ingress, time base,
  configuration counters, hit writer and hit link (20 gates over 1,037 flops):
  48.75 mW alone, 39.76 mW together with the ring window, setup +1.170 ns and
  hold +0.048 ns, but the clk_core skew came out at 178 ps alone and 199 ps
  together, over the 150 ps target;
- gates on the upper bits of the pipeline's stage fields (1,763 flops) and
  the bank write data: 52.28 mW alone, at 1,824 more logic cells and 0.51 ns
  less setup slack.

Neither was proved against release 1.0.1 by the committed check.

Not done
--------

- The release run: ``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` from a
  clean checkout, ``make drc-full`` on both GDS and renewing
  ``runs/signoff.csv`` with ``--record``.
- A proof of the reorder window against release 1.0.1 (the lockstep run stands
  in).
