.. ===========================================================================
.. route_rel12i.rst : run rel12i, the release 1.2 layout
.. ===========================================================================

====================================
Run rel12i: release 1.2 layout
====================================

1. Run
======

Run ``rel12i`` is the flow of commit fd746cd on the RTL of commit 903b498,
in which resampler step 5 forms ``floor((g0 + 3) / 6)`` with a 32-bit
fraction (specification section 3.4, design review A6). The synthesis
keeps the resampler's nibble products whole and its coefficient and half
sums as carry-save rows with a kept adder, and keeps the lanes' product add
and the window's sample difference as carry trees
(``runs/synthesis_12.rst``, section 6). It was started in a separate checkout
of that commit with an empty build folder and 8 threads::

    make -f flow/flow.mk finish NUM_CORES=8

The first ECO plan stopped with signal 11 in ``sta::max_fanout_violation_count``,
which the plan had just begun to call before ``repair_design``. Commit
46d6217 counts slew and capacitance misses only, and the run went on from
the ECO stage in the same build folder. The outline is that of release 1.2,
401 rows by 4,421 sites (die 3,279,555 um2).

The stages are listed in the following table with the flow's own figures
at the slow corner. From the placement repair on, the slack counts the
data-path budget of the arithmetic stages (5.75 ns, ``flow/stage_budget.tcl``)
as well as the clock. Times are the stage logs' elapsed times.

==============  =========  =========  ==========  =========  ===============================
Stage           Setup WNS  Setup TNS  Hold WNS    Time       Notes
==============  =========  =========  ==========  =========  ===============================
Synthesis       n/a        n/a        n/a         0:53       1,553,578 um2 with macros
Floorplan       n/a        n/a        n/a         0:35       basis 1,117,019 um2, 53.7%
Placement       -0.01 ns   -0.01 ns   -0.69 ns    24:53      44 registers cloned (52
                                                             clones), 7,962 ties to 1,870,
                                                             141 rebuffer cells removed
Clock tree      +0.06 ns   0.00 ns    +0.04 ns    10:07      one clock buffer for far pins,
                                                             755 hold buffers
Global route    -0.28 ns   -1.6 ns    +0.05 ns    17:13      no overflow, 27.4% of the
                                                             resources
Detailed route  +0.19 ns   0.00 ns    -0.00 ns    53:17      0 violations after three
                                                             router runs (antenna repair);
                                                             the first ECO plan's figures,
                                                             extracted
ECO round 1     +0.18 ns   0.00 ns    +0.03 ns    n/r        53 cells added, 1 resized,
                                                             extracted after routing
ECO rounds 2    +0.18 ns   0.00 ns    +0.03 ns    n/r        nothing to repair
and 3
==============  =========  =========  ==========  =========  ===============================

The worst path at global route was the root step's remainder sign
(``u_result.u_root.remainder_negative[1]``, against the stage budget),
and no resampler register was among the failing endpoints at any stage
from the placement on. At the placement repair the worst clock-group
paths were the ZCD period (+0.79 ns) and the resampler's products and d3
sum (+0.81 ns), against -0.95 ns on the products and -0.33 ns on d3 after
the first ECO round of run ``rel12g``.

2. First sign-off run
=====================

A whole ``signoff run signoff/yorktona_hme.toml --record -j 8`` on the
database after the three ECO rounds passed every check but four. Three of
them came from one cause::

    FAIL  constrained  17 of 19 items passed
            fail endpoints/func: 2 endpoints are unconstrained: u_host.buffer_read[2]$_DFFE_PN0P_/SCD, u_resampler.mac_a[9]$_DFF_P_/SCD
    FAIL  routing      5 of 6 items passed
            fail opens: 2 of 64779 signal nets open: net15675 (u_resampler.mac_a[9]$_DFF_P_/SCD ...), net15672 (u_host.buffer_read[2]$_DFFE_PN0P_/SCD ...)
    FAIL  lvs          10 of 11 items passed
            fail opens: 2 opens: net15672 is in 2 pieces, the smallest with u_host.buffer_read[2]$_DFFE_PN0P_/SCD ...

Both SCD pins pointed at nets that did not list them, from the resize step
of the placement on (``3_4_place_resized.odb``; on ``3_3_place_gp.odb``
they sat on the Q nets of ``u_host.buffer_read[1]`` and
``u_resampler.mac_a[11]``, their predecessors in the chain). Such a pin is
seen neither by the router nor by the netlist writer, so it was left
floating and two scan chains were cut. The fourth failure was one register
clock pin::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 174.73 ps (at most 150), u_window.d_i[2][23]$_DFFE_PP_/CLK; 1 of 9296 pins over

