Run 18: release 1.2
===================

Run 18 is the release run of release 1.2: all four levels, release 1.1's two
layouts and the compact derivative's two, from one commit.

The run
-------

``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` ran in a clean clone of
commit f0595c9 with an empty build folder and an empty HOME, in 1 h 13 min.
It synthesized the netlist and the holdoff revision's patched netlist, laid
out both outlines side by side (17 minutes, with their hand-off views), ran
the whole DRC deck on the derivative's two GDS beside the four sign-offs, two
at a time, and then the project's own checks on the four layouts and the
comparison of release 1.1's layouts with release run 14's.

The final DEFs are those of runs 14 and 17, byte for byte:

==============================  ================================
Layout                          Final DEF md5
==============================  ================================
qrec                            b7df11d746340f7f2ead06b41da3bd66
qrec-holdoff                    ba8082042ca584ebc8bb6b3c0034fa9d
qrec-compact                    d427074f8fbf3c509ca5dc3930d6ba27
qrec-compact-holdoff            d025c38ee35d18476ff7c9d6c30d28e2
==============================  ================================

The verdicts and the checks around them:

::

   SIGNOFF PASS qrec: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS qrec-holdoff: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS qrec-compact: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS qrec-compact-holdoff: 32 passed; not applicable: rebuilt, levels

   check pin_order: PASS 225 pins, names, directions, edges, order and layers as
     flow/handoff/qrec_pins.csv, and placed in that order
   check pin_order_refuses_swapped: PASS
   handoff: PASS, views in /work/rel12/build/compact/handoff
   check same_layout_base_def_md5: PASS final DEF byte for byte
   check same_layout_base_gds_sha256_undated: PASS GDS byte for byte apart from the
     dates of 360 headers, 8437723 records
   check same_layout_holdoff_def_md5: PASS final DEF byte for byte
   check same_layout_holdoff_gds_sha256_undated: PASS GDS byte for byte apart from the
     dates of 360 headers, 8479707 records
   check same_layout_refuses_swapped: PASS
   release-compare: PASS release 1.1's two layouts rebuild equal to release run 14's
   PASS  drc          3 of 3 items passed, 3950 s      (qrec-compact, whole deck)
   drc-full qrec-compact: PASS
   PASS  drc          3 of 3 items passed, 3913 s      (qrec-compact-holdoff, whole deck)
   drc-full qrec-compact-holdoff: PASS
   signoff: PASS

The release sign-offs left the kit's extra rules out, since the design has
over 10,000 cells. ``make drc-full`` ran them on the derivative's two GDS:
every one of the nine report files of each layout holds no marker. Release
1.1's GDS files were not checked by the deck again. They are equal to those of
release run 14, whose whole deck found no marker, and the comparison stands in
for a second run.

Each level's goals, planted faults and figures file:

========================  =====================================  ======  ======
Level                     Goals                                  Faults  Record
========================  =====================================  ======  ======
qrec                      4 of 4, power_mw 47.543 <= 49.6        6/6     16/16
qrec-holdoff              5 of 5, power_mw 48.035 <= 50.1,       15/15   17/17
                          eco_cells 205 <= 250
qrec-compact              4 of 4, power_mw 45.828 <= 49.6        7/7     16/16
qrec-compact-holdoff      5 of 5, power_mw 46.318 <= 50.1,       15/15   17/17
                          eco_cells 214 <= 250
========================  =====================================  ======  ======

The die area of the derivative, 3,602,727 um2, lies in the locked window of
3,560,000 to 3,625,000 um2, and its utilization at the floorplan is 65.65%.

Own checks
----------

On all four layouts: the scan shift through eight chains, the four-state
reset, the floorplan check, no gcell edge over, TopMetal2 spacing, and the
ECO fence of the keep-out with its stripped copy refused; on the holdoff
revisions the frozen list equal to the stage's report with its
one-name-short copy refused.

=======================  ================================  ===============
Layout                   clk_core skew, slow (own check)   Chain flops
=======================  ================================  ===============
qrec                     129 ps                            7,643
qrec-holdoff             129 ps                            7,703
qrec-compact             108 ps                            7,643
qrec-compact-holdoff     145 ps                            7,703
=======================  ================================  ===============

The layout of the derivative's base is run 17's picture, and its south-east
corner with the keep-out:

.. image:: img/17_corner.png
   :width: 500

Not run
-------

The kit's density rules (the block is delivered unfilled), and release 1.1's
whole deck again (the byte comparison stands in). The keep-out trial uses the
router's placer and a stand-in monitor.
