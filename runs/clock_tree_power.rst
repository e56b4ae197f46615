.. ===========================================================================
.. clock_tree_power.rst : clock tree sizing for power, runs t1 to t9
.. ===========================================================================

===================================
Clock tree sizing for power (t1-t9)
===================================

1. Starting point
=================

The tree of run ``rel`` was built with no buffer list. The tree builder
then infers ``sg13g2_buf_16`` for the root and the leaves, and every level
between takes the same cell, so the free-running ``clk`` tree has 694 leaf
and 276 inner 16x buffers and 290 dummy loads. Their inputs load the tree
more than the 9,300 clock pins do, and sign-off's power check gives the
tree 31.8 mW of the 63.8 mW of the ``workload`` case at the typical
corner.

Every run below starts from a copy of the placed database of ``rel``
(``3_place.odb``, RTL 0759730) and reruns only the tree stage
(``make -f $FLOW_HOME/Makefile ... do-cts``) at 3 or 4 threads. Each idea was
judged on the tree stage's database with ``make -f flow/flow.mk
tree-report``, which runs ``scripts/tree_power.tcl`` once and
``scripts/tree_clock.tcl`` at each corner, both with placement
parasitics.

2. Power estimate before routing
================================

``scripts/tree_power.tcl`` reads the typical Liberty of the cells and the
SRAMs, sets the ports as sign-off's power check does, and reads the
activity that this check wrote for the ``workload`` case on the sign-off
run of ``rel`` (gate-level simulation of the final netlist). The tree is
walked from the clock ports through buffers and clock gates, and each
branch takes the activity of its port or gate output, because the tree's
own cell names do not match the final netlist. On the tree stage of
``rel`` the estimate lies within 1% of sign-off's figures, as the following
table shows.

===========================  ===============  ===================
Group                        Sign-off, rel    Tree stage, rel
===========================  ===============  ===================
Clock tree                   31.8 mW          32.00 mW
Flip-flops                   25.6 mW          25.55 mW
Combinational cells          2.9 mW           2.85 mW
SRAM macros                  3.6 mW           3.57 mW
Total                        63.8 mW          63.95 mW
===========================  ===============  ===================

Of the 288,598 activity names, 715 are missing in the tree stage of
``rel``, 1,193 in ``t3`` and 2,637 in ``t9``. They are the pins of cells
that routing and the ECO added or renamed, and in ``t9`` also the 773
dummy loads that it no longer has. The tree's pins take the activity of
their root, so the missing names touch only data nets, whose new cells
take the activity that the timer propagates to them.

3. Runs
=======

The settings of each run are listed in the following table. The list
and the buffers are flags of ``CTS_ARGS``, which replaces every flag that
the flow derives from ``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER`` and
``CTS_BUF_DISTANCE``, so those are repeated in it.

=====  ==================  =========  ======  ======  ==================
Run    Buffer list         Root       Leaf    Dummy   Hooks added
=====  ==================  =========  ======  ======  ==================
rel    none (inferred)     buf_16     buf_16  yes     none
t1     buf_2 buf_4 buf_8   buf_16     buf_4   yes     none
t2     buf_2 buf_4         buf_16     buf_4   yes     leaf sizing
t3     buf_2 buf_4 buf_8   buf_16     buf_4   yes     leaf sizing
t4     buf_2 buf_4 buf_8   buf_16     buf_4   no      leaf sizing, SRAM
                                                      feed correction
t5     buf_2 buf_4 buf_8   buf_16     buf_4   no      as t4
t9     buf_2 buf_4 buf_8   buf_16     buf_4   no      as t4, SRAM feeds
                                                      in up to 3 rounds
=====  ==================  =========  ======  ======  ==================

With a list, the tree builder builds every inner level from the largest
buffer in it and the leaves from ``-sink_clustering_buffer``. ``t1``
therefore had all inner buffers at ``buf_8`` and ``t2`` all at ``buf_4``.
``t5`` rebuilt the database of ``t4`` byte for byte, so the figures of
``t4`` are those of ``t5``, and run ``t6`` rebuilt it once more from the
flow of that commit. ``t9`` is the committed setting, and run ``t10``
rebuilt its database byte for byte from the final commit.

``t1`` left 31 tree nets with clock pins over 100 ps at the slow corner
and two over 200 ps (``clknet_leaf_450_clk_regs`` and
``clknet_leaf_216_u_result.gclk``), both leaves that
``flow/clock_leaves.tcl`` had stretched to a distant register. The
clock-pin slew of ``rel`` at the tree stage matched its routed slew at
sign-off within 5% for 99% of its 9,308 clock pins at the typical corner,
but one pin (``u_window.entering0_i[22]``) went from 49 to 96.5 ps. ``flow/leaf_drive.tcl``
therefore sizes a tree buffer up one step at a time until the clock pins
that it drives lie under 120 ps at the slow corner. In ``t3`` it made 9
steps on 6 buffers.

