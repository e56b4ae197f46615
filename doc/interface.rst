.. ===========================================================================
.. interface.rst : Yorktona-HME ports, packets and registers
.. ===========================================================================

================================
Yorktona-HME interface
================================

1. Ports
========

Every port of ``yorktona_hme`` is listed in the following table. Inputs on
a clock are sampled at its rising edge, and outputs change after it.

=====================  ===  =====  ===========  =====  =========================
Port                   Dir  Width  Clock        Edge   Function
=====================  ===  =====  ===========  =====  =========================
``clk``                in   1                   south  Core clock, 133 MHz
``rst_n``              in   1      async        south  Core reset, active low
``afe_clk``            in   1                   south  AFE clock, 8.192 MHz
``afe_rst_n``          in   1      async        south  AFE reset, active low
``scan_en``            in   1      ``clk``      south  Scan shift enable
``test_mode``          in   1      static       south  Reset synchronizer bypass
``scan_in``            in   32     ``clk``      south  Chain inputs (31 is AFE)
``scan_out``           out  32     ``clk``      south  Chain outputs
``afe_sample``         in   24     ``afe_clk``  west   Sample, two's complement
``afe_channel``        in   3      ``afe_clk``  west   Channel index 0 to 7
``afe_strobe``         in   1      ``afe_clk``  west   Word valid
``host_rx_data``       in   32     ``clk``      north  Command word
``host_rx_first``      in   1      ``clk``      north  First word of a packet
``host_rx_valid``      in   1      ``clk``      north  Command word valid
``host_rx_ready``      out  1      ``clk``      north  Block takes a word
``host_tx_data``       out  32     ``clk``      north  Response or result word
``host_tx_first``      out  1      ``clk``      north  First word of a packet
``host_tx_valid``      out  1      ``clk``      north  Response word valid
``host_tx_ready``      in   1      ``clk``      north  Host takes a word
``trace_issue``        out  1      ``clk``      east   A bin issues this cycle
``trace_issue_bin``    out  8      ``clk``      east   Its address ``{p, k}``
``trace_write``        out  1      ``clk``      east   A state is written
``trace_write_bin``    out  8      ``clk``      east   Its address ``{p, k}``
=====================  ===  =====  ===========  =====  =========================

The channel index maps to the signals as 0 VA, 1 VB, 2 VC, 3 VN, 4 IA, 5 IB,
6 IC and 7 IN. Phase p (0 to 3 for A, B, C, N) pairs channel p with channel
p + 4.

2. AFE sample bus
=================

The decimators drive the bus from ``afe_clk``. A word is taken at every
rising edge of ``afe_clk`` with ``afe_strobe`` high. Two strobes must be at
least 4 ``afe_clk`` cycles apart, and the words of a frame arrive in channel
order 0 to 7. The bus has no ready, so words that arrive during a reset or
the clear sweep are lost. The AFE end is released two ``afe_clk`` edges after
``afe_rst_n`` rises, so a word is taken from the third rising edge on. Frame
rules are given in the specification, section 3.1.

3. Host streams
===============

3.1 Transfers
-------------

Both streams transfer a word at a rising edge of ``clk`` when valid and
ready are both high. The first word of every packet has ``first`` set, and
valid may drop between the words of a packet. ``host_rx_ready`` is low while
the core is in reset or in the clear sweep.

The command stream has an input register and a three-entry buffer, and
``host_rx_ready`` is driven from a register. The host can therefore stream at
full rate, and a full buffer stops it without a lost word.

``host_tx_data``, ``host_tx_first`` and ``host_tx_valid`` come from a
two-entry output buffer through a 2:1 select on its read pointer. A word is
taken in every cycle with valid and ready both high, and a queued next word shows
in the following cycle. The host may hold ready high, low, or change it in
every cycle.

3.2 Packet header
-----------------

Every packet starts with a header word with the following fields.

