Run 19: spare cells in the base
===============================

Run 19 puts spare cells into the full outline's base and closes the layout
again at release 1.1's targets (``make gds``, 4 threads, trials 19a to 19h).
Each trial is the whole flow to the post-route repair. The spare rules are
those of the specification, section Spare cells: every register within
200 um (Manhattan) of a spare flop of its own clock, the modules made in the
stitch step after the first global placement, and the utilization at the
floorplan taken ahead of them.

.. image:: img/19_routed.png
   :width: 600

The base of trial 19h, which is the base of release 1.3. The spare modules are
two-row blocks among the logic, and the picture does not mark them.

Module places
-------------

Trial 19a took its 77 module places from release 1.1's final placement, at a
planning reach of 180 um. The spares themselves moved the registers, by up to
about 60 um, and 7 registers of the hit path ended beyond 200 um, the worst
241 um from ``spare_m74`` (``u_hit_path.u_link.capture_data[58]``). Places
taken from the final placement of a layout with spares held: planned from
trial 19b's placement at 180 um (80 modules, trials 19c and 19e to 19h) the
worst register lies 197.2 um from a spare flop, and at 170 um (83 modules,
trial 19d) 186.6 um. The 180 um plan is committed
(``flow/place/qrec_spares.csv``). The floorplan check of trial 19h:

::

   check spare_count: PASS 790 spare cells and 340 tie cells in 80 of 80 planned modules (45 full, 35 flops only), 0 faults
   spare area: 16447.5 um2 of spare cells, 18915.1 um2 with their tie cells (0.43 points of the core)
   check spare_places: PASS 80 modules held to one block on legal row sites, FIXED and clear of the keep-out
     and the macro halos, 0 faults, largest distance of a block's middle from its planned place 14.2 um (spare_m16)
   check spare_reach: PASS 7643 registers of the chain list, worst 197.2 um
     (u_pipeline.u_context.g_operation\[11\].payload\[24\]$_DFF_P_) to a spare flop of its own clock, 0 beyond 200 um
   check spare_chains: PASS 160 spare flops, 160 on a chain and a clock of their module's own clock

The planted fault ``floorplan_spare_module_out_of_finger`` takes the module
of a finger channel farthest from any other out of a copy of the placed DEF.
On trial 19b's base, before the check passed, it raised the registers beyond
200 um from 7 to 93 (worst 302.5 um) and failed spare_count and the chain
rules. It is a planted fault of the base's sign-off.

Clock skew
----------

With spares, the clk_core register skew came out between 154 and 268 ps
before the post-route trim, against 153 ps in release 1.1, and the trim took
back nearly every step. Two causes were found in the paths.

The trim resizes hundreds of leaves in one step. On trial 19a the leaves
taken down to the weakest sizes came out up to 42 ps later once rerouted than
the estimate had given, past the latest register, so the whole step was taken
back. The trim now keeps its new sizes 30 ps inside the clock's span on the
estimates and moves a leaf one size a round, where the outline sets it
(``QREC_BALANCE_HEADROOM``, ``QREC_BALANCE_ONE_SIZE``). Taking back only the
overshooting leaves of a step was also tried (on 19b and 19c), gave 163 and
225 ps, and was not kept.

On trial 19d one leaf of the root tree gathered four bank clock gates and the
bank 0 side pin gate 900 um away, whose subtree came 170 ps late once routed
(2.434 to 2.469 ns against 2.27 to 2.30 ns at the tree). The tree builder's
sink clusters now span at most ``QREC_CLOCK_CLUSTER_SPAN`` um. A take-back of
the trim also reroutes the clock nets that it touched, which can move the
skew either way (trial 19f: 152 ps before the parents step, 240 ps after it
was taken back).

=====  ======================  =========  =================  ================  ============
Trial  Plan                    Cluster    Trim               clk_core skew     Worst reach
                                          span (um)          (before, after)
=====  ======================  =========  =================  ================  ============
19a    release 1.1, 180 um     \-         as release 1.1     180, 179 ps       241 um
\-     the same                \-         headroom 45 ps     180, 160 ps       \-
\-     the same                \-         45 ps, one size    180, 150 ps       \-
19b    the same                \-         30 ps, one size    180, 136 ps       241 um
19c    19b, 180 um             \-         30 ps, one size    218, 180 ps       197 um
19d    19b, 170 um             \-         30 ps, one size    268, 270 ps       187 um
19e    19b, 180 um             100        30 ps, one size    200, 157 ps       197 um
19f    19b, 180 um             200        30 ps, one size    154, 238 ps       197 um
19g    19b, 180 um             60         30 ps, one size    157, 168 ps       197 um
19h    19b, 180 um             150        30 ps, one size    169, 128 ps       197 um
=====  ======================  =========  =================  ================  ============

The two unnamed rows are trims of trial 19a's routed base alone. Trial 19h's
settings are committed, and ``make gds`` in the repository's build folder
gave its final DEF byte for byte (md5 3158b108). The spread of the last
column shows that the skew is not held by the settings: a change of the
spares or of the cluster span moves it by tens of picoseconds, and 19h's
margin of 22 ps comes from this spread as much as from the fix. That is
listed as open.

Results of trial 19h
--------------------

The derivative's two layouts rebuild equal to release run 18's with the
changed scripts (``make release-compare``), since the compact outline sets no
spares and none of the new settings.

===================================  =================  =================
Figure                               Release 1.1        Trial 19h
===================================  =================  =================
spare cells / tie cells              \-                 790 / 340
modules, full / flops only           \-                 45 / 35
utilization at the floorplan         52.48%             52.48%
utilization with the spares          \-                 52.92%
clk_core register skew, slow         129 ps             128 ps
setup slack, sign-off (run 20)       +1.298 ns          +1.288 ns
global-route overflow                0                  0
router violations, antennas          0, 0               0, 0
===================================  =================  =================

The placed netlist, spares and chains included, is proved equal to the RTL
(``make equivalence``): the spare flops feed only the chains, which the proof
holds at scan_en = 0. Sign-off of trial 19h is run 20.