``u_window.d_i[2][23]`` stood 479 um from its level-4 tree buffer, inside
the 600 um reach of the clock ECO round. Commit cd37504 makes the third ECO
round connect every stale SCD pin to the previous flop's output of its
chain (``flow/stale_pins.tcl``), stop on any other stale pin, and buffer
register clock pins beyond 450 um. The round was run again on the same
``5_7_eco.odb``, with one clock buffer and two scan inputs as its edits.

3. Release sign-off run
=======================

After the third ECO round, the final stage, ``make views`` and
``make -f flow/flow.mk views-commit``, a whole
``signoff run signoff/yorktona_hme.toml --record -j 12`` in the same
checkout took 78 min (DRC 4,669 s) and ended::

    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    figures: ... die_area_um2=3.2796e+06 ... cell_area_um2=1.2098e+06 ... power_mw=29.518 period_ns=7.52 setup_slack_ns=0.5737 hold_slack_ns=0.022336 ...
    SIGNOFF PASS yorktona_hme: 29 passed; not applicable: lock, frozen, levels, faults, record

The lock check is not applicable in that checkout, which has no locked copy
beside it, and ``signoff run --only lock`` in the project's own checkout
passed (3 of 3). The main figures against the first sign-off run are
listed in the following table.

==========================  =====================  =====================
Figure                      First run              Release run
==========================  =====================  =====================
Verdict                     FAIL, 25 passed        PASS, 29 passed
Setup, slow corner          +0.539 ns              +0.574 ns
Hold, fast corner           +0.023 ns              +0.022 ns
Clock-pin slew, typical     174.7 ps               80.9 ps
Signal nets open            2                      0
Routed cell area            1.2098e+06 um2         1,209,798 um2
==========================  =====================  =====================

``make power-rate`` on the same database gave 14.5 mW on the ``rate`` case
(goal 22.08 mW).

4. Own checks
=============

``make -k -f scripts/checks.mk`` with the release run's extraction gave the
results listed in the following table.

=====================  ======  ===================================================
Check                  Result  Figure
=====================  ======  ===================================================
``stage-paths``        pass    spread 1.879 ns (longest 5.218, shortest 3.339 ns),
                               ``runs/stage_paths_rel12i.txt``
``scan-shift``         pass    32 chains of the routed netlist, longest 305 flops
``fourstate``          pass    RTL and routed netlist, 2,791 cycles
``tm2-spacing``        pass    no TopMetal2 in the block
``host-slack``         pass    0.787 ns from the ports, 0.911 ns to them (slow),
                               hold 0.107 ns (fast)
``dout-load``          fail    63.34 fF at ``u_window.u_win1.u_macro/A_DOUT[31]``
                               (slow) against 58 fF
``handoff-sdc``        pass    ``func`` slow: 0.5737 ns with the project's
                               constraints and with the hand-off SDC; all six
                               mode and corner pairs within 1 ps (run again)
=====================  ======  ===================================================

In the first pass of the checks, ``handoff-sdc`` failed on ``func`` at the
slow corner: 0.539 ns with the project's constraints against 0.574 ns with
the hand-off SDC. 0.539 ns is the setup of the first sign-off run, before
the third ECO round: that result was made while the views of the release
layout were being written, and read the slow SPEF of the layout before
them. The SPEF was not a prerequisite of the results, so make kept the
result once the new SPEF was written. With the SPEF of its corner made a
prerequisite of both results (``scripts/checks.mk``) and every result made
again from the release views, the check passes:

    PASS handoff func_slow     setup  0.573696  0.573696  hold  0.087460  0.087460  port setup  0.786591  0.786591  port hold  0.240815  0.240815 ns (project, hand-off)
    PASS handoff func_typical  setup  1.393655  1.393656  hold  0.041557  0.041557  port setup  1.393655  1.393656  port hold  0.129530  0.129530 ns (project, hand-off)
    PASS handoff func_fast     setup  1.747193  1.747193  hold  0.022336  0.022336  port setup  1.747193  1.747193  port hold  0.062999  0.062998 ns (project, hand-off)
    PASS handoff shift_slow    setup 12.166597 12.166595  hold  0.087591  0.087591  port setup 12.166597 12.166595  port hold  0.240815  0.240815 ns (project, hand-off)
    PASS handoff shift_typical setup 12.773659 12.773659  hold  0.041512  0.041512  port setup 12.773659 12.773659  port hold  0.129530  0.129530 ns (project, hand-off)
    PASS handoff shift_fast    setup 13.127190 13.127190  hold  0.022338  0.022338  port setup 13.127190 13.127190  port hold  0.062999  0.062998 ns (project, hand-off)

The SRAM output load meets the Liberty limit that sign-off holds, not the
project's margin, and ``dout-load`` stands in the pending list.

5. Not done
===========

``signoff run --release`` and ``make signoff`` in a clean checkout with an
empty build folder were not run on this layout, so it has not been shown
that one command rebuilds it byte for byte. The placement still makes the
two stale SCD pins, which only the third ECO round mends. The power split
by unit against release 1.1 was not taken.
