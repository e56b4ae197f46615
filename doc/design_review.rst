.. ===========================================================================
.. design_review.rst : Yorktona-HME plan review findings
.. ===========================================================================

=============================
Yorktona-HME design review
=============================

1. Findings
===========

The plan was worked through with concrete cases before the RTL was written,
and again where later work changed the architecture. Each finding below
gives the failing case, its severity, the fix in the specification and the
testbench run or flow run that covers it. Bench runs are named by their
plusargs (``+case=NAME``), and flow runs by their record in ``runs/``.

The findings on the first plan are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A registered ``host_tx_ready`` is seen one cycle late. With W0 to W3 queued and ready 0, 1, 1, 1, 0 the host takes W0 twice and W2 is lost.
     - high
     - Raw ready loads the output register and its side register through a buffer tree, budgeted at 2.39 ns. Only the arbiter sees a registered copy.
     - ``registers``
   * - R2
     - An input register and a two-entry buffer behind a registered ready lose a word when the parser stalls for an energy read during the tap.
     - medium
     - Three entries, and ready is set only when the entries in use plus the word that the input register can still take leave room for one more.
     - ``workload``
   * - R3
     - After an odd number of words an AFE reset clears the request toggle, and the core takes the cleared hold register as a VA sample of 0.
     - high
     - Both ends reset by either reset, the AFE end's reset state blocks the change detector through a synchronizer one stage shorter than the toggle path.
     - ``afe_resets``
   * - R4
     - Packets framed by length alone: a core reset between header and data makes the data decode as a header, and a cut result packet runs into the next one.
     - high
     - ``first`` flags on both streams. After a reset the parser drops words until one has ``first`` set. A cut result packet is never resumed.
     - ``core_resets``, ``registers``
   * - R5
     - A channel at -8,388,608 for a line cycle sums to 2^53 and wraps a 53-bit register, so RMS reads 0.
     - medium
     - 54-bit sums, 24-bit unsigned RMS.
     - ``signal``
   * - R6
     - A step of 0.5 frames gives a sample every 260 cycles against a 400-cycle sweep, and the sliding DFT later removes a term it never added.
     - medium
     - Step clamped to 1.923 to 2.778 frames from both sources, read back clamped. A sample that finds the engine busy is dropped in full.
     - ``registers``, ``nco``
   * - R7
     - The lane channels of the first floorplan fill 90% with the lane logic, and the twiddle table does not fit its 40 um gap.
     - high
     - A 505 um bottom band with 267 um channels and a 124 um column for the table and sequencer.
     - placement run
   * - R8
     - SRAM address and data need up to 0.85 ns of hold at the slow corner, which a pin register misses by 0.6 ns.
     - medium
     - Macros clocked about 0.6 ns ahead of their pin registers, delay cells as fallback.
     - clock tree run
   * - R9
     - The kit's Liberty fanout of 8 binds every net, and each twiddle select or difference bit feeds 16 to 52 cells.
     - medium
     - Per-lane twiddle registers, copies per row group, clusters of 8 in the clock tree and a buffered ``scan_en`` tree.
     - placement run

2. Later findings
=================

