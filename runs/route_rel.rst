.. ===========================================================================
.. route_rel.rst : stage balance, cloning and port timing, run rel
.. ===========================================================================

==================================================
Stage balance, cloning and port timing (run rel)
==================================================

1. Starting point
=================

Run ``ps`` was signed off, but three of its results held by chance or by a
narrow reading. Its stage table judged only the bin-update and tap stages,
and counted in full its worst paths spread from 1.92 ns (squarer term) to
6.62 ns (sample difference) with sign-off's slow extraction. Its clone
stage ran after the placement repair and cloned nothing. The chains behind
``host_tx_ready`` kept its capture registers 0.452 ns after sign-off's mean
arrival, against 0.5 ns, and its ECO read +0.00 ns of hold after its own
reroute.

Run ``rel`` is RTL 0759730 (``runs/rtl_freeze.rst``, section 3) on the same
outline, floorplan and macro rows, built from synthesis at 8 threads. Its
flow is that of commit 366eb52. Two script changes came in while it ran:
the port-chain margin of adff385 after its tree stage, which had added no
chain, and the early exit of the ECO's hold loop (2ae025a) after its first
ECO round, which only skips reads that change nothing.

2. Changes
==========

Stage balance (RTL)
    The squarer takes two Booth digits a cycle and decodes them in its term
    stage, the divider is non-restoring, four copies of the remainder's
    sign and of the squarer's low digit bits each drive a quarter of the
    loads, and the entering samples are registered beside the leaving ones.

Host output buffer (RTL)
    The result stream leaves through a two-entry buffer read through a 2:1
    select, so ``host_tx_ready`` loads 7 registers in place of 75.

Cloning on the global placement (``flow/clone.tcl``)
    The clone stage is the ``PRE_RESIZE_TCL`` hook, ahead of the setup
    repair. It lists every candidate with its decision (``runs/clones.txt``,
    rules in ``runs/clone_stage.rst``).

Port chains bounded against sign-off's mean (``flow/port_skew.tcl``)
    Chains are measured against the mean that sign-off computes, and held
    to 0.38 ns.

ECO hold on extracted wires (``flow/eco_plan.tcl``)
    The plan judges hold with every untouched net extracted, buffers what
    the resizer leaves short, and a second round plans again on the routed
    result (``runs/eco_hold.rst``).

3. Results by stage
===================

The figures of each stage are listed in the following table. Up to global
route they are the flow's own at the slow corner with 1.12 times the
nominal wire capacitance. The route and ECO rows are the ECO stage's
extraction, scaled as sign-off scales it.

=================  =========  =========  =========  ==========================
Stage              WNS        TNS        Hold       Note
=================  =========  =========  =========  ==========================
Clone stage        -0.79 ns   -10.6 ns   n/r        before the setup repair,
                                                    19 registers cloned
Placement          +0.16 ns   0.00 ns    -0.69 ns   after the setup repair
Clock tree         +0.11 ns   0.00 ns    +0.05 ns   no port chain
Global route       +0.05 ns   0.00 ns    n/r        overflow 0
Route              -0.61 ns   -5.33 ns   -0.08 ns   0 violations
ECO, round 1       -0.04 ns   -0.04 ns   +0.023 ns  51 cells added, 3 resized
ECO, round 2       +0.13 ns   0.00 ns    +0.030 ns  5 cells added, 1 resized
=================  =========  =========  =========  ==========================

The tree stage found no input port path that missed setup, so it added no
chain::

    port_skew.tcl: 0 input port paths miss setup at the slow corner, no chain added, mean arrival 2.547 ns

The clone stage took 441 candidates and cloned 19 registers, among them the
read pointer copy of the host output buffer and a squarer digit copy. The
twiddle registers (8 or 9 sinks over about 1,000 to 1,250 um, across both
lanes) are candidates and were kept with more than 3.3 ns of slack, and the
sample-difference registers are not candidates (2 sinks within 10 um). The
setup repair that follows left the clones between +0.21 and +2.11 ns.

Detailed routing lost 0.66 ns of setup against global route, on 33
endpoints, which the first ECO round repaired to -0.04 ns. The second round
planned on the routed result, repaired the last endpoint, and lost 1.7 ps
of hold in its own route against its plan::

    eco_apply.tcl: hold 0.0231 ns as routed, 0.0294 ns planned, 0.0063 ns lost in the route
    eco_apply.tcl: hold 0.0299 ns as routed, 0.0316 ns planned, 0.0017 ns lost in the route

4. Stage paths
==============

With sign-off's slow-corner extraction the worst paths of the arithmetic
stages lie between 3.90 ns (bin M1) and 5.70 ns (tap operand), a spread of
1.80 ns against 2.256 ns (``runs/stage_paths.txt``). The NCO update holds
+1.35 ns of slack. On run ``ps`` the same table, counted in full, spread
over 4.69 ns.

5. Not checked here
===================

The figures above are the flow's own. The sign-off figures of this layout
are in ``runs/signoff_rel.rst``.
