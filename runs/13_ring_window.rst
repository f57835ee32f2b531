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
