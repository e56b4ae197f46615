.. ===========================================================================
.. spec.rst : Yorktona-HME block specification
.. ===========================================================================

=========================================
Yorktona-HME harmonic metrology engine
=========================================

1. Design
=========

Yorktona-HME is the harmonic metrology engine of a three-phase revenue and
power-quality meter SoC. It is hardened as one flat block on IHP SG13G2 and
placed between the decimators of the analog front end (AFE) and the host CPU
subsystem.

The block takes decimated 24-bit two's-complement samples of eight channels,
four voltages and four currents. A zero-crossing detector (ZCD) on the phase-A
voltage steers a frequency-locked numerically controlled oscillator (NCO)
over 45 to 65 Hz. A cubic Lagrange Farrow resampler produces 128 samples per
line cycle for every channel. An exact sliding DFT keeps harmonics 1 to H of
every channel in SRAM. Once per line cycle the result unit forms per-harmonic
active and reactive energy, RMS and THD. The host configures the block and
reads results over two 32-bit valid/ready packet streams
(see *Yorktona-HME interface*).

The main figures are listed in the following table.

=============================  ===============================================
Item                           Value
=============================  ===============================================
Core clock ``clk``             133 MHz (7.52 ns), the only supported frequency
AFE clock ``afe_clk``          8.192 MHz (122.07 ns), asynchronous to ``clk``
Scan shift clock               25 MHz (40 ns) on both clock ports
Channels                       8 (VA, VB, VC, VN, IA, IB, IC, IN)
Input rate                     16 kS/s per channel (``afe_clk`` / 512)
Resampled rate                 128 samples per line cycle, 45 to 65 Hz
Harmonics H                    50 (top-level parameter ``H``)
Cycles per resampled sample    8H = 400
Bin latency                    6 cycles, identical for every bin
Memories                       six 256x48 and two 256x64 single-port SRAMs
=============================  ===============================================

2. Data flow
============

Data moves from the west edge to the north edge. Every unit is one module in
one file, and SRAMs, clock gates and synchronizers sit behind wrappers. The
units are listed in the following table.

======================  ===============  ========================================
Module                  Instance         Function
======================  ===============  ========================================
``hme_afe_if``          ``u_afe``        Bus capture, toggle crossing, frames
``hme_zcd``             ``u_zcd``        Phase-A rising crossings, period
``hme_nco``             ``u_nco``        Step, phase accumulator, mu
``hme_resampler``       ``u_resampler``  Farrow filter, squarer feed
``hme_window``          ``u_window``     Window macros, differences d
``hme_bin_seq``         ``u_bin_seq``    Bin order, twiddle index, cadence,
                                         engine clock gate
``hme_twiddle``         ``u_twiddle``    128-entry twiddle table
``hme_bin_lane``        ``u_lane_v``,    State macros, multipliers, adders
                        ``u_lane_i``
``hme_mul25x16``        in each lane     Signed 25x16 multiplier, two stages
``hme_result``          ``u_result``     Tap, P, Q, energy, record
``hme_result_mul``      in the result    24x24 multiply-add, two stages
``hme_result_square``   in the result    Squarer and the eight square sums
``hme_result_root``     in the result    F and G sums, divider, square root
``hme_host_if``         ``u_host``       Packets, registers, arbitration
``hme_sram_256x48``     six              RM_IHPSG13_1P_256x48_c2_bm_bist
``hme_sram_256x64``     two              RM_IHPSG13_1P_256x64_c2_bm_bist
``hme_clock_gate``      seven            sg13g2_slgcp_1, test enable ``scan_en``
``hme_sync``            several          Synchronizer, parameter ``STAGES``
``hme_reset_sync``      two              Reset synchronizer, ``test_mode`` bypass
======================  ===============  ========================================

3. Arithmetic
=============

Every operation below is defined on integers. ``floor`` rounds toward minus
infinity, ``>>>`` is an arithmetic right shift (a floor division by a power
of two) and ``sat(x, n)`` limits ``x`` to the signed ``n``-bit range. The
reference model follows these rules exactly, so the block output is bit-exact
against it.

3.1 Frames
----------

A frame is eight input words in channel order 0 to 7. Channel 0 always starts
a new frame, and a frame is complete only when channels 0 to 7 have arrived in
order with no other word between them. A word that breaks the order discards
the partial frame (status ``FRAME_DROP``), and a channel 0 word then starts a
new one. A reset of either domain, or the clear sweep, discards a partial
frame without a flag.

3.2 ZCD
-------

The ZCD works on ``x``, the channel 0 (VA) word of each complete frame. Its
state is ``armed`` (reset 0), ``count`` (10 bits, reset 1023), ``have_prev``
(reset 0), ``sum`` (12 bits, reset 0) and ``periods`` (3 bits, reset 0). The
hysteresis ``T`` is the register ``ZCD_HYST`` (23 bits unsigned, reset
0x010000). For every frame, in this order:

#. ``count = min(count + 1, 1023)``.
#. If ``x < -T``, then ``armed = 1``.
#. Otherwise, if ``armed`` and ``x >= T``, a crossing occurs. Then
   ``armed = 0``, ``period = count`` and ``count = 0``.

At a crossing, if ``have_prev`` is 1 and ``240 <= period <= 362``, the period
is valid: ``sum = sum + period`` and ``periods = periods + 1``. Otherwise the
measurement restarts with ``sum = 0`` and ``periods = 0``. Either way
``have_prev = 1``. When ``periods`` reaches 4, the measured step is
``S_meas = sum << 13`` (frames per resampled sample in Q2.22, since four
periods hold 512 resampled samples), ``ZCD_PERIOD = sum``, ``sum = 0`` and
``periods = 0``. If ``CTRL.FLL_EN`` is 1, the NCO then loads
``clamp(S + ((S_meas - S) >>> 1))``, which applies from the next frame.

With no phase-A signal no crossing occurs, so the NCO keeps its last step.

3.3 NCO
-------

The step ``S`` and the accumulator ``A`` are 24-bit unsigned Q2.22 numbers in
frames. ``S`` resets to 0x A00000 (2.5 frames, 50 Hz) and ``A`` to 0x800000
(2.0). Every step, from the FLL or from a host write of ``NCO_STEP``, passes
``clamp(s) = min(max(s, S_MIN), S_MAX)`` with ``S_MIN = 8065970`` (65 Hz,
``ceil(2^22 x 16000 / (65 x 128))``) and ``S_MAX = 11650844`` (45 Hz,
``floor(2^22 x 16000 / (45 x 128))``). A value that is changed by the clamp
sets status ``CLAMPED``. ``NCO_STEP`` reads back the clamped step.

For every complete frame, in one cycle:

#. ``T = A - 2^22`` (one frame later).
#. If ``T < 2^22``, a resampled sample is due: ``mu = T[21:6]`` (16 bits) and
   ``A = T + S``.
#. Otherwise ``A = T``.

``A`` never falls below 1.0, so ``T`` is never negative, and since
``S >= 1.923`` at most one sample falls in any frame. A host write of
``NCO_PHASE`` with value ``v`` sets ``A = 2^22 + v[21:0]``. A write in the
same cycle as a frame update wins, and that frame then produces no sample.

3.4 Resampler
-------------

The resampler keeps the last four complete frames of every channel,
``x0`` (oldest) to ``x3`` (newest), all reset to 0. A new frame shifts the
history, then the NCO decides on a sample. A due sample interpolates between
``x1`` and ``x2`` at ``mu / 2^16`` with the cubic Lagrange polynomial through
all four, in Farrow form, for every channel c:

====  ===================================================  ==========
Step  Operation                                            Width
====  ===================================================  ==========
1     ``d1 = -2 x0 - 3 x1 + 6 x2 - x3``                    28 signed
1     ``d2 = 3 x0 - 6 x1 + 3 x2``                          28 signed
1     ``d3 = -x0 + 3 x1 - 3 x2 + x3``                      27 signed
2     ``g2 = d2 + ((d3 * mu) >>> 16)``                     29 signed
3     ``g1 = d1 + ((g2 * mu) >>> 16)``                     30 signed
4     ``g0 = (g1 * mu) >>> 16``                            30 signed
5     ``e = floor((g0 + 3) / 6)``                          27 signed
6     ``y = sat(x1 + e, 24)``                              24 signed
====  ===================================================  ==========

