.. ===========================================================================
.. trial_synthesis.rst : trial synthesis at H = 40, 50 and 63
.. ===========================================================================

===================================
Trial synthesis for the choice of H
===================================

1. Run
======

``scripts/trial_synth.sh H`` maps the RTL at commit 6f1ceee (scan ports
widened afterwards, which adds no cell) with Yosys, the flow's Kogge-Stone
adder map and ABC against the slow Liberty at 7.52 ns. The counts are before
scan insertion, buffering and repair. The macros are not counted.

2. Results
==========

The counts for the three values of H are listed in the following table.

=====  ======  =======  ===================
H      Cells   Flops    Cell area (um2)
=====  ======  =======  ===================
40     43,931  7,672    770,135
50     43,984  7,672    770,222
63     43,969  7,672    770,344
=====  ======  =======  ===================

The DFT state sits in SRAM, so H changes only the sequencer's bounds and
moves the count by less than 0.2%. No value of H brings the block near the
planned 31,000 cells. H stays at 50, because a sweep at H = 63 takes 504
cycles and no longer fits the 519-cycle minimum spacing of resampled
samples (specification section 4.3).

3. Against the plan
===================

The plan's unit budget assumed 31,000 cells and 5,420 flops. The kit has no
full-adder or half-adder cell, so every adder bit of the multipliers, the
64-bit energy adders and the square sums maps to four or five gates, and the
result unit's four 24x24 multipliers alone take about 14,800 cells. The flop
count is 2,250 over the plan, mostly in the result unit (square sums, their
hold copy, the F and G chains and the record) and the resampler's frame
history. The count stays below the locked ceiling of 62,000 cells. With
7,672 flops, chains of at most 400 need at least 20 chains. The timing
restructure that followed added kept register copies, and the block now has
32 chains (31 on ``clk`` and one on ``afe_clk``) to leave room below 400.

A later count by unit with the flow's own synthesis (block specification,
section 8.1, and ``runs/size_by_unit.rst``) showed that most of the gap
between these 43,984 cells and the 72,089 of the released RTL comes from
the two synthesis scripts mapping alike RTL differently (61,063 cells for
commit 6f1ceee with the flow's script), and 11,026 cells from the RTL
changes since.
