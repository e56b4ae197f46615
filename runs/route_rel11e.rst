.. ===========================================================================
.. route_rel11e.rst : release 1.1 layout, runs rel11d and rel11e
.. ===========================================================================

==================================================
Release 1.1 layout (runs rel11d and rel11e)
==================================================

1. Runs
=======

Run ``rel11d`` is ``make signoff`` in a clean clone of commit 97fe260 with
an empty build folder: the flow of run ``rel11c`` (``runs/route_rel11c.rst``)
with the clone stage's fix. Its synthesis, floorplan and global placement
are those of ``rel11c`` byte for byte (SHA-1 of ``3_3_place_gp.odb``
equal), and its clone stage left every scan chain whole (traced from
``scan_in`` on ``3_4_place_resized.odb``: chains 24 and 26 hold 305 and
306 flops, as listed). From synthesis to the final report it took
1 h 30 min on 8 threads.

Its whole sign-off run failed ``clocks`` on one clock pin, and ``rebuilt``
and ``record`` because the clone held the views and record of ``rel11c``::

    fail slew/func/typ_1p20V_25C: 153.99 ps (at most 150), u_afe.u_afe_reset.release_sync$_DFF_PN0_/CLK; 1 of 9314 pins over

A ``signoff run --release`` on the same database, after its views and
record were committed, passed 29 checks and failed only ``clocks`` on the
same pin. The two flops of the AFE reset synchronizer stand by the reset
pin on the south edge, about 1.2 mm from the other ``afe_clk`` flops, and
the tree builder hung them on level-4 nets whose buffers stood beside the
AFE interface, 1,279 and 1,263 um away. On ``rel11c`` the same flop read
100 ps from a buffer 800 um away.

Run ``rel11e`` continues the build of ``rel11d`` at commit 1a1439a from
its second ECO round: a third round (``flow/eco_clock.tcl``) gives each
register clock pin more than 600 um from its tree buffer a clock buffer
midway, and ``eco_apply.tcl`` places and routes it::

    eco_clock.tcl: u_afe.u_afe_reset.release_meta$_DFF_PN0_      1263 um from clkbuf_4_10_0_afe_clk, now behind eco_clock_0
    eco_clock.tcl: u_afe.u_afe_reset.release_sync$_DFF_PN0_      1279 um from clkbuf_4_0_0_afe_clk, now behind eco_clock_1
    eco_clock.tcl: 2 clock buffers for 2 nets, of 9314 register clock pins
    eco_apply.tcl: hold 0.0302 ns as routed, no planned figure in the edit list

The final stage, the GDS and the views were then made again in that build
folder. ``rel11e`` is the layout of release 1.1. A ``make signoff`` from a
clean checkout runs the same stages in the same order: run ``rel11f``
did so at commit 19ff78a and rebuilt this layout byte for byte
(``runs/route_rel11f.rst``).

2. Route and ECO of rel11d
==========================

The tree stage's repair started from 390 endpoints below its margin and
ended at +0.03 ns, global route had no overflow and ended at +0.07 ns,
with hold left to the ECO on a scan path (-0.58 ns at
``u_lane_v.u_mul_im.m1_sum[40]``, SCD). The routed design read +0.06 ns of
setup and -0.14 ns of hold with the ECO's extraction, budget paths
included; the first ECO round added 366 cells and the second 3::

    eco_apply.tcl: hold 0.0263 ns as routed, 0.0291 ns planned, 0.0028 ns lost in the route
    eco_apply.tcl: hold 0.0304 ns as routed, 0.0302 ns planned, -0.0002 ns lost in the route

3. Sign-off of rel11e
=====================

``signoff run --release`` in a clone at commit d1b2873, whose views and
record come from this layout, on the build folder of ``rel11e``, ended as
follows::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      9 of 9 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        14 of 14 items passed, 26 s
    PASS  placement    3 of 3 items passed, 40 s
    PASS  size         2 of 2 items passed, 46 s
    PASS  structure    6 of 6 items passed, 66 s
    PASS  antenna      1 of 1 items passed, 72 s
    PASS  parasitics   3 of 3 items passed, 170 s
    PASS  electrical   19 of 19 items passed, 171 s
    PASS  corners      12 of 12 items passed, 172 s
    PASS  slack        39 of 39 items passed, 173 s
    PASS  crossings    6 of 6 items passed, 173 s
    PASS  grid         7 of 7 items passed, 186 s
    PASS  coverage     3 of 3 items passed, 194 s
    PASS  macros       11 of 11 items passed, 305 s
    PASS  clocks       16 of 16 items passed, 319 s
    PASS  exceptions   3 of 3 items passed, 319 s
    PASS  constrained  19 of 19 items passed, 319 s
    PASS  sdc          23 of 23 items passed, 322 s
    PASS  routing      6 of 6 items passed, 416 s
    PASS  equiv        6 of 6 items passed, 580 s
    PASS  lvs          11 of 11 items passed, 634 s
    PASS  power        4 of 4 items passed, 680 s
    PASS  gatesim      20 of 20 items passed, 742 s
    PASS  drc          3 of 3 items passed, 755 s
    PASS  mutants      2 of 2 items passed, 809 s
    PASS  rtl          6 of 6 items passed, 879 s
    PASS  ir           2 of 2 items passed, 914 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS yorktona_hme: 30 passed; not applicable: lock, frozen, levels, faults

