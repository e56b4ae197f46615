.. ===========================================================================
.. signoff_rows.rst : whole sign-off run on the macro-row layout
.. ===========================================================================

=========================================
Whole sign-off run on the macro-row layout
=========================================

1. Run
======

``signoff run signoff/yorktona_hme.toml --record`` ran on the routed and
filled layout of run ``rows`` (RTL c27e6f7, flow of commit 04f3e2e), both
modes at the slow, typical and fast corners with extracted parasitics. The
run took 49 minutes, 37 of them in DRC. Its figures are in
``runs/signoff.csv``. It ran twice on the same layout: the first time with
the pending list of the base layout, and the second time with the pending
list rewritten from the first run's figures.

2. Verdict
==========

The first run ended ``SIGNOFF FAIL``: 24 checks passed, and gatesim, rtl,
clocks and record failed only because their pending rows of the base layout
no longer matched a miss. Slack failed on the same stale hold row. The
results by check are listed in the following table by their measured
items, so a check whose only failure was a stale row reads pass.

==================  ======  ===============================================
Check               Result  Figure or cause
==================  ======  ===============================================
lock, design        pass
bench, coverage     pass    8 runs, lines 100%, branches 99.8%
mutants             pass
size, structure     pass
equiv, rtl          pass    scan compared with scan_en and test_mode at 0
gatesim             pass
crossings           pass    6 items, rst_n test bypass listed as other
placement, macros   pass
grid, ir            pass    0.129% (1.55 mV) with the 290 feed points a net
routing, antenna    pass    no router marker, no antenna violation
drc, lvs            pass    862 KLayout rules, density not checked
corners, sdc        pass
constrained         pass
exceptions          pass
parasitics, power   pass    63.23 mW, workload case, typical corner
clocks              pass    clock-pin slew at most 86.7 ps (typical)
goals               pass    macro area, 400 cycles, latency 6, spread 0
slack               open    setup -0.471 ns on 26 endpoints (slow),
                            hold -0.014 ns (slow), -0.003 ns (typical)
                            on SRAM A_DIN pins of u_sv_re
electrical          open    slew on 62 pins, capacitance on 26 (slow),
                            15 (typical) and 4 SRAM DOUT pins (fast)
==================  ======  ===============================================

The second run, with the rewritten pending list, ended::

    SIGNOFF OPEN yorktona_hme (not signed off): 27 passed; open: slack,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal the first run's.

3. Diagnosis
============

The setup misses are in the squarer of the result unit, the resampler,
the window's d registers and the host interface, as the ECO stage listed
them from the same extraction. The worst starts at the NCO
step register of the window and ends in the squarer's pick register::

    fail setup/func/slow_1p08V_125C: -0.47066 ns (at least 0),
    u_window.step[2]$_DFF_PN0_/Q to u_result.u_square.pick[7]$_DFFE_PN0P_/D;
    26 of 18871 endpoints miss, by 3.946 ns in all

Global routing read -0.14 ns on the same layout, so 0.33 ns comes from the
extracted routing, against 2.24 ns on the base layout. The hold misses are
two state-register inputs of ``u_sv_re``, where the Liberty asks up to
0.85 ns of hold at the slow corner. The flow repairs hold with a 0.05 ns
margin before routing, which the routed wires used up by 14 ps. A margin of
0.1 ns cost setup at global route (``runs/route_rows.rst``, section 4).

The fix for all three lies in an ECO after routing, whose repair needs
extracted parasitics on the nets that it creates and a router that keeps the
unchanged wires (``runs/route_rows.rst``, section 3).
