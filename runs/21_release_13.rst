Run 21: release run of release 1.3
==================================

Run 21 is ``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` from a clean
checkout of commit e8a8c17, with an empty build folder and an empty HOME. It
rebuilt all five levels to GDS with their hand-off views. The final DEFs of
the three full-outline revisions are equal to run 20's (md5 3158b108,
6b54ed67 and c759d79d), and the derivative's two are equal to release run
18's.

.. image:: img/19_routed.png
   :width: 600

The base of release 1.3, the same layout as trial 19h's and run 20's.

The run did not end as one command. After the layouts (13 minutes) and the
base's sign-off (SIGNOFF PASS, 22 minutes), the machine's disk filled: the
trial builds of run 19 and earlier builds took 52 GB of it, and the holdoff
sign-off's fault copies the rest. The holdoff and mask sign-offs and the
three decks stopped with "No space left on device". Once the trial builds
were removed (49 GB free), the remaining parts were run on the same checkout
and build, each as ``make signoff`` runs it: ``make drc-full``, the four
other sign-offs one at a time with ``--release``, ``make own-checks`` on both
outlines and ``make release-compare``. The disk stayed below two thirds full
from then on.

::

   SIGNOFF PASS qrec: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS qrec-holdoff: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS qrec-mask: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS qrec-compact: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS qrec-compact-holdoff: 32 passed; not applicable: rebuilt, levels
   own-checks full: exit 0
   own-checks compact: exit 0
   release-compare: PASS release 1.2's derivative layouts rebuild equal to release run 18's
   drc-full: the whole deck on qrec qrec-holdoff qrec-mask, not ended at the time of writing

Each sign-off's record check compared its figures with ``runs/signoff.csv``
within 2% and passed, and each ran the kit's main DRC rules on its GDS with
no marker (drc, 3 of 3 items).

The whole deck of ``make drc-full`` ran at one job for each GDS
(``DRC_FULL_THREADS``, 1). At one job the sign-off command runs the kit's
maximal rule set as one process, which took 5.1 GB on each GDS and had run
for over an hour without ending when the record was written, so the extra
rules are not judged on the three new GDS. The derivative's two GDS are those
of release run 18, whose whole deck found no marker. With the deck
unfinished and the run resumed once, release 1.3 is not signed off, and
release 1.2 stays the signed-off release.

Timing of the run on this machine: layouts of both outlines 13 minutes side
by side, each sign-off 20 to 25 minutes (the holdoff revision's 15 planted
faults about 5 minutes of it), the own checks of both outlines 18 minutes
beside the sign-offs. Memory stayed below 30 GB with one sign-off and three
decks of one job.

Worst paths of the full outline's sign-offs, as in run 20 (the same layouts):

::

   setup/func/slow_1p08V_125C | 1.2877 ns (qrec, qrec-mask), 1.184 ns (qrec-holdoff,
                                u_pipeline.u_context.g_operation[7].pixel[10]$_DFF_P_/Q
                                to u_pipeline.u_context.g_side[8].charge[4]$_DFF_P_/D)
   hold/func/fast_1p32V_m40C  | 0.071795 ns (qrec), 0.072587 ns (qrec-holdoff), 0.071828 ns (qrec-mask)
   power_mw                   | 47.561 (at most 49.6), 48.072 (at most 50.1), 47.336 (at most 49.6)
   goals, qrec-mask           | nets_rerouted 38 (at most 38), power_mw 47.336
   goals, qrec-holdoff        | eco_cells 206 (at most 250)
