.. ===========================================================================
.. signoff_rel.rst : whole sign-off run of the release layout
.. ===========================================================================

========================================
Whole sign-off run of the release layout
========================================

1. Run
======

``signoff run signoff/yorktona_hme.toml -D variant=rel --record -j 12`` ran
on the routed, ECO-repaired and filled layout of run ``rel`` (RTL 0759730,
flow of commit 366eb52, ``runs/route_rel.rst``), both modes at the slow,
typical and fast corners with extracted parasitics, with an empty pending
list. It took about 40 minutes, 39 of them in DRC, and its figures are in
``runs/signoff.csv``. The hand-off views were built from the same layout
before it (``make -f flow/flow.mk views views-commit VARIANT=rel``), so its
``rebuilt`` check compared them. The last line of the run was::

    SIGNOFF PASS yorktona_hme: 30 passed; not applicable: frozen, levels, faults, record

2. Results
==========

The results by check are listed in the following table with the figures
the run reported.

==================  ======  ===================================================
Check               Result  Figure
==================  ======  ===================================================
lock, design        pass
rebuilt             pass    LEF, Liberty (slow, fast), func and shift SDC
bench               pass    8 runs, 400 cycles per sample, bin latency 6
coverage            pass    lines 100% (1,317), branches 99.8% (595 of 596)
mutants             pass    30 of 30 and 20 of 20 caught
size, structure     pass    72,089 cells, buffers and ties aside (at most 93,000)
equiv, rtl          pass    compared with scan_en and test_mode at 0
gatesim             pass
crossings           pass    35 crossings
placement, macros   pass    91,424 placed cells, 59.1% with macros
grid, ir            pass    VSS 0.239% (2.87 mV), VDD 0.171% (2.06 mV), 290 feed
                            points a net
routing, antenna    pass    0 violations, 0 opens, 0 shorts, 90,939 signal nets,
                            4.21 m of wire on Metal2 to Metal5
drc, lvs            pass    862 KLayout rules, density not checked; 231,932
                            instances, 91,714 nets, 188 ports compared
corners, sdc        pass
parasitics, power   pass    63.8 mW, workload case, typical corner
constrained         pass
exceptions          pass    12 exceptions on 6,144 endpoints
clocks              pass    clock-pin slew 96.5 ps (typical); port skew 0.153 ns
                            of 0.5 at the slow corner
slack               pass    setup +0.134 ns (slow, ``u_afe.frame_valid`` to
                            ``u_resampler.history0[83]``); hold +0.044 ns (slow),
                            +0.055 ns (typical), +0.029 ns (fast)
electrical          pass    no slew, capacitance or fanout miss in either mode
goals               pass    die area 3,526,758 um2 (3,526,000 to 3,527,500),
                            macro area, 400 cycles, latency 6, spread 0
==================  ======  ===================================================

The clock arrivals at the registers that sign-off takes as the reference of
the port budgets are listed in the following table, as the mean over all
register clock pins.

========  ========  ========  ========
Clock     Slow      Typical   Fast
========  ========  ========  ========
clk       2.201 ns  1.414 ns  0.981 ns
afe_clk   0.811 ns  0.516 ns  0.349 ns
========  ========  ========  ========

3. Against run ps
=================

The figures that were thin on run ``ps`` are compared in the following
table.

======================  ================  ================
Figure                  ps                rel
======================  ================  ================
Setup, slow             +0.052 ns         +0.134 ns
Hold, slow              +0.003 ns         +0.044 ns
Hold, fast              +0.023 ns         +0.029 ns
Port skew, slow         0.452 ns          0.153 ns
Stage spread            4.69 ns (in full) 1.80 ns
Clones                  0                 19
Logic cells             70,829            72,089
======================  ================  ================

The port skew fell because no register is clocked behind a chain. The
two-entry host output buffer leaves ``host_tx_ready`` 7 loads, its paths
met setup at the tree stage and hold +0.94 ns at the slow corner on the
routed layout, and the worst host output path holds +0.25 ns
(``u_host.read_pointer[2]`` to ``host_tx_data[21]``).

4. Own checks
=============

``make -k -f scripts/checks.mk checks checks-bad`` on the same layout
(``CHECKS_RESULTS`` of run ``rel``) passed:

- Stage paths: 13 arithmetic stages from 3.90 to 5.70 ns, spread 1.80 ns of
  2.256, the NCO update at +1.35 ns (``runs/stage_paths.txt``). The renamed
  and the dropped stage cases failed as expected.
- Hand-off SDC: worst setup and hold of both modes at every corner equal to
  those of the project's constraints within 2 ps, and the copy that keeps
  the ``source`` line failed as expected.
- ``A_DOUT`` load: 56.01 fF (slow), 50.47 fF (typical) and 44.96 fF (fast)
  at ``u_window.u_win0`` ``A_DOUT[16]``, against 64 fF, and the loaded net
  failed as expected.
- Four-state runs of the RTL and the routed netlist, scan shift of all 32
  chains of the routed netlist (longest 304), and TopMetal2 spacing, each
  with its failing input.

5. Release run
==============

``signoff run signoff/yorktona_hme.toml -D variant=rel --release -j 6`` then
ran on the same layout with the committed views and the recorded figures of
section 1, and took 17 minutes. Its ``record`` check held the figures within
2% of ``runs/signoff.csv``, and it ended::

    SIGNOFF PASS yorktona_hme: 31 passed; not applicable: frozen, levels, faults

6. Reproduction
===============

``make signoff`` in a clean clone at commit 34b39e0, from an empty build
folder, rebuilt the whole layout (variant ``base``) at 8 threads. Both ECO
edit lists, ``6_final.v`` and ``6_final.def`` equal those of run ``rel``,
byte for byte, and so does its clone record but for the stage's run time
(205 s against 202 s). Of the views it built, the netlist equals that of run
``rel``, the LEF, Liberty and SDC files equal the committed ones, the three
SPEF files differ only in their ``*DATE`` line, and the GDS differs only in
the time stamps of its library and structure records. Its sign-off run
ended::

    SIGNOFF PASS yorktona_hme: 30 passed; not applicable: lock, frozen, levels, faults

The lock check had no locked copy to compare in that clone's folder. The
project's own checks that followed passed with the same figures as section
4 (stage spread 1.795 ns, hand-off SDC equal, ``A_DOUT`` at most 56.01 fF,
four-state, 32 scan chains, TopMetal2 spacing). The command took 2 hours 21
minutes, while other runs shared the machine.

7. Not checked
==============

DRC inside the SRAM macros and metal density were not checked, as sign-off
notes. Power comes from an activity run without cell delays, so glitch
power is left out.
