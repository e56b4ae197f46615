.. ===========================================================================
.. release.rst : Yorktona-HME release notes
.. ===========================================================================

============================
Yorktona-HME release notes
============================

1. Release 1.2
==============

1.1 Layout
----------

Release 1.2 of ``yorktona_hme`` is the layout of run ``rel12k``
(``runs/route_rel12k.rst``): the RTL of commit 903b498 with the flow of
commit 16d5c7a. It is the build folder of run ``rel12i``
(``runs/route_rel12i.rst``) continued from its ECO stage, whose second
round buffers the SRAM output net that ``rel12i`` left at 63.34 fF. A
``make signoff`` in a clean clone at commit fdf6c14 (run ``rel12j``)
rebuilt that folder byte for byte up to the first ECO plan. The views of
``rel12k`` are committed at ee5a6fd. Release 1.2 keeps the function,
ports, macros, clocks, modes, clock gates and scan chains of release 1.1,
recovers standard-cell area, and fits the outline of 401 rows by 4,421
sites under the die ceiling of 3,280,000 um2. It also corrects the rounding
of the resampler's step 5, which took an exact negative half of
``g0 / 6`` one LSB low in every earlier release (design review A6).

A whole ``signoff run signoff/yorktona_hme.toml`` on ``rel12k``, with its
committed views, ended::

    SIGNOFF PASS yorktona_hme: 30 passed; not applicable: lock, frozen, levels, faults

in both modes at every corner, with the locked limits, and every one of the
project's own checks passed on it (``runs/route_rel12k.rst``, sections 4
and 5). ``signoff run --release`` on ``rel12k`` ended ``SIGNOFF PASS`` with 30
checks passed (``runs/route_rel12k.rst``, section 6). The lock check, which needs the locked copy beside the
project, passes in the project's own checkout. Release 1.2 is not signed
off until ``make signoff`` from a clean checkout with an empty build
folder ends ``SIGNOFF PASS`` with the own checks passing: run ``rel12l``, in a clean clone of ee5a6fd, rebuilt the final
database, DEF, GDS and netlist of ``rel12k`` byte for byte and views equal
to the committed ones, and its sign-off run and own checks had not ended
when this note was written (``runs/route_rel12k.rst``, section 7).

1.2 Changes from release 1.1
----------------------------

The changes and their reasons are listed in the following table.

=====================================  ==============================================
Change                                 Reason
=====================================  ==============================================
Resampler step 5 with a 32-bit         Exact for every 30-bit ``g0``, where the
fraction                               28-bit fraction rounded negative halves down
                                       (A6)
Bench case ``halves``, division check  The rounding of exact halves of both signs,
in ``make ci``                         and step 5 for all 2^30 values of ``g0``
Logic mapped against the slow          The typical Liberty's wire-load model had ABC
Liberty with Yosys's own ABC script    buffer and size every net (A4)
Carry trees kept for the wide adders,  ABC relaxes every path to the longest it sees,
the resampler's products and sums,     and the flat trees became ripple chains
the lanes' product add and the
window's sample difference
Host read pointer copied per output    No copy drives more than 8 selects, with an
byte, 42 kept register copies merged   assertion that the copies agree (A3, A5)
Pins on Metal2 and Metal4 in both      The narrower outline leaves 104 um gaps
gaps, host port cells at their pins    between the edge macros (A1)
Shared ties, SRAM output registers     Routed area, and the SRAM output load
within 150 um of their pins
ECO fixes                              Rebuffer move left out of the setup repair,
                                       ``repair_design`` only with an electrical
                                       miss, stale scan inputs reconnected, clock
                                       pins buffered beyond 450 um, SRAM output
                                       nets buffered over 56 fF
=====================================  ==============================================

1.3 Views
---------

``make views`` builds the hand-off views into ``build/views`` as in release
1.1 (section 2.3), and the LEF, the Liberty files at the slow and fast
corners and the six hand-off SDC files in ``views/`` are those of run
``rel12k``. The SHA-256 sums of the files that are not committed, as
``make views`` built them on ``rel12k``, are listed in the following
table. The GDS and SPEF files carry the time at which they were written,
so a rebuild gives other sums for them; run ``rel12l`` gave the same
netlist.

