.. ===========================================================================
.. design_review.rst : Yorktona-HME plan review findings
.. ===========================================================================

=============================
Yorktona-HME design review
=============================

1. Findings
===========

The plan was worked through with concrete cases before the RTL was written,
and again where later work changed the architecture. Each finding below
gives the failing case, its severity, the fix in the specification and the
testbench run or flow run that covers it. Bench runs are named by their
plusargs (``+case=NAME``), and flow runs by their record in ``runs/``.

The findings on the first plan are listed in the following table.

=====  =======================================  ========  ==========================================  ====================
No.    Failing case                             Severity  Fix                                         Covered by
=====  =======================================  ========  ==========================================  ====================
R1     A registered ``host_tx_ready`` is seen   high      Raw ready loads the output register and     ``registers``
       one cycle late. With W0 to W3 queued              its side register through a buffer tree,
       and ready 0, 1, 1, 1, 0 the host takes            budgeted at 2.39 ns. Only the arbiter sees
       W0 twice and W2 is lost.                          a registered copy.
R2     An input register and a two-entry        medium    Three entries, and ready is set only when   ``workload``
       buffer behind a registered ready lose             the entries in use plus the word that the
       a word when the parser stalls for an              input register can still take leave room
       energy read during the tap.                       for one more.
R3     After an odd number of words an AFE      high      Both ends reset by either reset, the AFE    ``afe_resets``
       reset clears the request toggle, and              end's reset state blocks the change
       the core takes the cleared hold                   detector through a synchronizer one stage
       register as a VA sample of 0.                     shorter than the toggle path.
R4     Packets framed by length alone: a core   high      ``first`` flags on both streams. After a    ``core_resets``,
       reset between header and data makes               reset the parser drops words until one has  ``registers``
       the data decode as a header, and a cut            ``first`` set. A cut result packet is never
       result packet runs into the next one.             resumed.
R5     A channel at -8,388,608 for a line       medium    54-bit sums, 24-bit unsigned RMS.           ``signal``
       cycle sums to 2^53 and wraps a 53-bit
       register, so RMS reads 0.
R6     A step of 0.5 frames gives a sample      medium    Step clamped to 1.923 to 2.778 frames from  ``registers``, ``nco``
       every 260 cycles against a 400-cycle              both sources, read back clamped. A sample
       sweep, and the sliding DFT later                  that finds the engine busy is dropped in
       removes a term it never added.                    full.
R7     The lane channels of the first           high      A 505 um bottom band with 267 um channels   placement run
       floorplan fill 90% with the lane                  and a 124 um column for the table and
       logic, and the twiddle table does not             sequencer.
       fit its 40 um gap.
R8     SRAM address and data need up to         medium    Macros clocked about 0.6 ns ahead of their  clock tree run
       0.85 ns of hold at the slow corner,               pin registers, delay cells as fallback.
       which a pin register misses by 0.6 ns.
R9     The kit's Liberty fanout of 8 binds      medium    Per-lane twiddle registers, copies per row  placement run
       every net, and each twiddle select or             group, clusters of 8 in the clock tree and
       difference bit feeds 16 to 52 cells.              a buffered ``scan_en`` tree.
=====  =======================================  ========  ==========================================  ====================

2. Later findings
=================

A second reading of the plan and the requirements gave the following cases.
Each was worked through on the plan, and the specification now settles it.

=====  =======================================  ========  ==========================================  ====================
No.    Failing case                             Severity  Fix                                         Covered by
=====  =======================================  ========  ==========================================  ====================
C1     Cubic interpolation overshoots. Frames   high      Round at full internal width, then          ``signal``
       0.5M, M, M, M at mu = 0.5 give 1.03M,             saturate to 24 bits, in the RTL and the
       and keeping 24 bits gives a full-scale            model. Clipped inputs of both signs are
       sample of the wrong sign.                         tested.
C2     A host energy clear that runs over       high      The clear is a flag that takes effect at    ``workload``
       256 cycles overlaps a tap and leaves              the next tap for every bin at once. Reads
       some bins with the line cycle's                   return zero while it is pending.
       energy and others without it.
C3     An asynchronous AFE reset clears the     high      The core side of the crossing is reset by   ``afe_resets``
       core's last synchronizer stage and its            the core reset alone. The AFE reset
       history flop at slightly different                reaches it only through a synchronizer,
       times, and their XOR creates a false              as a block of the change detector.
       word.
C4     The host stalls a result packet for      medium    The packet is held until its last word.     ``signal``
       more than one line cycle. Updating the            A new record that finds it in flight is
       record mixes two line cycles, and                 discarded in full and sets ``OVERRUN``.
       waiting loses a tap.                              The tap never waits.
C5     A frame cut by a reset, or a word out    medium    Channel 0 starts a frame, a frame is        ``frames``,
       of order, issues a frame with stale               complete only with channels 0 to 7 in       ``afe_resets``
       channels or shifts every later frame.             order, and any break discards it.
C6     Samples can fall in adjacent frames,     medium    The squares are copied at n = 127 before    ``signal``
       519 cycles apart, not 998. The square             the next sample accumulates, and every
       sums of the next line cycle then start            unit is budgeted against 519 cycles.
       before RMS has read them.
C7     At H = 63 a sweep takes 504 cycles,      medium    H stays at 50, where frame to last          ``workload``
       which with the window and resampler               write-back takes under 480 cycles.
       exceeds the 519-cycle minimum spacing,
       so samples would be dropped at the
       maximum bus rate.
=====  =======================================  ========  ==========================================  ====================
