.. ===========================================================================
.. integration.rst : Yorktona-HME integration notes
.. ===========================================================================

================================
Yorktona-HME integration notes
================================

1. Placement in the SoC
=======================

The SoC carries one instance of ``yorktona_hme``. It is placed with its west
edge toward the decimators of the analog front end and its north edge toward
the packet bridge of the host CPU subsystem. Clock, reset and scan pins are on
the south edge, and the trace port is on the east edge for the debug block.

In release 1.2 the die is 2,142.24 x 1,530.90 um (3,279,555 um2), against
2,221.44 x 1,587.60 um (3,526,758 um2) in release 1.1. The core of
2,122.08 x 1,515.78 um lies 10.08 um inside the west and east edges and
7.56 um inside the north and south edges. Positions in these notes are die
coordinates, as in the LEF, with the die's south-west corner at the origin.

The hand-off views are listed in the following table. ``make views`` builds
them into ``build/views`` from the routed database and prints the SHA-256 sums
of the GDS, netlist and SPEF files. The LEF, the Liberty files and the SDC are
also committed under ``views/`` (``make -f flow/flow.mk views-commit``), and
sign-off compares them with the ones built from the release.

=========================  ===========  ==============================================
File                       Corner       How generated
=========================  ===========  ==============================================
yorktona_hme.gds           all          The flow's final GDS, with the kit's cells and
                                        SRAM macros as references
yorktona_hme.lef           all          ``write_abstract_lef`` on the final database:
                                        signal pins, ``VDD`` and ``VSS`` on the
                                        TopMetal1 straps, obstructions over the whole
                                        block on Metal1 to TopMetal1
yorktona_hme.v             all          ``write_verilog`` of the final database, with
                                        scan and antenna diodes, without fill, decap
                                        and tap cells
yorktona_hme_slow.spef     slow         The flow's final OpenRCX extraction with the
                                        kit's rules, capacitance times 1.12 (maximum RC)
yorktona_hme_typical.spef  typical      The same extraction at nominal capacitance
yorktona_hme_fast.spef     fast         The same extraction, capacitance times 0.88
                                        (minimum RC)
yorktona_hme_slow.lib      slow         ``write_timing_model`` in a session of the slow
                                        corner alone (1.08 V, 125 C), with its SPEF and
                                        ``func_slow.sdc`` without its driving cells
yorktona_hme_fast.lib      fast         The same in a session of the fast corner alone
                                        (1.32 V, -40 C, SRAM views at -55 C), with
                                        ``func_fast.sdc``
func_*.sdc, shift_*.sdc    slow,        One file for each mode and corner
                           typical,     (``func_slow.sdc`` to ``shift_fast.sdc``),
                           fast         with the project's constraints read on the
                                        final database and written out as plain SDC
                                        with every value resolved
=========================  ===========  ==============================================

The three SPEF files equal the parasitics that sign-off extracts, apart from
the date line. Each hand-off SDC serves one mode at one corner and contains
only SDC commands with numbers and object queries, without Tcl variables,
control flow or sourced files. The project's port delays count from the
clock arrival at a register near the mean of the tree, and each file holds
that arrival at its own corner as a number in the delay, so a file must not
be read at another corner. The reason for every exception (``set_max_delay``,
``set_false_path`` and ``set_case_analysis``) is the comment right above it,
as the project's constraints give it. Clocks are propagated. ``handoff-sdc``
in ``scripts/checks.mk`` times each file against the project's constraints at
its own corner.

2. Clocks and resets
====================

``clk`` (133 MHz) and ``afe_clk`` (8.192 MHz) are asynchronous to each other.
In scan shift both run at 25 MHz. The block contains its own clock gates and
reset synchronizers, so both clocks enter as free-running clocks.

The SoC must assert and release ``rst_n`` synchronously to ``clk``. The
command parser relies on this to drop a cut packet cleanly. ``afe_rst_n`` may
be asserted at any time. The minimum reset lengths are 4 ``clk`` cycles for
``rst_n`` and 2 ``afe_clk`` cycles for ``afe_rst_n``. ``test_mode`` is static
in functional operation and must be 0. After ``rst_n`` the block runs a
clear sweep of 256 cycles, and ``host_rx_ready`` stays low until it ends.
``host_rx_ready`` rises at the 259th ``clk`` edge after ``rst_n`` rises (two
for the release, 256 for the sweep, one for the register).

3. Interfaces
=============

The host packet bridge registers both streams at its own edge, across the CPU
subsystem. The block is budgeted with 4.9 ns of input and output delay on
every ``host_*`` port, which leaves 2.39 ns inside the block. Every host input
goes straight into a register, except ``host_tx_ready``, which loads the read
pointer and its four byte copies, the two valid bits and the two space
registers of the two-entry output buffer (9 registers). ``host_tx_data``, ``host_tx_first`` and
``host_tx_valid`` come from that buffer through a 2:1 select on its read
pointer, and every other host output comes from a register.

