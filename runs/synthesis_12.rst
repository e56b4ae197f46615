.. ===========================================================================
.. synthesis_12.rst : release 1.2 mapping against release 1.1
.. ===========================================================================

==========================
Release 1.2 logic mapping
==========================

1. Cause
========

Release 1.1 mapped the logic once with ABC's area script against the
typical Liberty. That Liberty names a default wire-load model (``100k``),
under which ABC's ``map`` sees delays of over 160 ns and buffers and sizes
every net: on the pre-mapping netlist of release 1.1 the script gave 62,363
gates before buffering and 136,959 after it, and the flow then removes the
buffers again at the floorplan. The result is mostly two-input gates and
inverters, 71,981 logic cells in the size check and 585,126 um2 of logic at
the outline's basis (``runs/area_baseline.rst``).

2. Mapping
==========

``flow/synth.tcl`` maps the logic against the slow Liberty with Yosys's own
ABC script for a Liberty (``&dch``, ``&nf`` with pin permutation, then
buffering and sizing to the delay target), which works without a wire-load
model and keeps AND-OR-invert gates and multiplexers. The ABC runs on the
pre-mapping netlist of release 1.1 (``yosys`` with ``abc -script`` on the
same RTLIL) are listed in the following table. Area is ABC's own figure for
the logic, without flops, and delay is its longest path at the slow corner
without wires.

==================================  =======  ===========  ==========
ABC script                          Gates    Area, um2    Delay, ns
==================================  =======  ===========  ==========
Area script, ``map -B 0.9``         136,959  1,573,739    5.48
ORFS speed script                   106,026  998,069      7.81
Yosys's own script, ``&nf``         43,409   459,637      5.40
Yosys's own script, ``&nf -p``      42,985   452,416      5.31
==================================  =======  ===========  ==========

The delay target changes only ABC's sizing. From 3.0 to 30 ns the mapping
gave the same 43,409 gates, and the delay moved between 5.40 and 5.78 ns.
The flow sets 5.0 ns, which leaves the repair the rest of the 7.52 ns
period after uncertainty, derate, clock to output and setup.

3. Carry trees
==============

ABC relaxes every path up to the longest one it sees, so a carry tree
whose own depth is short is remapped as a chain. The first placement of
the new mapping (run ``m6000``, Kogge-Stone trees) ended the setup repair
at -2.48 ns. Part of that was the repair itself, which strung up to 65
single-drive buffers on side paths (``flow/rebuffer_chains.tcl``), and
with those chains removed (run ``m6000a``) the worst path was still the
resampler's d3 sum at -0.46 ns, through a chain of AND-OR-invert
pairs.

A registered 64-bit adder mapped alone shows the effect, in the following
table (area includes its 192 flops).

=================  ======================  ===========  ==========
Carry tree         ABC script              Area, um2    Delay, ns
=================  ======================  ===========  ==========
Brent-Kung         Yosys's own, ``&nf``    12,710       10.25
Brent-Kung         ``&nf`` only            13,220       3.05
Kogge-Stone        Yosys's own, ``&nf``    14,531       4.31
Kogge-Stone        ``&nf`` only            17,186       1.69
=================  ======================  ===========  ==========

The wide adders of the units whose stages were worst after placement
repair are therefore wrapped in modules of their own before the fine
pass, built as Brent-Kung trees and mapped by ``&nf`` alone for their best
delay, and flattened back after mapping (``SYNTH_ADDER_UNITS``). Every
other adder starts from a Kogge-Stone tree, as before. A first attempt
mapped the wrapped adders with the full script at the block's target, which
relaxed the 64-bit energy sum into a 40-gate chain (run ``b16``,
``u_result.eq_din`` at -7.35 ns).

4. Runs
=======

The variants are listed in the following table. The basis is the outline
script's figure on the floorplan database, less the macros. The synthesis
path is the worst register-to-register path of the netlist at the slow
corner with ideal wires (OpenSTA). Placement slack is the flow's own
figure after ``flow/place_repair.tcl`` at the slow corner, with scan flops,
clock gates, derates and uncertainty.

=========  ==============================  =========  ===========  ==========  ==================
Run        Mapping, wrapped adders         RTL        Basis, um2   Synthesis   After placement
                                                                   path, ns    repair, ns (TNS)
=========  ==============================  =========  ===========  ==========  ==================
rel11e     release 1.1 flow                1.1        1,230,851    not run     +0.021 (0)
m6000      ``&nf``, none                   1.1        1,092,064    5.61        -2.48 (-52.8)
m6000a     as m6000, chains removed        1.1        1,092,064    5.61        -0.46 (-4.2)
b16        as above, 16 bits and more,     1.1        1,107,456    not run     not finished,
           full script                                                         -7.73 before
kr32       ``&nf -p``, result and          1.1        1,092,612    5.70        not run
           resampler 32 bits and more
cmp11      as kr32                         1.2        1,089,767    5.70        -0.23 (-0.8)
rel12a     as kr32, release 1.2 outline    1.2        1,089,767    5.70        -0.92 (-3.8)
ku26       ``&nf -p``, result 32 and       1.2        1,095,121    5.26        see rel12b
           resampler 26 bits and more
rel12b     as ku26, release 1.2 outline    1.2        1,095,121    5.26        +0.25 (0), then
                                                                               -0.86 after the tree