``t2`` saved a further 2 mW, but its ``buf_4`` levels added 0.65 ns of
insertion delay at the slow corner, raised the skew from 0.64 to 0.86 ns
and the hold buffers from 675 to 974, and left 52 trunk buffers for the
sizing step. It was not kept.

The dummy loads balance the branch loads of the H-tree. With ``buf_4``
leaves of 3.7 fF they took 0.7 mW in the free-running tree, and ``t4``
without them had 0.03 ns more skew at every corner, so they are left out.

``flow/sram_clock.tcl`` picks each macro's feed point from a buffer
estimate that leaves out the wire from the feed point to the macro. In
``t3`` ``u_si_re`` was fed over 886 um and came 0.21 ns ahead of its pin
registers. The hook now measures each macro after hanging it, and a macro
that misses 0.6 ns by more than 0.1 ns moves its feed to the tree buffer
nearest the target shifted by the miss. In ``t4`` three macros moved, as
the flow reports::

    sram_clock.tcl: u_lane_i.g_current.u_si_im.u_macro       missed the advance by +0.214 ns, now fed from clkbuf_3_3_0_clk_regs, 857 um away
    sram_clock.tcl: u_lane_i.g_current.u_si_re.u_macro       missed the advance by +0.413 ns, now fed from clkbuf_3_2_1_clk_regs, 1238 um away
    sram_clock.tcl: u_result.u_eq.u_macro                    missed the advance by +0.161 ns, now fed from clkbuf_3_5_1_clk_regs, 730 um away

A long feed wire also slows the other loads of its tree net. In ``t4``
the new feed of ``u_si_re`` was ``clkbuf_3_2_1_clk_regs``, which also
feeds both window macros, and ``u_win1`` fell from 0.647 ns (``t3``) to
0.459 ns. The hook therefore measures every
macro again after each round and corrects in up to three rounds. In
``t9`` the second round moved ``u_si_re``, ``u_sv_im`` and ``u_sv_re``,
and the third found nothing more to move.

4. Power
========

The power of each run at the typical corner with the ``workload``
activity is listed in the following table, in mW.

===========================  ======  ======  ======  ======  ======  ======
Group                        rel     t1      t2      t3      t5      t9
===========================  ======  ======  ======  ======  ======  ======
``clk`` tree, free-running   29.75   14.61   13.08   14.65   14.21   14.22
Dummy loads                  1.47    0.74    0.39    0.74    0       0
Gated trees                  0.74    0.35    0.30    0.35    0.34    0.34
``afe_clk`` tree             0.035   0.033   0.033   0.033   0.033   0.033
Clock tree                   32.00   15.73   13.81   15.77   14.58   14.59
Clock gates                  0.004   0.004   0.004   0.004   0.004   0.004
Flip-flops                   25.55   25.32   25.31   25.32   25.34   25.34
Combinational cells          2.85    2.83    2.85    2.83    2.83    2.83
SRAM macros                  3.57    3.57    3.57    3.57    3.57    3.57
Total                        63.95   47.45   45.54   47.49   46.31   46.33
===========================  ======  ======  ======  ======  ======  ======

In ``t9`` the free-running tree splits into 8.15 mW in 692 ``buf_4``
leaves, 5.84 mW in 287 ``buf_8`` buffers and 0.23 mW in 7 ``buf_16``.
The leaves' switching power, 4.7 mW, is mostly the clock pins of the
flip-flops, which only gating can reduce.

5. Tree cells
=============

The tree cells of all three clocks are listed in the following table. A
leaf drives at least one register or macro clock pin, and an inner buffer
drives only tree cells.

=======  ==========  =====  =====  =====  =====  =====  =====
Role     Cell        rel    t1     t2     t3     t5     t9
=======  ==========  =====  =====  =====  =====  =====  =====
Leaf     buf_4       0      1,461  1,493  1,457  1,457  1,457
Leaf     buf_8       8      73     24     72     71     71
Leaf     buf_16      1,542  16     34     21     21     21
Inner    buf_4       0      0      608    0      0      0
Inner    buf_8       0      609    0      609    610    610
Inner    buf_16      616    8      8      8      8      8
Dummy    all sizes   773    773    773    773    0      0
=======  ==========  =====  =====  =====  =====  =====  =====

