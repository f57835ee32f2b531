Run 08: the last overflow edge, the clock leaf trim and a whole run
===================================================================

Two whole runs of ``make signoff`` were made, each in a clean clone of the
repository with its own build folder, on 8 sign-off cores and 4 flow threads:

- run 08a at commit 98be1cf, the layout of run 07 rebuilt from clean;
- run 08b at commit 04d4131, with the two flow changes below.

Run 08b is the one that the README's figures come from. A third run, 08c,
repeated ``make signoff`` at commit bbbdfc7 with every check but DRC.

The last overflow edge
----------------------

The layout of run 07 left one gcell edge over its derated capacity after
global routing:

::

   violation type: Vertical congestion
           srcs: net:clknet_0_clk_core net:clknet_2_0_0_u_pipeline__00554_ net:clknet_7_2__f_clk_core ...
           comment: capacity:18 usage:19 congestion:1
           bbox = (813.6000, 504.0000) - (820.8000, 511.2000) on Layer -

The gcell lies just east of the north-east corner of record 1 (796.0,
512.6 um), where the wires of the strip behind records 1 and 2 turn into the
spine. Three of its 17 nets are clock nets of the upper tree levels, each of
which carries the non-default rule of double spacing. Two fixes were judged at
global route:

=====================================================  =====  ==========================
Change                                                 Edges  clk_core skew, routed
=====================================================  =====  ==========================
none (run 07)                                          1      135 ps
density held to 25% at the far corners of the stacks'  0      192 ps
inner edges as well as at the pin corners
non-default rule on the root level of the tree only    0      153 ps
=====================================================  =====  ==========================

The density cap moves the placement, and the tree built on it came out at
192 ps, well over the 150 ps target. The rule on the root level alone leaves
the placement as it was (same database digest after detailed placement) and
changes only the tree and the routes. It was kept (commit 0a60305).

The clock leaf trim
-------------------

The tree is balanced on placement estimates, and routing spreads it. On the
layout with the density cap, the leaves of the bank 1 record capture along the
macro's pin edge came up to 93 ps later than estimated and leaves of the
reorder window in the spine up to 83 ps earlier. Three ways of correcting this
on the routed layout were tried in build folders of their own, the first two
on that layout:

- a buffer ahead of the driver of an early branch adds 0.10 to 0.20 ns at the
  slow corner, more than any branch had room for, so none was placed;
- a weaker driver on the highest early branches that had room (43 cells in two
  rounds) moved long trunk nets and their routes, and the skew went from 192
  to 169 and then 180 ps;
- resizing the drivers of the outermost leaves alone, stronger for late
  leaves and weaker for early ones, converged.

The last is the clock leaf trim of the post-route repair stage (commit
48e498c, flow guide section Clock leaf trim). With the root-only rule the
routed tree measured 153 ps at the slow corner; in run 08b:

::

   clock balance: clk_core skew 0.153 ns over the aim of 0.135
   clock balance: clk_core skew 0.163 ns over the aim of 0.135
   clock balance: clk_core skew 0.146 ns over the aim of 0.135
   Clock balance: aim 0.135 ns, 364 tree cells resized
     clk_core register skew 0.153 ns before, 0.143 ns after

   Worst slack (ns)      setup slow  hold slow  setup fast  hold fast
   before                     1.392      0.178       3.686      0.101
   after                      1.347      0.178       3.697      0.092

The first round's sizes each met the aim on the parasitics at hand, but the
rerouted leaves and the changed loads on their parents spread the registers
again (163 ps); the second and third rounds brought it to 143 ps. The slew
repair found no pin near a limit on this layout.

Whole run 08b
-------------

