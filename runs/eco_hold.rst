.. ===========================================================================
.. eco_hold.rst : port chain bound and ECO hold margin on run ps
.. ===========================================================================

=========================================
Port chain bound and ECO hold margin
=========================================

1. Starting point
=================

The whole sign-off run of run ps passed with two figures close to their
bars: port skew 0.452 ns against 0.5 at the slow corner
(``u_host.side_result``, clocked at 2.796 ns against a mean of 2.344 ns),
and hold +0.003 ns at the slow corner into ``u_si_re`` ``A_DIN[14]``. The
tree stage had bounded the port chains at 0.4 ns past its own mean of
2.665 ns, and the ECO stage had planned hold with a margin of 0.03 ns and
read +0.00 ns after its route.

Every figure below was taken on copies of the databases of run ps (RTL
c27e6f7, the clean rebuild that gave the same routed netlist and DEF), in
sessions of the flow with both corners loaded, or on sign-off's own SPEF
files of the same layout.

2. Mean clock arrival
=====================

The flow calls the same ``mean_clock_arrival`` as sign-off, over the same
9,123 register clock pins (macros left out), each taken midway between its
early and late latency under the 5% derates. The mean differs only by the
parasitics it is timed with, as the following table shows.

==================  ===========================  ==================
Database            Parasitics                   Mean arrival, slow
==================  ===========================  ==================
4_1_cts.odb         placement estimate           2.667 ns
6_final.odb         placement estimate           2.667 ns
6_final.odb         sign-off SPEF                2.344 ns
==================  ===========================  ==================

The tree did not move from the tree stage to the final database (2 ps at
most on any register under the same estimate). With sign-off's SPEF the
flow's session reads exactly sign-off's figure (2.3439 ns). Extracted, each
register arrives at 0.80 to 0.93 times its estimated latency (0.88 on
average): the placement estimate of the clock wires is pessimistic, while
the cells of a port chain change little.

A chained register therefore drifts later against the mean between the
step that builds its chain and sign-off. The chain on
``clknet_leaf_365_clk_regs`` drifted most, as listed in the following
table.

=============================================  ==================
Point                                          Latest register
=============================================  ==================
``port_skew.tcl``, chain as built              +0.347 ns
End of the tree stage (legalized, repaired)    +0.385 ns
Final database, placement estimate             +0.407 ns
Final database, sign-off SPEF                  +0.452 ns
=============================================  ==================

3. Port chain bound
===================

``port_skew.tcl`` now times each chain as built against
``mean_clock_arrival`` and takes the last buffer off any chain whose
latest register lies more than 0.38 ns past the mean. The margin of
0.12 ns covers the largest drift of run ps (0.105 ns). Legalizing the
buffers before timing them was tried: the chain read +0.365 ns in place of
+0.347 ns, but the tree stage then ended at -0.19 ns in place of -0.09 ns,
so it was not kept.

The tree stage was run again on the placement of run ps with the new
script (5 minutes with four threads). It built the same 16 chains on the
same 45 registers, none past the bound, and ended at -0.09 ns with 865
hold buffers, as before::

    port_skew.tcl: 45 input port paths miss setup, 16 chains on 45 registers, latest 0.374 ns after the mean of 2.667 ns (bound 0.38 ns)
 A layout that drifts as run ps did reaches at most 0.485 ns
at sign-off. The trim was exercised with a stage delay guess
of 0.07 ns, where it shortened every chain back to the bound in two
rounds.

4. ECO hold margin
==================

The resizer estimates every net that it touches from its global route,
and keeps that estimate on the nets where it undoes a move. Those
estimates read up to twice the extracted load (``state_re[14]`` to
``hold15424``: 10.8 fF against 5.5 fF), so the plan saw hold that the
routed design did not have. The endpoints that lost most are listed in the
following table (slow corner unless marked).

==========================  ========  ========  ========  ========
Endpoint                    Before    Planned   Routed    Sign-off
==========================  ========  ========  ========  ========
``u_si_re`` ``A_DIN[14]``   -0.0011   +0.0427   +0.0032   +0.0032
``u_si_re`` ``A_DIN[13]``   +0.0058   +0.0355   +0.0101   +0.0101
``u_si_re`` ``A_DIN[7]``    +0.0132   +0.0410   +0.0175   +0.0175
``u_si_re`` ``A_DIN[11]``   +0.0155   +0.0788   +0.0198   +0.0198
``u_si_im`` ``A_ADDR[1]``,  +0.1102   +0.0959   +0.0593   +0.0695
fast
==========================  ========  ========  ========  ========

None of the four ``u_si_re`` endpoints was edited: the routed slack is the
slack before the ECO plus 4 ps. ``A_ADDR[1]`` lies behind a net that
``repair_design`` split, and its loss is that of a rerouted net.

``eco_plan.tcl`` now reads the extracted SPEF back on every net that the
repair left unchanged, estimates the changed nets again, and judges hold
on that. ``repair_timing -hold`` run again on that view took
``A_DIN[14]`` from -0.001 to +0.031 ns without adding a cell, so each
endpoint still below the margin gets a buffer of its own beside its
driver instead. A second ECO round in ``flow/flow.mk`` plans again on the
routed and extracted result and is applied only if it finds edits.

5. Results
==========

The ECO stage was run on a copy of the filled routed database of run ps
(``5_3_fillcell.odb``) with four threads. The plan of the first round read
hold on extracted wires after the resizer, added the buffers, and wrote a
planned figure that the route then kept::

    eco_plan.tcl: after the resizer, worst hold -0.0011 ns with unchanged nets extracted
    eco_plan.tcl: 4 hold buffers beside their drivers, worst hold 0.0296 ns
    eco_apply.tcl: hold 0.0319 ns as routed, 0.0296 ns planned, -0.0023 ns lost in the route

The four ``buf_1`` went on ``u_si_re`` ``A_DIN[7]``, ``[11]``, ``[13]`` and
``[14]``. The apply session legalized 41 cells (31 moved), rerouted 43
nets, and the router and the antenna repair ended with no violation. The
second round planned on that result, found nothing below the margin and
kept the database::

    eco: the second round found nothing to repair, 5_5_eco.odb is kept

The stage before and after the change is compared in the following table.
Slack is the flow's own, extracted as sign-off extracts it.

=============================  ===============  ===============
Figure                         Before (run ps)  After
=============================  ===============  ===============
Hold planned                   +0.031 ns        +0.0296 ns
Hold as routed, slow           +0.0032 ns       +0.0350 ns
Hold as routed, fast           +0.0220 ns       +0.0319 ns
``A_DIN[14]`` as routed, slow  +0.0032 ns       +0.0893 ns
Setup as routed                +0.13 ns         +0.13 ns
Cells added, resized           36, 1            40, 1
Plan, apply, second plan       3, 11, none min  5, 21, 5 min
=============================  ===============  ===============

The run times of the old stage are with eight threads and those of the new
one with four, while other jobs ran on the machine.

6. Not checked
==============

No sign-off run was made on the new ECO database, and the finish stage
was not run on it. At the fast corner the flow's extraction reads more
hold than sign-off's on paths that the ECO does not touch: on run ps
``u_mul_re.m1_sum[25]`` ``SCD`` read +0.0319 ns in the flow and +0.0225 ns
at sign-off, with the capture clock 34 ps later at sign-off. The fast
corner at sign-off is therefore expected near +0.022 ns rather than the
+0.03 ns margin. The early exit of the hold buffer loop, when no endpoint
is left below the margin, was added after this run and only skips
restores that change nothing. The chain bound was not yet tried on a
layout with the smaller load behind ``host_tx_ready``.