The 8 ``buf_8`` leaves of ``rel`` and ``t9`` that drive macros are the
SRAM clock buffers. Of the 29 cells at 16x in ``t9``, 18 form the
``afe_clk`` tree (0.03 mW), which the tree builder builds from the root
buffer because its 59 registers form no leaf clusters. The sizing step
took 5 buffers to 16x, and the other 6 are the roots of the ``clk``,
register and gated trees and one delay buffer of the latency balancing.

Each clock gate drives a ``buf_16`` root of its own, placed beside it,
and its clock input comes from a ``buf_8`` of the ``clk`` macro tree.
Every clock net of ``t9`` has at most 8 loads, the kit's fanout limit.

6. Timing per corner
====================

Each corner was timed in a session of its own, as sign-off times it,
with the flow's constraints and placement parasitics. The insertion delay
and skew of ``clk`` at its 9,241 register clock pins and the worst of its
75 port registers against the mean are listed in the following table.
Each register's latency is taken midway between its early and late
arrival, as sign-off takes it for the port budgets.

======  ======  ==========  ==========  ==========  ========  ==========
Corner  Run     Min         Max         Mean        Skew      Port reg.
======  ======  ==========  ==========  ==========  ========  ==========
slow    rel     2.272 ns    2.947 ns    2.547 ns    0.675 ns  +0.245 ns
slow    t1      2.445 ns    3.083 ns    2.709 ns    0.638 ns  +0.208 ns
slow    t2      2.944 ns    3.805 ns    3.358 ns    0.861 ns  +0.315 ns
slow    t3      2.445 ns    3.083 ns    2.708 ns    0.638 ns  +0.209 ns
slow    t5      2.443 ns    3.114 ns    2.712 ns    0.671 ns  -0.226 ns
slow    t9      2.443 ns    3.109 ns    2.731 ns    0.666 ns  -0.245 ns
typ     rel     1.530 ns    2.084 ns    1.721 ns    0.553 ns  +0.214 ns
typ     t1      1.611 ns    2.053 ns    1.777 ns    0.442 ns  +0.159 ns
typ     t2      1.886 ns    2.448 ns    2.132 ns    0.562 ns  +0.200 ns
typ     t3      1.611 ns    2.053 ns    1.777 ns    0.442 ns  +0.159 ns
typ     t5      1.610 ns    2.078 ns    1.778 ns    0.469 ns  +0.149 ns
typ     t9      1.610 ns    2.078 ns    1.790 ns    0.469 ns  -0.159 ns
fast    rel     1.105 ns    1.593 ns    1.254 ns    0.488 ns  +0.192 ns
fast    t1      1.138 ns    1.468 ns    1.254 ns    0.330 ns  +0.127 ns
fast    t2      1.288 ns    1.688 ns    1.446 ns    0.400 ns  +0.141 ns
fast    t3      1.138 ns    1.468 ns    1.254 ns    0.330 ns  +0.127 ns
fast    t5      1.137 ns    1.492 ns    1.253 ns    0.355 ns  +0.117 ns
fast    t9      1.137 ns    1.492 ns    1.260 ns    0.355 ns  +0.110 ns
======  ======  ==========  ==========  ==========  ========  ==========

The worst clock-pin slew of the registers and macros, the range of the
eight SRAM clock advances, and the worst setup and hold slack of the same
sessions are listed in the following table. The advance is set at the
slow corner and shrinks with the tree's delay at the faster corners.

======  ======  ========  ==================  ==========  ==========
Corner  Run     Slew      SRAM advance        Setup       Hold
======  ======  ========  ==================  ==========  ==========
slow    rel     97.2 ps   0.257 to 0.628 ns   +0.117 ns   +0.069 ns
slow    t1      217.7 ps  0.206 to 0.706 ns   +0.119 ns   +0.083 ns
slow    t2      117.2 ps  0.310 to 0.580 ns   +0.148 ns   +0.100 ns
slow    t3      119.6 ps  0.206 to 0.705 ns   +0.119 ns   +0.083 ns
slow    t5      117.7 ps  0.459 to 0.689 ns   +0.123 ns   +0.139 ns
slow    t9      117.7 ps  0.590 to 0.689 ns   +0.143 ns   +0.157 ns
typ     rel     69.5 ps   0.210 to 0.409 ns   +0.976 ns   +0.058 ns
typ     t1      139.0 ps  0.147 to 0.432 ns   +0.990 ns   +0.072 ns
typ     t2      74.9 ps   0.205 to 0.358 ns   +1.010 ns   +0.074 ns
typ     t3      73.9 ps   0.147 to 0.432 ns   +0.990 ns   +0.072 ns
typ     t5      72.2 ps   0.266 to 0.423 ns   +0.991 ns   +0.064 ns
typ     t9      72.2 ps   0.356 to 0.433 ns   +1.003 ns   +0.091 ns
fast    rel     56.0 ps   0.182 to 0.294 ns   +1.460 ns   +0.050 ns
fast    t1      92.9 ps   0.112 to 0.287 ns   +1.467 ns   +0.050 ns
fast    t2      56.1 ps   0.143 to 0.239 ns   +1.481 ns   +0.050 ns
fast    t3      55.8 ps   0.112 to 0.287 ns   +1.467 ns   +0.050 ns
fast    t5      54.8 ps   0.165 to 0.281 ns   +1.467 ns   +0.028 ns
fast    t9      54.8 ps   0.231 to 0.296 ns   +1.474 ns   +0.050 ns
======  ======  ========  ==================  ==========  ==========

