.. ===========================================================================
.. rtl_freeze.rst : RTL freeze, cell count and outline
.. ===========================================================================

==========
RTL freeze
==========

1. Freeze
=========

The RTL is frozen at commit c27e6f7. From here on an RTL change needs a
reason from a report, a review finding or a failing test. At that commit the
testbench passes its 8 runs, coverage is 100% of lines and 99.8% of
branches, and the mutant bars are met in the default draw.

2. Figures at the freeze
========================

The figures are those of run c27e (``runs/runs.rst``), the floorplan and
placement of RTL c27e6f7 with the flow of commit 687b690, and are listed in
the following table.

=======================================  ===================================
Item                                     Value
=======================================  ===================================
Standard cells at the floorplan          78,423 (after scan, no ABC buffers)
Standard-cell area after scan            1,216,909 um2
Scan flops                               9,182 in 32 chains, longest 295
Macros                                   611,460 um2 (6 x 256x48, 2 x 256x64)
Core                                     2,201.28 x 1,572.48 um (1.3999:1)
Die                                      2,221.44 x 1,587.60 um
Starting utilization                     52.8% (cells and macros over core)
=======================================  ===================================

The core is whole sites and rows (4,586 sites by 416 rows). It was derived
from the synthesis of 439019e at 53.0%, and the step-write hold added in
c27e6f7 moves it by 0.2 points, which ``scripts/check_floorplan.tcl``
accepts. The outline is fixed from this commit on.