=========================  ================================================================
File                       SHA-256
=========================  ================================================================
yorktona_hme.gds           ba8d6eee4063426f7f2891e996496ff27f5fe062965de654de6fef7e4756b1d3
yorktona_hme.v             1f77f26221cdd4ab7e6af59813a1761da8274977d8c88495084df0b31685fea1
yorktona_hme_slow.spef     f142c9482da384483bb11aae10f39b35990e5dfae92dd36027d8cce66d4576bf
yorktona_hme_typical.spef  417a50c137fbda6424ff60b8ef20e89b8b55f41890e4e61795c21362c70beb1c
yorktona_hme_fast.spef     8ff9e15d96cf78e75376f4576c415039e7f8aaca09cac27f3c846bb923598bff
=========================  ================================================================

1.4 Results
-----------

The main figures of release 1.2 are listed in the following table. Each
comes from sign-off on run ``rel12k`` unless the table names one of the
project's own checks.

==========================  =================================================
Item                        Result
==========================  =================================================
Logic cells, size check     51,153 (limit 62,000; release 1.1 71,981)
Routed cell area            1,209,822 um2 (goal 1,265,000 um2; release 1.1
                            1,375,883 um2)
Die                         3,279,555 um2 (goal 3,280,000 um2; release 1.1
                            3,526,758 um2)
Power, ``workload``         29.5 mW at the typical corner (goal 40 mW,
                            release 1.1 29.3 mW)
Power, ``rate``             14.5 mW at the typical corner (goal 22.08 mW,
                            release 1.1 14.2 mW), ``make power-rate``
Core clock                  7.52 ns; setup +0.574 ns at the slow corner
                            between registers, +0.911 ns on the outputs
Hold                        +0.088 ns slow, +0.042 ns typical, +0.023 ns fast
Port skew                   0.273 ns slow, 0.179 ns typical, 0.116 ns fast
                            (bar 0.5 ns)
Clock-pin slew              80.9 ps at the typical corner (bar 150 ps)
Stage spread                1.999 ns over 14 stages (bar 2.256 ns),
                            ``stage-paths``
SRAM output load            55.57 fF at the slow corner (limit 64 fF,
                            project margin 58 fF), ``dout-load``
Hand-off SDC                equal to the project's constraints within 2 ps
                            in every mode and corner, ``handoff-sdc``
Static IR drop              VSS 0.081%, VDD 0.103% (limit 3% per rail)
Scan                        32 chains, longest 305 flops, all shift
                            (``scan-shift``)
DRC, LVS                    clean
==========================  =================================================

1.5 Open items and listed misses
--------------------------------

- The clean ``make signoff`` that signs release 1.2 off (run ``rel12l``):
  its sign-off run and own checks had not ended when this note was written
  (section 1.1).
- The placement's resize step leaves stale SCD pins, which the third ECO
  round reconnects (``flow/stale_pins.tcl``).
- The basis is 1,117,019 um2 and the outline starts at 53.7% in place of
  53%, because the kept carry trees grew the basis after the freeze.
- Power is 0.2 to 0.3 mW over release 1.1 on both cases, within both goals.
- One mutant survives, ``u_lane_v.din_re[46]`` stuck at 0, on a state bit
  that no output reads.
- The scan-shift simulation gives every flop 0.1 ns from clock to Q, and
  power is taken without glitches.
- ``runs/signoff.csv`` holds the recorded figures of ``rel12i``; those of
  ``rel12k`` lie within its 2%.


2. Release 1.1
==============

2.1 Layout
----------

Release 1.1 of ``yorktona_hme`` is the layout of run ``rel11e``. It is the
build of commit 97fe260, made by ``make signoff`` in a clean clone from an
empty build folder (run ``rel11d``), continued at commit 1a1439a from its
second ECO round with a third, scripted ECO round, the final stage and the
views. The release commit is the commit that holds this note with the
views and record of that layout (d1b2873 and later). Release 1.1 keeps the
function, ports, macros, outline, clocks and modes of release 1.0, and
recovers clock power by a clock tree built from buffers sized for their
loads and by five more clock gates.