The figures are listed in the following table against those of run
``rel11``.

===========================  ====================  ====================
Figure                       rel11                 rel11e
===========================  ====================  ====================
Setup, slow                  +0.095 ns             +0.0006 ns (output path),
                                                   +0.075 ns (registers)
Hold, slow, typical, fast    +0.066, +0.061,       +0.046, +0.044,
                             +0.024 ns             +0.025 ns
Port skew, slow              0.675 ns (bar 0.5)    0.255 ns
Port skew, typical, fast     0.412, 0.253 ns       0.167, 0.103 ns
Clock-pin slew, typical      82.0 ps               109.7 ps
Power, ``workload``          29.088 mW             29.259 mW
Power, ``rate``              14.023 mW             14.229 mW
Static IR drop, VSS, VDD     0.291%, 0.116%        0.094%, 0.080%
Cells without buffers, ties  71,860                71,981
Placed cells                 91,109                91,605
Cell area                    1,364,189 um2         1,375,883 um2
Wire length                  4,190,403 um          4,313,291 um
Stage spread                 2.710 ns (bar 2.256)  1.484 ns
SRAM output load, slow       58.97 fF              63.40 fF (limit 64)
DRC, LVS, antennas           clean                 clean
===========================  ====================  ====================

The worst setup path is an output path, ``u_host.read_pointer[2]`` to
``host_tx_data[18]`` through the output buffer's 2:1 select, with 0.6 ps
at the slow corner against the port budget; the worst path between
registers keeps +0.075 ns. The port budget of the host outputs counts from
the mean clock arrival, so this path has no margin left for a later
change of the tree.

4. Own checks
=============

The project's own checks (``make -f scripts/checks.mk checks``) passed on
the same database with the release run's extraction: ``stage-paths``
(spread 1.484 ns, the bin issue stage longest at 5.314 ns and bin M1
shortest at 3.830 ns, ``runs/stage_paths.txt``), the four-state runs on
the RTL and the netlist, ``scan-shift`` on all 32 chains of the routed
netlist (longest 306 flops), the TopMetal2 spacing, ``handoff-sdc`` at
every mode and corner, and ``dout-load`` (63.40 fF slow, 57.07 typical,
50.77 fast, against 64 fF). The SRAM output load at the slow corner is
within 0.6 fF of its limit, on ``u_window.u_win1.u_macro/A_DOUT[10]``.

5. Whole sign-off run with --record
===================================

``signoff run signoff/yorktona_hme.toml --record -j 6`` in a clone at
commit 19ff78a, on the build folder of ``rel11e``, ran every check and
wrote ``runs/signoff.csv`` (its own ``--out``). It took 43 min beside a
flow run on 8 threads. Its verdict and figures::

    PASS  mutants      2 of 2 items passed, 1570 s
            note: survivor 16 (all): rtl/hme_bin_lane.sv:185: u_lane_v.din_re[46] stuck at 0 (Yosys's $dff, pin Q, bit 46 of 48)
    PASS  drc          3 of 3 items passed, 2599 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_sample_cycles=400 bench_bin_latency_cycles=6 synth_cells=1.3845e+05 die_area_um2=3.5268e+06 core_area_um2=3.4615e+06 cell_area_um2=1.3759e+06 wire_length_um=4.3133e+06 power_mw=29.259 period_ns=7.52 setup_slack_ns=0.00058 hold_slack_ns=0.025325 timed_endpoints=44476 exceptions=12 excepted_endpoints=6164 max_delays_ns=72.52 bin_latency_spread_cycles=0
    SIGNOFF PASS yorktona_hme: 29 passed; not applicable: lock, frozen, levels, faults, record

The other 27 checks passed as in section 3. Against the file that the
``--only`` record runs had written, one figure moved:
``timed_endpoints`` from 44,389 to 44,476.
