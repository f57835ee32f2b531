Design review
=============

The plan was reviewed before any design work.
Each finding was shown with a failing case, and the plan was fixed before the RTL
was written. Rows L1 to L4 are cases found later in the plan, which were handled
in the same way. The runs named below are the testbench runs of the same names.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Number
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Stream 0 starts at 0xFFF00 and stream 1 about 13 us later at 0x00090. Each stream unwrapped against its own history, so stream 1 sat 2^20 ticks behind, every event of it was late and its hit times were 35 ms off. A stream silent for more than 2^20 ticks failed the same way.
     - serious
     - One 36-bit time base, loaded by the first word, and each live stream unwrapped to the value nearest it.
     - run wrap20
   * - R2
     - A stream 0 event at 2^36 - 10 waits when stream 1 sends a wrapped time of 5. The newer event sorts first, watermarks stall, and an interval across the wrap saturates into a false pulse.
     - serious
     - Every time comparison uses the sign of the 36-bit difference, and the interval is the difference modulo 2^36. EPOCH places the wrap within reach of a test.
     - run wrap36
   * - R3
     - A reset of one domain withdraws an offered word or loses word 1 of a record, and later records are misframed. A pointer reset used asynchronously resolves differently in different window entries.
     - serious
     - The FIFO counts records. Each reset crosses through a two-flop synchronizer and clears the other side's pointers synchronously. A half-written record is dropped, and only rst_link_n clears the output registers.
     - runs reset_core, reset_link and reset_both
   * - R4
     - Macro input hold (0.9 ns slow, 0.35 ns fast) fails by 0.64 ns and 0.25 ns on 900 to 1,300 pins when macro and pin registers share a leaf.
     - serious
     - Each macro's clock is tapped about 0.7 ns ahead of its pin registers, as a budgeted offset.
     - clock-tree report of macro offsets and SRAM hold slack in runs/, sign-off slack check
   * - R5
     - The 50 to 60 flops of the holdoff change cannot join clock leaves that are already at the fanout limit of eight.
     - serious
     - Leaf clusters hold at most six sinks, and the free slots near each baseline macro are reported.
     - clock-tree free-slot report, sign-off of the change
   * - R6
     - After the sweep a leaky pixel opens a pulse against a baseline of 0, and the pulse never closes.
     - serious
     - A learning state after the sweep, with no pulse before the third reset, and a forced close at MAX_DURATION.
     - run leakage
   * - R7
     - The base ties the spare mask pins low, so the sweep leaves the holdoff counts at their power-up value.
     - moderate
     - The change also writes the spare bits during the sweep, within its cell limit.
     - gate-level runs of the change from random and all-ones starts
   * - R8
     - During a long link reset the event ports accept work whose records are then dropped.
     - moderate
     - No FIFO credit while the link side is in reset, so the event ports back-pressure.
     - run link_hold
   * - R9
     - Random pixels give about 59.2 M events/s, because a repeated pixel waits.
     - moderate
     - The interface states the minimum same-pixel reset interval for the full rate.
     - runs workload (events per us) and same_pixel
   * - R10
     - The unit estimates sum to 28,900 against 31,000, and synthesis buffers would inflate a raw count.
     - moderate
     - Logic cells are counted without buffers and ties, and the depth is set once after the first synthesis.
     - first synthesis run record
   * - R11
     - The depth follows the cell count, and the tolerated skew follows the depth.
     - moderate
     - None. The requirements make the depth the sizing parameter, and the specification gives the skew for the chosen depth.
     - first synthesis run record, skew table of the specification
   * - R12
     - Sizing the core before the scan swap puts it at 53.5 to 54.5% utilization.
     - moderate
     - Utilization is taken after the swap and before buffering, with the keep-out in the core.
     - floorplan check
   * - L1
     - An event held at the port for over 17.5 ms was unwrapped into the wrong 2^20 period, and the drop of far timestamps could never fire.
     - serious
     - Timestamps unwrap at acceptance, forward from the stream's previous timestamp while it drains a backlog. The drop rule is removed.
     - run wrap20
   * - L2
     - After a leakage step the forced close only reopened the pulse. The baseline never recovered, and a forced hit followed every MAX_DURATION.
     - serious
     - A forced close returns the pixel to learning, so its next reset loads the baseline again.
     - run leakage
   * - L3
     - Presetting the epoch during traffic corrupted intervals and sorting.
     - serious
     - The internal time base never changes after its first load, and EPOCH is an offset on reported times.
     - run wrap36
   * - L4
     - A core reset could leave half a record in the link output and misalign every later record.
     - serious
     - A synchronized core reset discards an incomplete record and any read in flight in the link output.
     - runs reset_core and reset_both

Baseline holdoff
----------------