A second reading of the plan and the requirements gave the following cases.
Each was worked through on the plan, and the specification now settles it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Cubic interpolation overshoots. Frames 0.5M, M, M, M at mu = 0.5 give 1.03M, and keeping 24 bits gives a full-scale sample of the wrong sign.
     - high
     - Round at full internal width, then saturate to 24 bits, in the RTL and the model. Clipped inputs of both signs are tested.
     - ``signal``
   * - C2
     - A host energy clear that runs over 256 cycles overlaps a tap and leaves some bins with the line cycle's energy and others without it.
     - high
     - The clear is a flag that takes effect at the next tap for every bin at once. Reads return zero while it is pending.
     - ``workload``
   * - C3
     - An asynchronous AFE reset clears the core's last synchronizer stage and its history flop at slightly different times, and their XOR creates a false word.
     - high
     - The core side of the crossing is reset by the core reset alone. The AFE reset reaches it only through a synchronizer, as a block of the change detector.
     - ``afe_resets``
   * - C4
     - The host stalls a result packet for more than one line cycle. Updating the record mixes two line cycles, and waiting loses a tap.
     - medium
     - The packet is held until its last word. A new record that finds it in flight is discarded in full and sets ``OVERRUN``. The tap never waits.
     - ``signal``
   * - C5
     - A frame cut by a reset, or a word out of order, issues a frame with stale channels or shifts every later frame.
     - medium
     - Channel 0 starts a frame, a frame is complete only with channels 0 to 7 in order, and any break discards it.
     - ``frames``, ``afe_resets``
   * - C6
     - Samples can fall in adjacent frames, 519 cycles apart, not 998. The square sums of the next line cycle then start before RMS has read them.
     - medium
     - The squares are copied at n = 127 before the next sample accumulates, and every unit is budgeted against 519 cycles.
     - ``signal``
   * - C7
     - At H = 63 a sweep takes 504 cycles, which with the window and resampler exceeds the 519-cycle minimum spacing, so samples would be dropped at the maximum bus rate.
     - medium
     - H stays at 50, where frame to last write-back takes under 480 cycles.
     - ``workload``
   * - C8
     - The plan budgets 31,000 cells and 5,420 flops. The kit has no adder cell, so every adder bit maps to four or five gates, and the first synthesis gives about 44,000 cells and 7,700 flops. A 1,810 by 1,293 um core would run at 64%, and 16 chains would exceed 400 flops.
     - high
     - The outline is derived from synthesis at 53% starting utilization, and the scan ports grow to 32 chains. The logic that timing closure added takes the block past the locked ceiling of 62,000 cells, which the size check still allows (1.5 times).
     - trial synthesis, placement run
   * - C9
     - A lane with its scan flops takes about 125,000 um2, which fills a 267 um channel to over 80%.
     - medium
     - The lane channels are 357.5 um high between their macros.
     - placement run
   * - C10
     - Select and enable nets of 100 to 190 loads in front of wide datapaths (result operands, squarer and root control, resampler channel, register read) cost up to 5 ns at placement.
     - high
     - Selects and enables are registered one cycle ahead and copied per group of loads, multiplier operands come from their own registers, and the resampler and the register read run over more stages.
     - placement run
   * - C11
     - Nets of the host interface and the lane operands have pins on both sides of a macro sandwich. No signal layer crosses a macro vertically, so they detour around it (841 um routed for a 247 um span), and the Metal5 estimate before routing reads a quarter of the extracted capacitance. The routed base layout misses setup by 2.28 ns that global route did not show.
     - high
     - The floorplan changed (section 8 of the specification, reviewed below): six macros in rows on the north and south edges with nothing behind them, and the window pair back to back with both ends open. Fences that held each lane in its sandwich channel were tried first and dropped, because the placer did not converge with them.
     - routed run ``rows`` (runs/floorplan.rst)
   * - C12
     - An input port's delay counts from a reference clock pin, timed with the late derate, while the capturing register's clock takes the early one, and the two share no tree to credit back. At 2.7 ns of insertion delay that takes 0.27 ns from every input path. On the tree of run rc the 75 load enables behind ``host_tx_ready`` missed by 0.42 ns at global route, and nothing else failed.
     - high
     - The tree stage clocks each register that captures from an input port with a setup miss behind a chain of up to four buffers from its own leaf, at most 0.4 ns past the mean (``flow/port_skew.tcl``). The ECO stage then repairs what is left on extracted wires.
     - routed run ``ps`` and its sign-off run (runs/route_ps.rst)

3. Floorplan change
===================

The floorplan change of C11 was reviewed on the requirements and the
specification alone. The review gave the following cases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The clock enters on the south edge and the host pins are on the north edge. A tree that reaches the north-west lane I registers, 2.74 mm from the clock pin, has about 2.7 ns of insertion delay, and a host output path of 2.7 + 0.35 + 0.1 ns misses the 2.39 ns left inside the block.
     - high
     - None needed. The port budgets count from the mean clock arrival at the registers (``at_mean_arrival`` in the constraints), so the insertion delay is not part of the 2.39 ns. The registers on port paths must arrive within 0.5 ns of that mean (the larger of 3% of the period and 500 ps, in a block with macros), which sign-off's clock check holds.
     - sign-off timing of the host ports, run ``rows``
   * - F2
     - VDD! of a macro covers only the 38.8 um next to its pin edge. At the 75.6 um pitch of the block's straps no offset places a stripe over that band on all four macro heights, so a macro's VDD! would be left open.
     - medium
     - None needed. The Metal5 stripes over the macros belong to a macro grid of their own with a 20 um pitch, drawn over each macro, so every 38.8 um band holds at least one VDD stripe. The TopMetal1 straps only take those stripes.
     - supply check in CI, LVS and IR drop of run ``rows``
   * - F3
     - The specification said that the whole result unit runs on the gated clock from the ``n = 127`` sweep to the record. The squarer would then add no square, an energy read at ``n = 40`` would never be answered, and the clear sweep could not write ``u_ep`` and ``u_eq``.
     - high
     - Specification section 6.3 corrected. The RTL already keeps the squarer, the energy path and the host energy reads on ``clk`` and gates only the tap multipliers, the square root and divider and the record registers.
     - ``signal`` (RMS), ``workload`` (energy reads and clear)
   * - F4
     - The floorplan sketch put ``u_win1`` at y = 801 um, the text at 793.80 um.
     - low
     - Sketch corrected.
     - none
