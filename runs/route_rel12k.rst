.. ===========================================================================
.. route_rel12k.rst : runs rel12j, rel12k and rel12l, the release 1.2 layout
.. ===========================================================================

==================================================
Runs rel12j, rel12k and rel12l: release 1.2 layout
==================================================

1. Why the runs
===============

Run ``rel12i`` (``runs/route_rel12i.rst``) met every sign-off bar but
failed the project's ``dout-load`` check: ``u_window.u_win1.u_macro``
``A_DOUT[31]`` carried 63.34 fF at the slow corner against the project's
margin of 58 fF, a 300 um wire from the pin to its first buffer. It was also
built in one build folder continued at two later commits, so no
``make signoff`` from a clean checkout stood behind it. Commit 16d5c7a
makes the ECO plan buffer each A_DOUT net whose extracted slow-corner load
is over 56 fF, beside its pin, after the resizer's repairs
(``flow/eco_electrical.tcl``).

A layout change also changes the hand-off SDC files (they carry the DEF's
SHA-256 and the reference register's clock arrival) and the Liberty views,
and sign-off's ``rebuilt`` check compares the committed views with the
built ones. A clean ``make signoff`` can pass only at a commit that holds
the views of the layout it rebuilds, so the release took two builds: one
that makes the views, and a clean one at the commit that holds them.

2. Runs
=======

The three runs are listed in the following table. Each ran the flow with 8
threads (``NUM_CORES`` in ``flow/config.mk``).

======  =======  ==========================================================
Run     Commit   What it is
======  =======  ==========================================================
rel12j  fdf6c14  ``make signoff JOBS=12`` in a clean clone with an empty
                 build folder. Synthesis, floorplan, global placement,
                 placement, tree, global route, detailed route, fill and
                 the first ECO plan came out byte for byte those of
                 ``rel12i``. It was stopped in the first ECO round once
                 the views of rel12k were committed, since its commit holds
                 the views of rel12i.
rel12k  16d5c7a  The build folder of ``rel12i`` continued from its ECO
                 stage with the flow of 16d5c7a: ``make -f flow/flow.mk
                 finish``, then ``make views`` and ``views-commit``. Its
                 views are committed at ee5a6fd. It is the release 1.2
                 layout.
rel12l  ee5a6fd  ``make signoff JOBS=12`` in a clean clone with an empty
                 build folder, at the commit with the views of rel12k.
======  =======  ==========================================================

3. ECO rounds of rel12k
=======================

The first round planned the same 53 added cells, one resize and 298 pin
connections as ``rel12i``, and its edit list is byte for byte the same. The
A_DOUT nets that it read over 56 fF were six of ``u_win1`` (64 to 89 fF),
which its electrical repair had already buffered for the 64 fF limit, as on
``rel12i``; ``A_DOUT[31]`` was not read over 56 fF there. The second
round, which had found nothing to repair on ``rel12i``, now reads::

    eco_electrical.tcl: u_window.u_win1.u_macro/A_DOUT[31] carries 63.34 fF at the slow corner, over 56.0 fF, buffered
    eco_electrical.tcl: 416 A_DOUT nets, worst 63.34 fF at the slow corner, 1 buffered over 56.0 fF
    eco_plan.tcl: 1 cells added, 0 resized, 0 removed, 3 pins connected anew
    eco_apply.tcl: hold 0.0315 ns as routed, 0.0322 ns planned, 0.0007 ns lost in the route

The third round made the edits of ``rel12i``: the two stale SCD pins of the
placement back on their chains and one clock buffer for
``u_window.d_i[2][23]``. The router ended each round with no violation.

4. Sign-off of rel12k
=====================

``signoff run signoff/yorktona_hme.toml -j 4`` in the build folder of
rel12k, with the views committed, ended::

    figures: ... die_area_um2=3.2796e+06 core_area_um2=3.2166e+06 cell_area_um2=1.2098e+06 wire_length_um=3.8808e+06 power_mw=29.518 period_ns=7.52 setup_slack_ns=0.57382 hold_slack_ns=0.023065 ...
    SIGNOFF PASS yorktona_hme: 30 passed; not applicable: lock, frozen, levels, faults

The lock check is not applicable in that folder, which has no locked copy
beside it. ``rebuilt`` and ``record`` passed: the views equal the committed
ones, and the figures lie within 2% of ``runs/signoff.csv``, which holds
those of ``rel12i``. The main figures against ``rel12i`` are listed in the
following table.

============================  ================  ================
Figure                        rel12i            rel12k
============================  ================  ================
Setup, slow, registers        +0.5737 ns        +0.5738 ns
Setup, slow, outputs          +0.911 ns         +0.911 ns
Hold, slow / typical / fast   +0.087 / +0.042   +0.088 / +0.042
                              / +0.022 ns       / +0.023 ns
Port skew, slow               0.273 ns          0.273 ns
Clock-pin slew, typical       80.9 ps           80.9 ps
IR drop, VSS / VDD            0.081% / 0.103%   0.081% / 0.103%
Power, ``workload``           29.518 mW         29.518 mW
Routed cell area              1,209,798 um2     1,209,822 um2
Placed cells                  64,556            64,558
Worst A_DOUT load, slow       63.34 fF          55.57 fF
============================  ================  ================

5. Own checks of rel12k
=======================

``make -k -f scripts/checks.mk checks`` in the same folder, with the
sign-off run's extraction and the views of rel12k, exited 0. The results
are listed in the following table.

=====================  ======  ===================================================
Check                  Result  Figure
=====================  ======  ===================================================
``stage-paths``        pass    spread 1.999 ns (longest 5.338 ns, sample
                               difference; shortest 3.339 ns) against 2.256 ns,
                               ``runs/stage_paths_rel12k.txt``
``fourstate``          pass    RTL and routed netlist, 2,791 cycles
``scan-shift``         pass    32 chains of the routed netlist, longest 305 flops
``tm2-spacing``        pass    no TopMetal2 in the block
``handoff-sdc``        pass    all six mode and corner pairs within 2 ps; ``func``
                               slow 0.573817 ns with both files
``dout-load``          pass    worst 55.57 fF slow, 50.07 fF typical, 44.61 fF
                               fast, at ``u_window.u_win0.u_macro/A_DOUT[11]``,
                               against 58 fF
``host-slack``         pass    0.786 ns from the ports and 0.911 ns to them
                               (slow), hold 0.107 ns from and 0.145 ns to them
                               (fast)
=====================  ======  ===================================================

The longest stage path grew from 5.218 ns on ``rel12i`` to 5.338 ns, on
the window's sample difference from ``u_window.leaving1[27]``; the spread
stays under its bar. ``make power-rate`` on the same database gave 14.52 mW
on the ``rate`` case (goal 22.08 mW), and ``make -f flow/flow.mk picture``
drew ``runs/layout.png``.

6. Release run of rel12k
========================

``signoff run signoff/yorktona_hme.toml --release --out build/signoff-release
-j 4`` in the same folder, after the sign-off run, took 49 minutes (the
kit's extra rules are left out of a release run over 10,000 cells) and
ended::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS yorktona_hme: 30 passed; not applicable: lock, frozen, levels, faults

Its ``record`` check held the 18 recorded figures within 2% of
``runs/signoff.csv``, which holds those of ``rel12i``.

7. Clean rebuild, rel12l
========================

``make signoff JOBS=12`` in a clean clone of ee5a6fd with an empty build
folder was started at 20:01, while the sign-off and release runs of rel12k
shared the machine. Every stage database and edit list that was compared
came out byte for byte that of rel12k: ``1_2_yosys.v``, ``3_place.odb``,
``4_cts.odb``, ``5_2_route.odb``, ``5_3_fillcell.odb``, the three ECO edit
lists, ``5_5_eco.odb``, ``5_9_eco.odb``, ``5_route.odb``, and
``6_final.odb``, ``6_final.def``, ``6_final.gds`` and ``6_final.v``. Only
``5_1_grt.odb`` differs in content at the same size, and the detailed
route read from it is the same. The flow reached the final stage at about
23:00.

``make views`` then built a LEF, two Liberty files and six SDC files equal
to those committed at ee5a6fd, and a netlist equal to rel12k's. Its GDS and
SPEF files differ from rel12k's only where they carry the time of writing
(the SPEF ``*DATE`` line; KLayout's layout comparison finds the two GDS
files identical). Its sign-off run had begun, with ``rebuilt`` passing
(9 of 9), and had not ended when this record was written, so neither its
verdict nor its own checks are given here.
