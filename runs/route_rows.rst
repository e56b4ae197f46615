.. ===========================================================================
.. route_rows.rst : routed run of the macro-row floorplan
.. ===========================================================================

==============================
Routed run of the macro rows
==============================

1. Run
======

Run ``rows`` is RTL c27e6f7 on the macro-row floorplan (runs/floorplan.rst)
with the flow of commit 4b95a0f: synthesis, scan, placement with its repair,
the clone stage, the clock tree with the trunk fix of ``clock_leaves.tcl``,
global and detailed routing, fill and the final stage, at 8 threads. Its
figures by stage are listed in the following table. The flow reads timing
at the slow and fast corners with placement or global-route parasitics, and
the last two rows with extraction.

==========================  =========  =========  =========  ===============
Stage                       WNS        TNS        Hold WNS   Other
==========================  =========  =========  =========  ===============
place, before repair        -2.54 ns   n/r        -0.70 ns   708 endpoints
place, after repair         +0.07 ns   0.00 ns    -0.70 ns
clone                       +0.07 ns   0.00 ns    -0.70 ns   1 register
CTS, after repair           -0.26 ns   -7.11 ns   +0.05 ns   796 hold buffers
global route                -0.14 ns   -2.35 ns   +0.04 ns   no overflow
final report, nominal RC    -0.02 ns   -0.03 ns   n/r        router DRC 0
extracted, 1.12 x RC        -0.47 ns   -3.59 ns   -0.01 ns   21 endpoints
==========================  =========  =========  =========  ===============

The last row is ``flow/route_repair.tcl`` reading the routed database with
the capacitance scaled as sign-off scales it. The routed design has 89,087
standard cells (1,394,620 um2, 58.0% with the macros) and 4,034,442 um of
signal wire. Global routing had no overflow (Metal2 53.3%, Metal3 49.8%,
Metal4 16.2%, Metal5 11.4%), and detailed routing reached no violation in
seven passes (15,767, 3,048, 2,359, 17, 3, 3, 0), with 20 antenna
violations cleared by the flow's repair.

2. Detours
==========

On the base layout 197 signal nets were routed more than twice their
half-perimeter plus 150 um. On this layout there are 11, all address and
control nets that reach both window macros, which face away from each
other by design. The worst is 1,071 um for a half-perimeter of 287 um. The
setup loss between global route and extraction fell from 2.24 ns on the
base layout to 0.33 ns.

3. ECO stage
============

``flow/route_repair.tcl`` was run on this layout three times.

- With the wires of unchanged nets kept, the router stopped on a
  non-orthogonal pin jog of an SRAM pin net (DRT-1010). With the nets of
  ports and macro pins rerouted as well, its first pass found 544,934
  violations and the next two did not reduce them, so the run was stopped.
  The first pass of that run reported, by type and layer::

      Viol/Layer      Metal1 Metal2 Metal3   Via3 Metal4   Via4 Metal5
      Metal Spacing       63  24471   1837      0   2636      0    169
      Min Area             0 185694  25181      0   7468      0     94
      Short                0  21968 200757      1  42242      4  31645

  The same database with the fill removed, the incremental global route
  opened and closed, and the locked legalization, but without the repair,
  reached 97 violations in its first pass, and so did a plain detailed
  route of the routed database. The kept wires are therefore read back
  correctly, and it is the repair's changes in the same session that
  upset them. Which command does so was not found.
- With every signal wire removed and routed again, the route was clean (0
  violations, one antenna net left), but setup came out at -2.17 ns (TNS
  -294 ns). ``repair_design`` had put a one-size buffer on a net that spans
  1,000 um, which the repair saw with an estimate and the extraction did
  not forgive::

      2    0.14    0.73    0.83    4.48 v fanout11310/X (sg13g2_buf_1)
      8    0.25    1.26    1.23    5.71 v fanout15519/X (sg13g2_buf_1)

The ECO stage is therefore out of the finish chain, and the sign-off run
judges the routed database as the route stage left it. ``port_skew.tcl``
found no port path among the misses of this layout. On the global-route
database it had placed 10 buffers and taken the ``host_tx_ready`` paths from
-0.09 to 0.00 ns.

4. Hold margin and footprint
============================

Run ``rows2`` repeated run rows with a hold margin of 0.1 ns in place of
0.05, for the slow-corner hold miss of 14 ps at the ``u_sv_re`` inputs, and
with sizing free to change a cell's footprint (the platform sets
``MATCH_CELL_FOOTPRINT = 1``, which held the tree stage's repair to cells of
the same width). It was judged at global route and stopped there, as the
following table shows.

==================  ==========  ==========
Figure              rows        rows2
==================  ==========  ==========
Setup after CTS     -0.26 ns    -0.30 ns
Hold buffers, CTS   796         1,283
Setup, GRT          -0.14 ns    -0.19 ns
TNS, GRT            -2.35 ns    -4.59 ns
==================  ==========  ==========

The free footprint gained nothing at the tree stage, and the 487 further
hold buffers cost setup at global route. Neither setting was kept.

A last try inserted one delay cell (``sg13g2_dlygate4sd3_1``) by odb on the
net into ``u_sv_re`` ``A_DIN[6]``, the worst hold miss, with the same
session steps and the unchanged wires kept. The router's first pass then
found 97 violations, as on the untouched database. The kept wires survive an
edit made by odb, so the next ECO can take its changes from a repair run in
a separate session and apply them by odb. It was not routed to the end.

5. Next steps
==============

The ECO needs a repair that sees extracted parasitics on every net it
creates, a buffer size chosen for the extracted load, and a router that
keeps unchanged wires. The remaining misses are listed in signoff/pending
with the figures of the whole sign-off run (runs/signoff_rows.rst).

Later: ``flow/route_repair.tcl`` was replaced by the two-session ECO stage
of ``flow/eco_plan.tcl`` and ``flow/eco_apply.tcl``, and the misses of this
run were closed on run ps (runs/route_ps.rst, runs/signoff_ps.rst).