``g0`` is six times the interpolated offset from ``x1``, so step 5 divides
by six and rounds half up at full internal width, exactly for every ``g0``
of its range: ``g0 = -3`` gives 0 and ``g0 = 3`` gives 1. Step 6 then
saturates. The overshoot of the cubic is real
(frames 0.5M, M, M, M at mu = 0.5 give 1.03M), so a clipped input stays at
the limit instead of wrapping to the opposite sign.

The resampled sample index ``n`` (7 bits, reset 0) counts samples modulo 128.
Sample ``n = 127`` ends a line cycle.

3.5 Sliding DFT
---------------

The window keeps the last 128 resampled samples of every channel. For every
new sample ``y[n]`` of channel c the leaving sample is ``w = y[n - 128]``,
read from the same slot ``n`` mod 128 before the new sample is written, and
the difference is ``d = y[n] - w`` (25 bits signed). The window is cleared to
zero after reset.

The twiddle table holds ``C[m] = floor(2^14 cos(2 pi m / 128) + 1/2)`` and
``Sn[m] = -floor(2^14 sin(2 pi m / 128) + 1/2)`` for ``m`` = 0 to 127, as
16-bit signed numbers with 14 fractional bits. For every harmonic
``k`` = 1 to H, with ``m = (k n) mod 128``, the 48-bit states of channel c are
updated as::

    re[c][k] = re[c][k] + d * C[m]
    im[c][k] = im[c][k] + d * Sn[m]

Each product is exact (41 bits) and every state is an exact integer sum of
the window, bounded by 2^43.4, so no state can drift or overflow. States are
cleared to zero after reset.

3.6 Line-cycle results
----------------------

On the sweep of sample ``n = 127`` the result unit takes, for every phase p
(0 to 3) and harmonic k, the new states of the voltage channel p and the
current channel p + 4. Each state is rounded half up at bit 21 to a 24-bit
phasor, ``r(s) = (s + 2^20) >>> 21``. With ``Vr, Vi, Ir, Ii`` the four
phasors:

=============================================  ====================  =========
Quantity                                       Rule                  Width
=============================================  ====================  =========
Active power ``P``                             ``Vr Ir + Vi Ii``     49 signed
Reactive power ``Q``                           ``Vi Ir - Vr Ii``     49 signed
Active energy ``EP[p][k]``                     ``EP + P`` mod 2^64   64 signed
Reactive energy ``EQ[p][k]``                   ``EQ + Q`` mod 2^64   64 signed
Squared magnitude ``M[c][k]``                  ``Xr^2 + Xi^2``       47 unsigned
Fundamental ``F[c]``                           ``M[c][1]``           47 unsigned
Harmonic sum ``G[c]``                          sum of ``M[c][k]``,   53 unsigned
                                               k = 2 to H
=============================================  ====================  =========

For every resampled sample the squarer adds ``y^2`` into ``Sq[c]`` (54 bits
unsigned, reset 0). 128 squares of -2^23 reach 2^53, which needs all 54 bits.
After sample ``n = 127`` has been added, the eight sums are copied to a hold
register and cleared, so the next line cycle accumulates while the results
are computed.

============  ===========================================================  =====
Result        Rule                                                         Width
============  ===========================================================  =====
``RMS[c]``    ``isqrt(Sq[c] >> 7)``                                        24 u
``THD[c]``    ``0xFFFFFF`` if ``F[c] = 0`` or ``G[c] >= F[c] << 16``,       24 u
              else ``isqrt(floor(G[c] 2^32 / F[c]))``
``LINE``      line cycles completed since reset, modulo 2^32               32 u
============  ===========================================================  =====

``isqrt`` is the truncated integer square root. THD has 16 fractional bits,
so the rule gives ``floor(2^16 sqrt(G / F))`` saturated at 0xFFFFFF.

4. Bin engine
=============

4.1 Order and cadence
---------------------

Each resampled sample updates 4H bins in phase-major order, p = 0 to 3 and
k = 1 to H. The voltage lane and the current lane work on the same (p, k) in
lockstep, each with its own ``re`` and ``im`` macro. A bin issues every two
cycles, so a sample occupies the engine for exactly 8H cycles (400 at H = 50).
All reads of the four state macros fall in the issue cycles and all writes in
the cycles between them, so a macro never sees a read and a write in one
cycle. The twiddle index is formed by addition, ``m = m + n`` mod 128 from
``m = n`` at k = 1.

4.2 Pipeline
------------

The stages of one bin are listed from its issue (cycle 0).

=====  ======  ============================================================
Cycle  Stage   Work
=====  ======  ============================================================
0      issue   Read address at the state macro pins, twiddle into the
               lane twiddle registers
1      M1      Macro read in flight, first half of d x twiddle
2      M2      DOUT captured at the pins, second half and final add of the
               41-bit product
3      A       State plus product, 48-bit add
4      move    Sum into the write register at the macro pins
5      W       Write address and new state at the pins, written at the
               end of the cycle
=====  ======  ============================================================

The bin latency is the number of clock edges from the edge that presents the
read address to the edge that writes the new state. It is 6 for every bin,
within the limit of 7. On the trace port a bin shows as ``trace_issue`` in
cycle 0 and ``trace_write`` in cycle 5, both with the bin address
``{p, k}``, so the latency reads as ``t_write - t_issue + 1``. The clear
sweep does not show on the trace port.

4.3 Sample admission
--------------------

A resampled sample is accepted only when the window and the bin engine are
idle. The window then reads the leaving samples and writes the new ones for
all four phases, registers the leaving and entering samples of each phase
pair, and registers the eight differences, and the sweep starts.
A sample that finds the engine busy is dropped in full, with neither window
nor state changed, and sets status ``SAMPLE_DROP``. The squarer and ``n`` are
updated only for accepted samples.

At the maximum bus rate a frame lasts 32 ``afe_clk`` cycles, which is 519
``clk`` cycles, and at most one sample falls in a frame. From frame to the
last write-back the block needs less than 480 cycles at H = 50, so no sample
is dropped at that rate. H = 63 would need 504 cycles of sweep alone, which
leaves no margin. This is why H stays at 50.

4.4 Arithmetic stages
---------------------

Every arithmetic stage of the bin-update pipeline and of the result unit is
listed in the following table with the register that ends it. The worst
paths of these stages at the slow corner must lie within 30% of the period
(2.256 ns) of each other, and ``scripts/stage_paths.tcl`` reports them on the
routed layout with the slow-corner extraction.

==========================  ===============================  ====================================
Stage                       Ends in                          Work
==========================  ===============================  ====================================
Sample difference           ``u_window`` ``d_v``, ``d_i``    Entering minus leaving sample, 25 bits,
                                                             from registers beside the window macros
Bin issue                   lane multiplier inputs           Difference select by phase, twiddle
                                                             Booth recoding
Bin M1                      ``m1_sum``, ``m1_carry``         Partial products, 9 rows to 2
Bin M2                      ``product``                      41-bit carry-propagate add
Bin A                       ``sum_re``, ``sum_im``           48-bit state plus product
Tap operand                 tap multiplier inputs            Phasor rounding, Booth recoding
Tap multiplier 1            ``sum_row``, ``carry_row``       Partial products
Tap multiplier 2            P, Q and squared magnitudes      Final add
Tap energy add              ``ep_din``, ``eq_din``           64-bit energy plus P or Q
Tap harmonic add            ``harmonic``                     53-bit ``G`` plus squared magnitude
Divider and root step       ``partial``, ``operand``,        One non-restoring division step or
                            ``root``                         one restoring square-root step
Squarer term                ``term``                         Two radix-4 Booth partial products
                                                             and their 50-bit sum
Squarer step                ``sums``                         54-bit sum plus term
==========================  ===============================  ====================================

