Run 10: the holdoff revision as an ECO, and the release run of both revisions
=============================================================================

The holdoff revision is made by ``make holdoff-gds`` from the final database of
the base revision (the layout of commit d0bdf20, which run 09c signed off). The
stage reads the netlist that synthesis makes from the patched copy of the RTL,
copies the fan-in cones of the 60 new registers and of the base registers whose
logic the change rewrites, and leaves every other cell, the macros and the
clock tree where they are.

First revision layout (10a)
---------------------------

The first layout of the revision on the current base hung each new flop on the
nearest leaf of its clock with a free slot. The project's clock check and
sign-off's electrical check failed on it:

::

   check clock_skew_clk_core_slow: FAIL skew 0.15360499999999977 ns over 0.150 ns
   fail slew/func/slow_1p08V_125C: 7 pins over; worst holdoff_cell_76/C 1.614 ns (at most 1.38)

The latest registers sat on ``clknet_leaf_5_u_pipeline__00534_``, the capture
leaf of bank 3 that took two of the new capture flops as its seventh and
eighth load, about 100 um from its other sinks. The slew miss was on the net of
``u_pipeline._17258_``, a base gate whose net the change extended to four new
gates; the stage's repair looked only at nets that new cells drive.

Two fixes went into the stage. Each new flop now takes, within 120 um of its
place, the leaf of its clock that has no new load yet and whose registers the
base layout clocks earliest (by the base's own parasitics), so that no late
leaf is loaded further. A base net that drives new cells is checked too, and
where it misses a limit a buffer beside the base driver takes over the new
loads, since the base driver keeps its size. A first version of the RTL patch
also kept HOLDOFF on the stage clock of cycle 15, which is closed in reset: the
holdoff bench's count check failed on it from a random start state, and
HOLDOFF now runs on the free clk_core with the stage's valid as its enable.

The revision (10b)
------------------

``signoff run signoff/qrec_holdoff.toml`` with every check but DRC and
``--record`` on the repaired revision passed all 30 checks that it ran; the
stage's report and the own checks give:

::

   Cells by kind
     flops added                     60
     logic added                    149
     hold buffers added               0
     ties removed                    32
     other cells removed             35
     base cells moved                 0
     added and moved                209 of 250
   Gcell edges over their derated capacity: 0
   Router violations: 0
   Antenna violations: 0

   goals eco_cells | 209 (at most 250)
   frozen placement | 0 changes
   frozen clock_tree | 0 changes
   rtl registers | 7672 of 7672 registers' next states proved equal to the RTL
   equiv registers | 7672 of 7672 registers' next states proved equal to the synthesised netlist
   mutants all | 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   check clock_skew_clk_core_slow: PASS skew 0.13124800000000025 ns within 0.150 ns

Logic added counts 140 copied gates, 2 inverters and the 7 buffers of the
slew and load repair, the buffer for the base net above among them. Of the 60
flops, 14 were upsized to ``sg13g2_sdfrbpq_2`` for slew and load. No hold
buffer was needed at the stage's margin of 0.1 ns on its placement estimates,
against the specification's estimate of about 32, and sign-off reads +0.068 ns
of hold at the fast corner on the revision. The 60 new flops joined leaves that ended with 3 to 8 loads: 13
leaves reached the kit's limit of eight and none went over it.

The random mutant draws on the revision caught every mutant, but none fell in
the new logic. Fifteen mutants of the change made by hand in a scratch copy
of a provisional version of the patch were run on the three holdoff runs: 14
failed. One of them, a count not decremented on the words of a pulse, first
survived and led to the bench's check of every count written at the macro
pins. The one left, a learning load
held by the count, cannot show, since a learning pixel's count is always 0 by
the specification.

================================  ===========  ===========
Figure                            Base (09c)   Holdoff
================================  ===========  ===========
setup slack, slow, clk_core (ns)  +1.412       +1.412
setup slack, slow, clk_link (ns)  +2.625       +2.628
hold slack, fast (ns)             +0.067       +0.068
clk_core register skew, slow      140 ps       131 ps
cells added / moved / resized     \-           209 / 0 / 0
cells removed                     \-           67
nets rerouted                     \-           575
gcell edges over capacity         0            0
router and antenna violations     0 and 0      0 and 0
DRC markers, main rules (10c)     0            0
worst transition, slow (ns)       1.184        1.336
cell area (um2)                   800,889      805,525
wire length (m)                   3.067        3.136
power, workload (mW)              56.4         56.9
static IR drop, worst rail        0.11%        0.11%
================================  ===========  ===========

The wire length grows by 2%, more than the new nets need, because the
incremental route rerouted 575 nets around the fill that the stage took out
and put back.

.. image:: img/10_holdoff.png
   :width: 600

Release run 10c
---------------

``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` ran in a clean clone of
commit 79bdd01 with an empty build folder and an empty HOME, and nothing that
it read changed while it ran. It rebuilt the base layout byte for byte (final
DEF md5 69bdf14a554f1b530c1660abfcb49be6, as in runs 09b and 09c) and the
holdoff layout of run 10b (md5 b646310e8f89a447c1f476e0b8ae054d), built the
hand-off views of both and compared them, ran both sign-offs side by side and
then every own check on both layouts.

::

   check handoff_same_lef: PASS base and holdoff
   check handoff_same_pins: PASS base and holdoff
   SIGNOFF PASS qrec: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS qrec-holdoff: 32 passed; not applicable: rebuilt, levels
   PASS  frozen       7 of 7 items passed, 300 s
           note: placement: frozen.except allows 67 changes
           note: clock_tree: frozen.except allows 60 changes
   PASS  goals        4 of 4 items passed, 0 s
   scan: PASS, 8 chains                     (each revision)
   xcheck: PASS                             (each revision)
   check clock_skew_clk_core_slow: PASS skew 0.13989200000000013 ns within 0.150 ns
   check clock_skew_clk_core_slow: PASS skew 0.13124800000000025 ns within 0.150 ns
   check grt_overflow: PASS no gcell edge over its derated capacity
   check holdoff_grt_overflow: PASS no gcell edge over its derated capacity
   floorplan check: all passed              (each revision)
   signoff: PASS

Worst paths, the same in both revisions:

::

   setup/func/slow_1p08V_125C | 1.4116 ns, u_front.u_reorder.g_entry[0].u_entry.time_q[1]$_DFF_PN0_/Q
                                to u_front.u_reorder.release_ok_q$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C  | 0.0674 ns (base), 0.0676 ns (holdoff),
                                u_pipeline.u_multiplier.product_nibble[1]$_DFF_P_/Q
                                to u_pipeline.u_multiplier.product_low[1]$_DFF_P_/D

As in run 09c, sign-off left the kit's extra DRC rules out of this release of
over 10,000 cells, and the density rules were not run.