The specification of the baseline holdoff change was reviewed in the same way
before its RTL patch was written, against the requirements and the change's
specification only. No serious fault was found. The rules were fixed in the
specification and the interface specification as below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Number
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - HOLDOFF is written 5, a pixel closes a pulse, HOLDOFF is written 0 and reads back 0, and four reset words follow. The text said that HOLDOFF at 0 gives the base's records, but the running count still freezes the baseline (16777 four times against the base's 16681 to 16428).
     - minor
     - The text says that the records equal the base's only until a value other than 0 is written after a core reset, and that a running count ends within 15 reset words of its pixel.
     - case holdoff_edges (HOLDOFF written 2 over counts running from 6)
   * - H2
     - With HOLDOFF = 3 and a forced close, the interface's register row read as three frozen words, while the specification reloads the baseline on the next word. Two benches written from the two documents disagree on every later hit of the pixel.
     - moderate
     - The interface specification's pixel processing gives the whole rule (hold while the count is not 0; reload HOLDOFF on a normal close, 0 on a forced close, else count down), and the register row says a normal close.
     - cases holdoff_basic and holdoff_edges (forced close with a running count)
   * - H3
     - The capture leaves nearest bits [31:28] hold six sinks each, so the four capture flops of a macro cannot all join a leaf within 50 um of their pins, and the spine flops were left out of the leaf plan.
     - minor
     - The specification lets the capture flops take the seventh and eighth load of the two nearest capture leaves, up to about 100 um from the pins, and the spine flops the stage leaves of cycles 8 to 15. The ECO stage reports each leaf that it loads.
     - the ECO stage's leaf report, and the revision's fanout and clock checks
   * - H4
     - The change named each flop's clock and place but not its cell or chain, so 60 flops outside every chain would still pass the scan shift check, which walks the existing chains.
     - minor
     - Every new flop is a scan flop stitched into the nearest clk_core chain, and the chain report that the scan shift check reads includes them.
     - scan shift check on the revision's layout

Release 1.1
-----------

The ring form of the reorder window (specification, sections Reorder window
and Changes in release 1.1) was reviewed in the same way before its layout
was taken, against the requirements, the specification and the interface
specification only. The reviewer modelled the ring rules against a sorted
list and timed small models of the release path in both forms. The text was
fixed as below. The RTL already followed the fixed rules, so no RTL change
followed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Number
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The text let each slot decide from its own result and its neighbour's without saying which head counts. Taking the head before the release, a full window with A released and K = 105 inserted gave B twice, lost 400 and put K behind the tail. An empty window had no edge in the results, so the first event after reset was lost.
     - moderate
     - The text gives the whole rule: decisions use the head after the release, the released entry counts as empty, an empty slot is not ahead, and the new head loads the key when it is not ahead.
     - the lockstep run against release 1.0.1 (full windows, inserts at the head, releases with inserts), runs reset_core and workload
   * - P2
     - An insert into a full window in a cycle without a release would push the tail onto the head or lose it.
     - moderate
     - The key waits in its register while the window is full and the head stays. The text says so.
     - the lockstep run, which counts its cycles with a full window, run late
   * - P3
     - "Older than the last released one" counted F = 90 after a late E = 80 as not late, where the interface specification takes the newest time released (100).
     - moderate
     - The text says the newest time released so far, which a late event does not change, as the interface specification does.
     - run late
   * - P4
     - A registered release decision formed on the head being released could release the next head a cycle early, against a lagging watermark.
     - moderate
     - None needed in the RTL: the cycle after a release has the output register full, so the stale decision can't act. The text now says so.
     - the lockstep run, run late
   * - P5
     - The text did not say whether a key of an equal time goes ahead of an entry, so two events of one stream at t = 100 could swap.
     - minor
     - An entry of an equal time stays ahead of the key. The text says so.
     - run same_pixel; the lockstep run draws times from narrow spreads, where equal times occur, but does not count them
   * - P6
     - The pointer's reset value was not given. All zeros after a core reset would leave no head.
     - minor
     - A core reset sets the pointer to slot 0. The text says so.
     - runs reset_core and reset_both
   * - P7
     - The 31-slot select sits in series with the release rule. The reviewer's small model of a combinational release put about 2 ns more on that path than the shifting form.
     - serious
     - None needed: the release decision is registered, so the path runs from the slot and pointer flops through the select and the compares to one flop, and the entries' gate enables start from flops. The layout's worst setup slack is given in section Results.
     - sign-off's slack check on both revisions
   * - P8
     - Figures around the window (cells, the results table, the RTL freeze) still described the shifting window.
     - minor
     - Renewed from release run 13, the RTL freeze moved to the ring window's commit.
     - section Results

Release 1.2
-----------

