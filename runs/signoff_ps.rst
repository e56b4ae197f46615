.. ===========================================================================
.. signoff_ps.rst : whole sign-off run on the closed layout
.. ===========================================================================

=======================================
Whole sign-off run on the closed layout
=======================================

1. Run
======

``signoff run signoff/yorktona_hme.toml -D variant=ps --record -j 12`` ran
on the routed, ECO-repaired and filled layout of run ``ps`` (RTL c27e6f7,
flow of commit 334c3c6), both modes at the slow, typical and fast corners
with extracted parasitics, with an empty pending list. It took 48 minutes,
42 of them in DRC. Its figures are in ``runs/signoff.csv``.

Two earlier runs on the same layout were stopped by hand: the first after
slack and electrical had passed under the pending rows of run rows (which
then had nothing left to cover, so the rows were removed), the second after
its routing check found 19,189 min-area misses. Those came from the ECO's
apply session, which wrote its database after the extraction that drops the
router's patches; the database is now written before it (commit 334c3c6),
and this run is of the corrected layout.

The last line of the run was::

    SIGNOFF PASS yorktona_hme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2. Results
==========

The results by check are listed in the following table with the figures
the run reported.

==================  ======  ===================================================
Check               Result  Figure
==================  ======  ===================================================
lock, design        pass
bench               pass    8 runs, 400 cycles per sample, bin latency 6
coverage            pass    lines 100% (1,325), branches 99.8% (585 of 586)
mutants             pass    30 of 30 and 20 of 20 caught
size, structure     pass    70,829 cells, buffers and ties aside (at most 93,000)
equiv, rtl          pass    compared with scan_en and test_mode at 0
gatesim             pass
crossings           pass    6 items
placement, macros   pass
grid, ir            pass    VSS 0.156% (1.88 mV), VDD 0.137% (1.65 mV), 290 feed
                            points a net
routing, antenna    pass    0 violations, 0 opens, 0 shorts, 89,554 signal nets
drc, lvs            pass    862 KLayout rules, density not checked; 231,230
                            instances, 90,294 nets, 188 ports compared
corners, sdc        pass
parasitics, power   pass    63.7 mW, workload case, typical corner
constrained         pass
exceptions          pass
clocks              pass    clock-pin slew 88.7 ps (typical); port skew 0.452 ns
                            of 0.5 at the slow corner
slack               pass    setup +0.052 ns (slow, host_tx_ready to
                            u_host.out_result); hold +0.003 ns (slow), +0.014 ns
                            (typical), +0.023 ns (fast)
electrical          pass    no slew, capacitance or fanout miss in either mode
goals               pass    macro area, 400 cycles, latency 6, spread 0
==================  ======  ===================================================

3. Margins that are thin
========================

The run passes, and three of its figures lie close to their bars:

- Port skew at the slow corner is 0.452 ns against 0.5: ``u_host.side_result``
  is clocked at 2.796 ns against sign-off's mean of 2.344 ns. The port chains
  of ``flow/port_skew.tcl`` hold a register within 0.4 ns of the flow's own
  mean (2.665 ns on the tree of run ps), which is not the mean that sign-off
  computes, so the chain lengths are not bounded by the bar itself.
- Hold at the slow corner is +3 ps, into ``u_si_re`` ``A_DIN[14]``; the
  ECO's hold margin of 0.03 ns read as +0.00 ns after its route.
- Setup is +52 ps, on the ``host_tx_ready`` paths; reg-to-reg setup has
  more (the ECO stage read +0.13 ns).

4. Own checks
=============

``make -k -f scripts/checks.mk checks`` on the same layout: stage paths
pass (12 stages, spread 1.51 ns against 2.26, ``runs/stage_paths.txt``),
the four-state runs of the RTL and of the routed netlist pass, the
scan-shift run passes all 32 chains of the routed netlist with the
clock-to-Q copy of ``scripts/q_delay.py`` (``runs/route_ps.rst``, section
5), and the TopMetal2 spacing check finds no TopMetal2 shape.

5. Reproduction
===============

``make -f flow/flow.mk finish`` in a clean clone at commit 141f5c2, from
an empty build folder, gave the same placement and tree databases, the same
ECO edit list and the same routed netlist as run ps, byte for byte.

``make signoff`` in a clean clone at commit 800db2e, from an empty build
folder, then rebuilt the whole layout (variant ``base``) and gave the same
``6_final.v`` and ``6_final.def`` as run ps, byte for byte. Its sign-off
run ended::

    SIGNOFF PASS yorktona_hme: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check had nothing to compare in that clone's folder. The project's
own checks passed there too (stage paths, four-state of the RTL and the
routed netlist, scan shift of 32 chains, TopMetal2 spacing). The command
took 1 hour 54 minutes, while other runs shared the machine.