The ``afe_clk`` tree kept its skew under 0.05 ns in every run. The SRAM
clock advance of each macro at the slow corner is listed in the following
table.

=======================  ========  ========  ========  ========
Macro                    rel       t3        t5        t9
=======================  ========  ========  ========  ========
``u_si_im``              0.388 ns  0.421 ns  0.689 ns  0.689 ns
``u_si_re``              0.257 ns  0.206 ns  0.529 ns  0.663 ns
``u_sv_im``              0.537 ns  0.599 ns  0.594 ns  0.680 ns
``u_sv_re``              0.498 ns  0.577 ns  0.574 ns  0.674 ns
``u_ep``                 0.628 ns  0.705 ns  0.681 ns  0.681 ns
``u_eq``                 0.454 ns  0.500 ns  0.590 ns  0.590 ns
``u_win0``               0.531 ns  0.592 ns  0.549 ns  0.639 ns
``u_win1``               0.589 ns  0.647 ns  0.459 ns  0.682 ns
=======================  ========  ========  ========  ========

The flow's own slack after the tree stage's repair, with both corners
loaded, and its hold buffers are listed in the following table.

=====  =========  =========  ============  ==========
Run    Setup      Hold       Hold buffers  Cell area
=====  =========  =========  ============  ==========
rel    +0.11 ns   +0.05 ns   858           1,414,772
t1     +0.11 ns   +0.05 ns   672           1,350,897
t2     +0.14 ns   +0.05 ns   974           1,342,660
t3     +0.11 ns   +0.05 ns   675           1,350,897
t5     +0.11 ns   +0.03 ns   715           1,342,005
t9     +0.13 ns   +0.05 ns   674           1,342,005
=====  =========  =========  ============  ==========

The cell area is that of the flow's report before the hold repair, in
um2 without the macros. The hold slack of ``t5`` is +0.050 ns after the
repair and +0.03 ns after the legalization that follows it, on
``u_win0`` ``A_ADDR[3]`` at the fast corner. ``t9`` keeps +0.05 ns.

7. Global route of t5
=====================

``t5`` was taken through global routing with the flow's own stage
(``do-5_1_grt``) to see whether the smaller tree costs timing there.
``t9`` differs from it in the feeds of three SRAM clock buffers and in
the hold repair that follows, and was not taken further. The
figures are compared with those of ``rel`` in the following table.

=========================  ===========  ===========
Figure                     rel          t5
=========================  ===========  ===========
Overflow                   0            0
Setup WNS, TNS             +0.05 ns, 0  +0.04 ns, 0
Hold buffers added         67           3
Cell area                  1,433,894    1,362,103
Power, tree stage method   n/r          46.34 mW
=========================  ===========  ===========

The power is that of ``scripts/tree_power.tcl`` on ``5_1_grt.odb`` with
placement parasitics, of which 14.58 mW is the clock tree.

8. Tree of the gated RTL
========================

Run ``r11`` took the RTL with the seven clock gates (commit e4f9130)
through placement, and through the tree stage with the settings of
``t5`` (commit fc20d4d). Its tree reached the slow-corner clock-pin slew
limit of the sizing step everywhere but at three energy registers, whose
clock pins read 335 ps at the slow corner and 287 ps at the typical one.
``flow/clock_leaves.tcl`` had moved each of them off a trunk net of the
small energy tree to the nearest leaf on that trunk, which lay up to
1,000 um away::

    clock_leaves.tcl: u_result.ep_read\[47\]$_DFF_P_ moved from clknet_3_3_0_u_result.energy_gclk to clknet_leaf_24_u_result.energy_gclk

