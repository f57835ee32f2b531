Run 04: global-route overflow at the finger mouths
==================================================

The netlist of the current synthesis (30,936 cells after buffer removal,
7,612 flops) was taken to GDS on 4 threads in about 2 minutes. Detailed
routing was clean, but global routing left 3 gcell edges over their derated
capacity, and ``grt_overflow`` failed.

Cause
-----

The router's reports gave two places, both at a corner of a stack's inner
edge:

::

   violation type: Horizontal congestion
           comment: capacity:23 usage:24 congestion:1
           bbox = (784.8000, 604.8000) - (792.0000, 612.0000) on Layer -
   violation type: Vertical congestion
           comment: capacity:7 usage:9 congestion:2
           bbox = (792.0000, 604.8000) - (799.2000, 612.0000) on Layer -
   violation type: Vertical congestion
           comment: capacity:6 usage:7 congestion:1
           bbox = (1728.0000, 748.8000) - (1735.2000, 756.0000) on Layer -

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          283596         80091           28.24%             0 /  3 /  4
   Metal3          416485        108630           26.08%             1 /  0 /  2
   Metal4          560887        124152           22.13%             0 /  1 /  2

The first place is the south-east corner of record 2 (796.0, 612.4 um), where
the strip behind records 1 and 2 opens onto the spine. Nine of the ten nets
across the horizontal edge there are nets of the pipeline's gated clock trees
on Metal3 and Metal5, and seven of them are trunks above the leaves, which
carried the non-default rule. The vertical edge beside it leads into a gcell
that the macro half covers, so only the Metal2 and Metal4 tracks east of the
macro edge remain. The second place is the
south-west corner of baseline 3 (1738.1, 756.0 um), at the mouth of the east
bank finger. There the read and write data of banks 2 and 3
(``baseline_data``, ``baseline_din``, ``pulse_data``) turn north between the
macro edge and a TopMetal1 VSS strap 4.5 um away, whose via stacks down to
the rails take the Metal2 and Metal4 tracks beneath it. The picture shows
both corners with the Metal2 usage of the open global router on the same
placement and the three gcells that the router reported (marked 7.2).

.. image:: img/04_mouths.png
   :width: 600

Fixes
-----

Each change was judged by the edges left over after global routing.

============================================================  =====  =====================================
Change                                                        Edges  Where
============================================================  =====  =====================================
none                                                          3      record 2 back corner, baseline 3
non-default rule on the upper half of the clock tree only     1      baseline 3 pin corner
density held to 25% at every inner macro corner (full rule)   76     strip behind records 1 and 2
half rule, 25% density at the pin-edge corners only           1      record 1 back corner (bank 0 and 1
                                                                     record address and enable)
the same, and placement swells cells from 80% of capacity     0      \-
half rule and swelling from 80%, without the density caps     1      baseline 3 pin corner
============================================================  =====  =====================================

The half rule freed the clock tracks at record 2. A density cap on every
corner pushed cells into the closed end of the strip behind records 1 and 2,
so the caps were kept to the pin-edge corners, where the channel wires leave
a finger. That cleared baseline 3 and moved the last edge to the back corner of
record 1. The placer's own routing estimate had rated its fullest 1% of
gcells at 0.81 of capacity, since it sees neither the clock tree nor the
repair buffers, so placement now swells cells from 80% instead of 100%. With
the caps in place the estimate passes 80% and the cells spread. Without them
it stays below and the placement is the same as with the half rule alone.
All three changes are in ``flow/config.mk``.

The fourth trial also showed that the overflow count could read a stale
report. The router writes a congestion report only while edges are over, so a
clean route was counted as one edge over from the report of the run before.
The pre-route hook now removes the old reports.

Results
-------

Figures before are from the first run of this netlist. Slacks at global route
are those of the flow's timing gate. Final slacks are from the extracted
parasitics of the routed layout (``make flow-timing-report``).

=========================================  ================  ================
Figure                                     Before            After
=========================================  ================  ================
gcell edges over derated capacity          3                 0
tightest area at global route              92% at (849.6,    97% at (835.2,
                                           604.8)            489.6)
setup WNS at global route, slow / fast     +1.041 / +3.615   +0.357 / +3.666
hold WNS at global route, slow / fast      +0.169 / +0.101   +0.228 / +0.100
final setup WNS clk_core / clk_link, slow  not run           +0.893 / +2.634
final hold WNS, slow / fast                not run           +0.204 / +0.099
final setup WNS, fast                      not run           +3.638
clk_core skew, slow                        not run           138 ps
router violations / antenna violations     0 / 0             0 / 0
=========================================  ================  ================

::

   check clock_skew_clk_core_slow: PASS skew 0.13753400000000005 ns within 0.150 ns
   check grt_overflow: PASS no gcell edge over its derated capacity
   check tm2_spacing: PASS no wide TopMetal2 line closer than 5.0 um over 50.0 um

Every check of ``make flow-final-checks`` passed, and in shift mode setup and
hold pass at both corners (hold +0.099 ns at the fast corner).

Scan inputs in functional mode
------------------------------

``make ci-flow`` fails ``check_setup`` in functional mode with the committed
constraints, because they cut every path from ``scan_in*``:

::

   check check_setup: FAIL 1 warnings
   Warning: There are 8 unconstrained endpoints.
     u_front.u_reorder.g_entry[12].u_entry.pixel_q[0]$_DFF_PN0_/SCD
     ...
     u_pipeline.g_bank[0].u_bank.record_reading$_DFF_PN0_/SCD

Removing ``set_false_path -from [get_ports scan_in*]`` alone, so that the
chain inputs keep the port budgets set just above it, makes the check pass.
This was tried on a copy of the constraints with ``make ci-flow``, and both
modes then passed every check. The committed constraints are unchanged, so
``ci-flow`` still fails there until they take the change.

Not checked
-----------

The sign-off command was not run on this layout, and neither were DRC, LVS,
IR drop, equivalence of the new placed netlist or the scan shift and
four-state simulations. The clock skew of the run before was not measured,
and the half rule leaves 12 ps between the clk_core skew and its limit. The
setup slack at global route fell from 1.04 to 0.36 ns when the cells spread.
The last overflow moved between corners at each change, so a new netlist can
bring one back. The heat map in the picture comes from the open global
router, not from the router that the flow uses.
