.. ===========================================================================
.. clone_stage.rst : register cloning on the global placement, trial run
.. ===========================================================================

==========================================
Register cloning on the global placement
==========================================

1. Cause
========

The clone stage of run base read ``3_5_place_dp.odb``, after
``place_repair.tcl`` had repaired setup to a margin of 0.8 ns and
``repair_design`` had buffered every high-fanout net. It took only
registers under 0.6 ns of slack, so none qualified, and its record
(``runs/clones.txt``) held 0 registers and 0 clones.

2. Fix
======

``flow/clone.tcl`` is now the ``PRE_RESIZE_TCL`` hook of the place stage.
It reads ``3_3_place_gp.odb``, runs the ``repair_design`` of the resize step
and times that, since the unbuffered global placement reads a WNS of about
-195 ns. The rules are given in the following table.

=======================  ==========================================================
Item                     Rule
=======================  ==========================================================
Candidate                scan flop with 16 or more loads, or sinks over 650 um (half perimeter), half the lane separation
Cloned                   output slack under 0.8 ns, the margin of the placement repair
Groups                   cut at the widest gap across the longer side, at most 24 sinks or 650 um each, at most four copies
Placement of each copy   three quarters of the way from the original to its group
Kept                     the worse of output and D slack gains at least 0.02 ns, else merged back
Scan                     each clone shifts into its original, in the same chain
=======================  ==========================================================

The twiddle registers and the sample differences are listed whatever their
fanout (``CLONE_WATCH`` in ``flow/config.mk``).

3. Trial on the placement of run base
=====================================

The stage ran on ``3_3_place_gp.odb`` of run base, followed by the resize
and detailed placement steps with ``place_repair.tcl``. Its record is
``runs/clones_gp_trial.txt``. It found 416 candidates and cloned the
registers in the following table (slack in ns at the slow corner with
placement parasitics).

==================================  ======  ======  ===============  ======  ======  ========
Register                            Fanout  Span    Per copy         Before  Cloned  Repaired
==================================  ======  ======  ===============  ======  ======  ========
``u_afe.frame_valid``               951     2162    247/142/211/351  0.138   1.366   1.454
``u_host.zcd_hyst[19]``             7       659     4/3              0.339   0.579   0.979
``u_result.second[0]``              67      1967    15/34/5/13       0.444   1.529   1.545
``u_host.zcd_hyst[16]``             5       741     3/2              0.482   0.860   0.888
``u_window.select_odd[0]``          48      1024    12/20/16         0.564   0.772   0.832
``u_host.zcd_hyst[17]``             7       676     5/2              0.584   0.799   0.843
``u_window.select_odd[2]``          48      1066    20/12/16         0.599   1.241   1.247
==================================  ======  ======  ===============  ======  ======  ========

``u_host.side_valid`` gained 0.31 ns at its output, but its clone lost
0.22 ns on the ``host_tx_ready`` path into D, which was the worst of the
design, so it was merged back::

    u_host.side_valid$_DFFE_PN0P_  37  253.5  0.410  0.723  -2.576  -2.799  -  merged  2 copies gain -0.223 ns, under 0.02

The twiddle registers that reach both lanes (odd bits, 8 or 9 sinks over
about 1,050 um) have 3.1 ns of output slack or more, and the sample
differences, with two sinks in their own lane, 5.0 ns or more. None is
cloned. The twiddle registers feed the per-lane operand registers of
``hme_mul25x16``, which already hold a copy for each lane and row group.

The placed timing after ``place_repair.tcl`` is compared with run base in
the following table.

=============  ==========  ==========  ===========  ==========
Run            Setup WNS   Setup TNS   Hold WNS     Clones
=============  ==========  ==========  ===========  ==========
base           -0.025 ns   -0.080 ns   -0.696 ns    0
trial          -0.013 ns   -0.025 ns   -0.696 ns    13
=============  ==========  ==========  ===========  ==========

The hook took 178 s (three passes of ``repair_design``), and the resize
step 5 min 14 s in place of 2 min 44 s. ``make -f flow/flow.mk
check-floorplan`` passed on ``3_place.odb``, with 9,195 scan flops in 32
chains, the longest 298, and ``make -f scripts/checks.mk scan-shift`` on the
same database shifted all 32 chains (``SCAN PASS 32 chains``).

4. Not checked
==============

The trial stopped at ``3_place.odb``, so the clock tree, routing and
sign-off (equivalence included) were not run on the cloned netlist. CI
stops at ``3_3_place_gp.odb`` and does not run the hook.
