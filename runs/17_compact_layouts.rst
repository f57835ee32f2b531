Run 17: the derivative's layouts and their sign-off
===================================================

Run 17 builds both revisions of the compact derivative from the settings of
run 16 (``make layouts QREC_OUTLINE=compact``, 8 threads) and checks them
with sign-off, without the release bars and without the drc check, and with
the project's own checks. It is not a release run. Release 1.1's two layouts
were rebuilt from the same scripts and compared with release run 14's
digests (``make release-compare``): both final DEFs and both GDS files are
equal, the GDS apart from the dates in its headers.

The pins are placed from ``flow/handoff/qrec_compact_pins.csv`` (run 16),
which the hand-off writes back unchanged. The layout of the base:

.. image:: img/17_routed.png
   :width: 600

Base revision
-------------

.. image:: img/17_mouths.png
   :width: 300

The west stack's inner edge from the south record finger to the bank finger
(x = 560 to 1100 um, y = 160 to 1400 um), with the open viewer's estimate of
routing demand from the placement (RUDY, not the flow's router). The flow's
router left no gcell edge over, so no gcell is marked.

Global routing left no gcell edge over its derated capacity (one edge before
the first rerouting round, in the middle finger's channel). Detailed routing
and the post-route repair left no router or antenna violation. The clock trim
resized 269 tree cells and took clk_core from 173 to 119 ps on the router's
extraction. Sign-off's run (every check but drc) passed all of them but the
planted faults, two of whose builds still read the full outline's files; with
those paths mended in ``signoff/qrec_compact.toml``, ``--only faults`` caught
all seven. The run wrote the level's figures into ``runs/signoff.csv``
(``--record``).

::

   setup/func/slow_1p08V_125C | 1.0446 ns (at least 0), u_front.u_reorder.key_time_q[5]$_DFFE_PN0P_/Q
                                to u_front.u_reorder.u_newest_gate.u_cell/GATE
   hold/func/fast_1p32V_m40C  | 0.067134 ns (at least 0), u_pipeline.g_bank[3].u_bank.record_din[38]$_SDFFE_PP0P_/Q
                                to u_pipeline.u_context.g_operation[12].payload[21]$_DFF_P_/SCD
   slew/func/slow_1p08V_125C  | 0 pins over; worst rebuffer10233/A 1.147 ns (at most 1.38)
   drop/VSS                   | 0.086167 % (at most 3), 1.03 mV
   power_mw                   | 45.828 (at most 49.6)

The worst clk_link setup slack over the registers that clk_link clocks is
+2.289 ns (``u_hit_path.u_fifo.u_sram_high.u_macro/B_DOUT[12]`` to
``u_hit_path.u_link.capture_data[44]``), 0.405 ns less than release 1.1's,
since the FIFO's read data now travel to link registers near the north pins.
The own checks all passed: eight chains over 7,643 flops in the scan shift,
the four-state reset, clk_core skew 108 ps (slow), 80 ps (typical) and
66 ps (fast), no overflow edge, TopMetal2 spacing, the floorplan check with
the keep-out's size and layer clearances, and the ECO fence of the corner.

Holdoff revision
----------------

The ECO stage ran on the base unchanged from release 1.1. Its first layout
failed three targets:

==========================================  ==================================  ==========================
Check                                       Found                               Limit
==========================================  ==================================  ==========================
clk_core register skew, slow (own check)    164 ps                              150 ps
slew, func and shift, slow (sign-off)       1.483 ns at holdoff_cell_30/B1      1.38 ns
clock slew, typical (sign-off)              179.7 ps on 7 pins                  150 ps
==========================================  ==================================  ==========================

Each fix below was judged by the project's clock check and by sign-off's
clocks, electrical and slack checks.

The latest registers were those of two leaves of the bank 1 count gate and
the bank 3 capture gate. The stage puts each new flop at its macro pins and
hangs it on the earliest leaf in reach, but the count pins (bits 28 to 31 at
the east end of each baseline macro) lie 60 to 170 um from every register of
the leaves of their gates, and the post-route trim had weakened some of the
early leaves that the stage takes first (the bank 3 capture leaf from a
buffer of size 8 to size 1). The stub made each such leaf 45 to 57 ps late. The count flops' data nets run from there to the write stage in the
spine, up to 580 um, and the router's estimate of such a net's slew lay more
than 20% under sign-off's extraction, so the stage's own repair, which mends
from 10% under the limit, left holdoff_cell_29 (a two-input NOR) on one.

Three settings of the compact outline now steer the same stage; release
1.1's holdoff layout, which sets none of them, rebuilds byte for byte:

- ``QREC_HOLDOFF_STUB_LIMIT = 40``: a leaf counts as near a new flop only if
  one of its registers lies within 40 um, and a flop with no such leaf goes
  beside the nearest one's register, its data wire running to the pins.
  Skew 164 to 153 ps with the flops on the leaves' drivers, and to 141 ps
  beside their registers (24 flops set so).
- ``QREC_HOLDOFF_SLEW_MARGIN = 25``: the stage mends the new cells' nets from
  25% under the slew limit. Sign-off's electrical check then passed, with 11
  more repairs (213 cells), but the skew came to 145 ps and the typical
  corner's clock slew stayed at 155 ps on the bank 3 capture leaf.
- ``QREC_HOLDOFF_CLOCK_SLEW = 0.150``: a leaf whose registers see more than
  0.150 ns of clock slew at the slow corner in the base, by the base's own
  parasitics, takes no new flop. That leaf had 0.166 ns: the trim had taken
  its driver from a buffer of size 8 to size 1. The bound closes 138 of the
  1,421 leaves. A first try that bounded the stage's own slew estimate at
  0.160 ns moved nothing, and a second that closed the leaves but still fell
  back to the nearest closed one came to 173 ps; the fallback now takes the
  nearest open leaf first.

A shorter reach of 60 um without the stub rule gave 161 ps. A pass that timed
each leaf on placement estimates against the base's latest register moved no
flop, since the estimates did not show the stubs' delay, and was dropped.

With the three settings (commit e7f3929) the stage added 60 flops, 150 gates
and 4 hold buffers, 214 of 250 cells, moved no base cell, and set 29 flops
beside a register of their leaf. Sign-off's run (every check but drc) passed
all 30 checks, the fifteen planted faults among them, and wrote the level's
figures into ``runs/signoff.csv``:

::

   setup/func/slow_1p08V_125C | 1.0446 ns (at least 0), u_front.u_reorder.key_time_q[5]$_DFFE_PN0P_/Q
                                to u_front.u_reorder.u_newest_gate.u_cell/GATE
   hold/func/fast_1p32V_m40C  | 0.066091 ns (at least 0), u_pipeline.g_bank[3].u_bank.record_din[38]$_SDFFE_PP0P_/Q
                                to u_pipeline.u_context.g_operation[12].payload[21]$_DFF_P_/SCD
   slew/func/typ_1p20V_25C    | 126.76 ps (at most 150), u_pipeline.g_bank[2].u_bank.pulse_din[2]$_SDFFE_PP0P_/CLK; 0 of 7703 pins over
   power_mw                   | 46.318 (at most 50.1)
   eco_cells                  | 214 (at most 250)

The own checks passed on the revision: the frozen list equal to the stage's
report (127 names), its one-name-short copy refused, clk_core skew 145 ps
(slow), 92 ps (typical) and 71 ps (fast), no overflow edge, TopMetal2
spacing, the floorplan check, the scan shift over 7,703 flops and the
four-state reset.

=================================  ======================  ======================
Figure                             Base                    Holdoff
=================================  ======================  ======================
power, workload (mW)               45.83                   46.32
clock network / flops (mW)         11.57 / 16.93           11.64 / 17.06
combinational / macros (mW)        2.61 / 14.72            2.65 / 14.97
setup, clk_core / clk_link (ns)    +1.045 / +2.289         +1.045 / +2.289
hold, fast (ns)                    +0.067                  +0.066
clk_core skew, slow (ps)           108                     145
IR drop, worst rail                0.086%                  0.086%
cell area (um2)                    819,320                 824,093
branches covered                   96.6%                   96.8%
=================================  ======================  ======================

Not run
-------

The drc check and the whole DRC deck, the release bars and ``make signoff``
from a clean checkout. The hand-off views of both revisions were built and
read back, their abstracts are equal and the keep-out trial passed, but no
release run has judged them. Run 18 is that release run, on the same layouts.