The plan of the compact derivative (specification, section Compact
derivative) was reviewed in the same way before its layout, against the
requirements, the specification and release 1.1's layouts. The findings and
what became of them are below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Number
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - Cells fill about 31% of release 1.1's free rows but 46 to 48% of the derivative's (51 to 52% after repair), so release 1.1's placement density of 0.45 is refused, and 0.55 had left gcell edges over at the finger mouths.
     - serious
     - Every stage setting is derived again for the outline (specification, section Compact derivative), the mouth caps are kept, and detailed routing starts only after a global route with no edge over. A density of 0.62 left 13 edges over at the middle record finger's mouth. Density 0.70, a 16.32 um core margin and the west stack's spare height in the middle finger's channel left none.
     - run 16 (trials 16a to 16i), the overflow check of both derivative layouts in run 17
   * - C2
     - The as-built keep-out is 518.40 by 434.70 um, the monitor's size. A fifth by a quarter of the derivative's die would be about 465 by 388 um, smaller than the monitor.
     - serious
     - The keep-out is set as an absolute size at the south-east corner (about 22% of the width by 28% of the height) with release 1.1's layer clearances, and the floorplan check holds the blockage to that size.
     - the floorplan check's keepout_size, and the planted fault floorplan_keepout_fifth_by_quarter in qrec-compact's sign-off
   * - C3
     - One rule-set process of the whole DRC deck takes up to 4.3 GB, the latch-up set runs on one core for nearly four hours, and it was once killed for memory beside two sign-offs. Four whole decks beside four sign-offs would not fit.
     - moderate
     - ``make signoff`` runs the whole deck on the derivative's two GDS only, three jobs each, and the sign-off runs two at a time beside it. Release 1.1's layouts are compared with release run 14's digests instead, which stands in for a second run of their decks.
     - ``make drc-full QREC_OUTLINE=compact``, ``make release-compare``
   * - C4
     - Release 1.1's north pins run to x = 1883 um, over the derivative's hit FIFO macros, which start at x = 1622 um.
     - serious
     - The derivative has its own committed pin positions with release 1.1's names, edges and order, the north pins between the stacks.
     - the pin order check and its planted swap in ``make handoff``, sign-off's rebuilt check of the committed file, the floorplan check's pin_sides
   * - C5
     - The comb fits only just: the west stack ends about 1.5 um below the core's north edge, the east stack leaves a few um of rows between its fingers, and the spine is about 600 to 617 um between the halos (877 um in release 1.1).
     - moderate
     - The floorplan keeps the comb. Where the middle finger did not close, its channel took the west stack's spare height from the data flow (specification, section Compact derivative). The utilization was not relaxed.
     - the floorplan's fit check, the floorplan check's macro_comb and utilization, run 16

The plan of release 1.3 (specification, sections Spare cells and Mask
revision) was reviewed in the same way before its layout, against the
requirements, the specification and release 1.1's layouts. The findings and
what became of them are below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Number
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - The mask rewires about 30 nets. Destroying their wires and running the detailed router on the routed base also moves neighbouring nets and clock trunks, whatever their wire type, while the stage lists only the nets that it destroyed. The frozen kinds base_layers, clock_tree and pins compare cells, places and sinks, not wires, so a moved clock trunk in the spine would pass them.
     - serious
     - The router gets every other net as fixed special wiring in a session of its own, routes only the changed nets, and their wiring is spliced into the base. A goal holds sign-off's nets_rerouted to the stage's list, and the frozen layers hold TopVia1 to TopMetal2.
     - qrec-mask's frozen check and nets_rerouted goal, the own GDS comparison by layer, make mask-nets-goal-check
   * - M2
     - Chains are stitched once, after the first global placement. Spares created later, as buffers are, would have their scan input open, and 60 to 90 scan flops would be on no chain.
     - serious
     - Spares are created in the stitch step, after the first global placement and ahead of the stitch, on legal sites at their module places, and fixed.
     - the floorplan check's spare_chains and scan_chains in CI, the scan shift simulation of the base
   * - M3
     - A record macro's pins span about 777 um of its edge and its pin registers stay within about 50 um of them. One module at a finger's middle reaches about 280 um of the row, which leaves 15 to 29 of 64 bit columns beyond 200 um, and the baseline fingers are worse.
     - moderate
     - Module places are derived from the placed registers by a greedy cover at a reach shorter than the checked 200 um, which gives each finger several modules. The module count follows from the reach.
     - the floorplan check's spare_reach
   * - M4
     - Most pipeline registers have no reset and sit behind stage clock gates (56 of the holdoff's 60 new flops have no asynchronous reset). A spare flop on its domain's reset, taken for such a register with only D and Q rewired, is cleared by every core reset, and sign-off's equivalence compares resets register by register.
     - moderate
     - Spare flops have their reset pin tied inactive. A change rewires the reset, or adds a hold loop through a spare MUX2, where the register needs it.
     - qrec-mask's equiv and rtl checks
   * - M5
     - A used spare's output pin has no via in the base. Its first route adds a Via1 whose Metal1 enclosure falls partly outside the pin shape, so a rule that Metal1 stays unchanged fails on the first spare used.
     - moderate
     - The GDS comparison holds every layer below Metal1 and TopVia1 to TopMetal2 unchanged, and lists the changed shapes on Metal1 to Metal5 and Via1 to Via4. Metal1 may change only where it touches a Via1.
     - the own GDS comparison by layer on the mask revision, and its planted fault on the holdoff revision's GDS