The port delays count from the mean clock arrival at the block's registers,
which the following table gives for run ``rel12k`` (release 1.2) as sign-off
computes it.

========  ==========  ==========  ==========
Clock     Slow        Typical     Fast
========  ==========  ==========  ==========
clk       2.526 ns    1.586 ns    1.062 ns
afe_clk   0.928 ns    0.585 ns    0.393 ns
========  ==========  ==========  ==========

The ``clk`` port registers lie within 0.274 ns of that mean at the slow
corner, 0.180 ns at the typical and 0.116 ns at the fast one, against
sign-off's bar of 0.5 ns, and all of them are on the free-running clock:
the trace registers load on the bin engine's enable without its gate, and
every scan chain begins and ends on a free-running flop. The host ports
are budgeted on that mean. The worst host input path keeps 0.786 ns of
setup and the worst output path 0.911 ns at the slow corner.

The insertion delays of run ``rel12i`` at the register clock pins are
listed in the following table, from ``scripts/tree_clock.tcl`` on the
final database with sign-off's extraction of each corner and without
derates. Run ``rel12k`` keeps that clock tree and its ECO rounds' clock
buffer, and sign-off gives it the same mean arrivals and port skew to
1 ps; the table was not taken again on it. The spread between them is the skew that an SoC timing run sees
at the block's registers, before its own derates. The eight SRAM macros
are clocked from the free-running tree 0.552 to 0.816 ns ahead of their
pin registers at the slow corner.

========  ====================  ====================  ====================
Clock     Slow, min to max      Typical               Fast
========  ====================  ====================  ====================
clk       2.147 to 2.888 ns     1.353 to 1.804 ns     0.906 to 1.208 ns
          (skew 0.741 ns)       (skew 0.452 ns)       (skew 0.301 ns)
afe_clk   0.919 to 0.937 ns     0.579 to 0.591 ns     0.387 to 0.396 ns
========  ====================  ====================  ====================

The gated clocks pass a clock gate and a subtree of their own, so the
latest registers come later than on the free-running tree.

Each hand-off SDC writes the arrival of its own corner into the port
delays, so an SoC timing run that reads it with the block's Liberty or
netlist needs no reference pin inside the block.

The AFE sample bus is launched on ``afe_clk`` with up to 55 ns of delay
outside the block. Two strobes must be at least 4 ``afe_clk`` cycles apart.
The words of a frame arrive in channel order 0 to 7.

The trace port is a debug view of the bin engine, launched from registers on
``clk``.

4. Test
=======

Scan is full scan with 32 chains on ``scan_in[31:0]`` and ``scan_out[31:0]``.
Chains 0 to 30 hold the ``clk`` flops (277 to 305 flops each on run
``rel12k``), and chain 31 holds the 59 ``afe_clk`` flops. Each chain
begins and ends on a flop of the free-running clock. The chain order is
written to ``scan_chains.txt`` beside the flow's databases. The values of the
test ports in each mode are listed in the following table.

=============  ===========  =============  =====================================
Mode           ``scan_en``  ``test_mode``  Clocks
=============  ===========  =============  =====================================
Functional     0            0              ``clk`` 133 MHz, ``afe_clk`` 8.192 MHz
Scan shift     1            1              both at 25 MHz
=============  ===========  =============  =====================================

``test_mode`` bypasses both reset synchronizers, so that the reset ports
control every flop, and ``scan_en`` opens all seven clock gates. The SRAM macros
are not on a chain. Their BIST inputs are tied inactive inside the
wrappers (``A_BIST_EN``, ``A_BIST_CLK`` and the BIST address, data and
enables at 0), ``A_DLY`` is tied to 1, and every bit of ``A_BM`` is set, so
no SRAM test pin reaches the block's ports.

5. Physical
===========

