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
     - The outline is derived from synthesis at 53% starting utilization, and the scan ports grow to 32 chains. The released RTL has 72,089 cells, buffers and ties aside, past the locked ceiling of 62,000 cells, which the size check still allows (1.5 times). Specification section 8.1 gives the counts by unit and what each count includes (S7).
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
     - Specification corrected (clock gating, now section 7.2). The RTL already keeps the squarer, the energy path and the host energy reads on ``clk`` and gates only the tap multipliers, the square root and divider and the record registers. Release 1.1 gives the squarer and the energy path gates of their own (section 5 below).
     - ``signal`` (RMS), ``workload`` (energy reads and clear)
   * - F4
     - The floorplan sketch put ``u_win1`` at y = 801 um, the text at 793.80 um.
     - low
     - Sketch corrected.
     - none

4. Closure and hand-off findings
================================

The signed-off layout of run ``ps``, its records, constraints, flow and
hand-off views were read again as an integrating team would read them. The
cases found are listed in the following table. They were closed on one new
layout, run ``rel``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The stage table judged only the bin-update and tap stages. It kept the squarer term (1.87 ns), the squarer step and the divider and root step (5.68 ns) apart as iterative units, and did not report the window's sample difference at all. Counted in full on run ``ps`` with sign-off's slow extraction, the stages spread from 1.92 ns (squarer term) to 6.62 ns (sample difference, from the resampler's output through a weak select), against 2.256 ns.
     - high
     - RTL changed past the freeze (``runs/rtl_freeze.rst``, section 3): the squarer takes two Booth digits a cycle and decodes them in the term stage, the divider is non-restoring with four copies of the remainder's sign, the squarer's low digit bits have four copies, and the entering samples are registered beside the leaving ones. Every arithmetic stage is judged, every register of the arithmetic units must be assigned to a stage or to a named hold pattern, and the NCO update is reported with its slack (specification section 4.4).
     - ``stage-paths`` on run ``rel`` with sign-off's slow SPEF, spread 1.80 ns, ``stage-paths-bad`` with a renamed and a dropped stage. On run ``rel11`` of release 1.1 the spread was 2.710 ns; on ``rel11e`` it is 1.484 ns (``runs/stage_paths.txt``, finding H2)
   * - S2
     - The clone stage ran after the placement repair, which had already buffered every high-fanout net with a 0.8 ns margin, and took only registers below 0.6 ns, so run ``ps`` cloned nothing, and the record named no candidate.
     - high
     - ``flow/clone.tcl`` runs on the global placement ahead of the setup repair (``PRE_RESIZE_TCL``). Every register with a fanout of 16 or more or sinks spread over more than 650 um is a candidate and is listed with its fanout, span, slack and decision. A register below 0.8 ns is split by sink location and kept only where the copies gain. The twiddle and sample-difference registers are named in the record.
     - clone record of run ``rel`` (441 candidates, 19 clones), ``runs/route_rel.rst``, ``runs/clone_stage.rst``; ``runs/clones.txt`` now holds run ``rel11d``, whose clone stage ``rel11e`` keeps (441 candidates, 25 registers cloned)
   * - S3
     - The port chains held the ``host_tx_ready`` registers within 0.4 ns of the flow's own mean arrival (2.665 ns), while sign-off measures against its mean on extracted wires (2.344 ns), so 0.452 ns of 0.5 came by chance. The ECO planned hold with 30 ps and read +0.00 ns after its own reroute.
     - medium
     - Cause fix in the RTL: the result stream leaves through a two-entry buffer read through a 2:1 select, so ``host_tx_ready`` loads 7 registers in place of 75, and the tree stage of run ``rel`` found no failing input path and added no chain. ``flow/port_skew.tcl`` measures chains against sign-off's mean with a margin of 0.12 ns. The ECO plan judges hold on the extracted wires of every untouched net and buffers what the resizer leaves short, and a second round plans again on the routed result (``runs/eco_hold.rst``).
     - sign-off run of ``rel``: port skew 0.153 ns, hold +0.044 ns (slow) and +0.029 ns (fast), ECO hold lost in the route 6.3 and 1.7 ps (``runs/route_rel.rst``)
   * - S4
     - The hand-off SDC sourced the sign-off tool's own Tcl and called ``at_mean_arrival``, so an integrator's STA stopped at its first line.
     - high
     - ``make views`` writes one plain SDC file per mode and corner (``views/func_slow.sdc`` to ``views/shift_fast.sdc``) with every value resolved and the port delays counted from the clock arrival at that corner as numbers. No file holds a Tcl variable, control flow or a sourced file, and each exception carries its written reason.
     - ``handoff-sdc`` in ``scripts/checks.mk``, which times each file at its own corner against the project's constraints, and ``handoff-sdc-bad``, which shows it failing on a Tcl file, an exception without a reason and a file timed at another corner
   * - S5
     - The integration notes listed SPEF at the slow and fast corners, and ``make views`` copied one file.
     - medium
     - ``make views`` writes SPEF at the slow, typical and fast corners, and the view table of the integration notes lists what it builds.
     - ``make views`` on run ``rel``
   * - S6
     - No view was committed, so the ``rebuilt`` check read N/A and nothing tied a delivered LEF or Liberty to the released layout.
     - medium
     - LEF, Liberty at the slow and fast corners and both hand-off SDCs are committed in ``views/`` and named in ``[[rebuilt]]`` entries, and ``make signoff`` builds the views before the sign-off run. The release notes give the SHA-256 sums of GDS, netlist and SPEF.
     - ``rebuilt`` in the sign-off run of ``rel``
   * - S7
     - Three cell counts (70,829, 136,134 and 89,975) stood against the planned 31,000 with no account of what each includes or where the cells are.
     - medium
     - Specification section 8.1 gives cells, flops and area by unit from the hierarchical synthesis of the released RTL beside the trial synthesis, and says what each count includes (``runs/size_by_unit.rst``).
     - hierarchical synthesis of commit 0759730
   * - S8
     - Every ``A_DOUT`` pin is excused from sign-off's capacitance check, because the SRAM Liberty writes its 64 fF limit in farads, and no figure stood in for it.
     - medium
     - ``dout-load`` reads every ``A_DOUT`` net's load at each corner from the final database and sign-off's SPEF against 64 fF.
     - ``dout-load`` and ``dout-load-bad`` in ``scripts/checks.mk``, 56.0 fF at the slow corner on run ``rel``

5. Release 1.1 clock gating
===========================

The clock-gating plan of release 1.1 (specification section 7.2) was
reviewed on the requirements, the plan and the specification and RTL of
release 1.0. The cases found are listed in the following table. Each fix is
in the RTL, and each gated group carries an RTL assertion of its rule,
which every bench run checks.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - After ``rst_n`` the bin sequencer drives the state macros' enable and write for the 256 cycles of the clear sweep, and each lane registers them at its pins. A gate opened only at a sample's admission stays shut through the sweep, so ``men_q`` stays 0 and the macros keep their power-up contents (X in the testbench), or half-updated sums after a reset in mid-sweep. The sums are exact and never wash out.
     - high
     - The bin engine gate is open during the clear sweep and its enable resets to 1. The window and energy macro clocks stay free-running.
     - ``core_resets`` with the bin engine gate assertions, the clear sweep at power-up in every case, and ``gate_resets`` (core resets inside the clear sweep and inside a window admission)
   * - G2
     - ``status_flag`` loads ``status_event | (status_flag & ~status_clear)`` on every edge, with events from the AFE interface (``frame_drop``) and the NCO (``clamped``) at any time. Behind a host gate that opens only for pending traffic, a frame drop with nothing pending sets no flag, and a later STATUS read returns bit 3 as 0 where the model gives 1.
     - medium
     - The status flags stay on the free-running clock.
     - ``frames``
   * - G3
     - An ENERGY_CLEAR between taps pulses ``energy_clear`` for one cycle, and ``clear_pending`` must load on the next edge, when no tap, sweep or read holds the energy gate open, so the clear is lost. The tap's own flags load on the edge at which ``tap_start`` is high, one edge before a gate opened by the tap. In ``workload`` the read at sample 383 then returns 0 where the model gives the line cycle's energy.
     - high
     - ``clear_pending``, ``clear_in_tap`` and ``add_stored`` stay on the free-running clock.
     - ``workload``
   * - G4
     - A one-word WRITE of ``NCO_PHASE`` sets ``phase_write`` at edge E, and at E+1 nothing is pending, so a shut gate holds it at 1 and ``sample_now`` stays 0 until the next command. At the end of the clear sweep and of every tap the energy macros' ``men`` must fall one edge after the window, and a shut gate holds it high, so both 256x64 macros write on every cycle (2 x 63.4 pJ x 133 MHz = 16.9 mW at the typical corner).
     - high
     - Each gate stays open for one edge after its window. Flags that one unit sets and another clears, the write strobes and the energy macro pin registers stay on the free-running clock.
     - ``registers`` and ``nco`` with the gate assertions, and the macro power by instance on both power cases (``runs/power_release.rst``, section 5: every macro within 0.1 uW of release 1.0)
   * - G5
     - ``read_word_after`` in the host interface loads on every edge and, after a READ of ``NCO_PHASE``, follows ``nco_acc`` at every frame while the interface is idle. The window's entering registers take the new sample on the accept edge itself. A rule that a gate must be open wherever a register would change fires in ``frames`` and ``afe_resets`` on values that nothing reads.
     - medium
     - The rule is judged against the release 1.0 load enables, and for a register without an enable only on the edges whose value is later read.
     - The group assertions in every bench run

The review found no fault in the gating check at 7.52 ns, where an enable
launched at 2.6 ns leaves about 4.8 ns, in the arithmetic stage spread,
which is measured on data-path delay, or in the scan chains, which stay
under 400 flops.

6. Release 1.1 closure findings
===============================

The first layouts of release 1.1 (runs ``rel11``, ``rel11c`` and
``rel11d``), their sign-off runs and own checks, and the hand-off views
were read again against the targets of release 1.0. The cases found are
listed in the following table. Each was closed on run ``rel11e``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The trace registers and the scan chain ends sat on the bin engine's gated subtree, the latest of the tree, and 35 port registers lay up to 0.675 ns from the mean clock arrival at the slow corner on run ``rel11``, against 0.5 ns.
     - high
     - The trace registers are on the free-running clock and load on the engine gate's enable, on the same edges as under the gate (specification section 7.2). ``flow/scan_stitch.tcl`` begins and ends every chain on a free-running flop (section 7.5).
     - ``clocks`` in the release run of ``rel11e``: port skew 0.255 ns (slow), 0.167 ns (typical), 0.103 ns (fast); the locked bench unchanged
   * - H2
     - Below the clock gates the tree clocked capture registers up to 0.52 ns ahead of their launch registers, so the slack-based repair left stage paths of 5.9 to 6.1 ns, a spread of 2.710 ns on ``rel11``.
     - high
     - ``flow/stage_budget.tcl`` gives the stage registers of ``scripts/stage_list.tcl`` a data-path budget that ignores clock latency, in the flow's repair after the tree only; sign-off and the hand-off SDC read the mode's constraints without it.
     - ``stage-paths`` on ``rel11e``, 1.484 ns
   * - H3
     - The Liberty models were written from the hand-off SDC with its driving cells, which ``write_timing_model`` counts into every arc from an input, the clock's too: 0.07 ns more clock-to-output in the fast model of ``rel11``, which hides hold misses at the top.
     - medium
     - The models are written from the hand-off SDC without its ``set_driving_cell`` lines (``flow/flow.mk``).
     - ``rebuilt`` in the release run of ``rel11e``
   * - H4
     - ``flow/clone.tcl`` cloned a register with loads listed before any cloning; where the next register of its scan chain had been cloned first, that register's SCD pin came back beside its clone's, and chains 24 and 26 of ``rel11c`` lost a flop each.
     - high
     - A register's loads are read again when it is cloned.
     - ``scan-shift`` on ``rel11e``, all 32 chains
   * - H5
     - The AFE reset synchronizer's flops stand by the reset pin, about 1.2 mm from the other ``afe_clk`` flops, and on ``rel11d`` hung on tree nets whose buffers stood 1.26 and 1.28 mm away: 154 ps of clock-pin slew at the typical corner, against 150 ps.
     - medium
     - A third ECO round (``flow/eco_clock.tcl``) gives a register clock pin more than 600 um from its tree buffer a clock buffer midway.
     - ``clocks`` in the release run of ``rel11e``: 109.7 ps at worst, on another flop

7. Release 1.2 area recovery and outline
========================================

The area recovery and the smaller outline of release 1.2 (specification
section 8.1) were reviewed on the requirements, the plan and the records,
flow scripts and RTL of release 1.1. The cases found are listed in the
following table, each with the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - At 4,421 sites the pin gaps between the edge rows' macros are 124.48 um, 104.48 um clear of the 10 um keep-outs. At 1.92 um on Metal2 they hold 54 pins, and the north gap carries the 70 host pins and the south gap the 70 clock, reset, test and scan pins, so pin placement fails before global placement (PPL-0111 on the trial outline).
     - high
     - The pins of both gaps alternate Metal2 and Metal4 at 1.44 um, 2.88 um on each layer (``flow/pins.tcl``). The cells at the host pins and the registers behind the output selects are placed in the strip between ``u_si_im`` and ``u_ep`` and just below the row before global placement, 298 um from their pins at worst, which the host budget counts (specification section 8.3).
     - ``make ci`` through global placement on the outline, the floorplan check's pin layer, span and pitch items and ``check-floorplan-bad`` (``runs/floorplan_12.rst``); host port timing in ``host-slack`` and sign-off's port skew on the release layout, run ``rel12i`` (``runs/route_rel12i.rst``)
   * - A2
     - The outline script rounds to whole rows and sites. An 11% cut from the release 1.1 basis gives 402 rows and a die over the 3,280,000 um2 ceiling, and only a basis of at most about 1,097,600 um2 keeps 401 rows.
     - high
     - The outline is held at 401 rows by 4,421 sites and a die of 3,279,555 um2, the largest under the ceiling. The basis was 1,095,270 um2 at the freeze (``runs/rtl_freeze_12.rst``) and is 1,117,019 um2 with the carry trees kept for the resampler, lanes and window, a starting utilization of 53.7% in place of 53% (``runs/synthesis_12.rst``, section 6).
     - ``make outline`` on the freeze's floorplan database, the floorplan check's utilization item, sign-off's die-area and cell-area goals on run ``rel12i``
   * - A3
     - A host output driven straight from a register with the same cycle behaviour loads on every transfer, which puts ``host_tx_ready`` back on 41 to 75 loads, and the 75-load form missed by 0.42 ns in an earlier run.
     - high
     - The two-entry buffer stays. Each output byte has its own copy of the read pointer (``read_pointer_byte[0..3]``), and the first copy drives the side bits, so no copy drives more than 8 selects. Each copy toggles on a transfer, so ``host_tx_ready`` loads 9 registers in place of 7. An RTL assertion holds the copies equal in every cycle (``runs/register_copies.rst``).
     - ``host-slack`` (setup at least 0.15 ns at the slow corner, hold at the fast corner) and sign-off's port skew on run ``rel12i``; every bench run with the assertion
   * - A4
     - The 17% mapping gain was measured against the slow Liberty, while the flow mapped against the typical one, and a mapping that uses the whole period at typical leaves slow-corner paths far over it.
     - medium
     - ``flow/synth.tcl`` maps against the slow Liberty with a 5.0 ns target. ABC relaxes every path to the longest that it sees, so the wide adders of the resampler, the result unit and the lanes are mapped apart as kept carry trees, and the repaired cell area was recorded by unit against ``rel11e`` before the freeze (``runs/synthesis_12.rst``).
     - the flow through placement repair on runs m6000 to cmp11, the record by unit, ``make outline``
   * - A5
     - The basis is read on the floorplan database, where every tied pin has its own tie cell, so shared ties do not reduce it. Most of the registers added before release 1.0 are pipeline registers that the stage spread needs, and only the copies kept with ``keep`` can go.
     - medium
     - The basis gain is the mapping's, with 42 flops of merged copies (``runs/register_copies.rst``). The pipeline registers of S1 and C10 stay. Ties are shared after the register cloning, at most 8 pins within 40 um (``flow/tie_share.tcl``), a gain in the routed area only.
     - ``make outline`` after each change and the locked bench. ``stage-paths`` on the placement and tree stage of ``rel12e`` read 2.611 and 2.321 ns against 2.256 ns, and on the routed layouts of ``rel12i`` and ``rel12k`` read 1.879 and 1.999 ns, within the bar
   * - A6
     - Step 5 of the resampler was built as ``(g0 * 44739243 + 2^27) >>> 28``, in the RTL and in the model alike. The multiplier exceeds ``2^28 / 6`` by 1/3, which adds ``g0 / (3 * 2^28)`` to the quotient, so an exact negative half of ``g0 / 6`` (``g0 = -3``) is taken one LSB low, and for ``|g0|`` near ``2^29`` the error reaches 2/3 of an LSB. A bench that compares the RTL with the same model cannot see it.
     - high
     - Passes 3 and 4 form ``(g0 * 715827883 + 9 * 2^28) >>> 32``, which equals ``floor((g0 + 3) / 6)`` for every 30-bit ``g0``, and the c operand of the multiply-add enters at weight 1 in place of 16. The model computes ``(g0 + 3) // 6``, the formula of specification section 3.4.
     - ``divide-check`` (all 2^30 values of ``g0`` through the RTL's pass constants) and ``divide-check-bad`` in ``make ci``; the bench case ``halves``, which fails on the earlier resampler; the locked cases ``nco``, ``signal`` and ``workload``, regenerated with the rounding
