.. ===========================================================================
.. release.rst : Yorktona-HME release notes
.. ===========================================================================

============================
Yorktona-HME release notes
============================

1. Release 1.0
==============

Release 1.0 of ``yorktona_hme`` is the layout of run ``rel``: RTL 0759730
with the flow of commit 366eb52, routed, ECO-repaired and filled on the
macro-row floorplan. The release commit is the commit of the repository
that holds this note together with the committed views of that layout.

The whole sign-off run of run ``rel`` (``runs/signoff_rel.rst``) ended
``SIGNOFF PASS`` in both modes at the slow, typical and fast corners with
nothing on the pending list, and the project's own checks passed on it.

2. Views
========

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

3. Results
==========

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

4. Release runs
===============

``signoff run --release`` on run ``rel`` with the committed views ended
``SIGNOFF PASS yorktona_hme: 31 passed``. ``make signoff`` in a clean clone
at commit 34b39e0, from an empty build folder, rebuilt the layout with the
same routed netlist and DEF as run ``rel``, ended ``SIGNOFF PASS`` (30
passed, lock not applicable in that folder) and passed the project's own
checks (``runs/signoff_rel.rst``, sections 5 and 6). The commits after
34b39e0 change only documents and run records.

5. Open items and listed misses
===============================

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