``signoff run --release`` on ``rel11e`` ended ``SIGNOFF PASS``
(``runs/route_rel11e.rst``, section 3). Both power goals are met.
``make signoff`` from a clean checkout of 19ff78a with an empty build
folder (run ``rel11f``) rebuilt the same routed database byte for byte and
ended ``SIGNOFF PASS`` with the project's own checks passing
(``runs/route_rel11f.rst``).

2.2 Changes from release 1.0
----------------------------

The changes and their reasons are listed in the following table.

=====================================  ==============================================
Change                                 Reason
=====================================  ==============================================
Clock gates on the bin engine, the     At the decimators' rate the free-running
window load registers, the squarer,    clock and its flops took nearly all of the
the energy datapath and the host       55.2 mW of release 1.0. Each gate has an RTL
packet logic (specification section    assertion of its rule, checked in every bench
7.2)                                   run.
Trace registers on the free-running    They are port registers, and on the gated
clock with the bin engine's enable     subtree they lay 0.675 ns from the mean clock
                                       arrival (design review, H1)
Clock tree from ``sg13g2_buf_2`` to    Release 1.0's tree was all ``sg13g2_buf_16``,
``sg13g2_buf_8``, 16x only at the      whose inputs loaded it more than the clock
roots, no dummy loads                  pins did (31.8 mW of tree)
Leaf rule of the clock tree, and a     A register far from its tree buffer gets a
third ECO round for far clock pins     buffer of its own (H5)
Scan chains begun and ended on         The scan ports meet registers near the mean
free-running flops                     clock arrival (H1)
Data-path budget on the arithmetic     The stage spread, which the clock skew below
stages in the flow's repair            the gates had widened to 2.710 ns (H2)
Clone stage reads loads again          A cloned scan neighbour kept its chain (H4)
Bench cases ``rate`` and               Power in operation, and core resets inside the
``gate_resets``                        clear sweep and the gates' windows
Hand-off SDC as one plain file per     A strict SDC reader, and the written reason of
mode and corner                        every exception
Liberty models without the driving     The SoC adds its own driver; with them the
cells of the hand-off SDC              fast clock-to-output read 0.07 ns late (H3)
=====================================  ==============================================

2.3 Views
---------

``make views`` builds the hand-off views into ``build/views``. The LEF, the
Liberty files at the slow and fast corners and the six hand-off SDC files
(``func_slow.sdc`` to ``shift_fast.sdc``) are committed in ``views/``, and
sign-off's ``rebuilt`` check compares them with those built from the
layout. The SHA-256 sums of the files that are not committed, as
``make views`` built them in run ``rel11e``, are listed in the following
table. The SPEF files carry the date of their extraction and the GDS the
time of its writing, so a rebuild gives other sums for those files.

=========================  ================================================================
File                       SHA-256
=========================  ================================================================
yorktona_hme.gds           276736fe3b8a076298ef9ca49367c937da32f4199d76709c8561043ab680eae6
yorktona_hme.v             bd277e7073098f2f4bf21333f1b8981ef7017086fe32c98a4f55a854781274f2
yorktona_hme_slow.spef     576bc651829a2f01a46508f5c69c16c51f4f112dcff32e3bc88bc7a9242c35dd
yorktona_hme_typical.spef  a881a43e0c84e05524b4be03c04352b0c4efef56c13769fb30d26183c6a93d55
yorktona_hme_fast.spef     eb450998a049be84eec1400454e9fc63f11a120c757625ba06610ac7e365e872
=========================  ================================================================

2.4 Results
-----------

The main figures of release 1.1 are listed in the following table. Each
comes from sign-off on run ``rel11e`` unless the table names one of the
project's own checks.

==========================  =================================================
Item                        Result
==========================  =================================================
Power, ``workload``         29.3 mW at the typical corner (goal 40 mW,
                            release 1.0 63.8 mW)
Power, ``rate``             14.2 mW at the typical corner (goal 22.08 mW,
                            release 1.0 55.2 mW), ``make power-rate``
Core clock                  7.52 ns; setup +0.0006 ns at the slow corner on
                            the output path to ``host_tx_data[18]``,
                            +0.075 ns between registers