Three stages were reshaped after the RTL freeze to meet that bar. The
squarer takes two Booth digits a cycle, since one digit left its term stage
at 1.9 ns. The divider adds or subtracts the divisor by the sign of the last
remainder (non-restoring), so that no select waits on the 49-bit subtractor
and its fan-out, which had made its step the longest stage at 5.9 ns. The
entering samples are registered beside the leaving ones, so that the
difference no longer starts at the resampler's output, which also drives
the window macros and the squarer (6.6 ns). The NCO update of section 3.3
closes in one cycle and is reported with its slack, outside the spread.

Register copies are kept with ``keep`` only where the following table
lists them, mostly in front of the stages above. Every other enable and
select is one register, and the clone stage of the flow splits it by sink
location when placed timing needs copies.

==============================================  =============================================
Copies                                          Reason
==============================================  =============================================
Lane multiplier operands and digits, per row    Kit fanout limit of 8. Merged, most bits stay
group                                           under the 16 loads of a clone candidate.
``phase_q``, one per lane                       Bin issue stage, lanes on opposite edges
Result multiplier operands and digits, per      Tap operand and tap multiplier 1 stages.
half array, and ``accumulate_*``                Merged, most bits stay under the 24 loads
                                                that the clone stage splits.
``second``, one per operand                     Placed timing needs more copies than the
                                                clone stage's four
``load_even``, ``load_odd`` per difference      Sample difference stage
word
``tap_write``, ``add_stored`` per half word     Tap energy add stage, on both energy macros
Squarer ``sum_*`` and ``digit_copy``            Squarer step and squarer term stages
Root step enables and ``remainder_negative``    Divider and root step stage
Root ``harmonic_*``, ``voltage_shift``,         Tap harmonic add stage
``current_shift``
``record_offer``                                Each copy meets ``rec_busy`` in a gate of its
                                                own
Root ``fundamental_shift`` and                  Merged on a trial placement, the register
``fundamental_push``                            lost 3.7 ns and its four clones gained nothing
``read_pointer_byte`` (section 9.3)             Host output bytes, 8 selects each
==============================================  =============================================

5. Memories
===========

All eight macros are single-port kit SRAMs behind the wrappers
``hme_sram_256x48`` and ``hme_sram_256x64``, with the BIST inputs tied off,
``A_DLY`` tied to 1 and every bit of ``A_BM`` set. Their address maps are
listed in the following table.

========================  ==========  ====================  =====================
Instance                  Macro       Address               Word
========================  ==========  ====================  =====================
``u_window/u_win0``       256x48      ``{p[0], n[6:0]}``,   ``{V[23:0], I[23:0]}``
                                      phases A and B
``u_window/u_win1``       256x48      ``{p[0], n[6:0]}``,   ``{V[23:0], I[23:0]}``
                                      phases C and N
``u_lane_v/u_sv_re``,     256x48      ``{p[1:0], k[5:0]}``  48-bit state
``u_lane_v/u_sv_im``,
``u_lane_i/u_si_re``,
``u_lane_i/u_si_im``
``u_result/u_ep``,        256x64      ``{p[1:0], k[5:0]}``  64-bit energy
``u_result/u_eq``
========================  ==========  ====================  =====================

A read returns data 5.3 to 5.5 ns after the clock edge at the slow corner, so
every DOUT is captured by a register at the macro pins with no logic in
between. Macro contents are random at power-up and reset does not clear them.
After ``rst_n`` the block therefore runs a clear sweep of 256 cycles that
writes zero to every word of all eight macros, with the bin engine and
energy clock gates open (section 7.2). No host command is accepted and no
frame is taken until the sweep ends (status ``READY``).

6. Result unit
==============

6.1 Tap and energy
------------------

The tap follows the write-backs of the ``n = 127`` sweep. For every bin it
rounds the four states, forms P, Q and the squared magnitudes on four 24x24
multipliers in two stages, and adds P and Q into ``u_ep`` and ``u_eq`` by
read-add-write at the same even/odd cadence as the bin engine. The tap holds
the energy macros from the start of the ``n = 127`` sweep until its last
write.

A host energy clear sets a pending flag and never writes the macros itself.
At the start of the next tap the flag moves to an active flag, the tap adds
to zero instead of the stored values for every bin, and the active flag drops
at the end of the tap. Every bin therefore keeps either all or none of one
line cycle. While the pending flag is set, energy reads return zero. Bins
with k outside 1 to H read as zero.

An energy read waits until no tap holds the macros, then reads both words of
its bin in one cycle into a buffer for the response.

6.2 RMS, THD and the result record
----------------------------------

After the tap, one shared iterative divider and square-root unit computes
RMS and THD of the eight channels from the hold registers. The division is
non-restoring and gives one quotient bit a cycle, the root one result bit a
cycle. It finishes well within one line cycle. The squarer takes two Booth
digits of a sample a cycle, so the eight squares of a sample take 50 cycles
from its acceptance. The result record (``LINE``, ``RMS[0..7]``,
``THD[0..7]``) is then offered to the host interface. If the previous result
packet has not been sent completely, the new record is discarded in full,
status ``OVERRUN`` is set, and the readable result registers keep the old
record. The tap and the energy accumulation never wait for the host.

7. Clocks, resets and test
==========================

7.1 Clocks
----------

``clk`` and ``afe_clk`` are asynchronous. The only crossing is the AFE word
crossing and the reset crossings of section 7.3. The SRAM macros are clocked
about 0.6 ns ahead of their pin registers by the clock tree, because their
address and data inputs need up to 0.85 ns of hold at the slow corner.

7.2 Clock gating
----------------

Seven clock gates, each an ``hme_clock_gate`` with ``scan_en`` on its test
enable, stop the clock of units that hold their values for long stretches.
Each gate must drive the root of its own subtree of the clock tree. The
resampler and the tap part of the result unit have been gated since
release 1.0. Release 1.1 adds gates on the bin engine, the window load
registers, the squarer, the energy datapath and the host packet logic.

The gates and their registers are listed in the following table. The flop
counts come from the flow's synthesis of the RTL of commit e4f9130, in which
``clk`` drives the remaining 1,356 of the 9,227 core flops directly.

====================================  ===========================  =====  ==========================================
Gate instance                         Gated clock                  Flops  Registers
====================================  ===========================  =====  ==========================================
``u_resampler.u_clock_gate``          ``u_resampler.gclk``         1,749  Frame history, Farrow multiply-add
                                                                          pipeline, ``smp_data``
``u_result.u_clock_gate``             ``u_result.gclk``            2,703  Tap operands and order, the four 24x24
                                                                          multipliers, divider and square root
                                                                          (``u_root``), record registers
``u_bin_seq.u_clock_gate``            ``engine_clk``               1,750  In both lanes the pin registers
                                                                          (``men_q``, ``wen_q``, ``ren_q``,
                                                                          ``addr_q``), ``phase_q``, the
                                                                          multipliers, ``read_*``, ``held_*``,
                                                                          ``sum_*`` and ``din_*``. The twiddle
                                                                          registers. The sequencer's issue order,
                                                                          write order, trace and tap registers.
``u_window.u_clock_gate``             ``u_window.gclk``              392  ``entering0_v``, ``entering0_i``,
                                                                          ``entering1_v``, ``entering1_i``,
                                                                          ``leaving0``, ``leaving1``, ``d_v``,
                                                                          ``d_i``
``u_result.u_square.u_clock_gate``    ``u_result.u_square.gclk``     557  ``digits``, ``multiple``, ``digit_copy``,
                                                                          ``term``, ``term_negative``, ``sums``
``u_result.u_energy_gate``            ``u_result.energy_gclk``       260  ``ep_din``, ``eq_din``, ``ep_read``,
                                                                          ``eq_read``, ``tap_write``
``u_host.u_packet_gate``              ``u_host.packet_gclk``         460  Parser and register write path
                                                                          (``parse_state``, ``write_addr``,
                                                                          ``write_left``, ``step_settle``,
                                                                          ``eread_addr``, ``fll_en``,
                                                                          ``result_en``, ``zcd_hyst``,
                                                                          ``step_data``, ``phase_data``),
                                                                          response (``resp_*``, ``energy_p``,
                                                                          ``energy_q``) and packing (``send_*``,
                                                                          ``read_select``, ``read_addr``,
                                                                          ``read_word_*``, ``stage_word``)
