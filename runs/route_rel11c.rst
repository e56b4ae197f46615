.. ===========================================================================
.. route_rel11c.rst : release 1.1 candidate, run rel11c
.. ===========================================================================

=========================================
Release 1.1 candidate (run rel11c)
=========================================

1. Run
======

Run ``rel11c`` is ``make signoff`` in a clean clone of commit ba62feb with
an empty build folder. Before its views step the clone was moved to
commit c6228de, which changes only the rule that writes the Liberty
models (section 5), so the layout is that of ba62feb. It was the first
layout with the three changes that answer the two misses of run ``rel11``
(``runs/route_rel11.rst``):

- The trace registers (``trace_issue``, ``trace_issue_bin``,
  ``trace_write``, ``trace_write_bin``) moved from the bin engine's gated
  clock to the free-running clock, loading on the gate's own enable, so
  they load on the same edges as before. The locked testbench passes
  unchanged (10 runs), coverage and mutants as before (29 of 30, 20 of
  20).
- ``flow/scan_stitch.tcl`` begins and ends every chain on a flop of the
  free-running clock (with a reset at the end, as before), so that no scan
  port meets a register of a gated subtree.
- ``flow/stage_budget.tcl`` gives every register of the arithmetic stages
  (``scripts/stage_list.tcl``, the list that ``stage-paths`` reports) a
  path delay budget of 5.75 ns that ignores clock latency, from the tree
  stage's repair on. It is a constraint of the flow's repair only:
  sign-off, the hand-off SDC and ``stage-paths`` read the mode's SDC
  without it.

The stages took about the times of ``rel11`` on 8 threads, 1 h 30 min from
synthesis to the final report.

2. Repair and route
===================

The tree stage's setup repair started from 394 endpoints below its margin
of 0.5 ns, the worst -0.75 ns on the squarer term against the budget, and
ended at +0.10 ns with 71 buffers and 120 resized cells. Global route had
no overflow, and its repair ended at +0.15 ns. The routed design read
+0.24 ns of setup and -0.03 ns of hold with the ECO's extraction, the
budget paths included, and the two ECO rounds added 126 and 5 cells::

    eco_apply.tcl: hold 0.0266 ns as routed, 0.0293 ns planned, 0.0027 ns lost in the route
    eco_apply.tcl: hold 0.0306 ns as routed, 0.0308 ns planned, 0.0002 ns lost in the route

3. Sign-off
===========

The whole sign-off run ended as follows::

    FAIL  rebuilt      0 of 9 items passed, 0 s
    FAIL  clocks       16 of 17 items passed, 326 s
            fail pending/port_skew/func/slow_1p08V_125C/clk: nothing fails under the pending row ...: remove the row
    FAIL  record       16 of 18 items passed, 0 s
    SIGNOFF FAIL yorktona_hme (not signed off): 27 passed; failed: clocks, rebuilt, record; not applicable: lock, frozen, levels, faults

``clocks`` failed only on the pending row of the port skew, under which
nothing failed any more; ``rebuilt`` because the clone held the views of
``rel11``, and ``record`` on the wire length (+2.9%) and the excepted
endpoints. Every other check passed, DRC and LVS among them. The figures
are listed in the following table against those of ``rel11``.

===========================  ====================  ====================
Figure                       rel11                 rel11c
===========================  ====================  ====================
Setup, slow                  +0.095 ns             +0.242 ns
Hold, slow, typical, fast    +0.066, +0.061,       +0.038, +0.050,
                             +0.024 ns             +0.025 ns
Port skew, slow              0.675 ns (bar 0.5)    0.318 ns
Port skew, typical, fast     0.412, 0.253 ns       0.212, 0.139 ns
Clock-pin slew, typical      82.0 ps               100.3 ps
Power, ``workload``          29.088 mW             29.205 mW
Power, ``rate``              14.023 mW             14.173 mW
Static IR drop, VSS, VDD     0.291%, 0.116%        0.065%, 0.101%
Cells without buffers, ties  71,860                71,981
Cell area                    1,364,189 um2         1,374,200 um2
Wire length                  4,190,403 um          4,313,400 um
Stage spread                 2.710 ns (bar 2.256)  1.366 ns
===========================  ====================  ====================

The port register furthest from the mean at the slow corner is now
``u_host.entry_data[29]``, 0.318 ns ahead of it, on the free-running
tree. The longest stage is the
tap operand's Booth recode at 5.094 ns and the shortest the bin
multiplier's partial products at 3.728 ns. The bin issue stage, 6.133 ns
on ``rel11``, runs 4.865 ns.

4. Scan chains
==============

The own checks passed but ``scan-shift``, which lost one flop in each of
chains 24 and 26 of the routed netlist::

    SCAN chain 24 clock clk listed 305 measured 304 errors 154
    SCAN chain 26 clock clk listed 306 measured 305 errors 155
    SCAN FAIL 2 of 32 chains

Tracing the chains from ``scan_in`` by the databases of each stage showed
the cause in the clone stage (``3_4_place_resized.odb``): the SCD pins of
``u_host.zcd_hyst[4]`` and of its clone both hung on the output of
``zcd_hyst[3]``, and those of ``zcd_hyst[18]`` and its clone on the output
of ``zcd_hyst[20]``. ``flow/clone.tcl`` took each cloned register's loads
from its candidate list, made before any cloning. Where the next register
of the chain had been cloned first, its SCD pin had already moved onto its
clone's output, and the stale list put it back beside the clone's. Both
neighbours were cloned here because the new chain order put the
``zcd_hyst`` registers next to one another. The clone stage now reads a
register's loads again when it clones it (commit 97fe260), and run
``rel11d`` repeats the release build with that fix. ``rel11c`` is not a
release.

5. Views
========

Its views were built with the rule of commit c6228de: the Liberty models
come from the hand-off SDC without its ``set_driving_cell`` lines, since
``write_timing_model`` counts an input's driving cell into every arc from
it, the clock's too. On the layout of ``rel11`` the fast model's first
clock-to-output arc read 0.854 ns with the driving cells and 0.780 ns
without them, so the SoC's hold check at the block's outputs would have
been 0.07 ns optimistic.