Hold                        +0.046 ns slow, +0.044 ns typical, +0.025 ns fast
Port skew                   0.255 ns slow, 0.167 ns typical, 0.103 ns fast
                            (bar 0.5 ns)
Clock-pin slew              109.7 ps at the typical corner (bar 150 ps)
Stage spread                1.484 ns over 13 stages (bar 2.256 ns),
                            ``stage-paths``
SRAM output load            63.40 fF at the slow corner (limit 64 fF), ``dout-load``
Hand-off SDC                equal to the project's constraints within 2 fs,
                            ``handoff-sdc``
Static IR drop              VSS 0.094%, VDD 0.080% (limit 3% per rail)
Scan                        32 chains, longest 306 flops, all shift
                            (``scan-shift``)
Cells                       71,981 without buffers and ties, 91,605 placed
DRC, LVS                    clean
==========================  =================================================

2.5 Release runs
----------------

Run ``rel11d``, ``make signoff`` in a clean clone of commit 97fe260, built
the layout through its second ECO round. Its sign-off run failed
``clocks`` on 154 ps of clock-pin slew at one flop of the AFE reset
synchronizer, and ``rebuilt`` and ``record`` because the clone held the
views and record of an earlier build; it was stopped before its own
checks. Its views and record were committed (700c673), and
``signoff run --release`` on its database passed 29 checks and failed only
``clocks`` on the same pin.

Run ``rel11e`` continued that build folder at commit 1a1439a with the
third ECO round (``flow/eco_clock.tcl``), the final stage, the GDS and the
views. Its record comes from sign-off's ``--record`` run on it (``--only
bench,size,placement,routing,slack,exceptions,power,clocks``), and its
views and record were committed at d1b2873. In a clone at d1b2873 with
that build folder, ``signoff run --release`` ended::

    SIGNOFF PASS yorktona_hme: 30 passed; not applicable: lock, frozen, levels, faults

and the project's own checks passed on the same database. A whole
``signoff run --record`` in a clone at 19ff78a on the same build folder
ended ``SIGNOFF PASS`` with 29 checks passed and renewed
``runs/signoff.csv`` (``runs/route_rel11e.rst``, section 5).

Run ``rel11f`` is ``make signoff`` in a clean clone of commit 19ff78a with
an empty build folder. In 2 h 36 min on 8 threads it ran the flow with the
three ECO rounds, the views, the whole sign-off run and the own checks,
and exited 0::

    SIGNOFF PASS yorktona_hme: 30 passed; not applicable: lock, frozen, levels, faults

Its ``5_route.odb`` and ``6_final.odb`` have the SHA-1 of those of
``rel11e`` (``runs/route_rel11f.rst``).

2.6 Open items and listed misses
--------------------------------

- The worst setup path, ``u_host.read_pointer[2]`` to ``host_tx_data[18]``,
  keeps 0.6 ps at the slow corner against the port budget, and the worst
  SRAM output load is 63.40 fF against 64 fF.
- The cell count (71,981 without buffers and ties) is past the locked
  ceiling of 62,000. The size check allows up to 93,000.
- One mutant survives, ``u_lane_v.din_re[46]`` stuck at 0, on a state bit
  that no output reads. The bar of 26 of 30 is met.
- The scan-shift simulation gives every flop 0.1 ns from clock to Q.
- Power comes from an activity run without cell delays, so glitch power
  is left out.
- Runs ``rel11`` and ``rel11c`` were release 1.1 candidates that are not
  released (``runs/route_rel11.rst``, ``runs/route_rel11c.rst``).

3. Release 1.0
==============

3.1 Layout
----------

Release 1.0 stays buildable: ``make signoff`` in a checkout of commit
76f8b8b rebuilds it.

Release 1.0 of ``yorktona_hme`` is the layout of run ``rel``: RTL 0759730
with the flow of commit 366eb52, routed, ECO-repaired and filled on the
macro-row floorplan. The release commit is the commit of the repository
that holds this note together with the committed views of that layout.

The whole sign-off run of run ``rel`` (``runs/signoff_rel.rst``) ended
``SIGNOFF PASS`` in both modes at the slow, typical and fast corners with
nothing on the pending list, and the project's own checks passed on it.

