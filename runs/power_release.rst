.. ===========================================================================
.. power_release.rst : power of release 1.1 against release 1.0
.. ===========================================================================

=====================================
Power of release 1.1 (run rel11)
=====================================

1. Layout and method
====================

Run ``rel11`` is the layout that ``make signoff`` built in a clean clone at
commit 364e067 from an empty build folder: the RTL with the seven clock
gates, the clock tree from sized buffers and the leaf rule of
``flow/clock_leaves.tcl``. Its ``workload`` figure comes from the whole
sign-off run of that clone. Its ``rate`` figure comes from a second run of
sign-off's power check alone in the same clone, with the configuration
``signoff/yorktona_hme_rate.toml``, which includes the main one and sets
the ``rate`` case and its window of one line cycle::

    make power-rate VARIANT=base JOBS=2

The cases, windows and the method are those of the baseline
(``runs/power_baseline.rst``, section 1), so both releases are judged on
the same activity at the typical corner with extracted parasitics. Glitch
power is left out by the check. The tables of this record were written by
``scripts/power_split.py`` (``make power-split``) from the instance tables
of the two runs, and are committed as ``runs/power_rel11_workload.txt`` and
``runs/power_rel11_rate.txt``.

2. Totals
=========

Sign-off's figures for both releases are listed in the following table.

==========  ===============  ===============  ==============  ==========
Case        Release 1.0      Release 1.1      Target          Result
            (run ``rel``)    (run ``rel11``)
==========  ===============  ===============  ==============  ==========
workload    63.833 mW        29.088 mW        at most 40 mW   met
rate        55.208 mW        14.023 mW        at most 22.08   met, 25.4%
                                              mW (40%)        of 1.0
==========  ===============  ===============  ==============  ==========

The power run of the ``rate`` case printed::

    PASS  power        4 of 4 items passed, 295 s
    figures: power_mw=14.023

and the whole sign-off run gave ``power_mw=29.088`` for ``workload``
(``PASS  power        4 of 4 items passed, 617 s``).

3. Split by group
=================

The split by group is listed in the following table, in mW.

================================  ========  ========  ========  ========
Group                             workload  workload  rate      rate
                                  1.0       1.1       1.0       1.1
================================  ========  ========  ========  ========
Clock tree buffers and inverters  31.887    8.571     31.137    5.714
Clock gates                       0.004     0.025     0.004     0.014
Flip-flops and latches            25.580    13.579    23.823    7.517
Combinational cells               2.758     3.312     0.183     0.718
SRAM macros                       3.582     3.581     0.041     0.041
Leakage                           0.022     0.019     0.021     0.019
Total                             63.833    29.088    55.208    14.023
================================  ========  ========  ========  ========

The tree fell by 23.3 mW on ``workload``. Most of that is the sizing
(16x buffers replaced by ``buf_4`` leaves and ``buf_8`` levels), and the
rest is the gated subtrees, which switch only while their gates are open.
The flops fell by 12.0 mW on ``workload`` and 16.3 mW on ``rate``, because
7,886 of the 9,304 flops now sit behind a gate that is open only while
their unit works, against 4,452 in release 1.0. Combinational power rose
by 0.55 mW on ``workload`` and 0.54 mW on ``rate``. Its cause was not
traced.

4. Split by clock root
======================

The clock roots of release 1.1 are listed in the following table with the
tree buffers below each, their power, the flops they clock and the flops'
power, for both cases. "Other sinks" are the clock gates and the SRAM
clock pins on the free-running tree.

======================  =======  =====  ==========  ==========  ==========  ==========
Root                    Buffers  Flops  Tree, wl.   Flops, wl.  Tree, rate  Flops,
                                                                            rate
======================  =======  =====  ==========  ==========  ==========  ==========
``clk``, free-running   384      1,359  5.540       6.872       5.540       7.161
``engine_clk``          424      1,752  2.124       4.709       0.109       0.254
``u_host.packet_gclk``  128      467    0.432       0.627       0.001       0.001
``u_resampler.gclk``    424      1,750  0.266       0.593       0.014       0.037
``u_result.gclk``       740      2,708  0.083       0.558       0.005       0.034
``u_result.u_square``   117      557    0.072       0.168       0.004       0.009
``.gclk``
``afe_clk``             29       59     0.043       0.022       0.043       0.017
``u_window.gclk``       98       392    0.009       0.026       0.001       0.010
``u_result.energy``     63       260    0.004       0.009       0.000       0.000
``_gclk``
======================  =======  =====  ==========  ==========  ==========  ==========

