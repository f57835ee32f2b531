Run 03: first routed layout and layout sign-off
===============================================

The netlist at depth 31 was taken through the clock trees, global and detailed
routing, fill cells and the GDS merge (``make gds``), and the layout groups of
sign-off were run on ``build/flow/final.def`` and ``final.gds`` (slack,
electrical, clocks, placement, macros, grid, routing, antenna). Every group
passed. Each stage took under half a minute on 8 threads, and the whole flow
from the netlist to GDS about 1.5 minutes.

Clock skew
----------

The first routed layout read 225 ps of clk_core register skew at the slow
corner against the target of 150 ps, although the tree builder had reported
61 ps. The builder balanced the tree on the platform's wire values, and the
extracted wires differ from them by region: the gated record pin registers in
the west fingers came out about 100 ps later than the hit writer registers at
the FIFO. Two changes closed it. The layout estimates now read the extraction
rules at every stage, so that the tree is balanced on the wires that
extraction will see, and every tree net gets the non-default rule. A tighter
skew bound alone changed nothing below 50 ps, the least the builder reaches.

::

   clock report: clk_core at slow: 7213 registers, insertion 2.186 to 2.307 ns, skew 0.120 ns
   check clock_skew_clk_core_slow: PASS skew 0.12035499999999999 ns within 0.150 ns

Macro clock offsets
-------------------

The macro clock pins first hung on the nearest tree point early enough, with
one buffer at the point. The FIFO taps then drove 0.35 pF over a long wire,
with 1.5 ns of slew at the macro pin. Each tap is now a chain with a buffer
every 300 um, lengthened until the pin is about 0.7 ns ahead of its pin
registers. The clk_link tree is only about 0.5 ns deep, so its register tree
now starts behind two delay cells, and so does clk_core's. Taps hung on the
delay nets slowed the whole tree, since the delay cells drive weakly, so the
chains hang on a strong head buffer ahead of them, and a second pass chooses
every point again with all chains in place. All 16 macro clock pins now lead
their pin registers by 0.71 to 0.77 ns at the slow corner, except the record 3
macro (0.52 ns), and every SRAM input keeps at least 0.19 ns of hold at the
slow corner and 0.10 ns at the fast corner.

Scan input hold
---------------

The first sign-off run failed slack on two scan chain heads in shift mode at
the fast corner:

::

   fail hold/shift/fast_1p32V_m40C: -0.039136 ns (at least 0), scan_in[4] to
     u_front.u_reorder.g_entry[12].u_entry.pixel_q[0]$_DFF_PN0_/SCD

The flow repairs under the functional constraints, which cut the scan inputs,
and a repair under the shift constraints at global route still left the path
behind the input buffer alone. A delay cell now stands ahead of the first flop
of each chain, and the second run passed with 0.056 ns of hold at the fast
corner.

Each figure before is from the run in which the problem was seen.

=====================================  ===============  ===============
Figure                                 Before           After
=====================================  ===============  ===============
clk_core skew, slow (ps)               225              120
macro clock lead, slow (ns)            0.05 to 0.85     0.52 to 0.77
hold WNS, fast (ns)                    -0.039           +0.056
setup WNS clk_core / clk_link, slow    \-               +1.134 / +2.719
router violations                      0                0
antenna violations                     0                0
gcell edges over derated capacity      9                3
=====================================  ===============  ===============

Open points
-----------

Global routing still leaves 1 to 3 gcell edges one or two tracks over their
derated capacity, at the mouths of the bank fingers, with free tracks beside
each. Detailed routing is clean, but the own check ``grt_overflow`` fails.
Metal2 is derated by 0.55 instead of 0.65, because 0.65 left 9 edges over in
the die margin beside the record macros.

The tree is the builder's balanced tree from the south pin. Its root net runs
about 1 mm up the spine to the first buffer in the middle of the die, and the
fingers hang on the levels below. A hand-built trunk with one branch per
finger was tried, but the builder then balanced each branch on its own and
the registers spread over 1.7 ns.

Not run: DRC and LVS of the GDS, IR drop, power and the function groups.

.. image:: img/03_routed.png
   :width: 600
