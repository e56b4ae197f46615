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
                                        ``func.sdc``
yorktona_hme_fast.lib      fast         The same in a session of the fast corner alone
                                        (1.32 V, -40 C, SRAM views at -55 C)
func.sdc, shift.sdc        slow,        The project's constraints of each mode, read on
                           typical,     the final database at each corner and written
                           fast         out with every value resolved
=========================  ===========  ==============================================

The three SPEF files equal the parasitics that sign-off extracts, apart from
the date line. Each SDC holds the port delays of all three corners, because
they count from the clock arrival at a register near the mean of the tree,
which is written into the delay for each corner. The corner is chosen by
setting ``::hme_corner`` to ``slow``, ``typical`` or ``fast`` before the file
is read. There is no default, and a session without it stops at the first
line. Clocks are propagated.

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

3. Interfaces
=============

The host packet bridge registers both streams at its own edge, across the CPU
subsystem. The block is budgeted with 4.9 ns of input and output delay on
every ``host_*`` port, which leaves 2.39 ns inside the block. Every host input
goes straight into a register and every host output comes from one, except
``host_tx_ready``, which loads the output register and its side register
through a buffer tree.

The port delays count from the mean clock arrival at the block's registers.
The registers that capture ``host_tx_ready`` are clocked later than that
mean, behind short buffer chains on their clock leaves, so that the buffer
tree fits the 2.39 ns with the 5% derates on the clock paths. At the slow
corner the latest of them is 0.452 ns after the mean, against sign-off's
bar of 0.5 ns for every port register. The ``host_tx`` outputs they drive
keep their 4.9 ns budget.

The AFE sample bus is launched on ``afe_clk`` with up to 55 ns of delay
outside the block. Two strobes must be at least 4 ``afe_clk`` cycles apart.
The words of a frame arrive in channel order 0 to 7.

The trace port is a debug view of the bin engine, launched from registers on
``clk``.

4. Physical
===========

Signals use Metal1 to Metal5. The block's grid uses Metal5 over the SRAM
macros and TopMetal1 straps over the whole core, and the TopMetal1 straps are
its supply pins (``VDD`` and ``VSS``). TopMetal2 is free for the SoC. Where
TopMetal2 lines wider than 5 um run side by side for more than 50 um, the SoC
must keep them 5 um apart (the kit's rule TM2.bR), power straps included.

The SoC's TopMetal2 supply straps run east to west over the block at a pitch
of 150 um and drop onto every TopMetal1 strap they cross. The block's static
IR drop is judged with its supply fed at those crossings. The specification's
limit of 3% per rail is the block's share, because the SoC's own drop down to
TopMetal2 adds to it.