3.2 Views
---------

``make views`` builds the hand-off views into ``build/views`` (integration
notes, section 1). The LEF, the Liberty files at the slow and fast corners
and the two hand-off SDC files are committed in ``views/``, and sign-off's
``rebuilt`` check compares them with those built from the layout. The
GDS, netlist and SPEF files are not committed. Their SHA-256 sums, as
``make views`` built them from run ``rel``, are listed in the following
table.

=========================  ================================================================
File                       SHA-256
=========================  ================================================================
yorktona_hme.gds           bc0f56a6695a79cf40e2a51a336774ced521d956e4c8face1fd41876eb025d1c
yorktona_hme.v             160c42d05a310fbefba7838750ca938fe9194144d45fb45a815a9c436d400fbd
yorktona_hme_slow.spef     d8ceab77b583e0e1bae3bb40dd85b9d15419ad675bb4292e64d20522afd1edaf
yorktona_hme_typical.spef  a8ddd87d39541eda37d302f6c943956e7aa19282127202b50e7828c41e9b596e
yorktona_hme_fast.spef     f137855cb8fe26b8c2f10d7a9b1c2f6dfb6ba6e30df249291bf66627b11e9f96
=========================  ================================================================

The SPEF files carry the date of their extraction and the GDS the time of
its writing, so a rebuild of the same layout gives other sums for those
files. The rebuild of section 4 gave equal netlist, LEF, Liberty and SDC
files, SPEF files that differ only in the ``*DATE`` line and a GDS that
differs only in the time stamps of its library and structure records.

3.3 Results
-----------

The main figures of the release are listed in the following table. Each
comes from the whole sign-off run of run ``rel`` unless the table names
one of the project's own checks.

==========================  =================================================
Item                        Result
==========================  =================================================
Core clock                  7.52 ns, setup +0.134 ns at the slow corner
Hold                        +0.044 ns slow, +0.055 ns typical, +0.029 ns fast
Port skew                   0.153 ns at the slow corner (bar 0.5 ns)
Clock-pin slew              96.5 ps at the typical corner (bar 150 ps)
Stage spread                1.80 ns over 13 stages (bar 2.256 ns),
                            ``stage-paths``
SRAM output load            56.0 fF at the slow corner (limit 64 fF),
                            ``dout-load``
Hand-off SDC                equal to the project's constraints within 2 ps,
                            ``handoff-sdc``
Static IR drop              VSS 0.239%, VDD 0.171% (limit 3% per rail)
Power                       63.8 mW, workload case, typical corner
Cells                       72,089 without buffers and ties, 91,424 placed
DRC, LVS                    clean
==========================  =================================================

3.4 Release runs
----------------

``signoff run --release`` on run ``rel`` with the committed views ended
``SIGNOFF PASS yorktona_hme: 31 passed``. ``make signoff`` in a clean clone
at commit 34b39e0, from an empty build folder, rebuilt the layout with the
same routed netlist and DEF as run ``rel``, ended ``SIGNOFF PASS`` (30
passed, lock not applicable in that folder) and passed the project's own
checks (``runs/signoff_rel.rst``, sections 5 and 6). The commits after
34b39e0 change only documents and run records.

3.5 Open items and listed misses
--------------------------------

Nothing is open on the sign-off run, and its pending list is empty. The
following items are listed with their reasons.

- The cell count (72,089 without buffers and ties) is past the locked
  ceiling of 62,000 and far from the plan's 31,000. The size check allows
  up to 93,000, and the specification (section 8.1) says where the cells
  are. The function is neither cut nor padded.
- Metal density and the inside of the SRAM macros are not checked by DRC,
  as sign-off notes.
- The scan-shift simulation gives every flop 0.1 ns from clock to Q,
  because the kit's models switch in zero time. Hold in shift mode rests
  on sign-off's timing.
- The hand-off SDC selects its corner with the Tcl variable
  ``::hme_corner``, so a strict SDC reader without Tcl cannot read it, and
  it carries no written reasons for its exceptions (they stand in the
  project's constraints).
- Power comes from an activity run without cell delays, so glitch power
  is left out.
