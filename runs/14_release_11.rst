Run 14: release 1.1
===================

Run 14 is the release run of release 1.1: the ring reorder window of run 13
on both revisions, with the layouts of run 13. The base's final DEF is byte
for byte run 13's (md5 b7df11d746340f7f2ead06b41da3bd66), and the holdoff
revision is made from it by the same ECO stage.

Before the run
--------------

Run 13's mutant draw left one survivor in the control draw, on both
revisions: bit 1 of the round-robin grant's restart point inverted
(``rtl/qrec_reorder.sv``, ``last_grant_q``). The grant logic was not changed
in release 1.1, but the draw moved with the window's new text. The mutant
changes the order in which streams are served, and the interface leaves the
order of equal times on different streams free, so the locked bench cannot
catch it. It is now a planted fault of the base's configuration
(``tests/faults/reorder_round_robin_restart.patch``), which ``make
rtl-equiv`` catches against release 1.0.1's window:

::

   rtl-equiv: reorder: lockstep: FAIL, 545594 cycles with different outputs
   rtl-equiv: FAIL 0 of 1 modules

A first release run from commit 4dd205a was stopped after the hand-off views
when the survivor was found. Its layouts were then used to renew
``runs/signoff.csv``: ``signoff run CONFIG`` with every check but drc and lvs
and ``--record``, on a clean clone's build, for each revision. The record
check compares a run's figures with that file within 2%, and the file still
held release 1.0.1's figures (power_mw 56.40), so a release run could not pass
before it was renewed. Both record runs passed their 29 checks, the base's
faults 6 of 6 with the new one. The file was committed in bb527ae.

The run
-------

``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` ran in a clean clone of
commit bb527ae with an empty build folder and an empty HOME. It rebuilt the
base's final DEF with the md5 above; the final DEF and GDS of both revisions
were the same at the end of the run as after the layout steps.

::

   check abstract_shapes: PASS .../handoff/base/qrec.lef: outline, 227 pins and
     16 obstruction shapes equal to tests/cases/handoff_101/abstract_shapes.txt
   check abstract_shapes: PASS .../handoff/holdoff/qrec.lef: (the same)
   handoff trial: PASS                          (each revision)
   handoff: PASS, views in /work/rel11b/build/handoff
   PASS  mutants      2 of 2 items passed, 1091 s
           note: survivor 100 (control): rtl/qrec_reorder.sv:142: bit 1 of the
           value after 'end else if (key_load) begin' inverted, in the logic of
           u_front.u_reorder.last_grant_q
   PASS  drc          3 of 3 items passed, 1166 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 79 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS qrec: 32 passed; not applicable: frozen, levels
   PASS  frozen       7 of 7 items passed, 283 s      (holdoff)
   PASS  goals        5 of 5 items passed, 0 s        (holdoff: power_mw 48.035
                                                      at most 50.1, eco_cells 205)
   PASS  faults       15 of 15 items passed, 258 s    (holdoff)
   SIGNOFF PASS qrec-holdoff: 32 passed; not applicable: rebuilt, levels
   scan: PASS, 8 chains                        (7,643 and 7,703 flops)
   xcheck: PASS                                (each revision)
   check clock_skew_clk_core_slow: PASS skew 0.12912300000000032 ns within 0.150 ns
   check clock_skew_clk_core_slow: PASS skew 0.12867499999999987 ns within 0.150 ns
   check grt_overflow: PASS no gcell edge over its derated capacity
   check keepout_layers: PASS 39 layers, 24 within 20 um of the keep-out, 0 closer
     than their clearance (0.18 um unless the layer's spacing is kept)
   check eco_keepout: PASS the final database fences the corner, and the probe
     lets a cell in once the fence is taken out
   check holdoff_frozen_list: PASS 126 names in signoff/qrec_holdoff.toml, 126 in
     .../holdoff/eco_changes.txt (60 new flops, 66 removed cells)
   floorplan check: all passed                 (each revision)
   drc-full: the whole deck on both revisions
   PASS  drc          3 of 3 items passed, 13812 s        (base, main and extra rules)
           ran 862 KLayout rules
   drc-full qrec: PASS
   PASS  drc          3 of 3 items passed, 13802 s        (holdoff, main and extra rules)
           ran 862 KLayout rules
   drc-full qrec-holdoff: PASS
   signoff: PASS

The run took 3 h 57 min from the clean build to its last line: 9 minutes to
both layouts and the hand-off views, 22 minutes for the two release sign-offs
side by side, about 11 minutes for the own checks after them, and 3 h 47 min
for the whole deck, which started beside the sign-offs and whose latch-up
rule set runs on one core. Each of the nine report files of the
deck holds no marker on either layout. Density was not checked, as the block
is delivered unfilled.

Worst paths:

::

   setup/func/slow_1p08V_125C | 1.2977 ns, u_pipeline.u_config.skew_limit[0]$_DFFE_PN0P_/Q
                                to u_front.u_reorder.u_threshold_gate.u_cell/GATE
   setup, clk_link, slow      | 2.6942 ns, u_hit_path.u_fifo.u_sram_high.u_macro/B_DOUT[15]
                                to u_hit_path.u_link.capture_data[47]$_DFFE_PN0P_/D
   hold/func/fast_1p32V_m40C  | 0.044819 ns (base), 0.045201 ns (holdoff),
                                u_pipeline.u_pulse.record_high[17]$_DFF_P_/Q
                                to u_hit_path.u_writer.high_word[24]$_DFFE_PN0P_/SCD

The clk_link figure is the worst setup slack in sign-off's slow-corner table
over the endpoints whose registers clk_link clocks. The worst setup path now
ends on the threshold register's clock gate enable.

=================================  ======================  ======================
Figure                             Base                    Holdoff
=================================  ======================  ======================
power, workload (mW)               47.54 (56.40)           48.04 (56.90)
clock network / flops (mW)         12.93 / 17.06           13.00 / 17.19
combinational / macros (mW)        2.83 / 14.72            2.88 / 14.97
setup slack, slow (ns)             +1.298 (+1.412)         +1.298 (+1.412)
hold slack, fast (ns)              +0.045 (+0.067)         +0.045 (+0.068)
clk_core skew, own check (ps)      129 (140)               129 (131)
synth_cells / logic_cells          32,492 / 32,482         32,580 / 32,570
cell area (um2)                    827,764 (800,889)       832,392 (805,525)
lines / branches covered           100% / 96.6%            100% / 96.8%
mutants, all / control             30 of 30 / 19 of 20     30 of 30 / 19 of 20
static IR drop, worst rail         0.11%                   0.11%
ECO cells                          \-                      205 (209)
=================================  ======================  ======================

Figures in parentheses are release 1.0.1's (run 11). The branches left
uncovered are seven hold arms of registers behind the window's new clock
gates, which clock them only when they load or in reset, and the two that
release 1.0.1 also left.

.. image:: img/14_corner.png
   :width: 600

The picture is the south-east corner of the base's final layout (``make
corner-image``): the keep-out's placement blockage, empty, with the rows to
its west ending one site short of it, and the bank 2 macros above it.

Not checked: the kit's density rules (the block is delivered unfilled), the
abstract in the chip's own placer and router, DRC across the keep-out's edges
with a monitor in place, and a proof of the reorder window against release
1.0.1 (the lockstep run stands in).
