Integrating the charge reconstructor
====================================

``qrec`` is delivered as one hardened block of the flange readout chip, in IHP
SG13G2, with its 14 SRAM macros inside. You place it as a macro, join its supply
straps from above, drive its two clocks from the chip's clock tree and wire its
ports to the link receivers on the south and to the serializer on the north. This
note gives what you need for that. What the block does at its ports is in the
interface specification, and how it is built in the specification.

Figures come from release run 22 in ``runs/`` (release 1.3), unless another run
is named. Release 1.3's base carries spare cells and was laid out again in
release 1.1's outline. Its pins, outline, supply straps and abstract are
release 1.1's, so a chip floorplan made for release 1.1 takes it unchanged.

Views
-----

``make handoff`` builds the views of every revision from its final layout into
``build/handoff/base``, ``build/handoff/holdoff`` and, from release 1.3,
``build/handoff/mask``. ``make handoff-base``, ``make handoff-holdoff`` and
``make handoff-mask`` build one revision. Every revision holds the same files:

==========================  ==========================================================
File                        Contents
==========================  ==========================================================
``qrec.gds``                layout, with the kit's cell and SRAM layouts merged in
``qrec.lef``                abstract: outline, pins, supply straps, obstructions
``qrec_slow.lib``           timing view at 1.08 V, 125 C
``qrec_typ.lib``            timing view at 1.20 V, 25 C
``qrec_fast.lib``           timing view at 1.32 V, -40 C (SRAMs at -55 C)
``qrec.v``                  final netlist, with scan chains, clock tree and repair cells
``qrec_slow.spef``          parasitics of the routed block at the slow corner
``qrec_typ.spef``           parasitics at the typical corner
``qrec_fast.spef``          parasitics at the fast corner
``qrec_func.sdc``           functional constraints, written from the final layout
``qrec_shift.sdc``          scan shift constraints, written from the final layout
``qrec_pins.csv``           pin order: pin, direction, edge, order along the edge,
                            layer and centre in um
==========================  ==========================================================

The pin order of the base revision is also kept in the repository as
``flow/handoff/qrec_pins.csv``, and sign-off holds it equal to the one built.

The target fails when the two revisions' abstracts (comment lines aside) or pin
orders differ. It also reads every view back with the tool that uses it. The
abstract and each timing view are read by the router, which checks the macro's
name, class, size against the die and pins against the pin order, and the pins
and directions of each view's cell against the abstract. The GDS is read by the
layout viewer, whose top cell must carry the abstract's name and bounding box.
The longest clock-to-output arc must fall from the slow view to the typical and
the fast one.

Outline and origin
------------------

The block is a 2591.04 by 1727.46 um rectangle (4.476 mm2), wider than tall. Its
origin is the south-west corner of the die, with ``ORIGIN 0 0`` in the abstract and
the GDS's bounding box from (0, 0). Every figure in this note is in the block's
own coordinates.

Keep-out
--------

The south-east corner, from x = 2072.64 um to the east edge and from the south
edge to y = 434.70 um, is reserved for the chip's process and temperature
monitor, which sits beside its bias pad. It is 518.40 by 434.70 um, a fifth of the
width by a quarter of the height rounded outwards to the placement grid. No shape
of the block lies there on any layer, wells and implants included, and each layer
keeps the clearance that the section below gives.

The abstract describes the block's outline as an L around that corner. Its OBS
section holds two rectangles on the OVERLAP layer, from (0, 0) to (2072.64,
1727.46) and from (2072.64, 434.70) to (2591.04, 1727.46), and the obstructions of
every metal layer are the same two rectangles. SIZE stays the whole 2591.04 by
1727.46 um. A placer that reads the OVERLAP shapes accepts a macro in the corner.
A placer that reads only SIZE takes the whole rectangle as the block, and you must
then allow the overlap of this one pair yourself. The GDS likewise draws the die
area (layer 189/4, on no mask) as the whole rectangle.

