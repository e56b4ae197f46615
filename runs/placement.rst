.. ===========================================================================
.. placement.rst : placed timing, setup repair and register cloning
.. ===========================================================================

======================================
Placement timing and register cloning
======================================

1. Runs
=======

The final run (variant ``base``) was built from RTL commit 439019e with the
outline re-derived at 53% (core 2,201.28 by 1,572.48 um). The stock place
stage of the flow ends with ``repair_design``, so its report gives the
timing of the unrepaired netlist. ``flow/place_repair.tcl`` now runs setup
repair on the legal placement, with a second pass where the first leaves a
negative endpoint, and writes ``3_place_repair.rpt``. This is the first
timing judgment of the block: slow corner, scan flops in place, both clock
gates, 5% derates and 0.23 ns of setup uncertainty. The clone stage
(``flow/clone.tcl``, ``make -f flow/flow.mk clone``) then reads
``3_5_place_dp.odb`` and writes ``3_6_place_clone.odb``, which the clock
tree stage reads as ``3_place.odb``.

Both scripts were first tried on the v53 placement, which was built before
commit db7be93 (24 chains, old host read path).

2. Reset bypass in the flow constraints
=======================================

The v53 placement showed a TNS of -3,749 ns. Most of it came from the path
below, which runs from ``rst_n`` through the reset synchronizer's test
bypass into the reset pins of every core register::

    Startpoint: rst_n (input port)
    Endpoint: u_result.line_count[25]$_DFFE_PN0P_
                             5.00    5.00   max_delay
                             7.45   data arrival time
                            -2.79   slack (VIOLATED)

The flow leaves ``scan_en`` free so that hold repair sees the shift paths,
and it also left ``test_mode`` free. The bypass then fell under the 5 ns
reset bound of the functional mode, although only the shift mode selects it
and bounds it at 20 ns. ``constraints/func.sdc`` now holds ``test_mode`` at
0 in the flow as well as in sign-off. With that, v53 had 215 failing
endpoints and a TNS of -115 ns before repair.

3. Placed timing
================

The setup figures before and after the repair are given in the following
table. Hold is read with ideal clocks and is limited by the SRAM input pins
until the tree is built.

===================  ==========  ==========  =========  =========  ========
Run                  WNS before  TNS before  WNS after  TNS after  Hold
===================  ==========  ==========  =========  =========  ========
v53 (trial)          -3.68 ns    -115.05 ns  -0.35 ns   -2.57 ns   -0.71 ns
final, RTL 439019e   -1.26 ns    -123.50 ns  +0.059 ns  0.000 ns   -0.70 ns
===================  ==========  ==========  =========  =========  ========

On v53 the first pass stalled at -0.397 ns on ``u_host.read_word_after[12]``
for 80 moves. A second pass, run in the clone stage from the legal
placement, closed it to +0.002 ns in 27 moves, so ``place_repair.tcl`` now
repeats the pass when the slack is still negative. The final run needed
the second pass for two endpoints::

    [INFO RSZ-0094] Found 210 endpoints with setup violations.
        final |  2 |  25 |  18 |  0 |  1 | +0.0% |  0.006 | ...
    [INFO RSZ-0094] Found 2 endpoints with setup violations.
        final |  0 |   1 |   0 |  0 |  0 | +0.0% |  0.058 | ...

The final run repaired to a setup margin of 0 ns. The present
``place_repair.tcl`` repairs to 0.8 ns for the stage spread, which this run
did not use.

The worst placed paths of the final run end in the host interface
(``u_host.read_space``, ``u_host.send_space``, ``u_host.side_data``), each
with 0.06 ns to spare. The new host read path (three registered word
offsets) no longer appears among them.

The cell counts and areas at each point are listed in the following table.

=====================  ======  ==============  ===========
Database               Cells   Cell area um2   Utilization
=====================  ======  ==============  ===========
3_3_place_gp.odb       78,532  1,223,858       53.02%
3_5_place_dp.odb       84,892  1,272,909       54.44%
3_6_place_clone.odb    84,914  1,273,741       54.46%
=====================  ======  ==============  ===========

4. Clone stage
==============

The stage takes every scan flop whose output reaches at least 16 cells
through the buffer tree of ``repair_design`` and whose worst path is under
0.6 ns of slack, the loss expected between placement and global route. The
sinks are cut into groups of about 16 across the longer side of their
spread (at most four copies). The original keeps the group nearest to it,
and each clone (same master, D, clock, reset and scan enable) is placed
three quarters of the way towards its group. The old buffer tree is
removed, ``repair_design`` buffers the new nets and the placement is
legalized. Each clone joins the scan chain of its original, directly ahead
of it, and ``scan_chains.txt`` is rewritten with it. A setup repair pass
follows, since the new trees are built from small buffers.

The registers cloned in the final run are listed in the following table
(``runs/clones.txt``).

============================================  ======  ===========  ======  ======
Register                                      Fanout  Per copy     Before  After
============================================  ======  ===========  ======  ======
``u_result.second[0]``                        67      17/17/17/16  0.164   0.383
``u_result.second[2]``                        50      13/12/13/12  0.366   0.721
``u_result.u_mul_i.accumulate_high``          65      16/17/16/16  0.469   0.584
``u_host.side_valid``                         37      12/13/12     0.471   0.827
============================================  ======  ===========  ======  ======

The slacks are in ns, at the register's sinks. The design's setup WNS after
the stage was +0.041 ns with no failing endpoint. On v53 the stage cloned
six registers (13 clones) and took their worst sink slack from 0.110 ns to
0.691 ns.

Only four registers qualified. The twiddle selects, the difference copies,
the sequencer and the macro address registers are already copied per row
group in the RTL, and after the placement repair none of them has under
0.6 ns of slack. They will be taken by the same stage if a later netlist
puts them inside that margin.

5. Checks
=========

``make -f flow/flow.mk check-floorplan`` on ``3_6_place_clone.odb`` passed
every item: utilization 52.99% of the floorplan's cells, chains of 271 to
301 flops, and no cell in a halo. ``make -f scripts/checks.mk scan-shift``
on the same database shifted all 32 chains with no error, the cloned
chains included (14, 23 and 25).

6. Open points
==============

The equivalence of the cloned netlist with the synthesized one is left to
the sign-off run. The clone record reads slack with placement parasitics,
so its figures are estimates until the routed design is extracted.