====================================  ===========================  =====  ==========================================

Each gate passes the edges given in the following table. Cycle 0 is the
cycle in which the window accepts a sample, and edge eN ends cycle N, so e0
is the accept edge.

================  ==============================================================
Gate              Open
================  ==============================================================
Resampler         From a complete frame until its sample has been handed on
Tap               From the start of the ``n = 127`` sweep until the result
                  record has been offered
Bin engine        From reset through the clear sweep, up to the edge that
                  writes address 255 and returns ``men_q`` to 0. For a sample,
                  e1 to e411. The sweep starts at e5 and writes its last state
                  at e410.
Window load       e0 to e6 for an accepted sample, whose differences load at
                  e3 (phases A and C) and e5 (phases B and N). e0 and e1 for a
                  dropped sample.
Squarer           e2 to e52. The first digits load at e2 and the last sum at
                  e51.
Energy datapath   From reset through the clear sweep and one edge past it. In
                  a tap, from the second edge after the cycle in which
                  ``tap_start`` is high to one edge after the last load of the
                  write data. For an energy read, on the edge that loads the
                  read buffer and the edge after it.
Host packets      From the edge after a word enters the command buffer, or
                  after a response or a result record becomes pending, to one
                  edge after the last of them has been parsed or sent
================  ==============================================================

The five gates of release 1.1 take their enable from a register on ``clk``
that resets to 1, so every one of them is open from reset and through the
clear sweep. The enable is the OR of the release 1.0 load conditions of the
registers under the gate. It rises at least one edge before the first load
and holds for one edge after the last, so that the macro enables and
strobes under the gate are back at their idle values when it closes. A gate
must pass every edge on which one of its registers loads under its release
1.0 load enable. For a register without an enable, only the edges whose new
value is later read count. The entering and leaving samples of the window
therefore count on the edges before a difference load, the squarer term
while the squarer is busy, and the host stage and read words while a packet
is primed or sent. The enable registers are listed in the following table.

===================================  ==================================================
Enable register                      Next value
===================================  ==================================================
``u_bin_seq.gate_open``              ``clear_active | admitting | busy``, where
                                     ``admitting`` is ``u_window.gate_open`` and
                                     ``busy`` is ``sweeping | (|stage_valid) |
                                     trace_write``
``u_window.gate_open``               ``smp_coming | smp_valid | (|step)``
``u_result.u_square.gate_open``      ``smp_accept | start | busy | sum_add[0]``
``u_result.energy_enable``           ``clear_active | tap_hold | (|read_stage)``,
                                     where ``tap_hold`` is ``tap_sweep | (|stage)``
``u_host.packet_enable``             ``rx_push | head_valid | (step_settle != 0) |
                                     resp_pending | rec_valid | rec_pending |
                                     send_prime | send_busy``
===================================  ==================================================

The two gates of release 1.0 keep their enables. The resampler gate takes
``frame_valid | sample_due | busy`` without a register, and the tap gate
takes the ``window`` register of the result unit, which resets to 0.

The following registers stay on the free-running ``clk``.

===================  ========================================  ==============================================
Group                Registers                                 Reason
===================  ========================================  ==============================================
SRAM clock pins      Clock pins of the eight macros            They are clocked about 0.6 ns ahead of their
                                                               pin registers (section 7.1), which a gate in
                                                               their path would upset.
Host ports           ``rx_valid_pin``, ``rx_first_pin``,       They sample the input port or answer
                     ``rx_data_pin``, ``rx_ready_sent``,       ``host_tx_ready`` on every edge.
                     ``host_rx_ready``, the output buffer
                     (``entry_*``, ``read_pointer*``,
                     ``write_pointer``, ``send_space``,
                     ``read_space``)
Command buffer       90 entry flops and 7 pointer flops        It loads on the edge after the pin capture.
                                                               A registered enable for that edge would need
                                                               ``host_rx_valid`` itself, a new path from the
                                                               host input.
Status flags         ``status_flag``                           Events from the AFE interface and the NCO
                                                               arrive at any time.
Strobes              ``step_write``, ``phase_write``,          Each must fall on the next edge, also when
                     ``energy_clear``                          the packet gate is closed.
Handshakes           ``eread_req``, ``rec_pending``            One unit sets them and another clears them.
Energy clear flags   ``clear_pending``, ``clear_in_tap``,      They load on a host clear between taps and
                     ``add_stored``                            on the tap start, before the energy gate
                                                               opens.
Energy read issue    ``ram_men``, ``ram_wen``, ``ram_ren``,    A read is issued in the first cycle of
                     ``ram_addr``, ``read_stage``,             ``eread_req``, which no register sees one
                     ``eread_ack``, ``read_zero``              edge ahead.
Clear sweep          ``clear_active``, ``clear_addr``,         They run from reset, are read by the window
                     ``ready``                                 and the result unit, and drive the bin engine
                                                               and energy enables.
Window admission     Window macro pin registers, ``step``,     They run the admission and drive the window,
                     ``smp_accept``, ``sample_drop``,          bin engine and squarer enables.
                     ``sample_n``, ``load_even``,
                     ``load_odd``
Squarer control      Sequencer, enable copies, ``pick``,       The sequencer drives the enable, and the root
                     hold registers (376 flops)                unit stores into the hold registers during
                                                               the tap, outside the squarer's window.
Gate enables         The five enable registers                 Each must see the next request while its gate
                                                               is closed.
Trace port           ``trace_issue``, ``trace_issue_bin``,     They drive output ports and are held with the
                     ``trace_write``, ``trace_write_bin``      other port registers near the mean clock
                                                               arrival. They load on the bin engine enable,
                                                               on the same edges as under the gate.
===================  ========================================  ==============================================

A closed gate stops its registers, and they keep their state. The sample
index of a sweep (``sweep_n``), which the tap reads, the squarer sums
between samples, the sample differences and the host's ``CTRL``,
``ZCD_HYST``, ``NCO_STEP`` and ``NCO_PHASE`` data registers hold through any
number of closed cycles. ``scan_en`` forces every gate open, so that scan
shift clocks every flop.

Each gated group of release 1.1 carries an immediate assertion, sampled on
``clk`` outside reset, that stops the testbench when a register of the
group would load behind a closed gate. The assertions are checked in every
bench run on the RTL, and synthesis leaves them out. Each checks that the
gate enable is high whenever one of the signals in the following table is
high.

=========================  =====================  ==================================================
Assertion                  Module                 Signals
=========================  =====================  ==================================================
``engine_gate_check``      ``hme_bin_seq``        ``clear_active``, ``sweep_go``, ``sweeping``, any
                                                  ``stage_valid``, ``trace_issue``, ``trace_write``
``engine_pin_gate_check``  ``hme_bin_lane``,      ``ram_men``, ``men_q``, so that the pin registers
                           both lanes             also load on the edge that ends an access
``window_gate_check``      ``hme_window``         ``step[2]``, ``step[4]``, any ``load_even`` or
                                                  ``load_odd``
``squarer_gate_check``     ``hme_result_square``  ``load``, ``shift``, ``busy``, any
                                                  ``sum_add``
``energy_gate_open``       ``hme_result``         ``clear_active``, ``stage[3]``, ``stage[4]``,
                                                  ``read_stage[2]``
``packet_gate_open``       ``hme_host_if``        ``head_pop``, ``eread_start``, ``eread_ack``,
                                                  ``step_settle != 0``, ``send_start``,
                                                  ``send_prime``, ``send_busy``
=========================  =====================  ==================================================

7.3 AFE crossing
----------------

The bus is registered at the west pins on every ``afe_clk`` edge. A captured
strobe loads a 27-bit hold register with the word and its channel and toggles
a request flop. The ``clk`` side passes the toggle through a three-stage
synchronizer, compares it with a history flop and takes the hold register on
a change. The bus allows one strobe every 4 ``afe_clk`` cycles (488 ns), so
the hold register is stable for over 60 ``clk`` cycles after the toggle.

