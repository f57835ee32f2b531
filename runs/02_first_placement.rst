Run 02: first placement on the comb floorplan
=============================================

The netlist of the first synthesis (depth 32) was placed on the designed
floorplan with the flow through global and detailed placement, at the flow's
settings of that time (flow/config.mk at commit e5be6a5), with scan flops swapped
in after the floorplan and eight chains stitched by location after the first
global placement. Timing is at the slow corner with ideal clocks, placement
parasitics, 5% derate and the constraints' uncertainty.

Two floorplan problems were found and fixed before this run.

- The stock macro placer's halo turned every finger channel into soft
  blockages, so no pin register could sit along the macro pins. The halo was
  set to zero, since the comb script places the macros itself and leaves the
  channels open on purpose.
- The die was first sized without the tie cells that the floorplan inserts,
  one for every tied pin (BIST inputs of the macros, and the reset pin of every
  scan flop whose RTL register has no reset). With 6,314 of them the
  utilization came out at 53.05%. The sizing script now counts them, which
  gives 52.0%.

=====================  ==============================
Figure                 Value
=====================  ==============================
die                    2602.56 x 1735.02 um (1.50002)
core utilization       51.96%
keep-out               520.80 x 434.70 um
finger channels        118.6 um (FIFO finger 120.4)
spine at the fingers   897 um
setup WNS, clk_core    +0.914 ns
setup WNS, clk_link    +1.776 ns
=====================  ==============================

The worst clk_core paths are the SRAM reads into their capture registers, for
example the pulse macro of bank 0 into its pin register (6.85 ns against
7.76 ns required), and the worst clk_link paths end at the FIFO read capture
(7.59 ns against 9.37 ns). Both gain about 0.7 ns once the clock tree taps each
macro ahead of its pin registers. No logic path of the RTL came within 0.9 ns,
so no RTL change was needed for placed timing, and the placed-timing bound of
-0.42 ns (clk_core) and -0.5 ns (clk_link) is met with margin.

A trial global route of this placement found 3 gcell edges one track over
their derated capacity, each with free tracks beside it.

Not checked in this run: hold, clock tree, routing, IR drop.

.. image:: img/02_placed.png
   :width: 600