========  ==========  =====================================================
Bits      Field       Meaning
========  ==========  =====================================================
31:24     ``OP``      Opcode
23:16     ``COUNT``   Data words, or registers to read
15:0      ``ADDR``    Register address, or ``{p, k}`` of an energy bin
========  ==========  =====================================================

3.3 Commands
------------

The command opcodes are listed in the following table.

======  ================  ============  =========================================
OP      Command           Data words    Action
======  ================  ============  =========================================
0x01    ``WRITE``         COUNT, 1-16   Writes ``ADDR`` to ``ADDR + COUNT - 1``
0x02    ``READ``          0             Reads COUNT (1 to 16) registers
0x03    ``ENERGY_READ``   0             Reads bin ``ADDR[7:0] = {p, k}``
0x04    ``ENERGY_CLEAR``  0             Clears all energy at the next tap
======  ================  ============  =========================================

Addresses wrap from 0xFFFF to 0x0000.

Each data word of a ``WRITE`` is applied as it arrives. ``COUNT`` is not
read for ``ENERGY_READ`` and ``ENERGY_CLEAR``. A packet is malformed when its
opcode is unknown, when ``COUNT`` of a ``WRITE`` or ``READ`` is out of range,
when a word without ``first`` follows a complete packet, or when a new
``first`` word arrives before a ``WRITE`` has all its data words. A malformed
packet sets ``STATUS.MALFORMED``. Its remaining words are dropped without a
further flag, and the writes already applied stay. ``MALFORMED`` is set
before the next command runs. A new ``first`` word always starts a new
packet. After a core reset the parser drops words
without ``first`` and does not flag them.

Commands run in order. A command waits until every word of the previous
response has been loaded for sending, and an energy read also waits for its
data. After a data word that writes ``NCO_STEP`` the next word waits two
cycles, so that ``STATUS.CLAMPED`` of that write is set before a later command
clears or reads it.

3.4 Responses and results
-------------------------

The block sends the packets listed in the following table.

======  ===============  =====  ====================================================
OP      Packet           COUNT  Data words
======  ===============  =====  ====================================================
0x82    Read response    1-16   The registers from ``ADDR``, in order
0x83    Energy response  4      ``EP[63:32]``, ``EP[31:0]``, ``EQ[63:32]``,
                                ``EQ[31:0]`` of bin ``ADDR``
0x90    Result           17     ``LINE``, ``RMS[0]`` to ``RMS[7]``, ``THD[0]`` to
                                ``THD[7]``
======  ===============  =====  ====================================================

A response header repeats the ``ADDR`` of its command, and its ``COUNT`` is
the number of data words that follow. The result header has ``ADDR`` 0.
24-bit values are sent with the upper eight bits zero. Responses leave in
the order of their commands. With ``host_tx_ready`` high and no command or
packet ahead of it, a read response header is offered 6 cycles after its
command header is taken, and an energy response header 10 cycles after it
once no tap holds the energy macros. The data words follow one a cycle.

A result packet is sent once per line cycle while ``CTRL.RESULT_EN`` is
set. Clearing ``RESULT_EN`` stops the packets of the records offered from
the cycle in which the write runs. A record offered before it is still sent
after the packets ahead of it, or discarded with ``OVERRUN`` as follows. A
result packet that has started is sent whole, and a record
offered before its last word is taken is discarded with ``OVERRUN``. The
first record after reset has ``LINE`` 1, and a record is offered within
2,000 cycles of the last write-back of its line cycle.

4. Registers
============

The registers are 32-bit words at the addresses in the following table.
Unlisted addresses and bits read as zero and ignore writes. Writes to
read-only registers are ignored.

=======  ==============  ====  ==========  ======================================
Address  Name            Type  Reset       Content
=======  ==============  ====  ==========  ======================================
0x0000   ``ID``          RO    0x484D4531  Block identifier
0x0001   ``CTRL``        RW    0x00000003  [0] ``FLL_EN``, [1] ``RESULT_EN``
0x0002   ``STATUS``      W1C   0           Flags, see below
0x0003   ``NCO_STEP``    RW    0x00A00000  Step, Q2.22 frames. A write clamps
                                           ``v[23:0]``, and bits 31:24 are
                                           ignored.