Both ends are reset by either reset, each released by its own clock. On the
``clk`` side the synchronizer and the history flop are reset only by the core
reset. The state of the AFE end's reset is brought to ``clk`` through a
two-stage synchronizer and blocks the change detector while it is asserted.
Because the block signal has one stage fewer than the toggle path, it is
always asserted before a toggle cleared by an AFE reset can reach the
comparison, so an AFE reset alone can only drop the word in flight and never
creates one. The block also discards the partial frame.

7.4 Resets
----------

Both resets are active low, asserted asynchronously and released through
``hme_reset_sync`` in their own domain. The SoC asserts and releases
``rst_n`` synchronously to ``clk``. A reset of one domain alone has the
following effect.

==============  ===========================================================
Reset           Effect
==============  ===========================================================
``rst_n``       Clears both ends of the AFE crossing, the partial frame and
                every ``clk`` register that has a reset, whether on ``clk``
                or on a gated clock. The enables of the five release 1.1
                gates reset to 1, so these gates are open when the clear
                sweep starts. A command
                packet in progress is dropped, and the parser drops words
                until one has ``host_rx_first`` set. A result or response
                packet cut by the reset is never resumed.
``afe_rst_n``   Clears the ``afe_clk`` registers and both ends of the AFE
                crossing. The word in flight and the partial frame are
                dropped. The ``clk`` side keeps its state, registers and
                results.
==============  ===========================================================

The minimum lengths are 4 ``clk`` cycles for ``rst_n`` and 2 ``afe_clk``
cycles for ``afe_rst_n``. Both are longer than the two-stage release of the
own domain, and the AFE end's reset state lasts at least one ``afe_clk``
cycle (122 ns), which the two-stage ``clk`` synchronizer always samples.

7.5 Test
--------

Scan is full scan with 32 chains of at most 400 flops on ``scan_in[31:0]``
and ``scan_out[31:0]``. The ``afe_clk`` flops form chain 31 of their own, and
no chain ends on a synchronizer's first stage. Each chain begins and ends
on a flop of the free-running clock, so that the scan ports, which are port
paths in both modes, meet registers near the mean clock arrival. In scan shift both clocks run
at 25 MHz. ``test_mode`` bypasses both reset synchronizers, so the reset
ports control every flop directly. ``scan_en`` opens all seven clock gates
(section 7.2). The scan ports exist in the RTL, and the chains are stitched
after synthesis.

8. Floorplan
============

The block is a 1.4:1 rectangle at 53% starting utilization, with the core's
south-west corner at the origin. The macros block Metal1 to Metal4, and
Metal5 runs east to west, so no signal crosses a macro from north to south:
a net with pins on both sides of a macro goes round one of its ends. Each
macro is therefore placed so that its logic lies on one side of it. Six
macros stand in single rows on the north and south edges with their pins
toward the core and nothing behind them, and each state macro's datapath
(multiplier, 48-bit adder and pin registers) lies in front of its own pin
row. The two window macros stand back to back in the west half of the core,
so that each has its own side, and both ends of the pair are open. The
floorplan of release 1.2 is sketched below in um.

::

    1516 +--------------+--------------+--------+---------------------+
         | u_si_re (R0) | u_si_im (R0) | host   | u_ep (R0)           |
    1395 +--------------+--------------+ pins   +---------------------+
         |  lane I datapath              host_if   energy P path      |
         |            +--------------+                                |
     767 |  afe_if    | u_win1 (MX)  |  twiddle, bin sequencer,       |
         |  (west     +--------------+  result unit: tap,             |
     627 |  pins),    | u_win0 (R0)  |  multipliers, RMS, THD         |
         |  ZCD, NCO, +--------------+  (trace pins, east)            |
         |  resampler                                                 |
         |  lane V datapath                          energy Q path    |
     119 +--------------+--------------+--------+---------------------+
         | u_sv_re (MX) | u_sv_im (MX) | clock, | u_eq (MX)           |
       0 +--------------+--------------+--------+---------------------+
         0             596  616       1213    1337                 2122

``flow/macros.tcl`` places the rows and the window pair from the core edges
and snaps each lower-left corner down to the site and row grid. The lane
macros of a row are set 20 um apart, ``u_eq`` and ``u_ep`` against the east
edge, the north row against the top edge, and the window pair 400 um from
the west edge at the middle of the core's height with 20 um between its
macros. The positions on the release 1.2 core are listed in the following
table in core coordinates. They are those of run fp12
(``runs/floorplan_12.rst``), whose trial outline is the outline of the
release.

==========================  ======  ==============  ==========
Macro                       Orient  x, um           y, um
==========================  ======  ==============  ==========
``u_sv_re``, ``u_sv_im``    MX      0, 616.32       0
``u_eq``                    MX      1,337.28        0
``u_si_re``, ``u_si_im``    R0      0, 616.32       1,394.82
``u_ep``                    R0      1,337.28        1,394.82
``u_win0``                  R0      399.84          627.48
``u_win1``                  MX      399.84          767.34
==========================  ======  ==============  ==========

Snapping leaves 19.84 um between the two lane macros of a row and 21.08 um
between ``u_win0`` and ``u_win1``. The north row stands 2.18 um below the
core's top edge, because its corner snaps down to a row. The halo is 20 um
on a macro's pin edge and 10 um elsewhere, drawn as a hard placement
blockage clipped to the core, and ``macros.tcl`` stops when the rows, halos
and pair do not fit. The gaps and channels are listed in the following
table against release 1.1. A channel is measured between the pin-edge
halos.

===========================================  ============  ============
Figure                                       Release 1.1   Release 1.2
===========================================  ============  ============
North and south pin gap                      203.68 um     124.48 um
Pin gap inside the 10 um keep-outs           183.68 um     104.48 um
Between the two lane macros of a row         19.84 um      19.84 um
Lane V channel (south row to ``u_win0``)     495.16 um     468.70 um
Lane I channel (``u_win1`` to north row)     498.94 um     468.70 um
Between ``u_win0`` and ``u_win1``            21.08 um      21.08 um
===========================================  ============  ============

Both ends of the window pair stay open, with 389.84 um clear to the west
edge and 1,115.76 um to the east edge outside the 10 um halos. Host pins are
on the north edge between ``u_si_im`` and ``u_ep``, the AFE bus on the west
edge between the two macro rows, and the trace port on the east edge
between ``u_eq`` and ``u_ep``. Clock, reset, test and scan pins are on the
south edge between ``u_sv_im`` and ``u_eq``. Signals route on Metal1 to
Metal5.

The only paths that cross a macro are those between the two window sides,
which meet at the registered differences that the window keeps for the
lanes (section 4.3), and they go round the nearer end of the 596 um pair.
The lanes take d and the twiddle from registers, so no lane path runs from
one side of a macro to the other within a cycle.

8.1 Sizes
---------

The outline is derived from the basis, which is the standard-cell area on
the floorplan database after scan replacement. The floorplan stage has
removed ABC's buffers from it, and every tied pin still has its own tie
cell. ``flow/outline.tcl`` adds the macros, divides by 53% and rounds the
result to a 1.4:1 core of whole rows (3.78 um) and whole sites (0.48 um).
The macros take 611,460 um2 (six of 596.48 x 118.78 um and two of
784.48 x 118.78 um).

The outline of release 1.2 was sized at its RTL freeze (commit 78193f6,
run ``rel12d``) from a basis of 1,095,270 um2. With the macros that is
1,706,730 um2, which needs a core of about 3,220,246 um2 at 53%. The core
is 4,421 sites by 401 rows, 2,122.08 x 1,515.78 um (1.4000:1, 3,216,606
um2). The die adds 10.08 um (21 sites) at the west and east edges and 7.56
um (two rows) at the north and south edges, which makes it 2,142.24 x
1,530.90 um, or 3,279,555 um2. That is 445 um2 under the die ceiling of
3,280,000 um2, and 401 rows by 4,421 sites is the largest core whose die
fits it. The release layout (run ``rel12k``, on the synthesis and placement of run ``rel12i``) keeps more carry trees
(``runs/synthesis_12.rst``, section 6), and its basis is 1,117,019 um2, so
the same outline starts at 53.7% utilization. The outline is compared with release 1.1 in the following
table.

