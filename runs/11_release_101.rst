Run 11: release 1.0.1, with the whole DRC deck and the kit's SRAM models
=========================================================================

Release 1.0 left four things that a chip team would send back: the kit's extra
DRC rules had not read either released GDS, the bench simulated its own SRAM
models and not the kit's, no fault of the holdoff logic had run on the final
patch, and the abstract's keep-out corner had not been tried in a placer. Run
11 is the release run after the fixes below. The design, the RTL and the
layouts are those of release 1.0.

Changes
-------

``make drc-full`` runs ``signoff run CONFIG --only drc`` without the release
bars on each revision's final GDS, side by side, each with its own output
folder, and fails unless each drc check passed with every rule set read.
``make signoff`` calls it after the two release sign-offs and the own checks,
so one release run covers the whole deck. On a build folder with no layout it
failed, as it must:

::

   ERROR drc          0 of 1 items passed, 0 s
           error run: files.def: there is no file build/flow/final.def
   drc-full qrec: FAIL, no passed drc check

Before the release run, the same target's two runs were tried on the layouts
of release 1.0 (the same DEFs), at low priority beside other work. The base
passed (``PASS  drc  3 of 3 items passed, 11199 s``, with no note that a rule
set was left out). On the holdoff layout the kernel stopped the latch-up rule
set for lack of memory, while nine other rule sets and two sign-off runs shared
the machine, and the check failed as it must (``klayout exited with -9``). Each
rule set process took up to 4.3 GB. In the release run below, the whole deck
shared the machine with those runs, the record runs, a CI run and one flow run,
and none of its processes was stopped.

The bench's three macro modules are now shells of the macros' names around the
kit's behavioural cores, which the bench's file list reads from the installed
kit. Binding the pin taps of the access check to the kit's own wrappers was
tried first, and sign-off's design check refused it as the bench reaching
inside the design (``bench/inside: 4 places``). The shells connect the cores by
name as the kit's functional view does. A record enable held high in a scratch
copy still fails on the access check:

::

   FAIL macro checks: record 0 read at 1ff, but no reset word or pixel read for pixel 511 is waiting

The holdoff bench's count check now holds each count that a close loads to the
HOLDOFF value in force at the close, bounded from both sides as the
specification's section Baseline holdoff describes. A mutant that loads the
value before the last HOLDOFF write, which the old check let through, fails it
in runs config, wrap36 and late:

::

   FAIL macro checks: close of pixel 5 loaded count 0, but HOLDOFF was 15

Thirteen hand-made mutants of the final RTL patch are planted as faults of the
revision's sign-off configuration. Each changes lines of the patch itself and
remakes the patched copy. One, a HOLDOFF write without the stage's valid,
first survived: the last HOLDOFF write came back after a core reset unseen,
because no case wrote HOLDOFF just ahead of one. Case holdoff_edges now does,
and the fault fails run late.

The abstract now gives the block's outline as an L around the keep-out with
two OVERLAP rectangles. ``make handoff`` places each revision's abstract in the
router with a stand-in monitor of the keep-out's size in the corner. The
abstract of release 1.0 had the L-shaped obstructions but no OVERLAP shapes, and
the placer refused the pair (the block overlapping the monitor). With the new
abstract both revisions pass, and the trial refuses a whole-outline
obstruction, a TopMetal2 strap across the corner, and a monitor one site wider
or one row taller. The pin order and the equality of the two abstracts held.

The run
-------

``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` ran in a clean clone of
commit 90112bf with an empty build folder and an empty HOME. It rebuilt both
layouts byte for byte (final DEF md5 69bdf14a554f1b530c1660abfcb49be6 for the
base and b646310e8f89a447c1f476e0b8ae054d for the holdoff revision, as in run
10c).

::

   handoff trial: PASS                          (each revision)
   check keepout_trial_refuses_full_obstruction: PASS
   check keepout_trial_refuses_strap_across: PASS
   check keepout_trial_refuses_wider_monitor: PASS
   check keepout_trial_refuses_taller_monitor: PASS
   SIGNOFF PASS qrec: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS qrec-holdoff: 32 passed; not applicable: rebuilt, levels
   PASS  bench        16 of 16 items passed, 111 s          (holdoff)
   PASS  mutants      2 of 2 items passed, 972 s            (holdoff)
   PASS  faults       14 of 14 items passed, 232 s          (holdoff)
   PASS  drc          3 of 3 items passed, 1158 s           (holdoff, main rules)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   scan: PASS, 8 chains                                     (each revision)
   xcheck: PASS                                             (each revision)
   check clock_skew_clk_core_slow: PASS skew 0.13989200000000013 ns within 0.150 ns
   check clock_skew_clk_core_slow: PASS skew 0.13124800000000025 ns within 0.150 ns
   floorplan check: all passed                              (each revision)
   drc-full: the whole deck on both revisions
   PASS  drc          3 of 3 items passed, 9415 s           (base, main and extra rules)
           ran 862 KLayout rules
   drc-full qrec: PASS
   PASS  drc          3 of 3 items passed, 9259 s           (holdoff, main and extra rules)
           ran 862 KLayout rules
   drc-full qrec-holdoff: PASS
   signoff: PASS

The run took 3 h 9 min from the clean build to its last line: 7 minutes to
both layouts and the hand-off views, 32 minutes for the two release sign-offs
side by side, 4 minutes for the own checks, and 2 h 37 min for the whole deck,
whose latch-up rule set runs on one core. The whole deck ran 862 rules against
the release's 590, and every one of its nine report files on each layout holds
no marker. Density was not checked, as the block is delivered unfilled.

Each of the thirteen faults was caught in the run that carries its case, for
example:

::

   holdoff_previous | caught by bench:run/test=config: BENCH FAIL
   holdoff_write_unqualified | caught by bench:run/test=late,seed=6: BENCH FAIL
   sweep_skips_spare_bits | caught by bench:run/test=workload: BENCH FAIL

Worst paths, the same as in run 10c:

::

   setup/func/slow_1p08V_125C | 1.4116 ns, u_front.u_reorder.g_entry[0].u_entry.time_q[1]$_DFF_PN0_/Q
                                to u_front.u_reorder.release_ok_q$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C  | 0.067453 ns (base), 0.06764 ns (holdoff),
                                u_pipeline.u_multiplier.product_nibble[1]$_DFF_P_/Q
                                to u_pipeline.u_multiplier.product_low[1]$_DFF_P_/D

=================================  ===========  ===========
Figure                             Base         Holdoff
=================================  ===========  ===========
setup slack, slow (ns)             +1.412       +1.412
hold slack, fast (ns)              +0.067       +0.068
synth_cells / logic_cells          30,922 /     31,372 /
                                   30,912       31,362
cell area (um2)                    800,889      805,525
power, workload (mW)               56.4         56.9
static IR drop, worst rail         0.11%        0.11%
DRC markers, main rules            0            0
DRC markers, extra rules           0            0
=================================  ===========  ===========

``runs/signoff.csv`` was renewed by ``signoff run CONFIG --only`` (every check
but drc and lvs) ``--record`` on the build of this run, for each revision. Both
runs passed the 29 checks that they ran and wrote the same figures that the
file held, so it is unchanged.

.. image:: img/11_corner.png
   :width: 600

The picture is the south-east corner of the base's final layout (``make
corner-image``): the keep-out's placement blockage, empty, with the ends of the
rows to its west and the bank 2 macros above it. The holdoff revision is the
same there.

Not checked: the kit's density rules (the block is delivered unfilled), the
abstract in the chip's own placer and router, and DRC across the keep-out's
edges with a monitor in place.
