.. ===========================================================================
.. size_by_unit.rst : cell counts by unit, released RTL and 6f1ceee
.. ===========================================================================

===========================
Cell counts by unit
===========================

1. Cause
========

Three cell counts were quoted for the block against the planned 31,000:
70,829 from the size check and 136,134 synthesized cells on run ps, and
89,975 routed. The trial synthesis of commit 6f1ceee had given 43,984, and
the difference was put down to the timing restructure without a count by
unit. These runs measure each unit of the released RTL (commit 0759730) and
of commit 6f1ceee with one flow, and take the three counts apart. The
results are in the block specification, section 8.1.

2. Runs
=======

The released RTL was synthesized in a checkout of its commit, hierarchically and flat,
and the size check was run on the flat netlist:

::

    make -f flow/flow.mk kit
    make -f flow/flow.mk synth-hierarchy NUM_CORES=4
    make -f flow/flow.mk synth NUM_CORES=4
    signoff run signoff/yorktona_hme.toml --only size
    scripts/trial_synth.sh 50

Commit 6f1ceee has no flow, so its ``rtl/`` and ``design.json`` were taken
by ``git archive`` into a scratch folder outside the repository, together
with ``flow/``, ``constraints/`` and ``scripts/trial_synth.sh`` of this
commit, and the same targets and the trial script were run there. RTL
c27e6f7 went through the flat synthesis the same way. The trial script was
also run hierarchically, from a copy of its Yosys script with ``read_slang
--keep-hierarchy`` and without ``-flatten``. Each Yosys run took under a
minute on one thread.

The units were summed from the per-module sections of the flow's
``synth_stat.txt``: ``buf`` and ``dlygate`` cells count as buffers, ``tie``
cells as ties and ``dfrbpq`` cells as flops, and the area of a module is its
``Chip area`` line less the macros' Liberty areas (70,849.89 and
93,180.53 um2). The routed count of run ps was taken apart by reading its
databases in OpenROAD and classing every instance by master and by the
prefix of its name.

The runs reproduced the earlier figures exactly. The trial script on
commit 6f1ceee gave

::

        43984  7.7E+05 cells
       Chip area for module '\yorktona_hme': 770222.817000

and the flat synthesis of RTL c27e6f7 gave 136,142 cells with the eight
macros and 70,829 once buffers and ties were set aside. On the released RTL
the size check reported

::

    pass cells: 72089 cells (at most 93000), buffers and ties aside; 62000 planned
    figures: synth_cells=1.3866e+05 logic_cells=72089 registers=9281

and the hierarchical synthesis

::

    Chip area for top module '\yorktona_hme': 1739326.100000
      of which used for sequential elements: 454861.008000 (26.15%)

3. Results
==========

The cells and flops by unit in the flow's hierarchical synthesis are listed
in the following table, before (commit 6f1ceee) and after (commit 0759730).

===========================  ======  =====  ======  =====  ======
Unit                         6f1ceee        0759730        Growth
---------------------------  -------------  -------------  ------
\                            Cells   Flops  Cells   Flops  Cells
===========================  ======  =====  ======  =====  ======
``u_afe``                     1,878    452   1,878    452       0
``u_zcd``                       683     51     690     51      +7
``u_nco``                     1,045     66   1,041     66      -4
``u_resampler``              12,844  1,275  13,252  1,847    +408
``u_window``                  2,977    321   3,147    426    +170
``u_bin_seq``                   313     66     315     68      +2
``u_twiddle``                   425     32     425     32       0
``u_lane_v``, ``u_lane_i``   17,012  1,662  16,980  1,662     -32
``u_result`` own logic        5,241  1,039   4,622  1,039    -619
``u_mul_*`` (four)           17,930    376  21,594    960  +3,664
``u_square``                  4,810    897   5,966  1,002  +1,156
``u_root``                    6,690    936   7,333    992    +643
``u_host``                    2,995    508   5,396    679  +2,401
Wrappers and top level           54      9      70      9     +16
Sum of units                 74,897  7,690  82,709  9,285  +7,812
===========================  ======  =====  ======  =====  ======

The standard-cell counts and areas of each RTL version under each script are
listed in the following table. Area is in um2. The flat counts of the flow
leave out buffers and ties, as the size check does.

================  ===============  ===============  ===============  ================
RTL               Trial script,    Trial script,    Flow, flat       Flow,
                  flat             hierarchical                      hierarchical
================  ===============  ===============  ===============  ================
6f1ceee           43,976           44,912           61,063           74,897
\                 770,223 um2      783,120 um2      870,613 um2      1,001,817 um2
c27e6f7           not run          not run          70,829           not run
\                                                   1,028,504 um2
0759730           47,226           47,658           72,089           82,709
\                 869,242 um2      875,681 um2      1,045,516 um2    1,127,866 um2
================  ===============  ===============  ===============  ================

The flow's mapping, not the RTL, made most of the step from 43,984 to
70,829. At commit 6f1ceee the flow gives 17,087 more cells than the trial
script (39%) for 13% more area, since its single ABC pass with the area
script sizes, buffers and maps to small two-input gates. From commit 6f1ceee
to the release the RTL adds 3,250 cells under the trial script and 11,026
under the flow, and about 1,600 flops under both.

The sum of the units is 8.1% above the flat synthesis in cells without
buffers and ties (77,957 against 72,089) and 2.2% in area without buffers,
and 4 flops above it (9,285 against 9,281). Each module is mapped on its own,
so nothing is merged across module ports and each module has its own tie
cells. ABC buffers only the fanout within a module, which leaves 4,714
buffers in the hierarchy against 66,569 in the flat netlist.

The cells of run ps at each stage are listed in the following table. The
floorplan stage removes every ABC buffer and gives each tied pin its own tie
cell.

=================  ============  =========  =======  ======  =======  ========
Database           Logic, flops  Tie cells  Buffers  Dummy   Antenna  Total
                   (size check)                      loads            (no fill)
=================  ============  =========  =======  ======  =======  ========
Floorplan          70,829        7,594      0        0       0        78,423
Placement          70,829        7,562      7,317    0       0        85,708
Clock tree         70,829        7,562      10,409   738     0        89,538
Final              70,829        7,562      10,646   738     200      89,975
=================  ============  =========  =======  ======  =======  ========

The 10,646 buffers of the final database are 2,150 in the clock tree, 62 in
the port capture chains, 1,062 for hold and 7,372 from placement, repair and
the ECO (6,042 of them named ``fanout``). The dummy loads are 229 buffers and
509 inverters that the tree stage adds. The 8 macros and the 141,247 fill
cells are not counted.

4. Not run
==========

The released RTL was not placed and routed by these runs. Its routed count,
91,424 placed cells, comes from the sign-off run of run rel
(``runs/signoff_rel.rst``) and was not taken apart by kind. RTL c27e6f7 was synthesized flat
only. The runs on commit 6f1ceee used the present flow and constraints, and
its top level has 16 scan ports in place of 32, which accounts for the 16
cells of the top level. The scan area is computed from the flop count and
the two cells' Liberty areas, not measured on a placed database. The roll-up
of the report by unit was a one-off script and is not kept.