=========================  =====================  =====================
Figure                     Release 1.1            Release 1.2
=========================  =====================  =====================
Outline sized from         RTL 439019e            RTL 78193f6
Basis                      1,230,851 um2          1,117,019 um2
Core, sites by rows        4,586 by 416           4,421 by 401
Core                       2,201.28 x 1,572.48    2,122.08 x 1,515.78
                           um (1.3999:1)          um (1.4000:1)
Die                        2,221.44 x 1,587.60    2,142.24 x 1,530.90
                           um                     um
Die area                   3,526,758 um2          3,279,555 um2
Starting utilization       53.2%                  53.7%
=========================  =====================  =====================

The release 1.1 outline was sized from about 1,223,000 um2 of standard
cells after scan insertion (RTL 439019e), and the basis of the release 1.1
RTL (run ``rel11e``) filled it at 53.2%. The basis by kind is listed in the
following table for both releases.

==============================  ======  =========  ======  =========
Kind                            Release 1.1        Release 1.2
------------------------------  -----------------  -----------------
\                               Cells   Area, um2  Cells   Area, um2
==============================  ======  =========  ======  =========
Scan flops (sg13g2_sdfrbpq_1)    9,286    589,698   9,244    587,031
Clock gates (sg13g2_slgcp_1)         7        216       7        216
Tie cells                        7,690     55,811   7,994     58,017
Logic                           62,688    585,126  41,902    471,755
Basis                           79,671  1,230,851  59,147  1,117,019
Macros (not in the basis)            8    611,460       8    611,460
==============================  ======  =========  ======  =========

Of the 113,832 um2 recovered, 113,371 um2 is logic from the new mapping
below and 2,667 um2 is the 42 flops of the merged register copies, while
the tie cells grow by 2,206 um2. The size check counts the cells of the
flow's flat netlist with buffers and tie cells aside. On the release layout
it reads 51,153 cells against its limit of 62,000 (71,981 in release 1.1),
which are the flops, clock gates and logic of the basis. A lane with its
scan flops takes 104,220 um2 of the basis, against 121,895 um2 in release
1.1. The basis of every unit at the freeze is given in
``runs/rtl_freeze_12.rst``, section 3.

Release 1.2 maps the logic against the slow Liberty with Yosys's own ABC
script for a Liberty (``&dch``, ``&nf`` with pin permutation, then buffering
and sizing to a delay target of 5.0 ns). It needs no wire-load model and
keeps AND-OR-invert gates and multiplexers, where the area script of
release 1.1 buffered and sized every net under the typical Liberty's
``100k`` model and left mostly two-input gates. The wide adders of the
resampler (26 bits and more), the result unit (24 bits and more) and the
lanes' 48-bit state sums, the lanes' 41-bit product adds and the window's
sample differences are mapped in modules of their own from Brent-Kung
trees by ``&nf`` alone, so that ABC does not relax their carry trees into
chains. The resampler's nibble products are kept whole in the same way,
and its coefficient and half sums are split into carry-save rows with a
kept adder. The mapping and its runs are recorded in
``runs/synthesis_12.rst``.

Sections 8.1.1 to 8.1.3 record the sizes of the RTL of release 1.0 (commit
0759730) under the mapping of releases 1.0 and 1.1. That RTL synthesized
to 72,089 standard cells and 9,281 flops in the flow's flat synthesis,
buffers and tie cells aside, which took 1,045,516 um2 before scan
insertion. The plan had put the block at about 31,000 cells before its
first synthesis.

8.1.1 Cells by unit
~~~~~~~~~~~~~~~~~~~

The cells, flops and cell area of each unit are listed in the following
table. Both RTL versions went through the flow's hierarchical synthesis
(``make -f flow/flow.mk synth-hierarchy``) with the same settings: the
RTL of release 1.0 and the RTL of the trial synthesis (commit 6f1ceee). Cells
include the buffers that ABC inserts inside each module, area is in um2, and
the macros are not counted.

==============================  ======  =====  =========  ======  =====  =========  ======  ======
Unit                            0759730                   6f1ceee                   Growth
------------------------------  ------------------------  ------------------------  --------------
\                               Cells   Flops  Area       Cells   Flops  Area       Cells   Flops
==============================  ======  =====  =========  ======  =====  =========  ======  ======
``u_afe``                        1,878    452     35,798   1,878    452     35,798       0       0
``u_zcd``                          690     51      7,889     683     51      7,933      +7       0
``u_nco``                        1,041     66     11,795   1,045     66     11,813      -4       0
``u_resampler``                 13,252  1,847    193,847  12,844  1,275    169,579    +408    +572
``u_window``                     3,147    426     44,250   2,977    321     38,796    +170    +105
``u_bin_seq``                      315     68      5,541     313     66      5,456      +2      +2
``u_twiddle``                      425     32      4,938     425     32      4,938       0       0
``u_lane_v`` with multipliers    8,490    831    111,742   8,506    831    112,570     -16       0
``u_lane_i`` with multipliers    8,490    831    111,742   8,506    831    112,570     -16       0
``u_result`` own logic           4,622  1,039     85,443   5,241  1,039     89,981    -619       0
``u_mul_*`` (four)              21,594    960    242,229  17,930    376    186,293  +3,664    +584
``u_square``                     5,966  1,002     94,698   4,810    897     81,193  +1,156    +105
``u_root``                       7,333    992    101,814   6,690    936     95,968    +643     +56
``u_host``                       5,396    679     75,187   2,995    508     48,094  +2,401    +171
Synchronizers, clock gates          21      9        597      21      9        597       0       0
SRAM wrappers (tie cells)           16      0        116      16      0        116       0       0
Top level                           33      0        240      17      0        123     +16       0
Sum of units                    82,709  9,285  1,127,866  74,897  7,690  1,001,817  +7,812  +1,595
==============================  ======  =====  =========  ======  =====  =========  ======  ======

The units add up to 77,957 cells once buffers and ties are set aside, which
is 5,868 cells (8.1%) above the flat synthesis of the same RTL, and to 9,285
flops, 4 above it. Their cell area without buffers, 1,068,731 um2, is 2.2%
above the flat figure. Each module is mapped by ABC on its own, so logic is
not merged or simplified across module ports, and every module gets its own
tie cells (38 in place of 2). ABC also buffers only the fanout that it sees
inside a module, so the hierarchy holds 4,714 buffers where the flat netlist
holds 66,569.

8.1.2 Growth since the trial synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial synthesis gave 43,984 cells for commit 6f1ceee (the eight macros
included), and the size check read 70,829 cells on run ps (RTL c27e6f7).
Most of that difference comes from the synthesis script, not from the RTL.
The standard-cell counts of each RTL version under each script are listed in
the following table.

=================  ============  ==================  ===========  ============
RTL                Trial script  Flow, flat,         Flow, flat,  Flow,
                                 buffers and ties    all cells    hierarchical
                                 aside
=================  ============  ==================  ===========  ============
6f1ceee            43,976        61,063              120,762      74,897
c27e6f7 (run ps)   not run       70,829              136,134      not run
0759730            47,226        72,089              138,660      82,709
=================  ============  ==================  ===========  ============

At the same RTL the flow gives 39% more cells than the trial script but only
13% more cell area (870,613 against 770,223 um2 for commit 6f1ceee). The
trial script runs the quick ABC pass of Yosys's own script and then ABC's
delay script on the slow Liberty, which keeps AND-OR-invert and multiplexer
cells. The flow of releases 1.0 and 1.1 skipped the quick pass and mapped
once with ABC's area script, which sized and buffered and left mostly
two-input NAND and NOR gates and inverters. The RTL changes since commit
6f1ceee add 3,250 cells under the trial script, 7,812 in the hierarchical
synthesis and 11,026 in the flat one, which is 13% of cell area under the
first two and 20% under the third.
They add about 1,600 flops under every script (7,672 to 9,278 in the trial
script). The RTL grew in the units below, and the lanes, twiddle table, AFE
interface, ZCD, NCO and bin sequencer are within 16 cells of commit 6f1ceee.

