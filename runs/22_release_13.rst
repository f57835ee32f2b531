Run 22: release run of release 1.3
==================================

Run 22 is ``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` from a clean
checkout of commit bc901ae, with an empty build folder and an empty HOME, as
one command from 08:52 to 15:37 on this machine. It rebuilt all five levels to
GDS with their hand-off views, ran the five sign-offs with the release bars
one at a time, the own checks on the five layouts and ``make
release-compare``, and the whole DRC deck on the full outline's three new GDS
beside them, at two jobs each. The final DEFs of the three full-outline
revisions are equal to runs 20 and 21 (md5 3158b108, 6b54ed67 and c759d79d),
and the derivative's two are equal to release run 18's.

.. image:: img/19_routed.png
   :width: 600

The base of release 1.3, the same layout as trial 19h's and runs 20 and 21.

::

   SIGNOFF PASS qrec: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS qrec-holdoff: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS qrec-mask: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS qrec-compact: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS qrec-compact-holdoff: 32 passed; not applicable: rebuilt, levels
   scan: PASS, 8 chains                                  (each of the five layouts)
   xcheck: PASS                                          (each of the five layouts)
   check gds_layers: PASS 39 layers compared, every layer below Metal1 and TopVia1 to
     TopMetal2 unchanged, changed shapes: Metal2 283, Metal3 204, Metal4 115, Metal5 54,
     Via1 141, Via2 213, Via3 113, Via4 130
   check gds_layers_faults: PASS metal alone passes, a stray Metal1 shape and the
     holdoff revision fail
   release-compare: PASS release 1.2's derivative layouts rebuild equal to release run 18's
   PASS  drc          3 of 3 items passed, 23310 s        (qrec, main and extra rules)
   drc-full qrec: PASS
   PASS  drc          3 of 3 items passed, 23347 s        (qrec-holdoff)
   drc-full qrec-holdoff: PASS
   PASS  drc          3 of 3 items passed, 23732 s        (qrec-mask)
   drc-full qrec-mask: PASS
   signoff: PASS
   make signoff: exit 0

Each sign-off's record check compared its figures with ``runs/signoff.csv``
within 2% and passed. Each ran the kit's main DRC rules on its GDS with no
marker (drc, 3 of 3 items), and its planted faults were all caught: 7 of 7
on the base, 15 of 15 on the holdoff revision, 6 of 6 on the mask revision.

The whole deck of ``make drc-full`` ran at two jobs a GDS
(``DRC_FULL_THREADS``, 2). The sign-off command then runs the kit's main rule
sets on one job and the kit's maximal rule set, at one thread, in one process
of 5.1 GB on the other. Each of the three runs ended with its drc check passed
and no rule set left out, so the kit's extra rules found no marker on the
three new GDS. The maximal process grew from 5.1 to 7.1 GB after about six
hours, near the deck's end, where its latch-up rules stand. The derivative's
two GDS are those of release run 18, whose
whole deck found no marker, and the byte comparison stands in for a second
run.

Timing of the run:

==========================================  ===========  ==========
Step                                        Ended        Took
==========================================  ===========  ==========
synthesis, layouts of both outlines, views  09:02        9 min
sign-off qrec                               09:24        22 min
sign-off qrec-holdoff                       09:52        28 min
sign-off qrec-mask                          10:18        26 min
sign-off qrec-compact                       10:36        18 min
sign-off qrec-compact-holdoff               10:59        23 min
own checks of five layouts, release-compare 11:28        29 min
whole DRC deck, three GDS at two jobs       15:37        6 h 36 min
==========================================  ===========  ==========

The whole run took 6 h 45 min, set by the deck. Memory peaked at 38.6 GB of
47 GB, with one sign-off beside the three decks.
The disk stayed below 40% full.

Worst paths and goals of the full outline's sign-offs:

::

   setup/func/slow_1p08V_125C | 1.2877 ns (qrec), 1.2878 ns (qrec-mask),
                                u_pipeline.u_multiplier.product_nibble[4]$_DFF_P_/Q
                                to u_pipeline.u_multiplier.product_low[31]$_DFF_P_/D
                              | 1.184 ns (qrec-holdoff),
                                u_pipeline.u_context.g_operation[7].pixel[10]$_DFF_P_/Q
                                to u_pipeline.u_context.g_side[8].charge[4]$_DFF_P_/D
   clk_link setup, slow       | 2.4123 ns in each (setup.rpt of the func mode)
   hold/func/fast_1p32V_m40C  | 0.071795 ns (qrec), 0.072587 ns (qrec-holdoff),
                                0.071828 ns (qrec-mask),
                                u_pipeline.u_context.g_record[11].resets[5]$_DFF_P_/Q
                                to u_pipeline.u_context.g_record[10].resets[4]$_DFF_P_/SCD
   ir drop/VDD                | 0.10425 % (at most 3), 1.25 mV (qrec, qrec-holdoff),
                                0.10417 % (qrec-mask)
   power_mw                   | 47.561 (at most 49.6), 48.072 (at most 50.1),
                                47.336 (at most 49.6)
   goals, qrec-holdoff        | eco_cells 206 (at most 250)
   goals, qrec-mask           | nets_rerouted 38 (at most 38)

The own clock check on the final databases gave clk_core skew of 128 ps
(base, 2.219 to 2.347 ns at the slow corner) and 142 ps (holdoff, 2.217 to
2.359 ns), within the 150 ps target, and clk_link 10 ps. The scan bench
shifted 6,337 cycles at 40 ns through the eight chains of each layout, 7,803
flops in the base and mask revisions and 7,863 in the holdoff revision.