``make signoff THREADS=8`` in a clean clone of commit 04d4131 rebuilt every
stage from the RTL to GDS and ran the whole sign-off, in both modes at every
corner, with DRC on the kit's main and extra rules:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 22 s
   PASS  bench        16 of 16 items passed, 25 s
   PASS  crossings    6 of 6 items passed, 59 s
   PASS  coverage     3 of 3 items passed, 72 s
   PASS  antenna      1 of 1 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 85 s
   PASS  parasitics   3 of 3 items passed, 90 s
   PASS  placement    3 of 3 items passed, 90 s
   PASS  electrical   19 of 19 items passed, 91 s
   PASS  slack        39 of 39 items passed, 114 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  corners      12 of 12 items passed, 125 s
   PASS  rtl          6 of 6 items passed, 182 s
   PASS  constrained  19 of 19 items passed, 205 s
   PASS  clocks       16 of 16 items passed, 205 s
   PASS  exceptions   3 of 3 items passed, 206 s
   PASS  sdc          21 of 21 items passed, 206 s
   PASS  gatesim      24 of 24 items passed, 238 s
   PASS  power        4 of 4 items passed, 241 s
   PASS  macros       15 of 15 items passed, 242 s
   PASS  ir           2 of 2 items passed, 444 s
   PASS  mutants      2 of 2 items passed, 473 s
   PASS  routing      6 of 6 items passed, 491 s
   PASS  lvs          12 of 12 items passed, 802 s
   PASS  drc          3 of 3 items passed, 10614 s
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       2 of 2 items passed, 18 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS qrec: 31 passed; not applicable: frozen, rebuilt, levels

The notes that the run printed say what it left out or estimated:

- drc: the kit's density rules were not run (``[decks] density`` is not set);
- crossings: crossings inside the two-port SRAM are not seen, shift mode was
  not searched, the reset entry of shift mode (``other``) is listed with its
  reason and not verified, and Gray coding and data stability are left to
  the bench;
- equiv and rtl: compared with ``scan_en`` and ``scan_mode`` at 0, and the
  scan outputs not compared;
- corners: the platform's extraction rules are nominal, and the slow and fast
  corners take their capacitance times 1.12 and 0.88;
- constrained: the reset inputs are timed by ``set_max_delay`` alone;
- power: activity from a run without cell delays, so no glitch power;
- ir: static, with the supplies ideal at the block's TopMetal2 pin shapes;
- routing: the router's checker skips some LEF58_ENCLOSURE rules, and nets
  with a non-default rule were held to the LEF's spacing;
- mutants: 15 drawn mutants were set aside by rule and redrawn, and one
  survivor is left in control logic (19 of 20): the record macro's enable
  held on in ``qrec_bank``, which changes only the macro's pins between
  accesses. The bench checks ports only (specification, section
  Verification).
- size: 30,912 logic cells of the 62,000 planned in the locked limits.

Two files that the run reads were changed while its DRC ran, both found by
run 08a (below), and neither touches the layout:

- the run's own clone was brought to commit d3203a7, whose
  ``runs/signoff.csv`` holds the constraint figures, written from this same
  build, before the record check;
- the floorplan and placement DEFs, which the planted floorplan fault reads,
  were written into the run's build folder from its stage databases by the
  DEF targets of the flow (no stage ran again) before the faults check;
  from commit 044ecbc the ``gds`` target writes them.

The project's own checks at the end of ``make signoff`` then judged a
different layout: the post-route repair depended on sign-off's parasitics,
which the run had just written, so make ran the repair again with them and
the clock check measured that second layout (149.8 ps). Commit 0f632b7 takes
the dependence away. The clone was brought to that commit, the repaired
layout was rebuilt from the routed database, and its ``final.def`` was the
same file, byte for byte, as the one that sign-off read. The own checks on it:

::

   scan: PASS, 8 chains
   xcheck: PASS
   clock report: clk_core at slow: 7213 registers, insertion 2.253 to 2.396 ns, skew 0.143 ns
   check clock_skew_clk_core_slow: PASS skew 0.14258599999999966 ns within 0.150 ns
   clock report: clk_core at typ: 7213 registers, insertion 1.452 to 1.552 ns, skew 0.100 ns
   clock report: clk_core at fast: 7213 registers, insertion 0.987 to 1.065 ns, skew 0.078 ns
   check grt_overflow: PASS no gcell edge over its derated capacity
   check tm2_spacing: PASS no wide TopMetal2 line closer than 5.0 um over 50.0 um
   check utilization: PASS 52.08% of 4.378 mm2 core (keep-out included) against 52% within 0.5 points
   check macro_comb: PASS 14 macros, channels 118.6 to 120.4 um, spine 885.1 um wide
   check scan_chains: PASS 8 chains over 7612 of 7612 scan flops
   (and die_aspect, die_size, scan_swap, keepout_blockages, keepout_empty,
   pin_sides and routing_layers, each PASS)