The hook now moves a register only to a leaf within 100 um, and gives any
other register a ``buf_4`` leaf of its own beside it. Run ``r11b``
repeated the tree stage of ``r11`` at commit 364e067, with that change and the three feed
rounds of ``flow/sram_clock.tcl`` (``t9``): 16 registers moved and 20 got
a leaf of their own. Its power was estimated with the activity that
sign-off's power check wrote for the ``workload`` case on the tree-stage
netlist of ``r11`` itself, so no name of a gated clock was missing (12
of 286,281 names were). The figures at the slow corner are listed in
the following table, with the power at the typical corner.

=========================  ==================  ==================
Figure                     r11                 r11b
=========================  ==================  ==================
Clock-pin slew             335.0 ps            129.0 ps
Skew of ``clk``            0.659 ns            0.659 ns
Worst port register        -0.303 ns           -0.309 ns
SRAM advance               0.366 to 0.758 ns   0.432 to 0.824 ns
Hold buffers               929                 969
Setup, hold                +0.27 ns, +0.11 ns  +0.28 ns, +0.05 ns
Clock tree power           9.06 mW             9.06 mW
Flip-flop power            13.53 mW            13.53 mW
Total power, ``workload``  29.05 mW            29.07 mW
=========================  ==================  ==================

The typical-corner clock-pin slew of ``r11b`` is 101.6 ps. Each gate
drives its own subtree from a ``buf_16`` root. The mean insertion delay
of each subtree at the slow corner, from ``r11b``, is listed in the
following table.

=====================================  =========  ========  ========  ========
Root                                   Registers  Min       Max       Mean
=====================================  =========  ========  ========  ========
``clk`` port, free-running             1,359      2.447 ns  3.001 ns  2.766 ns
``u_bin_seq.u_clock_gate``             1,752      2.726 ns  3.107 ns  2.941 ns
``u_window.u_clock_gate``              392        2.649 ns  2.854 ns  2.712 ns
``u_result.u_square.u_clock_gate``     557        2.758 ns  2.967 ns  2.947 ns
``u_result.u_energy_gate``             260        2.729 ns  2.970 ns  2.791 ns
``u_host.u_packet_gate``               467        2.526 ns  2.808 ns  2.707 ns
``u_resampler.u_clock_gate``           1,750      2.494 ns  2.858 ns  2.711 ns
``u_result.u_clock_gate``              2,708      2.532 ns  2.824 ns  2.715 ns
=====================================  =========  ========  ========  ========

The bin engine and squarer subtrees are the deepest and arrive about
0.2 ns after the others. The tree builder balances gated subtrees only
coarsely, and the skew of ``clk`` stays at the 0.66 ns of ``rel``. The
tree power of ``r11b`` splits into 5.99 mW for the free-running tree
(402 buffers), 2.16 mW for the bin engine subtree, 0.43 mW for the host
subtree and under 0.3 mW for each other gated subtree.

9. Not checked
==============

- No run was detail-routed or signed off. The power and timing above rest
  on placement parasitics and on the ``workload`` activity of ``rel``. The
  ``rate`` case does not exist yet, so the tree was not judged on it.
- The sizing step reads the slew in the flow's session, which read
  144.8 ps at ``u_resampler.history3[23]`` where a fresh session on the
  written database reads 44 ps. The register was moved there by
  ``flow/clock_leaves.tcl``. In both sessions its net
  ``clknet_leaf_221_u_resampler.gclk`` has 44.1 fF, but the flow's session
  reads 60 ps at the other three loads and 144.8 ps at this one, so its
  wire model for the moved pin differs (run ``t8``, with the reading
  printed from a copy of the hook). Run ``t7`` legalized after every round
  of resizing, which moved the resized buffers by at most 9.5 um and left
  the reading as it was. The cause was not found. The step errs toward a
  larger buffer, and 5 buffers went to 16x.
- In ``t9`` ``u_si_re`` is fed over 1,392 um, and its SRAM clock buffer
  sees 663.5 ps of slew at its input at the slow corner. No clock-pin
  limit applies there, but the advance of that macro rests on one long
  unbuffered wire, and extraction may move it more than the others.
- Most inner ``buf_8`` of ``t9`` drive 20 to 50 fF at the slow corner,
  the load of a ``buf_4`` leaf. ``t2`` showed that ``buf_4`` there saves
  about 2 mW for 0.65 ns of insertion delay and 0.22 ns of skew at the
  slow corner, and no setting between the two was tried.
- The new RTL's five clock gates were not tried. The settings and hooks
  find gates, leaves and macros by query and name no instance.
