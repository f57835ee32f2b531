Run 20: the holdoff and mask revisions on the base with spares
==============================================================

Run 20 builds the three full-outline revisions of release 1.3 from trial
19h's base (``make layouts``, 4 threads) and checks them with sign-off
without the drc and lvs checks, with ``--record``, and with the project's own
checks. It is not a release run. The mask revision's RTL change, its bench
cases and its ECO stage are those of the specification, section Mask
revision.

.. image:: img/20_spares.png
   :width: 600

The 80 spare modules of the base (blue: full modules, orange: flop modules,
drawn larger than the cells), the macros, the keep-out, and in pink the 14
spares that the mask revision takes (``make`` target ``build/flow/spares.png``,
from the mask revision's final DEF).

Holdoff revision
----------------

The holdoff ECO stage ran unchanged on the new base: 60 new flops and 146
gates added, 66 cells removed, no base cell moved, 206 of 250 cells. The
frozen except list was written again from the stage's report on this base
(126 names). The stage's shared procs moved to ``eco/layout/cones.tcl``, and
the derivative's holdoff layout rebuilt equal to release run 18's.

Mask revision
-------------

The ECO stage found one changed endpoint, the data input of
``u_pipeline.u_baseline.g_limit[9].limit[16]``. It cut the patched cone at 15
nets that the base carries (the 12 threshold bits of ``stage8_threshold``, a
baseline bit and two adder nets) and mapped the 6 patched gates above the cut
onto 14 spare cells, equal to the cut over all 32,768 input patterns:

::

   Spares taken: 14
     spare_m15_09  sg13g2_inv_1     spare_m15_03  sg13g2_nand2_1   spare_m15_07  sg13g2_or2_1
     spare_m15_02  sg13g2_nand2_1   spare_m15_05  sg13g2_nor2_1    spare_m15_04  sg13g2_nor2_1
     spare_m15_10  sg13g2_a21oi_1   spare_m00_02  sg13g2_nand2_1   spare_m00_03  sg13g2_nand2_1
     spare_m36_02  sg13g2_nand2_1   spare_m36_03  sg13g2_nand2_1   spare_m36_04  sg13g2_nor2_1
     spare_m01_03  sg13g2_nand2_1   spare_m01_04  sg13g2_nor2_1
   Nets to route: 38 (14 new, 15 cut, 1 old endpoint net, 8 tie nets)
   Slack of the changed path by extraction: setup slow +2.305 ns, hold fast +0.442 ns
   Nets left unrouted: 0, router violations: 0, antenna violations: 0
   Cells against the base: added 0, removed 0, resized 0, moved 0

The routing session held every other net as special wiring, and the spliced
final DEF differs from the base's in these 38 nets alone. The first mask
layout's abstract listed the supply pins ahead of the signal pins, since the
database was read from a DEF, which writes them first, and ``make handoff``
refused it against the base's. The splice now puts them last, and the
abstracts are equal.

The own comparison of the two GDS files:

::

   Metal1.drawing (8/0): unchanged
   Metal2.drawing (10/0): 283 changed shapes (163 added, 120 removed), 73.550 um2
   Via1.drawing (19/0): 141 changed shapes (77 added, 64 removed), 2.413 um2
   Via2.drawing (29/0): 213 changed shapes (120 added, 93 removed), 6.422 um2
   Metal3.drawing (30/0): 204 changed shapes (149 added, 55 removed), 155.499 um2
   Via3.drawing (49/0): 113 changed shapes (109 added, 4 removed), 4.079 um2
   Metal4.drawing (50/0): 115 changed shapes (112 added, 3 removed), 498.708 um2
   Via4.drawing (66/0): 130 changed shapes (128 added, 2 removed), 4.693 um2
   Metal5.drawing (67/0): 54 changed shapes (53 added, 1 removed), 646.272 um2
   TopMetal1.drawing (126/0): unchanged
   check gds_layers: PASS 39 layers compared, every layer below Metal1 and TopVia1 to TopMetal2 unchanged

Run against the holdoff revision's GDS, the same comparison fails on Activ,
GatPoly, Cont, pSD and NWell, and on Metal1 shapes away from every Via1.

Sign-off without drc and lvs
----------------------------

Each level ran every check but drc and lvs, with ``--record``, each in a clone
of commit 475007f on the same build. A first run of all three levels with
every check, beside a run of the whole deck, ran the machine out of memory:
the kernel stopped the holdoff level's sign-off process (7.3 GB) while three
decks with their extra rules and a fourth deck were running, about 42 GB in
all. Before it was stopped, qrec and qrec-mask had passed lvs and every other
check up to drc. The whole deck is left to the release run, where ``make
signoff`` now runs the sign-offs one at a time beside it.

::

   SIGNOFF PARTIAL qrec (not signed off): 29 passed; not applicable: frozen, levels, record; not run: drc, lvs
   SIGNOFF PARTIAL qrec-mask (not signed off): 29 passed; not applicable: rebuilt, levels, record; not run: drc, lvs
   PASS  frozen       9 of 9 items passed     (qrec-mask: nets_rerouted 38, cells added, removed,
                                               resized and moved 0, TopVia1 to TopMetal2 unchanged)
   PASS  faults       6 of 6 items passed     (qrec-mask: the five mask faults and the TM2 fault)
   setup/func/slow_1p08V_125C | 1.2877 ns, u_pipeline.u_multiplier.product_nibble[4]$_DFF_P_/Q
                                to u_pipeline.u_multiplier.product_low[31]$_DFF_P_/D
   hold/func/fast_1p32V_m40C  | 0.071795 ns, u_pipeline.u_context.g_record[11].resets[5]$_DFF_P_/Q
                                to u_pipeline.u_context.g_record[10].resets[4]$_DFF_P_/SCD
   slew/func/slow_1p08V_125C  | 0 pins over; worst u_pipeline._15020_/A 1.267 ns (at most 1.38)
   drop/VDD                   | 0.10425 % (at most 3)

=================================  ===========  ===========  ============  ===========
Figure                             Release 1.1  qrec         qrec-holdoff  qrec-mask
=================================  ===========  ===========  ============  ===========
power, workload (mW)               47.54        47.56        48.07         47.34
setup slack, slow (ns)             +1.298       +1.288       +1.184        +1.288
hold slack, fast (ns)              +0.045       +0.072       +0.073        +0.072
clk_core register skew (ps)        129          128          142           128
cell area (um2)                    827,764      839,804      844,444       839,804
ECO cells, nets rerouted           \-           \-           206, \-       0, 38
=================================  ===========  ===========  ============  ===========

The holdoff level's run failed one item of its planted faults: the floorplan
check of the holdoff layout, run without its fault to show that it passes
clean, failed on spare_reach, since 6 of the ECO's 60 new flops, placed by
their pins, lie up to 233.9 um from a spare flop. The reach is a rule of the
base's registers, so the check of a revision now takes the base's chain list
for it (``--reach-chains``), and ``signoff run signoff/qrec_holdoff.toml
--only faults`` then caught all 15 faults. The holdoff revision's new flops
are not held to the reach, which is listed as open. Its other 28 checks
passed.

The cell area of the base grew by 12,040 um2 with the spares, their tie
cells and the repair. The mask revision's power is lower than the base's
because its bench's workload masks some pixels, whose comparisons open no
pulse. logic_cells of qrec-mask is 32,416, the patched netlist's own count;
its layout holds the base's cells.