.. image:: img/08_routed.png
   :width: 600

Sign-off's setup slack at the slow corner is 0.931 ns on this layout, against
1.317 ns on the layout of run 07. The worst path ends at
``u_pipeline.u_context.g_side[8].charge[9]``, through an ``sg13g2_a22oi_1``
that drives 171 fF with a slew of 2.20 ns (limit 2.507 ns): a long net of the
same kind as the one that run 05 buffered, which the repair's 10% margin on
its own extraction did not reach. The figures file ``runs/signoff.csv`` was
renewed for the new layout by ``signoff run --only
bench,size,placement,routing,power,ir,slack,clocks,record --record`` on the
same build, and committed as f62218d before the whole run's record check.

==================================  =================  =================
Figure                              Run 07 layout      Run 08b
==================================  =================  =================
setup slack, slow, clk_core (ns)    +1.317             +0.931
setup slack, slow, clk_link (ns)    +2.661             +2.596
hold slack, fast (ns)               +0.073             +0.068
clk_core register skew, slow (ps)   135                143
gcell edges over capacity           1                  0
cell area (um2)                     795,847            794,778
power, workload (mW)                56.8               56.5
static IR drop, worst rail          0.13%              0.13%
==================================  =================  =================

Run 08a
-------

Run 08a rebuilt the layout of run 07 from a clean clone and gave the same
figures (setup slack +1.317 ns, hold +0.073 ns, clk_core skew 135 ps, one
gcell edge over capacity), so the flow repeats from committed files. It was the
first whole run in which DRC with the kit's extra rules finished:

::

   PASS  lvs          12 of 12 items passed, 878 s
   PASS  drc          3 of 3 items passed, 9908 s
           note: density was not checked
   ERROR faults       1 of 2 items passed, 18 s
     error floorplan_flipped_macro: the command fails without the fault: floorplan check:
       cannot read the inputs: [Errno 2] No such file or directory:
       'build/flow/results/ihp-sg13g2/qrec/base/2_floorplan.def'
   FAIL  record       11 of 12 items passed, 0 s
     fail listed: 4 figures are not in runs/signoff.csv (--record writes them):
       excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL qrec (not signed off): 29 passed; failed: faults, record; not applicable: frozen, rebuilt, levels

Each of the kit's six extra rule sets ran on one core; the latch-up set took
about 2 h 45 min and the largest other set 78 min, and none found a marker.
The two failures were of the project's making, not of the layout:

- ``make signoff`` builds through the ``gds`` target, which did not write
  the floorplan and placement DEFs that the planted floorplan fault reads.
  Commit 044ecbc adds them to the target.
- ``runs/signoff.csv`` held none of the constraint figures. Commit d3203a7
  adds them, written by ``signoff run --only constrained,exceptions,sdc,record
  --record`` on the build of run 08b.

The project's own checks at the end of run 08a passed, except
``grt_overflow`` (1 edge), as on run 07.

Run 08c
-------

``make signoff THREADS=8 SIGNOFF_FLAGS="--only ..."`` in a clean clone of
commit bbbdfc7, naming every check but drc, rebuilt the layout from the RTL
and gave a ``final.def`` byte-identical to the one that run 08b signed off.
The 30 checks run passed, faults and record among them, and so did every
own check at the end of ``make signoff``, on that same layout this time:

::

   PASS  lvs          12 of 12 items passed, 854 s
   PASS  faults       2 of 2 items passed, 24 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PARTIAL qrec (not signed off): 30 passed; not applicable: frozen, rebuilt, levels; not run: drc
   scan: PASS, 8 chains
   xcheck: PASS
   check clock_skew_clk_core_slow: PASS skew 0.14258599999999966 ns within 0.150 ns
   check grt_overflow: PASS no gcell edge over its derated capacity
   check tm2_spacing: PASS no wide TopMetal2 line closer than 5.0 um over 50.0 um
   signoff: PASS