Y2         as ku26, lane sums 40 and       1.2        1,097,052    not run     not run
           window 24 bits and more
L40        as ku26, lane sums 40 bits      1.2        1,095,586    4.70 (a)    -1.55 (rel12c, b)
L40r24     as L40, result 24 bits and      1.2        1,095,270    4.31 (a)    see rel12d (b)
           more
=========  ==============================  =========  ===========  ==========  ==================

Runs rel11e, m6000, m6000a, b16, kr32 and cmp11 are on the release 1.1
outline, the others on that of release 1.2. (a) For L40 and L40r24 the
synthesis column is the worst arithmetic stage path of the netlist rather
than the worst path (the root step's partial remainder in L40, a lane
product in L40r24). (b) From run rel12c on, the placement repair works
against the stage data-path budget of 5.75 ns as well as the clock
(``flow/stage_budget.tcl``). Run rel12b met the clock at placement and
then missed the budget after the tree, where the lanes' 48-bit state add
ran 6.06 ns and the repair ended at -0.86 ns. L40r24 is the released
setting, and its placement is that of run ``rel12d`` (``runs/runs.rst``).

The cell area by unit after placement repair is listed in the following
table for the release 1.1 layout and run cmp11, both on the release 1.1
outline, from the unit labels of ``flow/picture.tcl`` on each
``3_place.odb``. Run cmp11 also holds the shared tie cells of the
placement hooks (``runs/placement_hooks.rst``), about 45,000 um2 less, so
the difference is not the mapping's alone.

=====================  =========  =========  ========
Group                  rel11e     cmp11      Change
=====================  =========  =========  ========
Front end                 61,044     56,234    -7.9%
Resampler                242,861    218,570   -10.0%
Window                    50,134     43,571   -13.1%
Sequencer, twiddles       12,391     12,842    +3.6%
Lane V                   116,717    100,385   -14.0%
Lane I                   116,586     98,834   -15.2%
Result taps, energy      132,233    119,086    -9.9%
Result multipliers       258,494    195,883   -24.2%
Result squarer, root     228,241    200,520   -12.1%
Host                      83,321     75,245    -9.7%
Total                  1,302,021  1,121,170   -13.9%
=====================  =========  =========  ========

5. Choice
=========

The new mapping is kept: on the repaired placement it takes 13.9% less
cell area (run cmp11), within 0.25 ns of the release 1.1 slack before the
tree. The kept carry trees were added one set at a time, each for a stage
that the flow did not repair without it: the resampler's d3 sum (run
rel12a), the lanes' state add (run rel12b) and the root step (run
rel12c). Together they cost 5,503 um2 at the basis, which leaves the basis
1,730 um2 inside its target. The window's differences and the lane
products stay flat, because kept trees there as well took the basis over
1,097,000 um2 (run Y2).

6. Kept multipliers and sums
============================

With the resampler's step 5 built with a 32-bit fraction (commit 903b498),
its products and coefficient sums were still mapped flat, and they were the
worst paths of run ``rel12e`` after routing. The resampler was synthesized
alone with the flow's script and timed with OpenSTA at the slow corner,
ideal wires and a 7.52 ns clock without uncertainty, in the variants listed
in the following table. Area includes the resampler's flops.

=====================================  ===========  ==========  ============  ============
Variant                                Area, um2    Products    Coefficient   Worst path
                                                    slack, ns   slack, ns     ns
=====================================  ===========  ==========  ============  ============
Flow mapping, products flat            172,008      1.41        1.92          5.91
Products kept whole                    179,090      over 2.56   2.09          5.70
Every multiply-add kept whole          188,346      2.82        2.26          5.71
Products kept, coefficient sums        184,794      2.82        2.61          5.60
split into rows and a kept adder
Whole resampler mapped for delay       188,106      not read    not read      4.86
=====================================  ===========  ==========  ============  ============

A multiply-add kept whole loses its constant factors at the module edge, so
the coefficient sums gain little that way. Split into carry-save rows first,
their constants fold and only the final adder is kept. The fourth variant is
the flow's setting (``SYNTH_MACC_UNITS`` and ``SYNTH_MACC_SPLIT``).

The first layout run with it, ``rel12h`` (flow af39e16), ended the
placement repair at -0.57 ns against the stage budget on the lanes' 41-bit
product add (5.88 ns), -0.30 ns on the window's sample difference and
-0.35 ns in the clock group on the resampler's low half sum, all flat. Their
adders were then kept as well (commit fd746cd), and run ``rel12i`` ended
the placement repair at -0.01 ns against the budget (the root step's
operand, 5.37 ns) with +0.79 ns in the clock group. The basis is listed in
the following table.

==========  ==========  ===========  ================================
Run         Flow        Basis, um2   Utilization of 401 by 4,421
==========  ==========  ===========  ================================
rel12e      21db5af     1,095,270    53.1%
rel12h      af39e16     1,107,094    53.4%
rel12i      fd746cd     1,117,019    53.7%
==========  ==========  ===========  ================================

The outline stays at 401 rows by 4,421 sites, the largest under the die
ceiling, so the starting utilization rises from 53.1% to 53.7%.

7. Not done
===========

The mapping was not compared at the fast corner, and the wrapped adders
were chosen by unit and width, not path by path. The ABC table of section
2 was run on the release 1.1 netlist only.
