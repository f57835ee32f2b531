Run 16: the compact outline's floorplan
=======================================

Release 1.2 lays out release 1.1's netlist again in a 3:2 die at 65 to 66%
utilization. The outline's settings are in ``flow/outline/compact.mk``; every
script is shared with the full outline. The floorplan sizes the die at 65.5%:

::

   Floorplan: die 2324.64 x 1549.80 um, core 2301.60 x 1527.12 um, utilization 65.37%
   Keep-out: 1806.24 0.00 2324.64 434.70 um

The keep-out keeps the monitor's size, 518.40 by 434.70 um, set absolutely
(22.3% of the width by 28.0% of the height). The comb fits as the plan
expected: the west stack's top edge is 1.44 um below the core's north edge,
the spine is 618.7 um between the stacks, and the placer reports the cells at
49.9% of the free area (``Minimum Feasible Density 0.4986``), so release 1.1's
placement density of 0.45 is out of reach.

Each trial below went to global routing on 4 to 8 threads, about 6 minutes
from the netlist, and was judged by the gcell edges left over their derated
capacity after repair and the rerouting rounds. None of them is a sign-off
run.

The middle record finger
------------------------

At a placement density of 0.62 (trial 16a), thirteen edges stayed over by
one or two tracks after three rerouting rounds, ten of them in the mouth of
the record 2 and 3 finger, the die's middle finger, and two at the west die
margin beside record 2:

::

   violation type: Horizontal congestion
           comment: capacity:20 usage:22 congestion:2
           bbox = (777.6000, 806.4000) - (784.8000, 813.6000) on Layer -
   violation type: Vertical congestion
           comment: capacity:17 usage:18 congestion:1
           bbox = (0.0000, 705.6000) - (7.2000, 712.8000) on Layer -

The first rerouting round also stopped the stage (ODB-0370) when it took a
load off a clock tap, which is dont_touch. The round now releases the tap for
the moment of the reconnection. Detailed routing of that layout was clean, but
the post-route clock trim left clk_core at 315 ps of skew, since a taken-back
step was rerouted round the overfilled mouth.

Counted on the routed wires of trial 16e, 318 nets cross the middle finger's
mouth against 147 at the south record finger, 175 at the west bank finger and
154 at the east bank finger, and its channel holds 2,009 cells (439 flops)
against 1,514 in the south record finger. The gcells in the column of a TopMetal1 strap have 19
or 20 tracks instead of 22 or 23, because the strap's via stacks to the rails
take tracks on every layer below it, and the wires across the mouth add up
towards the spine, so the strap nearest the mouth is where the channel runs
out.

=====  =======  ==========================================  ========  ======================================
Trial  Density  Other change                                Edges     Where
=====  =======  ==========================================  ========  ======================================
16a    0.62     none                                        13        middle finger mouth, west margin
16b    0.70     none                                        4         west margin beside record 2
16c    0.62     density held to 25% 43.2 um into the        23        the same mouth, deeper in the channel
                channels at each mouth
16d    0.70     core margin 16.32 um                        6         middle finger mouth
16e    0.70     16.32 um, TopMetal1 straps 25.28 um east    2         beside the moved strap, 39 um inside
16f    0.70     16.32 um, channel cells held to 40%, all    failed    rows between the east fingers (430
                seven channels, then the six bank ones                nets across their edge)
16g    0.70     16.32 um, the same in the four west         5,244     every west mouth, setup -0.751 ns
                channels only
16h    0.70     16.32 um, channels 116, 128 and 118 um      0         (1 before the rerouting round)
16i    0.70     as 16h, straps moved as in 16e              0         \-
=====  =======  ==========================================  ========  ======================================

The density caps showed that the logic in a channel is the bank's own: held
out of the channels, the bank registers moved to the spine and every mouth
overflowed. A density of 0.70 keeps the spine's logic in the spine. The
wider core margin gives the nets into the far ends of the west channels a
corridor north and south beside the west stack, which blocks Metal2 to Metal4
over the whole core height. The west stack had 19 um of height to spare (two
9 um gaps between back-to-back halos and 1.44 um at the top), so the middle
finger takes it: its channel is 126.2 um against 114.8 um for the south
record finger, which carries half the wires, and 118.6 um for the bank
finger. The straps were left where release 1.1 has them, since the channels
closed without moving them.

.. image:: img/16_mouths.png
   :width: 700

The mouth of the middle finger in trial 16a (left) and in trial 16h (right), with
the estimated routing demand of the placement drawn by the open layout
viewer (its RUDY map, not the flow's router): the dark columns in the channel
are the TopMetal1 straps. Trial 16a's thirteen gcells are drawn as TopMetal2
obstructions and are hardly visible under the map.

Trial 16h after routing and the post-route repair (own extraction):

::

   Gcell edges over their derated capacity: 0
   Clock balance: aim 0.135 ns, 0 tree cells resized
     clk_core register skew 0.115 ns before, 0.115 ns after
   Worst slack (ns)      setup slow  hold slow  setup fast  hold fast
   after                      1.436      0.166       3.687      0.096

The holdoff ECO stage ran on trial 16h's routed base, unchanged, before the
base was taken: 60 flops and 145 gates added, 205 of 250 cells, no router or
antenna violation, setup +1.436 ns and hold +0.093 ns at the fast corner.

The pin placer put the link clock, reset and scan outputs out of release
1.1's order, since the pin script does not order that group.
``flow/handoff/pin_slots.py`` wrote ``flow/handoff/qrec_compact_pins.csv``
from release 1.1's pin order on the slots that the placer chose, and
``flow/handoff/pin_order.py`` holds it to release 1.1's names, edges and
order. The layouts of run 17 are built from that file.

Not run or not checked here: sign-off, the own checks and the DRC deck on
any trial; the trials with moved straps were not taken further.
