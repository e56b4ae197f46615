.. ===========================================================================
.. release.rst : Yorktona-HME release notes
.. ===========================================================================

============================
Yorktona-HME release notes
============================

1. Release 1.1
==============

Release 1.1 of ``yorktona_hme`` keeps the function, ports, macros,
outline, clocks and modes of release 1.0, and recovers clock power by a
clock tree built from buffers sized for their loads and by five more
clock gates. It is not signed off yet.

Its first layout, run ``rel11`` (commit 364e067), missed the port skew at
the slow corner and the stage spread (``runs/route_rel11.rst``). Run
``rel11c`` (commit ba62feb) met both, with the trace registers on the
free-running clock, scan chains begun and ended on free-running flops and
a data-path budget on the arithmetic stages in the flow's repair, but its
clone stage took one flop out of each of two scan chains
(``runs/route_rel11c.rst``). The clone stage is fixed at commit 97fe260,
whose build is the next release candidate. The views committed with this
note are those of ``rel11c``. Sections 3 to 6 below describe ``rel11``.

2. Changes from release 1.0
===========================

The changes and their reasons are listed in the following table.

=====================================  ==============================================
Change                                 Reason
=====================================  ==============================================
Clock gates on the bin engine, the     At the decimators' rate the free-running
window load registers, the squarer,    clock and its flops took nearly all of the
the energy datapath and the host       55.2 mW of release 1.0. Each gate has an RTL
packet logic (specification section    assertion of its rule, checked in every bench
7.2)                                   run.
Clock tree from ``sg13g2_buf_2`` to    Release 1.0's tree was all ``sg13g2_buf_16``,
``sg13g2_buf_8``, 16x only at the      whose inputs loaded it more than the clock
roots, no dummy loads                  pins did (31.8 mW of tree)
Leaf rule of the clock tree            A register on a trunk gets a leaf of its own
                                       where the nearest leaf lies beyond 100 um
Bench cases ``rate`` and               Power in operation, and core resets inside the
``gate_resets``                        clear sweep and the gates' windows
Hand-off SDC as one plain file per     A strict SDC reader, and the written reason of
mode and corner                        every exception
=====================================  ==============================================

3. Views
========

``make views`` builds the hand-off views into ``build/views``. The LEF, the
Liberty files at the slow and fast corners and the six hand-off SDC files
(``func_slow.sdc`` to ``shift_fast.sdc``) are committed in ``views/``, and
sign-off's ``rebuilt`` check compares them with those built from the
layout. The SHA-256 sums of the files that are not committed, as
``make views`` built them in run ``rel11``, are listed in the following
table. The SPEF files carry the date of their extraction and the GDS the
time of its writing, so a rebuild gives other sums for those files.

=========================  ================================================================
File                       SHA-256
=========================  ================================================================
yorktona_hme.gds           b5bb6e3fade97287ca644b8e1ce1540c93f7effc483b1fc8affbdf2ae2163c88
yorktona_hme.v             9d957b8f60212140d64f5a7aac357e933d5a2ebd7859a18812b557d5acf903b2
yorktona_hme_slow.spef     6afb6b38dd40c72d2693c3d7bfbd21547f24dc01ab655264b1f5f8696e52d306
yorktona_hme_typical.spef  7bea57f1406f058e587aa47ab76a7ec9adeebc5f44c6de004c237c81c7e3adbd
yorktona_hme_fast.spef     cd30637eab68afebeb1915d9bdbb5bc8b871906cd243e7f31150c155a9233426
=========================  ================================================================

106 of the 188 ports moved along their edges against the LEF of release
1.0, by up to 247 um.

4. Results
==========

The main figures of release 1.1 are listed in the following table. Each
comes from the whole sign-off run of run ``rel11`` unless the table names
another run or one of the project's own checks.

==========================  =================================================
Item                        Result
==========================  =================================================
Power, ``workload``         29.1 mW at the typical corner (goal 40 mW,
                            release 1.0 63.8 mW)
Power, ``rate``             14.0 mW at the typical corner (goal 22.08 mW,
                            release 1.0 55.2 mW), ``make power-rate``
Core clock                  7.52 ns, setup +0.095 ns at the slow corner
Hold                        +0.066 ns slow, +0.061 ns typical, +0.024 ns fast
Port skew                   0.675 ns at the slow corner (bar 0.5 ns), not
                            met; 0.412 ns typical, 0.253 ns fast
Clock-pin slew              82.0 ps at the typical corner (bar 150 ps)
Stage spread                2.710 ns over 13 stages (bar 2.256 ns), not
                            met, ``stage-paths``
SRAM output load            58.97 fF at the slow corner (limit 64 fF),
                            ``dout-load``
Hand-off SDC                equal to the project's constraints within 2 fs,
                            ``handoff-sdc``
Static IR drop              VSS 0.291%, VDD 0.116% (limit 3% per rail)
Scan                        32 chains, longest 303 flops
Cells                       71,860 without buffers and ties, 91,109 placed
DRC, LVS                    clean
==========================  =================================================

5. Release runs
===============

``make signoff`` in a clean clone at commit 364e067 ran the flow from
synthesis, the views, the whole sign-off run and the own checks. The
sign-off run ended ``SIGNOFF FAIL`` with 27 checks passed and ``clocks``,
``rebuilt`` and ``record`` failed: ``rebuilt`` and ``record`` because the
clone still held the views and the record of release 1.0, which were
renewed from this run afterwards (the record by sign-off's ``--record``
on the same database). ``signoff run --release`` was not run, because the
port skew is open.

6. Open items and listed misses
===============================

- Port skew at the slow corner, 0.675 ns against 0.5 ns, on the trace
  registers and scan chain ends of the bin engine's gated clock. An ECO
  attempt and a tree-stage attempt missed it (``runs/route_rel11.rst``,
  section 6).
- Stage spread, 2.710 ns against 2.256 ns (``runs/route_rel11.rst``,
  section 4).
- The cell count (71,860 without buffers and ties) is past the locked
  ceiling of 62,000. The size check allows up to 93,000.
- One mutant survives, ``u_lane_v.din_re[46]`` stuck at 0, on a state bit
  that no output reads. The bar of 26 of 30 is met.
- The scan-shift simulation gives every flop 0.1 ns from clock to Q.
- Power comes from an activity run without cell delays, so glitch power
  is left out.

7. Release 1.0
==============

7.1 Layout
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

7.2 Views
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

7.3 Results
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

7.4 Release runs
----------------

``signoff run --release`` on run ``rel`` with the committed views ended
``SIGNOFF PASS yorktona_hme: 31 passed``. ``make signoff`` in a clean clone
at commit 34b39e0, from an empty build folder, rebuilt the layout with the
same routed netlist and DEF as run ``rel``, ended ``SIGNOFF PASS`` (30
passed, lock not applicable in that folder) and passed the project's own
checks (``runs/signoff_rel.rst``, sections 5 and 6). The commits after
34b39e0 change only documents and run records.

7.5 Open items and listed misses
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