The block's final database and DEF hold a placement blockage over the corner and
an obstruction on every routing and cut layer, so an ECO on the block is fenced
out of it. ``make eco-keepout-check`` shows this on the base's final database.
Its legalizer puts a cell asked for 5 um inside the corner at the end of the row
west of it, and the global router overfills 30 gcell edges in the corner to reach
a cell set there by hand. The same probe on a copy without the keep-out's
blockages lets that net in without overflow, and the target fails unless it does.

Place the monitor within the corner, with its east and south edges on the block's.
The clearance between the two layouts is shared between them as the section below
gives, not set by the abstract.

Trial in a placer
~~~~~~~~~~~~~~~~~

``make handoff`` places the abstract of each revision in the router together
with a stand-in monitor, and fails unless the pair is accepted. ``make
handoff-trial`` runs this step alone, and ``HANDOFF_VIEWS=FOLDER`` points it at the
views of another build. The stand-in is a macro of class BLOCK with the keep-out's
size and obstructions on Metal1 to Metal4, as a small analog macro would have. Both
are fixed in a small top, the monitor on the block's south-east corner, and four
standard cells dropped across the outer edges of the pair are legalized around
them. The trial then makes these checks:

==============================  ==============================================================
Check                           Passes when
==============================  ==============================================================
keepout_trial_legalize          the cells are legalized around the fixed pair
keepout_trial_placement         the placement check finds no overlap of cells or macros
keepout_trial_obstructions      no obstruction, pin or supply strap of the block overlaps an
                                obstruction of the monitor on the same layer (shapes that
                                only touch at the keep-out's edge are allowed)
keepout_trial_corner            no shape of the block lies over the monitor on any layer
==============================  ==============================================================

Both revisions pass. The abstract of release run 10c, which had the L-shaped
obstructions but no OVERLAP shapes, was refused by the placement check, which
found the block overlapping the monitor, while its obstructions and straps passed.
``make handoff`` also shows that the trial refuses each of these inputs, and fails
if it accepts one:

==================================================  ===============================
Input                                               Checks that fail
==================================================  ===============================
``tests/cases/keepout_trial/full_obstruction.lef``  placement, obstructions, corner
(obstructions over the whole outline, no
OVERLAP shapes)
``tests/cases/keepout_trial/strap_across.lef``      corner
(a TopMetal2 strap across the corner)
a monitor one site (0.48 um) wider                  placement, obstructions, corner
a monitor one row (3.78 um) taller                  placement, obstructions, corner
==================================================  ===============================

*Not confirmed: the trial uses the router's placer and a stand-in monitor. The
chip's own placer and router, the real monitor and a DRC run across the corner's
edges have not been tried.*

The layout at the corner's edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract describes metal layers only, so the layers below it are given here.
The kit's cells draw NWell and pSD up to 0.30 um beyond their boundary
(sg13g2_dlhq_1 and sg13g2_ebufn_2, 0.24 and 0.07 um for the filler cells). The
rows beside the corner therefore end one site (0.48 um) short of its west edge,
and every layer of the block keeps at least 0.18 um from the corner. On the
routing layers the router and the supply grid keep the kit's own spacing from
the corner's obstructions. The floorplan check holds both revisions' final GDS to
the clearances of the second column on every layer, and fails if a filler ends on
the corner's edge.

Subtract the block's clearance from the kit's rule to get the distance that the
monitor's own shapes must keep from the corner's west and north edges:

=====================  ===========  ==========  ===================================  =====================
Layer                  Block keeps  This build  Kit's rule                           Monitor keeps
=====================  ===========  ==========  ===================================  =====================
NWell                  0.18 um      0.24 um     NW.b 0.62 um, same net               0.44 um
                                                NW.b1 1.80 um, other net             1.62 um
N+Activ outside NWell  \-           \-          NW.d 0.31 um to the block's NWell    0.13 um
P+Activ substrate tie  \-           \-          NW.f 0.24 um to the block's NWell    0.06 um
pSD                    0.18 um      0.41 um     pSD.b 0.31 um                        0.13 um
Activ                  0.18 um      0.48 um     Act.b 0.21 um                        0.03 um
NWell                  \-           \-          NW.d 0.31 um to the block's N+Activ  0.13 um
GatPoly                0.18 um      0.64 um     Gat.b 0.18 um                        none
Cont                   0.18 um      0.64 um     Cnt.b 0.18 um                        none
Metal1                 0.18 um      0.48 um     M1.b 0.18 um                         none
Metal2 to Metal5       0.21 um      11.34 um    Mn.b 0.21 um                         none
Via1 to Via4           0.22 um      11.63 um    V1.b and Vn.b 0.22 um                none
TopVia1                0.42 um      over 20 um  TV1.b 0.42 um                        none
TopMetal1              1.64 um      1.64 um     TM1.b 1.64 um                        none
TopVia2                1.06 um      over 20 um  TV2.b 1.06 um                        none
TopMetal2              2.00 um      2.00 um     TM2.b 2.00 um                        none
every other layer      0.18 um      11.34 um    its spacing rule                     the rule less 0.18 um
=====================  ===========  ==========  ===================================  =====================

"This build" is the nearest shape of the block in the final GDS of the base,
holdoff and mask revisions as release run 22 built them, the same on all
three and the same as release 1.1's. NWell and pSD are nearest along the
west edge. Of the top metals, the TopMetal2 straps end 2.00 um west of the corner
and the TopMetal1 straps 1.64 um north of it. The SRAM layers and everything else
are 11.34 um or more from the corner. The figures hold for lines of minimum
width. Where the monitor draws wider lines of its own near the edges (Mn.e,
Mn.f, TM2.bR), it adds the difference between those rules and the plain spacing.

Pins
----

Every signal pin is on Metal2, 0.20 um wide and 0.72 um deep, at the south or the
north edge. There are no pins on the east or west edge. ``qrec_pins.csv`` gives
each pin's place.

==========  ================================================  =======================
Edge        Pins, from west to east                           Span (x, um)
==========  ================================================  =======================
south       ``ev0_*``, ``ev1_*``, ``clk_core``,               1034.40 to 1723.68
            ``rst_core_n``, ``scan_en``, ``scan_mode``,
            ``scan_in[7:0]``, ``ev2_*``, ``ev3_*``
north       ``scan_out[7:0]`` with ``clk_link`` and           863.52 to 1883.04
            ``rst_link_n`` among them, then ``hit_*``
==========  ================================================  =======================

The south pins (148) sit between the west macro stack and the keep-out and face
the link receivers across a channel. The constraints assume about 100 um of wire
to them (20 fF) and a driver as strong as sg13g2_buf_4. The north pins (77) face
the serializer across the die. The constraints assume 90 fF on each, so the chip
must repeat those nets within 500 um of the edge.

Supply
------

The block has one supply, VDD, and one ground, VSS, at 1.2 V nominal. Its supply
pins are its top straps, over the whole die except the keep-out:

==========  ===========  =====  ========  ====================================
Layer       Direction    Width  Pitch     Shapes in the abstract (VDD and VSS)
==========  ===========  =====  ========  ====================================
TopMetal1   vertical     4 um   100 um    70
TopMetal2   horizontal   6 um   100 um    47
==========  ===========  =====  ========  ====================================

VDD and VSS alternate, 50 um apart. Connect the chip's grid to the TopMetal2
straps, or to both layers, by vias along their whole length, and keep every
TopMetal2 line of your own that is wider than 5 um at least 5 um from the block's
straps where they run side by side for more than 50 um (the kit's TM2.bR).

The specification allows 3% static IR drop on each rail. The block's own drop,
fed over its TopMetal2 straps, was 0.10% on the worst rail (VDD, 1.25 mV) at
the workload's 47.6 mW (base), 48.1 mW (holdoff) and 47.3 mW (mask) in every
revision. Your grid's drop up to the straps adds to the block's, so the chip's
share of the 3% is what is left after the block's 0.10%.
*Not confirmed: the specification does not split the 3% between chip and block,
and no chip-level drop analysis has been made with this block.*

Clocks and resets
-----------------

==========  ==========  ========  ==========================================
Clock       Functional  Shift     Insertion delay to the registers, base
==========  ==========  ========  ==========================================
clk_core    120 MHz     25 MHz    2.22 to 2.35 ns slow, 1.42 to 1.51 ns typ,
                                  0.95 to 1.04 ns fast
clk_link    100 MHz     25 MHz    1.25 to 1.26 ns slow, 0.80 ns typ,
                                  0.54 to 0.55 ns fast
==========  ==========  ========  ==========================================

The clocks are asynchronous to each other. clk_core must be exactly four times
the front ends' 30 MHz timestamp clock in frequency, though not in phase. The
constraints assume each clock port is driven by the last stage of the chip's tree,
as strong as sg13g2_buf_8. The timing views count the block's own tree inside
their arcs, so balance the chip's tree to the clock pin of the view, not to the
registers. The figures are from the project's own clock check at the end of the
release run. The holdoff revision's insertion delays lie within 12 ps of these,
and the mask revision keeps the base's clock tree and wiring.

Both resets are active low, asserted asynchronously and released inside the block
through a two-flop synchronizer on their own clock. Hold each reset low for at
least 16 cycles of the slower clock, which is 160 ns at the functional
frequencies, so that the other clock domain sees it. The reset pins are timed to
reach their synchronizers within one period of their clock (8.333 ns and 10.0 ns).

Scan
----

Every flip-flop is a scan flop, in eight chains: chains 0 to 6 on clk_core,
running from the south of the die to the north, and chain 7 on clk_link. The
chains hold 7,803 flops in the base and mask revisions, 160 spare flops
included, and 7,863 in the holdoff revision, whose 60 new flops join the
clk_core chains that pass nearest them. Chains 0 to 6 hold 1,055 or 1,056
flops each in the base and chain 7 holds 415.

=====  =======  =========  ========================================================
Mode   scan_en  scan_mode  Use
=====  =======  =========  ========================================================
func   0        0          normal operation, both clocks at speed
shift  1        1          chains shift at 25 MHz on both clock ports
=====  =======  =========  ========================================================

Tie or drive ``scan_en`` and ``scan_mode`` low in normal operation. With
``scan_mode`` high the reset synchronizers are bypassed, so hold both reset pins
high while you shift. ``qrec_shift.sdc`` gives the tester and the chip's test
wiring 10 ns on each side of the 40 ns shift period.

Timing views
------------

Each Liberty view is written in a session that has only its own corner loaded,
from the functional constraints without the port environment (driving cells and
loads, ``build/handoff/qrec_views.sdc``), because the writer would otherwise count the clock port's driving cell
into every arc. The chip's own drivers and loads apply to the views' tables as to
any cell. The views leave out the block's exceptions that name ``-through`` or
``-to``, such as the false path to ``scan_out``, so a few of their arcs are
tighter than the block's own constraints.

The platform has only one set of extraction rules, at nominal. Each corner's SPEF
is extracted with them, and its capacitance is scaled through the unit line
(``*C_UNIT 1.12 PF`` at slow, ``1 PF`` at typical, ``0.88 PF`` at fast), as
sign-off does for its slow and fast corners. Resistance is not scaled. Note that
a reader that ignores the unit line gets the nominal figures at every corner.

At the block level, with those parasitics and 5% derate on cells and nets, the
release run measured these slacks:

=======================  ========  ==========  ==========  ==========
Check                    Corner    Base        Holdoff     Mask
=======================  ========  ==========  ==========  ==========
clk_core setup           slow      +1.288 ns   +1.184 ns   +1.288 ns
clk_link setup           slow      +2.412 ns   +2.412 ns   +2.412 ns
hold, both modes         fast      +0.072 ns   +0.073 ns   +0.072 ns
=======================  ========  ==========  ==========  ==========

The port budgets that the block meets are 3.3 ns of input and output delay on the
event streams and 4.5 ns on the hit stream, counted from the mean clock arrival
at the block's registers. The chip must keep its own side of each path within the
rest of the period.

Revisions
---------

Three revisions are delivered in release 1.1's outline. They have the same
ports, pins, outline, supply straps and abstract, and ``make handoff`` fails
where their abstracts or pin orders differ. You can therefore place and wire
the block once and take any of the layouts.

============  ==================================================================
Revision      Function
============  ==================================================================
base          as the interface specification gives it; HOLDOFF (address 6)
              reads as zero, and bits [31:28] of the baseline word stay zero
holdoff       adds the HOLDOFF register at address 6 and a per-pixel remaining
              count in bits [31:28] of the baseline word: after a pulse closes,
              the pixel's baseline stays frozen for its next 0 to 15 resets
mask          masks a pixel whose threshold is 0xfff, made on the base's spare
              cells in metal only (section Mask revision)
============  ==================================================================

The holdoff revision waits for the detector group's approval of the pulse-tail
data. Until then the base is the revision to tape out. To take the other, use the
views from ``build/handoff/holdoff`` in place of those from ``build/handoff/base``.
Their GDS, netlist, timing views, parasitics and SDC differ, and must all be
taken from one revision. The interface specification gives the HOLDOFF register
and the baseline word of both revisions. The holdoff revision is the base's
routed layout with 206 cells added by an ECO, none moved, and the same clock
tree, macros and spare cells. Its timing views are close to the base's but not
equal (the longest clock-to-output of the slow view at ``scan_out[0]`` is
4.464 ns in the base and 4.507 ns in the holdoff revision), so time the chip
with the views of the revision that it takes.

Mask revision
-------------

Release 1.3 delivers a third revision on release 1.1's outline, the mask
revision, beside the base and holdoff revisions. It masks a pixel whose
threshold is 0xfff: no pulse opens, an open pulse closes at the pixel's next
reset word, and the baseline goes on tracking. A pixel read returns 0xfff. The
interface specification gives the rule (section Pixel processing). Every other
function is the base's, and a threshold of 0xffe or lower works as in the
base.

The revision is a metal-only change on the base's routed layout (runs 20 and 22):

- The cells, their places, the fill and the tie cells are the base's, and so
  are the clock tree, the macros, the pins and the abstract. ``make handoff``
  fails where the mask revision's abstract or pin order differs from the
  base's.
- Only 38 nets are routed again. Every other net keeps its wiring, clock nets
  included.
- The masks that change are Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and
  Metal5. The front-end layers, Metal1 and TopVia1 to TopMetal2 are the
  base's, shape for shape.

=========  ========================  =========
Layer      Changed shapes            Area (um2)
=========  ========================  =========
Metal2     283 (163 added)           73.6
Via1       141 (77 added)            2.4
Metal3     204 (149 added)           155.5
Via2       213 (120 added)           6.4
Metal4     115 (112 added)           498.7
Via3       113 (109 added)           4.1
Metal5     54 (53 added)             646.3
Via4       130 (128 added)           4.7
=========  ========================  =========

The change takes 14 spare cells of the base: 7 NAND2, 4 NOR2, an OR2, an
inverter and an AOI21, from modules ``spare_m00``, ``spare_m01``,
``spare_m15`` and ``spare_m36`` in the spine, between 1,005 and 1,285 um from
the south edge. The stage's report ``8_mask.rpt`` lists each with its place.
The other 776 spare cells of the base stay free for later changes. The views
are in ``build/handoff/mask``. Take all of them from one revision, since the
GDS, netlist, timing views and parasitics differ from the base's.

Compact derivative
------------------

Release 1.2 also delivers a derivative of the block for a smaller slot: the
same design in a 2324.64 by 1549.80 um outline. Its ports, pin names and pin
order, function, constraints, supplies, clocks, resets and scan controls are
those of release 1.1, and it comes in the same two revisions. The holdoff
revision is the derivative's routed base with 214 cells added by the same
ECO, none of the base's moved. The outline, keep-out position, pin positions,
abstract and views are the derivative's own. The chip takes either the
full-size block or the derivative, with all of its views from that one. The
derivative carries no spare cells. The figures in this section come from run
17, which built the derivative's layouts and ran their sign-off without the
release bars and without the drc check. Release run 18 signed off the same
layouts (release 1.2) and ran the whole DRC deck on both GDS. The
specification derives the floorplan behind them (section Compact derivative).

Hand-off views
~~~~~~~~~~~~~~

``make handoff QREC_OUTLINE=compact`` builds the views of both revisions into
``build/compact/handoff/base`` and ``build/compact/handoff/holdoff``. Each
holds the files of section Views, and the target makes the same checks and
the same trial in a placer, with a stand-in monitor of the keep-out's size.
The abstract is not compared with release 1.0.1's shapes, since the outline
differs. The target holds the pin list to release 1.1's names, directions,
edges, order and layers instead, and fails unless it refuses a list in which
two pins have traded places.

Outline
~~~~~~~

The derivative is a 2324.64 by 1549.80 um rectangle (3.603 mm2), wider than
tall. Its origin is the south-west corner of the die, with ``ORIGIN 0 0`` in
the abstract and the GDS's bounding box from (0, 0) to (2324.64, 1549.80).

Pin positions
~~~~~~~~~~~~~

The pins are on Metal2, 0.20 um wide and 0.72 um deep, at the south and north
edges only, in release 1.1's order. Their positions are committed in
``flow/handoff/qrec_compact_pins.csv``, and sign-off holds the pin list of the
built views equal to that file.

==========  ================================================  ====================
Edge        Pins, from west to east (x, um)                   Span (x, um)
==========  ================================================  ====================
south       ``ev0_*`` (970.08 to 1001.76), ``ev1_*``          970.08 to 1524.00
            (1105.44 to 1137.12), ``clk_core``,
            ``rst_core_n``, ``scan_en``, ``scan_mode`` and
            ``scan_in[7:0]`` (1176.48 to 1187.04), ``ev2_*``
            (1459.68 to 1491.36), ``ev3_*`` (1492.32 to
            1524.00)
north       ``scan_out[7:0]`` with ``clk_link`` among them    868.32 to 1612.32
            (868.32 to 1547.04), ``rst_link_n`` (1548.00),
            then ``hit_*`` (1548.96 to 1612.32)
==========  ================================================  ====================

The south pins (148) sit between the west macro stack and the keep-out, and
the north pins (77) between the west stack and the hit FIFO macros, which
take the north-east of the die from x = 1622.40 um. The loads and drivers
that the constraints assume, and the repeaters that the north pins need, are
those of section Pins.

Corner keep-out
~~~~~~~~~~~~~~~

The south-east corner, from x = 1806.24 um to the east edge and from the south
edge to y = 434.70 um, is reserved for the monitor. It is 518.40 by 434.70 um,
the size of release 1.1's keep-out and the monitor's own, which is 22.3% of
the derivative's width by 28.0% of its height, not a fifth by a quarter. The
abstract's OVERLAP shapes and the obstructions of every metal layer are the
two rectangles from (0, 0) to (1806.24, 1549.80) and from (1806.24, 434.70)
to (2324.64, 1549.80), and SIZE is the whole rectangle, as section Keep-out
describes for release 1.1. The final database fences the corner for an ECO
in the same way.

The block keeps the clearances of section The layout at the corner's edges,
and the monitor keeps the distances of that table's last column. The
floorplan check found no layer of the derivative's final layouts closer to
the corner than its clearance. In release run 22 it reported the nearest
distances of the column "This build" of that table for both revisions of the
derivative as well, except TopVia1, which lies 18.45 um from the corner.

Supply straps and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~

The supply pins are the top straps, as in section Supply, over the whole die
except the keep-out:

==========  ===========  =====  ========  ===================================
Layer       Direction    Width  Pitch     Shapes in the abstract, VDD and VSS
==========  ===========  =====  ========  ===================================
TopMetal1   vertical     4 um   100 um    64 and 64
TopMetal2   horizontal   6 um   100 um    41 and 43
==========  ===========  =====  ========  ===================================

The block's own drop, fed over its TopMetal2 straps, was 0.086% on the worst
rail (VSS, 1.03 mV) in both revisions, at the workload's 45.8 mW on the base.
As in section Supply, the chip's share of the 3% is what is left after the
block's.

Clock insertion delays
~~~~~~~~~~~~~~~~~~~~~~

The clocks, their frequencies and the reset rules are those of section Clocks
and resets. The insertion delays to the registers differ, because the tree is
the derivative's. The figures are from the project's clock check on the final
layouts of run 17.

==========  ===========  ===================  ===================  ===================
Clock       Revision     Slow                 Typical              Fast
==========  ===========  ===================  ===================  ===================
clk_core    base         2.146 to 2.254 ns    1.369 to 1.449 ns    0.918 to 0.984 ns
clk_core    holdoff      2.147 to 2.292 ns    1.370 to 1.462 ns    0.919 to 0.989 ns
clk_link    both         1.395 to 1.406 ns    0.882 to 0.889 ns    0.593 to 0.599 ns
==========  ===========  ===================  ===================  ===================

As with release 1.1, the timing views count the block's tree inside their
arcs, so balance the chip's tree to the clock pin of the view.

Scan chains
~~~~~~~~~~~

The chains are stitched by location, as in section Scan, so their lengths
are the derivative's. The modes and the shift constraints are unchanged.

=====  ========  =====  =======
Chain  Clock     Base   Holdoff
=====  ========  =====  =======
0      clk_core  1,034  1,044
1      clk_core  1,035  1,043
2      clk_core  1,035  1,036
3      clk_core  1,035  1,042
4      clk_core  1,035  1,043
5      clk_core  1,035  1,043
6      clk_core  1,035  1,053
7      clk_link  399    399
total            7,643  7,703
=====  ========  =====  =======

What the chip provides
----------------------

The block is delivered without metal fill. The chip must fill it together with
the rest of the die and run the kit's density rules on the whole chip, since no
density check was made at block level. The chip also provides:

- the monitor and its bias pad in the keep-out,
- the supply grid down to TopMetal2 and its share of the IR-drop budget,
- the clock trees that drive ``clk_core`` and ``clk_link``, and both resets,
- repeaters on the hit stream within 500 um of the north edge,
- the scan controls, held low in normal operation,
- seal ring, pads and the chip's own LVS and DRC with the block in place.

What was checked at block level
-------------------------------

The whole sign-off passed on the base, holdoff and mask revisions in release
run 22: equivalence of the synthesized and final netlists with the RTL,
gate-level simulation, the clock crossings, slack in both modes at every
corner, clocks, electrical limits, power, IR drop, placement, routing and
antennas, LVS, and DRC on the kit's main rules, for the holdoff revision that
ports, pins, outline, placement and clock tree are those of the base, and for
the mask revision that its pins, outline, clock tree, the layers below the
routing and the top metals are the base's. The project's own checks
passed on the three layouts: scan shift through every chain, the four-state
reset check, clock skew and insertion delay, global-route overflow, TopMetal2
spacing, the floorplan and scan targets with the spare cells, and the mask
revision's layer comparison with the base. The kit's whole DRC deck, its
extra rules included, ran on the three final GDS files in the same run and
found no marker.

These were not checked at block level:

- the kit's density rules, since the block has no metal fill,
- timing of the block inside the chip, flat or from the views, and the views
  against the block's flat timing,
- the abstract in the chip's own placer and router (the router's placer accepts
  it with a stand-in monitor in the keep-out), and DRC across the keep-out's
  edges with a monitor in place.
