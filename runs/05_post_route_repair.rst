Run 05: post-route repair of the last slew misses
=================================================

A whole sign-off run on the layout of the frozen RTL passed every timing and
layout group but one. The electrical group failed on one net at the slow
corner, in both modes:

::

   FAIL  electrical   17 of 19 items passed
     fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer9997/A 2.623 ns (at most 2.507),
       u_pipeline._15171_/Y 2.616 ns (at most 2.507)
     fail slew/shift/slow_1p08V_125C: (the same two pins)

Cause
-----

Both pins are the ends of one net, ``u_pipeline._04568_``. Its driver
``u_pipeline._15171_`` is an ``sg13g2_a22oi_1`` at (195.9, 292.9) um, in the
channel between record 0 and record 1. Its only load is the repair buffer
``rebuffer9997`` (``sg13g2_buf_2``) at (197.3, 591.8) um, in the strip behind
record 1. The two cells stand 300 um apart, but record 1 lies between them and
blocks Metal1 to Metal4, so the route ran east past the end of the macro at
x = 796 um and back, 1,573 um of wire in all (0.203 pF in sign-off's
extraction). The weakest drive of the kit on that load gives 2.6 ns of slew.

The flow's repair had passed the net, because its own extraction with the
platform rules gives it 2.33 ns, 7% under the limit. Sign-off extracts with
rules of its own, which read 12% more on this net. Two sister nets of the same
a22oi cells (``_04591_`` and ``_04588_``, 1,378 and 1,403 um) read 2.357 and
2.316 ns at sign-off and passed.

::

   Pin                                    Limit    Slew   Slack      (sign-off parasitics)
   rebuffer9997/A                          2.507   2.621  -0.114 (VIOLATED)
   u_pipeline._15171_/Y                    2.507   2.614  -0.107 (VIOLATED)

   Pin                                    Limit    Slew   Slack      (platform rules)
   rebuffer9997/A                          2.507   2.333   0.174 (MET)
   u_pipeline._15171_/Y                    2.507   2.330   0.177 (MET)

Fix
---

The flow now ends with a post-route repair stage (``flow/eco/post_route_repair.tcl``,
described in the flow guide, section Post-route repair). It reads the routed
database and the slow-corner parasitics, and mends every pin within 10% of its
slew or load limit and every fanout over 8. The a22oi has no stronger size in
the kit, so the stage placed an ``sg13g2_buf_4`` (``eco_buf15918``) right after
the driver, at (195.84, 294.84) um, with every other cell locked. The 121 fill
cells within 10 um of it were taken out, and 117 went back after routing. The router then took the two
touched nets again and found a way west through the die margin, so the long
net is now 670 um (0.108 pF) instead of 1,573 um.

::

   u_pipeline._04568_: eco_buf15918 (sg13g2_buf_4) placed after u_pipeline._15171_ (sg13g2_a22oi_1)
   Cells added: 1
   Cells resized: 0
   Nets rerouted: 2
   Pins over a limit: 0
   Router violations: 0
   Antenna violations: 0

In a clean rebuild the stage sees no sign-off parasitics of its layout and
extracts its own. The 10% margin then catches this net (2.33 ns over 2.26 ns)
and nothing else. Given the sign-off parasitics of the unrepaired layout, the
same stage also buffered the two sister nets and resized ``rebuffer10068``
from ``sg13g2_buf_1`` to ``sg13g2_buf_2`` (0.278 pF of 0.3 pF), three buffers
and one resize in all. The layout checked below is the one of the clean
rebuild.

Results
-------

The groups slack, electrical, placement, routing, antenna, macros and grid of
sign-off were run on a copy of the flow's work folder after the stage (a copy
of ``signoff/qrec.toml`` pointing at its DEF and GDS). Figures before are from
the whole sign-off run on the unrepaired layout.

================================================  =================  =================
Figure                                            Before             After
================================================  =================  =================
electrical                                        17 of 19           19 of 19
slack, placement, routing, antenna, macros, grid  all passed         all passed
slew at ``rebuffer9997/A``, slow (ns)             2.623              0.195
slew at ``u_pipeline._15171_/Y``, slow (ns)       2.616              0.121
wire of ``u_pipeline._04568_`` (um)               1,573              670 and 6
worst slew of the layout, slow (ns)               2.623              2.357
setup WNS, slow (ns)                              +1.317             +1.317
hold WNS, fast (ns)                               +0.073             +0.073
router violations / antenna violations            0 / 0              0 / 0
================================================  =================  =================

The stage itself took about 10 s on 4 threads, and the final report and GDS
merge of the repaired layout another 16 s. A fresh flow from the netlist to
the repaired GDS (``make BUILD=build/eco FLOW_CORES=4 gds``) took 2 minutes 32
seconds and gave a DEF equal byte for byte to the one checked above. The seven
sign-off groups took 3 minutes 50 seconds.

On that fresh flow, ``make flow-final-checks`` passed the clock skew (135 ps
at the slow corner), TopMetal2 spacing and floorplan checks, and failed
``grt_overflow``:

::

   check clock_skew_clk_core_slow: PASS skew 0.135189 ns within 0.150 ns
   check grt_overflow: FAIL 1 gcell edges over their derated capacity
   check tm2_spacing: PASS no wide TopMetal2 line closer than 5.0 um over 50.0 um

The overflow is in the global route stage, ahead of the repair, and the layout
that sign-off judged before has the same report. The edge is a vertical one at
(813.6, 504.0) um, at the east end of record 1, which is where the old route of
``u_pipeline._04568_`` and its sister nets turned north. The router warns
(GRT-1279) that the marker comes from an earlier route of the same stage,
so it may be stale, but this was not settled. ``make flow-timing-report`` on
the repaired layout reads setup +1.286 ns and hold +0.135 ns at the slow
corner, and hold +0.086 ns at the fast corner, in both modes, with no path
failing.

Not checked
-----------

Only the seven groups above were run on the repaired layout by sign-off.
DRC, LVS, IR drop, equivalence of the new netlist and the scan shift and
four-state simulations were not run on it. The stage's own incremental global
route is not counted for overflow, because its congestion report holds only
the markers of the earlier route. The worst slew left, 2.357 ns on
``rebuffer10004/A``, stands 6% under the limit at sign-off and 10% or more
under it by the platform rules, so the stage leaves it. A stronger rule
difference between the extractions on another netlist could let a pin through
the 10% margin.
