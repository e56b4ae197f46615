.. ===========================================================================
.. signoff_base.rst : whole sign-off run on the routed base layout
.. ===========================================================================

=====================================
Whole sign-off run on the base layout
=====================================

1. Run
======

``signoff run signoff/yorktona_hme.toml`` ran on the routed and filled
``base`` layout (``6_final.odb`` and ``6_final.gds``), which the flow built
from RTL commit 439019e. The testbench, model and sign-off configuration were
those of commit c27e6f7, one host interface change later. Both modes were
timed at the slow, typical and fast corners with extracted parasitics. The
run took 45 minutes, most of it in DRC. The routed database had no repair after
detailed routing.

2. Verdict
==========

The run ended with ``SIGNOFF FAIL``: 24 checks passed, and gatesim, rtl,
slack, clocks, electrical and record failed. The results by check are listed
in the following table.

==================  ======  ===============================================
Check               Result  Figure or cause
==================  ======  ===============================================
lock, design        pass
bench, coverage     pass    8 runs, lines 100%, branches 99.8%
mutants             pass
size, structure     pass
equiv               pass    scan compared with scan_en and test_mode at 0
crossings           pass    6 items, rst_n test bypass listed as other
placement, macros   pass
grid, ir            pass    fed over the block's TopMetal1 pins
routing, antenna    pass    no router marker, no antenna violation
drc, lvs            pass    density not checked
corners, sdc        pass
constrained         pass
exceptions          pass
parasitics, power   pass
goals               pass    macro area, 400 cycles, latency 6, spread 0
slack               fail    setup -2.28 ns on 116 endpoints (slow),
                            hold -0.004 ns on 2 SRAM pins (fast)
electrical          fail    slew on 168 pins, capacitance on 12 pins
clocks              fail    clock slew 349 ps on 2 of 9,191 pins (typical)
gatesim             fail    registers run, status rule of c27e6f7
rtl                 fail    layout one RTL commit behind
record              error   no ``runs/signoff.csv``
==================  ======  ===============================================

3. Diagnosis
============

The setup misses run from weak cells (``a21oi_1``, ``a22oi_1``) into long
routed nets, which the global-route estimate read about 1.5 ns faster. The
worst path ends at the host stage register::

    u_host.send_index[0]$_DFFE_PN0P_/Q to u_host.stage_word[14]$_DFF_PN0_/D
    _164674_/Y (sg13g2_a21oi_1)   cap 0.156 pF  slew 1.989 ns  delay 1.655 ns
    _164687_/Y (sg13g2_a21oi_1)   cap 0.148 pF  slew 1.893 ns  delay 1.580 ns
    -2.28 ns slack (VIOLATED)

The same drivers account for most of the slew and capacitance misses. The
nets have pins on both sides of a macro sandwich. No signal layer crosses a
macro vertically, so they detour around it (one routed 841 um for a 247 um
span), and the flow's Metal5 estimate of 0.086 fF/um read 0.04 pF where
extraction gives 0.15 pF. A repair on the routed database with extracted
parasitics (``flow/route_repair.tcl``, ``make -f flow/flow.mk
route-repair``) ended at -2.45 ns and is kept out of the finish chain
(``runs/route.rst``). The next run must keep the logic of one unit from
straddling a sandwich and give the estimate the extracted Metal5
capacitance.

gatesim and rtl fail because the layout is older than the RTL. The
registers run checks that a status clear after a clamping step write sees
the flag, which commit c27e6f7 added to the host interface.

4. Not run or not checked
=========================

The whole run fed IR drop over the block's TopMetal1 pins. A later run of
power and ir alone (``signoff run --only power,ir``) on the same layout fed
each net at the 290 crossings of the SoC's TopMetal2 straps that the
integration notes give (``signoff/feed_points.toml``, written by
``scripts/feed_points.tcl``) and read 0.11% (1.31 mV) at 63.2 mW. DRC
density was not checked. The
project's own checks (stage paths, four-state netlist run, scan shift) were
not run on this layout.