Result multipliers (+3,664 cells, +584 flops). Each 24x24 multiplier was
already a two-stage Booth design. Its operands now come from registers of
its own with no select in front, and the multiplicand and Booth digits are
copied per half of the array with ``keep`` so that each copy drives half of
the rows. Every multiplier gained 146 flops.

Host interface (+2,401 cells, +171 flops). A register read is a one-hot
select of 25 entries, three registered word offsets each have their own
AND-OR tree, header fields are decoded as a word enters the command buffer,
and the output is a two-entry buffer so that ``host_tx_ready`` loads 9
registers in place of 75.

Squarer (+1,156 cells, +105 flops). The term stage adds two Booth partial
products a cycle, so a sample takes 50 cycles in place of 98, and four kept
copies of the low digit bits each drive a quarter of the selects.

Root (+643 cells, +56 flops). The divider is non-restoring, and four kept
copies of the remainder sign each drive a quarter of the addend bits.

Resampler (+408 cells, +572 flops). The channel select and the multiply-add
run over more stages, and the enables are registered decodes with kept
copies per group of loads.

Window (+170 cells, +105 flops). The entering samples are registered beside
the leaving ones, so the sample difference starts from local registers.

Release 1.2 merges the kept copies that section 4.4 no longer lists (the
resampler's channel select and output load, the squarer's digit and hold
enables, the window's entering select and the clear sweep copies), 56 flops
of the synthesis.

The result unit's own logic is 619 cells smaller than at commit 6f1ceee.
Scan insertion after synthesis adds no cell, but it replaces every
``sg13g2_dfrbpq_1`` (48.99 um2) by ``sg13g2_sdfrbpq_1`` (63.50 um2), which
adds about 134,700 um2 for 9,281 flops.

8.1.3 Cell counts
~~~~~~~~~~~~~~~~~

Three cell counts are quoted for the block. What each includes is listed in
the following table with the figures of release 1.0. Run ps is an earlier
signed-off layout (RTL c27e6f7), and the release column is the RTL of
release 1.0 (commit 0759730), routed as run rel.

=============  =========  ==================  ==============================================
Count          Run ps     Release             Includes
=============  =========  ==================  ==============================================
Synthesis      136,134    138,660             Every standard cell of the flow's flat
                                              netlist: logic, inverters, flops, the
                                              clock gates (two in both netlists), the
                                              buffers that ABC inserts (65,303 on ps,
                                              66,569 on release) and 2 tie cells. Macros
                                              are not counted.
Size check     70,829     72,089              The same netlist with buffers (``buf``,
                                              ``dlygate``) and tie cells aside. After the
                                              floorplan stage had removed ABC's buffers,
                                              the database of run ps held exactly these
                                              cells besides 7,594 tie cells.
                                              Before release 1.2 the check allowed
                                              1.5 times the limits' 62,000 cells,
                                              which is 93,000.
Routed         89,975     91,424 (run rel)    The final database with fill and macros
                                              aside. On ps: the 70,829 cells above, 7,562
                                              tie cells (one per tied pin), 7,372 buffers
                                              from placement, repair and the ECO, 1,062
                                              hold buffers, 2,950 clock-tree cells (2,150
                                              buffers, 62 port-chain buffers, 229 buffers
                                              and 509 inverters as dummy loads) and 200
                                              antenna diodes. Flops are counted once, as
                                              scan flops. The 141,247 fill cells are not
                                              counted.
=============  =========  ==================  ==============================================

8.2 Pins
--------

The pins of each interface keep to the open core beside its logic and stay
10 um clear of the macros that bound it. Their edges, layers and pitch are
listed in the following table, with spans in core coordinates. For the
north and south edges the span runs from the first to the last pin centre,
and for the west and east edges it is the region in which the pin placer
places the pins.

=====  ===========================  ==============  ===============  =======================
Edge   Pins                         Layers          Pitch            Span, um
=====  ===========================  ==============  ===============  =======================
North  70 host streams              Metal2, Metal4  1.44 um, 2.88    x = 1,225.44 to 1,324.80
                                                    um on one layer
South  70 clocks, resets, test and  Metal2, Metal4  1.44 um, 2.88    x = 1,225.44 to 1,324.80
       scan                                         um on one layer
West   28 AFE bus                   Metal3          1.68 um or more  y = 128.78 to 1,384.82
East   18 trace port                Metal3          1.68 um or more  y = 128.78 to 1,384.82
=====  ===========================  ==============  ===============  =======================

The clear gap of 104.48 um holds only 54 Metal2 positions at the pin
placer's minimum distance of 4 tracks (1.92 um), and 70 pins on one layer
need 133 um. Closing the 19.84 um between the two lane macros of a row
would give only 124.32 um and leave no halo between them, so the macros
stay. ``flow/pins.tcl`` therefore places the north and south pins itself
before the pin placer runs, alternating Metal2 and Metal4 at one step in
the order of the mean x of the cells on each net, and fixes them. The step
is the widest whole number of Metal2 tracks (0.48 um) that spreads 70 pins
over the clear gap, and never less than 2 tracks. On this outline it is 3
tracks, 1.44 um, so each layer carries a pin every 2.88 um. The pin placer
places the west and east pins on Metal3 as before.

``scripts/check_floorplan.tcl`` checks the layer of every pin against its
edge (Metal2 and Metal4 north and south, Metal3 west and east), its
position inside the 10 um keep-outs, and the pitch per edge and layer
against ``PLACE_PINS_ARGS``.

8.3 Host port cells
-------------------

The host budget leaves 2.39 ns inside the block on every ``host_*`` port
(*Yorktona-HME integration notes*, section 3), and the wire from a pin to
its register is part of it. Left to global placement, the host port cells
stay with the rest of the host interface, up to 1,968 um from their pins,
and a placement region over the strip and a band below it made global
placement diverge (GPL-0304). ``flow/pins.tcl`` therefore places the cells
on the 70 host pin nets, through buffers, and the registers behind the
output selects before global placement, 143 cells on run fp12.

The cells are placed in slots that are columns twice as wide as the widest
of them (33.6 um for a scan flop). There are three slots to a row in the
strip between ``u_si_im`` and ``u_ep`` and six to a row in a band of twice
the strip's width just below the pin-edge halos. Rows are filled from the
top, the cells on the pin nets first, and each slot takes the unplaced
cell nearest to it by pin position. The cells are FIRM through global
placement and are set back to PLACED after it (``flow/connect.tcl``),
so that cloning, repair and legalization can move them a little. The clone
step stops on a FIRM register that it moves (ODB-0359, run fp12firm).

The distances on run fp12 are listed in the following table, measured from
the pin to the cell centre (Manhattan). Run fp12 placed the trial netlist
(slow-Liberty mapping at a 6,000 ps target) on the release outline, and run
fp12pins has the same pins and leaves the cells to the placer.

==================================  ==============  ==============  ==============
Figure                              Left to the     Placed by       Placed by
                                    placer, global  ``pins.tcl``,   ``pins.tcl``,
                                    placement       global          legalized
                                                    placement
==================================  ==============  ==============  ==============
Cells on the pin nets in the strip  0 of 72         72 of 72        72 of 72
Worst pin-to-cell distance          1,053 um        148 um          148 um
Port registers in the strip,        0, 106          59, 47          60, 46
below the row
Worst pin-to-register distance      1,968 um        302 um          298 um
==================================  ==============  ==============  ==============

The worst pin-to-register distance is the one that the host budget counts,
298 um from ``host_tx_data[24]`` to ``u_host.entry_data[56]`` after
legalization. In release 1.1 (run ``rel11e``) the worst pin-to-cell
distance was 1,309 um.

8.4 Power grid
--------------

The core grid has Metal1 rails (0.44 um) on the rows and TopMetal1 strap
pairs, which are the block's supply pins (``VDD`` and ``VSS``). Each pair
is a VSS strap west of a VDD strap, 2.20 um wide and 5.0 um apart, and the
pairs repeat at 75.6 um. ``flow/pdn.tcl`` takes as many pairs as the core
width holds at that pitch and centres them, so that the first VSS centre
and the last VDD centre lie equally far from the west and east core edges.
The straps on the release 1.2 core are listed in the following table in
core coordinates (run fp12).

=================  ================================================
Item               Value
=================  ================================================
Pairs              28, VSS west of VDD in each pair
Offset             36.84 um from the core's west edge to the first
                   VSS centre
VSS centres        x = 36.84 to 2,078.04 um
VDD centres        x = 44.04 to 2,085.24 um
East margin        36.84 um from the last VDD centre
=================  ================================================

Release 1.1 set a fixed offset of 13.6 um, which left 13.6 um at the west
edge and 63.68 um at the east edge of its core.

The SRAM grid is built per macro, so the outline does not move it. Metal5
stripes 2.0 um wide at a pitch of 20 um (4.0 um spacing, offset 6.0 um from
each macro) cross the macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``) and take the TopMetal1 straps above. The floorplan check finds a
Metal4 to Metal5 via on all 1,312 supply pin shapes of the eight macros and
Metal5 to TopMetal1 vias on both nets over every macro. The block draws no
TopMetal2, which is left to the SoC. The SoC's straps and the feed points
at their crossings are given in the *Yorktona-HME integration notes*,
section 5.