0x0004   ``NCO_PHASE``   RW    0x00800000  Write: ``A = 2^22 + v[21:0]``,
                                           read: ``A``
0x0005   ``ZCD_HYST``    RW    0x00010000  Hysteresis, 23 bits
0x0006   ``ZCD_PERIOD``  RO    0           Frames in the last four periods
0x0007   ``LINE``        RO    0           Line count of the last record
0x0008   ``PARAM``       RO    H           [7:0] harmonics H
0x0010   ``RMS[c]``      RO    0           RMS of channel c = 0 to 7, 24 bits
0x0018   ``THD[c]``      RO    0           THD of channel c = 0 to 7, 24 bits
=======  ==============  ====  ==========  ======================================

The status bits are listed in the following table. Bit 0 is read-only, and
the other bits are set by hardware and cleared by writing 1.

===  ===============  ========================================================
Bit  Name             Set when
===  ===============  ========================================================
0    ``READY``        The clear sweep after ``rst_n`` has ended
1    ``OVERRUN``      A result record was discarded because the previous
                      result packet was still being sent
2    ``MALFORMED``    A command packet or word was dropped
3    ``FRAME_DROP``   A word out of channel order discarded a partial frame.
                      A word other than channel 0 with no partial frame
                      is dropped without the flag
4    ``SAMPLE_DROP``  A resampled sample found the bin engine busy
5    ``CLAMPED``      A step from the host or the FLL was limited
===  ===============  ========================================================

5. Ordering
===========

Where two requests meet on one address or resource, the outcome is as
listed in the following table.

===================================  ==================================================
Requests                             Outcome
===================================  ==================================================
Energy read and tap                  The read waits until the tap releases the energy
                                     macros, then returns the values after the tap.
                                     A read that has taken the macros first returns
                                     the values before it.
Energy clear and tap                 The clear takes effect at the start of the next
                                     tap that begins after it, for every bin at once.
                                     A clear during a tap waits for the following one.
                                     Reads in between return zero. The tap starts at
                                     the first ``trace_issue`` of the n = 127 sweep. A
                                     clear joins it when its header is taken at least
                                     4 cycles before that issue with no command ahead
                                     of it.
``NCO_STEP`` or ``NCO_PHASE`` write  The sweep in progress is not affected. The new
during a sweep                       value applies from the next frame.
``NCO_PHASE`` write and frame        The write wins, and that frame gives no sample.
update in one cycle
``NCO_STEP`` write and frame         The frame uses the old step, and the new one
update in one cycle                  applies from the next frame.
``NCO_STEP`` write and FLL update    The host write wins. The next FLL update starts
in one cycle                         from it.
Result packet and responses on       Arbitrated at packet boundaries. When both wait,
``host_tx``                          the result packet goes first.
Result record and a result packet    The record is discarded and ``OVERRUN`` is set.
still in flight
Register read and result update      Each register is sampled two cycles before its
                                     word is loaded for sending, so a read of several
                                     result registers may span two records. The result
                                     packet is the consistent view.
``READ`` and a later ``WRITE`` of    The ``WRITE`` waits until every word of the
one register                         response has been loaded for sending, so the
                                     response shows the value before the write.
Status write 1 and a new event in    The event wins and the bit stays set.
one cycle
Sample during a sweep                Dropped in full with ``SAMPLE_DROP``. This does
                                     not occur at the maximum bus rate at H = 50.
``rst_n`` in mid-traffic             Command packet dropped, parser waits for
                                     ``first``, response or result packet cut and not
                                     resumed, word in flight and partial frame
                                     dropped, clear sweep.
``afe_rst_n`` in mid-traffic         Word in flight and partial frame dropped, core
                                     state kept.
===================================  ==================================================
