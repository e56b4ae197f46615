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

3. Changes past the freeze
==========================

The RTL was changed after the freeze for one reason, the stage balance of
the specification (section 4.4). The stage table of the routed run ps left
out the window's sample difference and judged the squarer and the divider
apart from the pipelines. Counted in full, its worst paths spread from the
squarer term (1.9 ns) to the sample difference (6.6 ns with sign-off's slow
extraction), against the bar of 2.256 ns. The changes are listed in the
following table. None changes a port, a register map, a packet or a cycle
count of the bin engine, and the outline stays as fixed above.

=========  ==================================================================
Commit     Change
=========  ==================================================================
f7b7646    Squarer takes two Booth digits a cycle (50 cycles a sample in
           place of 98). Divider made non-restoring. Entering samples
           registered beside the leaving ones. Host result stream through a
           two-entry buffer, so ``host_tx_ready`` loads 7 registers in place
           of 75.
e19d8a6    Squarer digits decoded inside the term stage, so that no stage of
           two gates ends in the digit registers.
0759730    Four copies of the divider's remainder sign and of the squarer's
           low digit bits, each driving a quarter of the loads.
=========  ==================================================================

The testbench passes its 8 runs at each of these commits. Mutants and
coverage passed again at 0759730. On the placement of run rel the worst
paths lie between 3.89 ns (bin M1) and 5.58 ns (tap energy add), a spread of
1.69 ns (``runs/stage_paths_placed.txt``). The routed figures are in
``runs/stage_paths.txt``.