Signals use Metal1 to Metal5. The block's grid uses Metal5 over the SRAM
macros and TopMetal1 straps over the whole core, and the TopMetal1 straps are
its supply pins (``VDD`` and ``VSS``). TopMetal2 is free for the SoC. Where
TopMetal2 lines wider than 5 um run side by side for more than 50 um, the SoC
must keep them 5 um apart (the kit's rule TM2.bR), power straps included.

At the floorplan of release 1.2 the standard cells take 1,117,019 um2 and
the macros 611,460 um2, 53.7% of the core (``runs/synthesis_12.rst``). The
routed standard-cell area of run ``rel12k`` is 1,209,822 um2 (56.6% of the
core with the macros) against the limit of 1,265,000 um2, and was 1,375,883
um2 (57.4%) in run ``rel11e``. The
specification (section 8.1) gives the cell area by kind against release
1.1, and the run record gives it by unit.

5.1 Pins
--------

Every interface keeps its edge, between the macros that bound it and 10 um
clear of them. The pins of release 1.2 are listed in the following table.
For the north and south edges the span runs from the first to the last pin
centre, and for the west and east edges it is the region in which the pin
placer places the pins.

=====  ===========================  ==============  ===============  =======================
Edge   Pins                         Layers          Pitch            Span, um
=====  ===========================  ==============  ===============  =======================
North  70 host streams              Metal2, Metal4  1.44 um, 2.88    x = 1,235.52 to 1,334.88
                                                    um on one layer
South  70 clocks, resets, test and  Metal2, Metal4  1.44 um, 2.88    x = 1,235.52 to 1,334.88
       scan                                         um on one layer
West   28 AFE bus                   Metal3          1.68 um or more  y = 136.34 to 1,392.38
East   18 trace port                Metal3          1.68 um or more  y = 136.34 to 1,392.38
=====  ===========================  ==============  ===============  =======================

The north and south gaps are 124.48 um wide between the macros (203.68 um in
release 1.1), and 104.48 um inside the keep-outs. That holds only 54 Metal2
pins at the pin placer's minimum distance of 1.92 um, so the 70 pins of each
gap alternate between Metal2 and Metal4. Their positions are fixed by the
outline, but the net at each position follows the placement, in the order
of the mean x of the cells on each net. The LEF of the release gives the
position of every pin, and the specification (section 8.2) gives the rules.

5.2 Supply straps and feed points
---------------------------------

The TopMetal1 straps run north to south in 28 pairs, each a VSS strap west
of a VDD strap, 2.20 um wide and 5.0 um apart, at a pitch of 75.6 um. The
pairs are centred on the core, so the first VSS centre lies 36.84 um from
the core's west edge and the last VDD centre 36.84 um from its east edge.
Release 1.1 used a fixed offset of 13.6 um, which left 63.68 um at the east
edge.

The SoC's TopMetal2 supply straps run east to west over the block at a pitch
of 150 um and drop onto every TopMetal1 strap they cross. They are centred
on the core, so ten straps fit, at y = 90.45 to 1,440.45 um, the first
82.89 um above the core's south edge and the last 82.89 um below its north
edge. The crossings of each net are listed in the following table from
``signoff/feed_points.toml``, with the feed points of release 1.1.

=====  ================  ======================  ===========  ===========
Net    TopMetal1 straps  Strap centres, x        Feed points  Release 1.1
=====  ================  ======================  ===========  ===========
VDD    28                54.12 to 2,095.32 um    280          290
VSS    28                46.92 to 2,088.12 um    280          290
=====  ================  ======================  ===========  ===========

The block's static IR drop is judged with its supply fed at those crossings.
The specification's limit of 3% per rail is the block's share, because the
SoC's own drop down to TopMetal2 adds to it. Fed at the 290 crossings of
each net, run ``rel12k`` (release 1.2) drops 0.081% (0.972 mV) on VSS and 0.103% (1.24 mV) on VDD. The feed points above were generated from the
floorplan database of run fp12 (``runs/floorplan_12.rst``), whose outline
and grid are those of the release.

6. Power
========

Power is given for two cases at the typical corner, from sign-off's power
check on the final netlist with extracted parasitics and the activity of a
gate-level run of the testbench without cell delays, so glitch power is
left out. The ``workload`` case drives the AFE bus at its maximum strobe
rate (a frame every 519 cycles, 16 times the decimators' rate) with four
taps. The ``rate`` case sends frames at the decimators' 16,000 per second
with a 50 Hz signal on every channel and host reads between samples, and
its power is taken over one line cycle (320 frame periods, 128 sweeps and
one tap), which stands for operation. The figures are listed in the
following table.

==========  ===========  ===========  ===========  ===================================
Case        Release 1.0  Release 1.1  Release 1.2  Where the power of release 1.2 is
==========  ===========  ===========  ===========  ===================================
workload    63.8 mW      29.3 mW      29.5 mW      flops 13.4 mW, clock 10.0 mW,
                                                   SRAMs 3.6 mW, logic 2.5 mW
rate        55.2 mW      14.2 mW      14.5 mW      flops 7.4 mW, clock 6.9 mW,
                                                   logic 0.2 mW
==========  ===========  ===========  ===========  ===================================

The release 1.1 figures are those of run ``rel11e`` and the release 1.2
figures those of run ``rel12k``, split by sign-off's power groups (the
clock group holds the tree buffers and clock gates). Release 1.2 draws
about 0.2 to 0.3 mW more than release 1.1, mostly in the clock tree. In operation the
free-running clock and its 1,376 flops take 12.9 of the 14.2 mW. Release 1.1 gates the bin engine, the window load registers, the
squarer, the energy datapath and the host packet logic, in addition to the
resampler and the tap logic of release 1.0. The gates open only while
their unit works and need nothing from the SoC. In scan shift
``scan_en`` holds every gate open, so the chains shift through gated and
free-running flops alike. The run record ``runs/power_release.rst`` gives
the split by unit and clock.
