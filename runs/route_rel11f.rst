.. ===========================================================================
.. route_rel11f.rst : make signoff from a clean checkout of release 1.1
.. ===========================================================================

=====================================================
Release 1.1 rebuilt from a clean checkout (run rel11f)
=====================================================

1. Run
======

Run ``rel11f`` is ``make signoff`` in a fresh clone of commit 19ff78a
with an empty build folder, 8 threads for the flow, started at 20:14:45
and ended at 22:50:27 (2 h 36 min)::

    synthesis to GDS, the three ECO rounds included    1 h 34 min
    hand-off views                                      7 min
    signoff run signoff/yorktona_hme.toml -j 8         43 min
    the project's own checks                           12 min

It exited 0: the whole sign-off run ended ``SIGNOFF PASS`` and every own
check passed.

2. Same layout as rel11e
========================

The stages up to detailed routing are those of run ``rel11d`` (SHA-1 of
``1_synth.odb``, ``3_3_place_gp.odb``, ``3_place.odb``, ``4_cts.odb`` and
``5_2_route.odb`` equal; ``5_1_grt.odb`` differs in its bytes, with a
global route log that is the same line for line but for paths and run
times). The three ECO rounds made the same edits as in ``rel11d`` and
``rel11e``::

    eco_apply.tcl: hold 0.0263 ns as routed, 0.0291 ns planned, 0.0028 ns lost in the route
    eco_apply.tcl: hold 0.0304 ns as routed, 0.0302 ns planned, -0.0002 ns lost in the route
    eco_clock.tcl: u_afe.u_afe_reset.release_meta$_DFF_PN0_      1263 um from clkbuf_4_10_0_afe_clk, now behind eco_clock_0
    eco_clock.tcl: u_afe.u_afe_reset.release_sync$_DFF_PN0_      1279 um from clkbuf_4_0_0_afe_clk, now behind eco_clock_1
    eco_clock.tcl: 2 clock buffers for 2 nets, of 9314 register clock pins
    eco_apply.tcl: hold 0.0302 ns as routed, no planned figure in the edit list

``5_route.odb`` and ``6_final.odb`` have the SHA-1 of those of run
``rel11e`` (106e03e25e3c...), so ``rel11f`` rebuilt the release 1.1 layout
byte for byte, and its netlist view is the committed one. The clone
record it wrote differs from ``runs/clones.txt`` only in the clone
stage's run time (162 s against 203 s).

3. Sign-off
===========

::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      9 of 9 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        14 of 14 items passed, 21 s
    PASS  placement    3 of 3 items passed, 30 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    6 of 6 items passed, 58 s
    PASS  antenna      1 of 1 items passed, 61 s
    PASS  grid         7 of 7 items passed, 122 s
    PASS  parasitics   3 of 3 items passed, 151 s
    PASS  electrical   19 of 19 items passed, 152 s
    PASS  slack        39 of 39 items passed, 154 s
    PASS  corners      12 of 12 items passed, 155 s
    PASS  crossings    6 of 6 items passed, 179 s
    PASS  macros       11 of 11 items passed, 182 s
    PASS  coverage     3 of 3 items passed, 186 s
    PASS  clocks       16 of 16 items passed, 270 s
    PASS  exceptions   3 of 3 items passed, 270 s
    PASS  constrained  19 of 19 items passed, 270 s
    PASS  sdc          23 of 23 items passed, 271 s
    PASS  routing      6 of 6 items passed, 380 s
    PASS  equiv        6 of 6 items passed, 400 s
    PASS  power        4 of 4 items passed, 566 s
    PASS  lvs          11 of 11 items passed, 580 s
    PASS  gatesim      20 of 20 items passed, 705 s
    PASS  mutants      2 of 2 items passed, 826 s
    PASS  rtl          6 of 6 items passed, 826 s
    PASS  ir           2 of 2 items passed, 850 s
    PASS  drc          3 of 3 items passed, 2583 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_sample_cycles=400 bench_bin_latency_cycles=6 synth_cells=1.3845e+05 die_area_um2=3.5268e+06 core_area_um2=3.4615e+06 cell_area_um2=1.3759e+06 wire_length_um=4.3133e+06 power_mw=29.259 period_ns=7.52 setup_slack_ns=0.00058 hold_slack_ns=0.025325 timed_endpoints=44476 exceptions=12 excepted_endpoints=6164 max_delays_ns=72.52 bin_latency_spread_cycles=0
    SIGNOFF PASS yorktona_hme: 30 passed; not applicable: lock, frozen, levels, faults

The figures are those of run ``rel11e`` (``runs/route_rel11e.rst``,
section 3). The ``rate`` power case was not run again on this build: its
figure, 14.229 mW, comes from run ``rel11e``, whose database is the same.

4. Own checks
=============

``make -k -f scripts/checks.mk checks`` on the same build::

    Spread          1.484 ns, limit 2.256 ns (30% of the period)
    PASS stage paths: 14 stages
    FOURSTATE PASS 2791 cycles, 200 bin issues, 3 responses
    fourstate.sh: passed on RTL
    FOURSTATE PASS 2791 cycles, 200 bin issues, 3 responses
    fourstate.sh: passed on netlist build/checks/fourstate_netlist/netlist.v
    SCAN chain 26 clock clk listed 306 measured 306 errors 0
    SCAN chain 31 clock afe_clk listed 59 measured 59 errors 0
    SCAN PASS 32 chains
    PASS TM2.bR: 0 markers
    PASS handoff func_slow     setup  0.000580  0.000580  hold  0.045878  0.045878  port setup  0.000580  0.000580  port hold  0.225141  0.225141 ns (project, hand-off)
    PASS handoff shift_fast    setup 12.799998 12.799996  hold  0.025325  0.025325  port setup 12.799998 12.799996  port hold  0.052197  0.052197 ns (project, hand-off)
    DOUT slow worst 63.40 fF at u_window.u_win1.u_macro/A_DOUT[10], 416 nets of 8 macros, limit 64 fF
    DOUT typical worst 57.07 fF at u_window.u_win1.u_macro/A_DOUT[10], 416 nets of 8 macros, limit 64 fF
    DOUT fast worst 50.77 fF at u_window.u_win1.u_macro/A_DOUT[10], 416 nets of 8 macros, limit 64 fF

The hand-off SDC check passed at all six modes and corners (two shown),
and the scan-shift simulation on all 32 chains (two shown).