On ``rate`` the free-running tree and its 1,359 flops take 12.7 of the
14.0 mW. They are the AFE interface (459 flops, 1.76 mW), the squarer's
sequencer and hold registers, which the root unit writes during the tap
(2.5 mW), the host port, command buffer and output
buffer registers (1.2 mW), the NCO, ZCD and flags. The bin engine, which
took 8.9 mW of flops on ``workload`` in release 1.0, now takes 4.7 mW
there and 0.25 mW on ``rate``.

5. SRAM macros
==============

The power of each macro is listed in the following table, in mW, for both
releases. The energy macros must not write on every cycle after a tap or
the clear sweep (finding G4 of the design review), which would cost about
16.9 mW at the typical corner.

==============================  ========  ========  ========  ========
Macro                           workload  workload  rate      rate
                                1.0       1.1       1.0       1.1
==============================  ========  ========  ========  ========
``u_lane_v`` ``u_sv_re``        0.8946    0.8938    0.0103    0.0103
``u_lane_v`` ``u_sv_im``        0.8937    0.8932    0.0102    0.0102
``u_lane_i`` ``u_si_re``        0.8947    0.8949    0.0102    0.0102
``u_lane_i`` ``u_si_im``        0.8922    0.8926    0.0101    0.0101
``u_result`` ``u_ep``           0.0020    0.0020    0.0003    0.0003
``u_result`` ``u_eq``           0.0029    0.0029    0.0003    0.0003
``u_window`` ``u_win0``         0.0016    0.0016    0.0002    0.0002
``u_window`` ``u_win1``         0.0016    0.0016    0.0002    0.0002
==============================  ========  ========  ========  ========

Every macro takes the same power in both releases to within 0.1 uW, so no
gate holds a macro enable active.

6. Release layout (run rel11e)
==============================

Sections 1 to 5 describe run ``rel11``, the first layout of release 1.1.
Its trace registers, scan chain ends and stage paths were changed
afterwards (``runs/route_rel11c.rst``), and the released layout is run
``rel11e`` (``runs/route_rel11e.rst``). Its ``workload`` figure comes from
sign-off's ``--record`` run on that database and its ``rate`` figure from
``make power-rate VARIANT=base`` in the same build folder, with the cases,
windows and corner of section 1. The tables of ``scripts/power_split.py``
are committed as ``runs/power_rel11e_workload.txt`` and
``runs/power_rel11e_rate.txt``. The split by group is listed in the
following table, in mW.

================================  ========  ========  ========  ========
Group                             workload  workload  rate      rate
                                  rel11     rel11e    rel11     rel11e
================================  ========  ========  ========  ========
Clock tree buffers and inverters  8.571     8.637     5.714     5.815
Clock gates                       0.025     0.026     0.014     0.014
Flip-flops and latches            13.579    13.646    7.517     7.613
Combinational cells               3.312     3.347     0.718     0.727
SRAM macros                       3.581     3.582     0.041     0.041
Leakage                           0.019     0.019     0.019     0.019
Total                             29.088    29.259    14.023    14.229
================================  ========  ========  ========  ========

``rel11e`` takes 0.17 mW more on ``workload`` and 0.21 mW more on
``rate``, 25.8% of release 1.0's 55.208 mW against the goal of 40%. The
free-running clock now clocks 1,376 flops against 1,359, the 18 trace
registers among them; the increase was not traced further.

7. Not measured
===============

- Glitch power, which the check leaves out in both releases.
- Any corner but the typical one.
- The ``rate`` figure rests on one line cycle at 50 Hz. At 45 Hz or 65 Hz
  the sweep and tap rates change with the line frequency, and the frame
  rate does not.
- The unit split goes by instance name, so 71,535 unnamed cells (3.3 mW
  on ``workload``, 0.73 mW on ``rate``) are not assigned to a unit.
