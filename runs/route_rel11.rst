.. ===========================================================================
.. route_rel11.rst : release 1.1 layout, run rel11
.. ===========================================================================

=================================
Release 1.1 layout (run rel11)
=================================

1. Run
======

Run ``rel11`` is ``make signoff`` in a clean clone of commit 364e067 with
an empty build folder: synthesis of the RTL with the seven clock gates,
the floorplan and flow of release 1.0, the clock tree from sized buffers
(``runs/clock_tree_power.rst``), route, the two-round ECO, finish, the
hand-off views, the whole sign-off run and the project's own checks. Its
placed and tree-stage databases are byte for byte those of runs ``r11``
and ``r11b`` (SHA-1 of ``3_place.odb`` e89406f2, of ``4_cts.odb``
41552d64), so the tree figures of ``r11b`` hold for it.

The stages took the following times on 8 threads: synthesis 1 min,
placement 10 min, tree 5 min, global route 9 min, detailed route 21 min,
the two ECO rounds about 30 min and the final report 4 min.

2. Route and ECO
================

Global route ended with no overflow and +0.08 ns of setup in the flow's
own reading. The routed design, extracted, read -0.57 ns of setup and
-0.03 ns of hold. The first ECO round planned 44 cells and 2 resizes and
routed them with 4.6 ps of hold lost against its plan, and the second
round 3 cells::

    eco_apply.tcl: hold 0.0261 ns as routed, 0.0307 ns planned, 0.0046 ns lost in the route
    eco_apply.tcl: hold 0.0285 ns as routed, 0.0323 ns planned, 0.0038 ns lost in the route

3. Sign-off
===========

The whole sign-off run ended as follows::

    FAIL  clocks       15 of 16 items passed, 296 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.67518 ns (at most 0.5), u_bin_seq.trace_issue$_DFF_PN0_/CLK at 3.392, mean 2.717; 35 of 190 port registers over
    FAIL  record       15 of 18 items passed, 0 s
    FAIL  rebuilt      0 of 9 items passed, 0 s
    SIGNOFF FAIL yorktona_hme (not signed off): 27 passed; failed: clocks, rebuilt, record; not applicable: lock, frozen, levels, faults

``rebuilt`` failed because the clone held the views of release 1.0, and
``record`` because ``runs/signoff.csv`` held the figures of run ``rel``
(power 63.8 mW, cell area 1,434,695 um2). The views of ``rel11`` were then
committed, and sign-off's ``--record`` run on the same database
(``--only bench,size,placement,routing,slack,exceptions,power``) renewed
the record. The figures of the run are listed in the following table
against those of run ``rel``.

===========================  ====================  ====================
Figure                       rel (1.0)             rel11 (1.1)
===========================  ====================  ====================
Setup, slow                  +0.134 ns             +0.095 ns
Hold, slow, typical, fast    +0.044, +0.055,       +0.066, +0.061,
                             +0.029 ns             +0.024 ns
Port skew, slow              0.153 ns              0.675 ns (bar 0.5)
Port skew, typical, fast     0.102, 0.068 ns       0.412, 0.253 ns
Clock-pin slew, typical      96.5 ps               82.0 ps
Power, ``workload``          63.8 mW               29.1 mW
Power, ``rate``              55.2 mW               14.0 mW
Static IR drop, VSS, VDD     0.239%, 0.171%        0.291%, 0.116%
Cells without buffers, ties  72,089                71,860
Placed cells                 91,424                91,109
Cell area                    1,434,695 um2         1,364,189 um2
Wire length                  4,209,700 um          4,190,403 um
DRC, LVS, antennas           clean                 clean
Mutants                      30 of 30, 20 of 20    29 of 30, 20 of 20
===========================  ====================  ====================

The mutant that survived is ``u_lane_v.din_re[46]`` stuck at 0
(``rtl/hme_bin_lane.sv``, line 185). States stay below 2^43.4, so bits 47
to 45 only repeat the sign, and no output reads them. No test at the
ports can catch it. It was drawn in release 1.1 because the line's text
changed, and the bar of 26 of 30 is met.

4. Own checks
=============

The own checks passed but one: the hand-off SDC at every mode and corner
(``handoff-sdc``, equal within 2 fs), the SRAM output load (58.97 fF
slow, 53.27 typical, 47.59 fast, against 64 fF), the scan-shift
simulation of all 32 chains (longest 301 flops), the four-state runs and
the TopMetal2 spacing. ``stage-paths`` failed::

    FAIL unassigned registers: 3, first u_result.energy_enable$_DFF_PN1_
    Spread          2.710 ns, limit 2.256 ns (30% of the period)
    FAIL spread: 2.710 ns exceeds 2.256 ns