9. Unit connections
===================

The units connect at the top level through the signals below. A pulse is
high for one ``clk`` cycle, and a bus written ``[191:0]`` carries channel c in
bits ``[24c+23:24c]``. ``rst_n`` inside the block is the core reset after
``u_core_rst`` (``hme_reset_sync``).

9.1 Wrappers
------------

=====================  ======================================================
Module                 Ports
=====================  ======================================================
``hme_sram_256x48``    ``clk, men, wen, ren, addr[7:0], din[47:0]``,
                       out ``dout[47:0]``, kit macro instance ``u_macro``
``hme_sram_256x64``    as above with 64-bit ``din`` and ``dout``
``hme_clock_gate``     ``clk, enable, test_enable``, out ``gclk``, kit cell
                       instance ``u_cell``, seven instances (section 7.2)
``hme_sync``           parameters ``STAGES`` (2), ``WIDTH`` (1),
                       ``clk, rst_n, d``, out ``q``
``hme_reset_sync``     ``clk, arst_n, test_mode``, out ``rst_n``
=====================  ======================================================

9.2 Front end
-------------

=================  =========================================================
Module             Ports
=================  =========================================================
``hme_afe_if``     ``afe_clk, afe_rst_n, rst_n_port, clk, rst_n, test_mode,
                   afe_sample[23:0], afe_channel[2:0], afe_strobe, accept``,
                   out ``frame_valid, frame_data[191:0], frame_drop``
``hme_zcd``        ``clk, rst_n, frame_valid, va[23:0], hyst[22:0]``,
                   out ``meas_valid, s_meas[23:0], period_sum[11:0]``
``hme_nco``        ``clk, rst_n, frame_valid, fll_en, meas_valid,
                   s_meas[23:0], step_write, step_data[23:0], phase_write,
                   phase_data[21:0]``, out ``step[23:0], acc[23:0],
                   sample_due, mu[15:0], clamped``
``hme_resampler``  ``clk, rst_n, scan_en, frame_valid, frame_data[191:0],
                   sample_due, mu[15:0]``, out ``smp_coming, smp_valid,
                   smp_data[191:0]``
=================  =========================================================

``rst_n_port`` is the raw ``rst_n`` pin, which resets the AFE end of the
crossing together with ``afe_rst_n``. ``accept`` is ``READY``. ``frame_data``
holds while ``frame_valid`` is low. ``sample_due`` and ``mu`` follow
``frame_valid`` by one cycle. ``smp_coming`` is high one cycle before
``smp_valid`` and opens the window load gate. ``smp_data`` holds from
``smp_valid`` until the next one. ``va`` is channel 0 of ``frame_data``.

9.3 Host interface
------------------

``hme_host_if`` has the host stream ports of the top and the following
signals.

=======================================  ===  ================================
Signals                                  Dir  Use
=======================================  ===  ================================
``fll_en, result_en``                    out  ``CTRL`` bits
``zcd_hyst[22:0]``                       out  ``ZCD_HYST``
``step_write, step_data[23:0]``          out  ``NCO_STEP`` write pulse, value
``phase_write, phase_data[21:0]``        out  ``NCO_PHASE`` write pulse, value
``energy_clear``                         out  ``ENERGY_CLEAR`` pulse
``nco_step[23:0], nco_acc[23:0]``        in   NCO readback
``zcd_period[11:0]``                     in   ``ZCD_PERIOD``
``ready``                                in   Clear sweep done
``frame_drop, sample_drop``              in   Status event pulses
``overrun, clamped``                     in   Status event pulses
``scan_en``                              in   Packet gate test enable
``eread_req, eread_addr[7:0]``           out  Energy read request, held until
                                              ``eread_ack``
``eread_ack``                             in   Energy read acknowledge pulse
``eread_ep[63:0], eread_eq[63:0]``       in   Energy read data, valid with the
                                              acknowledge
``rec_valid, rec_line[31:0]``            in   Result record, updated with the
                                              ``rec_valid`` pulse
``rec_rms[191:0], rec_thd[191:0]``       in   RMS and THD of the record
``rec_busy``                             out  A result packet is queued or in
                                              flight
=======================================  ===  ================================

The result stream leaves through a two-entry buffer. ``host_tx_data``,
``host_tx_first`` and ``host_tx_valid`` show the entry at the read pointer
through a 2:1 select, so ``host_tx_ready`` loads only the read pointer
registers, the two valid bits and the two space registers (9 registers).
The read pointer has five registers, which reset to 0 and toggle together on
every transfer. They are listed in the following table, and the
``read_pointer_copies`` assertion checks in every cycle out of reset that
they are equal.

================================  ========================================
Register                          Selects
================================  ========================================
``read_pointer``                  ``host_tx_valid``, ``host_tx_first`` and
                                  the valid bit cleared on a transfer
``read_pointer_byte[b]``          ``host_tx_data[8b+7:8b]``, 8 selects,
                                  for b = 0 to 3
================================  ========================================

The result unit updates the record and pulses ``rec_valid`` only while
``rec_busy`` is low, and pulses ``overrun`` instead. ``rec_busy`` is high
while a record waits with ``RESULT_EN`` set, and while a result packet is
being sent or waits in the output buffer, whatever ``RESULT_EN`` is.

9.4 Bin engine and result unit
------------------------------

``hme_result`` has the host signals of section 9.3 that carry energy and
records, and the following signals from the bin engine.

=========================================  ===  =============================
Signals                                    Dir  Use
=========================================  ===  =============================
``clear_active, clear_addr[7:0]``          in   Clear sweep, one word a cycle
``sweep_start, sweep_n[6:0]``              in   Pulse at a sweep's first issue
``wb_valid, wb_bin[7:0], wb_last``         in   State write-back, ``wb_last``
                                                on the last bin of the sweep
``wb_vre, wb_vim, wb_ire, wb_iim [47:0]``  in   New states of the bin
``smp_accept, smp_data[191:0]``            in   Accepted sample, for squares
``scan_en``                                in   Test enable of the tap,
                                                energy and squarer gates
=========================================  ===  =============================

``sweep_start`` comes at least four cycles before the first write-back of
the sweep. ``smp_accept`` comes before the ``sweep_start`` of its sample.

9.5 Bin engine clock
--------------------

The window opens the bin engine gate, and the sequencer, the twiddle table
and both lanes share its clock through the following top-level signals.
Each lane clocks its state macros from ``clk`` and every register from
``engine_clk``.

===============  ====================================  ===================================
Signal           From, to                              Use
===============  ====================================  ===================================
``admitting``    ``u_window`` to ``u_bin_seq``         Window load gate enable, which
                                                       opens the bin engine gate one edge
                                                       later
``engine_clk``   ``u_bin_seq`` to ``u_twiddle``,       Bin engine gated clock
                 ``u_lane_v``, ``u_lane_i``
``engine_open``  ``u_bin_seq`` to ``u_lane_v``,        Bin engine gate enable, read by
                 ``u_lane_i``                          the lanes' assertion
===============  ====================================  ===================================
