Run 09: design rules on data nets, and the release run
======================================================

The worst setup path of run 08b ended at
``u_pipeline.u_context.g_side[8].charge[9]`` through an ``sg13g2_a22oi_1``
that drove 171 fF with a transition of 2.20 ns at the slow corner. Only the
library's 2.507 ns bounded it, and the post-route repair mended pins within
10% of that bound only. The constraints of both modes now set a maximum
transition of 1.38 ns and a maximum capacitance of 0.44 pF (the specification,
section Design rules, derives both), and the clock-tree stage repairs slew and
load before its timing repair, as placement and global routing already did.

Measured on the run 08b layout with sign-off's slow-corner parasitics, 219
pins were over 1.38 ns and 13 over 0.44 pF.

Margins before routing
----------------------

Run 09a, made on a working copy whose margin setting was never committed,
repaired slew and load with a margin of 10% at every stage before routing. It left no pin near either limit after routing and a register skew of
123 ps, but global routing ended with one gcell edge over its derated capacity,
in the strip behind records 1 and 2 at the spine (777.6, 532.8 um):

::

   violation type: Horizontal congestion
           comment: capacity:19 usage:20 congestion:1
           bbox = (777.6000, 532.8000) - (784.8000, 540.0000) on Layer -

The margin changes the placement's repair (385 buffers against 405), and the
global-route repair then found 95 slew misses and 77 hold endpoints, whose
buffers crowd the same strip that overflowed in run 07. Run 09b repairs
against the limits themselves and leaves the 10% margin to the post-route
repair, which mends every pin within 10% of a limit on the extracted layout.
Global routing then left no edge over capacity, the leaf trim took the
register skew from 168 to 140 ps, and the repair found no pin to mend. Run 09b
is the layout of commit d0bdf20, which the later runs rebuild.

=======================================  ==========  ==========  ==========
Figure (flow's own extraction)           Run 08b     Run 09a     Run 09b
=======================================  ==========  ==========  ==========
gcell edges over capacity, global route  0           1           0
setup slack, slow (ns)                   \-          +1.428      +1.459
hold slack, fast (ns)                    \-          +0.097      +0.084
clk_core register skew, slow (ps)        143         123         140
pins within 10% of a limit after route   \-          0           0
=======================================  ==========  ==========  ==========

Sign-off on the run 09b layout
------------------------------

``signoff run signoff/qrec.toml`` with every check but DRC and ``--record``
renewed ``runs/signoff.csv`` (commit 35999e2): 30 checks passed. The electrical
check finds no pin over either limit in any mode or corner, and the worst
transition at the slow corner is 1.184 ns (``rebuffer10247/A``).

::

   PASS  electrical   19 of 19 items passed, 196 s
   PASS  slack        39 of 39 items passed, 202 s
   slew/func/slow_1p08V_125C | 0 pins over; worst rebuffer10247/A 1.184 ns (at most 1.38)
   setup/func/slow_1p08V_125C | 1.4116 ns (at least 0), u_front.u_reorder.g_entry[0].u_entry.time_q[1]$_DFF_PN0_/Q
                                to u_front.u_reorder.release_ok_q$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C | 0.067453 ns (at least 0), u_pipeline.u_multiplier.product_nibble[1]$_DFF_P_/Q
                               to u_pipeline.u_multiplier.product_low[1]$_DFF_P_/D

The worst setup path is now the reorder window's release compare, which the
plan names as the block's widest fan-out, and no longer a slow net.

==================================  ===========  ===========
Figure                              Run 08b      Run 09b
==================================  ===========  ===========
pins over 1.38 ns, slow             219          0
pins over 0.44 pF, slow             13           0
setup slack, slow, clk_core (ns)    +0.931       +1.412
setup slack, slow, clk_link (ns)    +2.596       +2.625
TNS, slow (ns)                      0            0
hold slack, fast (ns)               +0.068       +0.067
data buffers in the final netlist   4,374        4,802
delay cells                         263          298
cell area (um2)                     794,778      800,890
wire length (m)                     3.117        3.067
power, workload (mW)                56.5         56.4
gcell edges over capacity           0            0
==================================  ===========  ===========

.. image:: img/09_routed.png
   :width: 600

Release run 09c
---------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a clean clone of
commit 35999e2 with an empty build folder and an empty HOME, and nothing that
it read changed while it ran. It rebuilt a final DEF byte-identical to the one
of run 09b (md5 69bdf14a554f1b530c1660abfcb49be6) and ended in SIGNOFF PASS,
with an empty pending list, and every own check at its end passed on the same
layout.

::

   PASS  drc          3 of 3 items passed, 1142 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS qrec: 32 passed; not applicable: frozen, levels
   scan: PASS, 8 chains
   xcheck: PASS
   check clock_skew_clk_core_slow: PASS skew 0.13989200000000013 ns within 0.150 ns
   check grt_overflow: PASS no gcell edge over its derated capacity
   check tm2_spacing: PASS no wide TopMetal2 line closer than 5.0 um over 50.0 um
   floorplan check: all passed
   signoff: PASS

Sign-off leaves the kit's extra DRC rules out of a release of over 10,000
cells. They were last run, with no marker, on the layout of run 08b. The
kit's density rules were not run, since the block is delivered without metal
fill.

Insertion delay and register skew from the own clock check:

========  ===========  ==================  ========
Clock     Corner       Insertion (ns)      Skew
========  ===========  ==================  ========
clk_core  slow         2.180 to 2.320      140 ps
clk_core  typical      1.400 to 1.499      99 ps
clk_core  fast         0.944 to 1.028      84 ps
clk_link  slow         1.208 to 1.217      9 ps
clk_link  typical      0.767 to 0.775      8 ps
clk_link  fast         0.509 to 0.519      10 ps
========  ===========  ==================  ========

=================================  ==========  ==========
Figure                             Run 08b     Run 09c
=================================  ==========  ==========
verdict                            PASS        PASS, release
setup slack, slow, clk_core (ns)   +0.931      +1.412
hold slack, fast (ns)              +0.068      +0.067
clk_core register skew, slow       143 ps      140 ps
static IR drop, worst rail         0.13%       0.11%
power, workload (mW)               56.5        56.4
cell area (um2)                    794,778     800,889
placed cells                       41,977      42,546
gcell edges over capacity          0           0
DRC markers                        0           0
=================================  ==========  ==========