The enable registers of the window, squarer and energy gates were then
listed with the control registers of ``scripts/stage_paths.tcl``
(commit 73c7a03), and the check run again on the same database leaves the
spread alone (``runs/stage_paths.txt``). The longest stage is the bin
issue and Booth recode at 6.133 ns and the shortest the bin multiplier's
partial products at 3.424 ns, against 4.767 and 3.903 ns on run ``rel``.
On the worst-slack paths of the sample difference, bin issue and squarer
term stages the capture register is clocked 0.42 to 0.52 ns before the
launch register, so those paths keep more than 0.5 ns of setup slack
while their data paths run 5.9 to 6.1 ns, and the setup repair's margin
did not shorten them.

5. Port skew
============

The 35 port registers over the bar are 15 trace registers of
``u_bin_seq`` and 20 registers of ``u_lane_v`` that begin or end a scan
chain, as the ECO planner of section 6 read them on the same database.
Both groups sit on the bin engine subtree, which is the deepest of the
gated trees (1,752 flops over the whole bottom band, path depth 9 to 10)
and arrives about 0.2 ns after the others at the tree stage
(``runs/clock_tree_power.rst``, section 8). At the typical and fast
corners the same registers stay within the bar (0.412 and 0.253 ns).

6. ECO attempt on the port skew
===============================

One ECO was tried on a copy of the routed database (run ``r11e``, commit
170139e): each port register more than 0.35 ns behind the mean moved to a
clock buffer of its own, fed from the deepest net of its subtree that
would bring it to 0.15 ns. The buffers stood beside the registers, so each
tapped an inner net of the H-tree with a long wire. The first round moved
41 registers onto 29 buffers, and then::

    eco_apply.tcl: hold -0.2253 ns as routed, -0.0070 ns planned, 0.2183 ns lost in the route
    eco_plan.tcl: 11 clock buffers for port registers behind the mean of 2.760 ns (limit 0.35 ns)

The extra load on the inner nets made the whole subtree later, the mean
moved from 2.714 to 2.760 ns, the trace registers gained only 0.12 ns, and
the second round stopped on a hold endpoint without a driver. The change
was taken out (commit 734b06c).

The second attempt went to the cause in the tree. ``flow/gate_feed.tcl``
(switched on by ``GATE_FEED=1``, off in the release flow) moves the clock
input of a gate whose registers arrive more than 0.1 ns after the register
mean to an earlier buffer of the free-running tree. Run ``r11g`` repeated
the tree stage of ``r11b`` with it. The bin engine and squarer gates
moved, as the flow reports::

    gate_feed.tcl: u_bin_seq.u_clock_gate.u_cell            1752 registers, +0.186 ns from the mean, fed from delaybuf_17_clk, 544 um away
    gate_feed.tcl: u_result.u_square.u_clock_gate.u_cell     557 registers, +0.191 ns from the mean, fed from delaybuf_7_clk, 203 um away
    gate_feed.tcl: u_bin_seq.u_clock_gate.u_cell            now +0.091 ns from the mean of 2.903 ns

The figures at the slow corner with placement parasitics, measured as
sign-off measures the port skew, are listed in the following table.

==============================  ==========  ==========
Figure                          r11b        r11g
==============================  ==========  ==========
Mean arrival of ``clk``         2.780 ns    2.738 ns
Latest trace register           +0.326 ns   +0.278 ns
Port registers, earliest        -0.309 ns   -0.225 ns
and latest of the others        +0.227 ns   +0.179 ns
Hold buffers                    969         809
Setup after the repair          +0.21 ns    +0.17 ns
==============================  ==========  ==========

The trace registers gained only 0.05 ns against the mean. On ``rel11`` the
routed and extracted reading put them 0.35 ns later against the mean than
the tree stage of ``r11b`` did (+0.675 against +0.326 ns), so ``r11g``
would still miss the bar by about 0.13 ns, and it was not routed. What
remains is the trace port and the scan chain ends themselves: the trace
registers can go back to the free-running clock, as in release 1.0, and
the scan stitch can take the
chain ends from registers near the mean. Neither was tried.

7. Not run
==========

- ``signoff run --release`` and a ``make signoff`` that ends SIGNOFF PASS:
  the release layout misses the port skew bar, so it is not signed off.
- The stage spread was not repaired.
