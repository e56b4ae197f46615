.. ===========================================================================
.. clock_tree.rst : SRAM clock advance and hold repair after the tree
.. ===========================================================================

====================================
SRAM clock advance after the tree
====================================

1. Cause
========

The SRAM Liberty asks up to 0.85 ns of hold on ADDR and DIN at the slow
corner. In run 3 the tree builder put the eight macros on a tree of their
own and balanced it to the registers with 34 delay buffers, so every pin
register launched into a macro that was clocked with it. Hold repair then
inserted 1,734 buffers, 894 of them in chains on 424 SRAM input pins. The
plan clocks the macros about 0.6 ns ahead of their pin registers instead
(Yorktona-HME block specification, section 7.1, and design review finding R8). The tree builder
ignores ``set_clock_latency`` on pins, so the advance is built by hand.

2. Method
=========

``flow/pre_cts.tcl`` (PRE_CTS_TCL) takes the eight ``A_CLK`` pins off the
``clk`` net before ``clock_tree_synthesis``, so the tree is built for the
registers alone. ``flow/sram_clock.tcl``, sourced at the start of
``flow/post_cts.tcl``, then reads the mean rising arrival of each macro's
pin registers (the registers on ADDR, DIN, BM, WEN, REN, MEN and DOUT,
through buffers) at the slow corner. It picks the nearest tree buffer on
the ungated part of the tree whose output arrives 0.6 ns plus one buffer
(0.21 ns) ahead of that mean, within 0.15 ns, and drives the macro's clock
pin from a new ``sg13g2_buf_8`` beside the pin. The constraints are read
again and timing is repaired only after this, so the hold repair sees the
advanced macros.

The buffer estimate leaves out the wire from the feed point to the macro,
so on the sized tree of run t3 one macro came only 0.21 ns ahead. The hook
now measures every macro once it hangs, and moves the feed of a macro that
misses 0.6 ns by more than 0.1 ns, in up to three rounds
(``runs/clock_tree_power.rst``).

3. Results
==========

The arrivals of the final run after the tree, at the slow corner, are
listed in the following table.

=======================  ==============  ==========  =========
Macro                    Pin registers   Registers   Advance
=======================  ==============  ==========  =========
``u_lane_i.u_si_im``     107             2.857 ns    0.493 ns
``u_lane_i.u_si_re``     107             2.845 ns    0.627 ns
``u_lane_v.u_sv_im``     107             2.829 ns    0.570 ns
``u_lane_v.u_sv_re``     107             2.832 ns    0.596 ns
``u_result.u_ep``        139             2.877 ns    0.466 ns
``u_result.u_eq``        139             2.880 ns    0.471 ns
``u_window.u_win0``      59              2.919 ns    0.486 ns
``u_window.u_win1``      59              2.927 ns    0.505 ns
=======================  ==============  ==========  =========

The advance reached 0.47 to 0.63 ns, because the tree offers feed points
only at its buffer levels. The hold repair that followed is compared with
run 3 in the following table.

=====================  ============  ===========  ============  ==========
Run                    Hold buffers  On SRAM      SRAM pins     Setup WNS
=====================  ============  ===========  ============  ==========
run 3, no advance      1,734         894          424           -0.39 ns
v53, first trial       698           279          279           -0.00 ns
final, RTL 439019e     676           235          235           -0.01 ns
=====================  ============  ===========  ============  ==========

Every run ended with a hold slack of +0.05 ns, the flow's margin. The
remaining SRAM pins take one buffer each. The v53 trial used a buffer
estimate of 0.15 ns and reached 0.39 to 0.50 ns of advance, which set the
present 0.21 ns. The final tree is reported by the flow as::

    [INFO RSZ-0046] Found 637 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 676 hold buffers.
    post_cts.tcl: 676 hold buffers, 235 of them on 235 SRAM input pins

The register latency of about 2.85 ns at the slow corner comes from a tree
that spans the 2.2 mm core in 100 um buffer steps.

4. Open points
==============

Hold at the fast corner and the advance itself are read with placement
parasitics. The sign-off run judges both on the extracted layout. The
setup WNS after the tree, -0.01 ns, is on the D input of the clone
``u_host.side_valid$_DFFE_PN0P__clone1``.
