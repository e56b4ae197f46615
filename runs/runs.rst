.. ===========================================================================
.. runs.rst : flow runs of the block
.. ===========================================================================

=========
Flow runs
=========

1. Runs
=======

Every run is flat, on IHP SG13G2 with the flow of ``flow/`` and
``constraints/func.sdc``. Timing is the flow's own, at the slow and fast
corners with 5% derates, placement or global-route parasitics, and 0.23 ns
of setup and 0.05 ns of hold uncertainty. Hold before the tree is read with
ideal clocks. The runs that decided something are listed in the following
table.

====== ==============  ============  ========  =========  =========  ========  ===  =========  =====  ======
Run    RTL             Stage         WNS       TNS        Hold       Overflow  DRC  Cell area  Util.  Cells
====== ==============  ============  ========  =========  =========  ========  ===  =========  =====  ======
r3     before db7be93  place         -2.20 ns  -1,894 ns  -0.71 ns   n/a       n/r  1,249,882  57.9%  83,739
r3     before db7be93  CTS           -0.39 ns  -1.32 ns   +0.05 ns   n/a       n/r  1,387,385  62.1%  88,326
r3     before db7be93  GRT           -0.24 ns  -0.24 ns   n/r        0         n/r  1,389,856  62.2%  88,576
v53    before db7be93  place         -3.68 ns  -3,749 ns  -0.71 ns   n/a       n/r  1,266,899  54.8%  85,481
v53r   before db7be93  place         -0.35 ns  -2.57 ns   -0.71 ns   n/a       n/r  1,267,475  54.8%  85,500
v53r   before db7be93  clone         0.00 ns   0.00 ns    -0.71 ns   n/a       n/r  1,268,433  54.8%  85,518
v53r   before db7be93  CTS           -0.00 ns  0.00 ns    +0.05 ns   n/a       n/r  1,386,260  58.3%  89,042
base   439019e         place         +0.06 ns  0.00 ns    -0.70 ns   n/a       n/r  1,272,909  54.4%  84,892
base   439019e         clone         +0.04 ns  0.00 ns    -0.70 ns   n/a       n/r  1,273,741  54.5%  84,914
base   439019e         CTS           -0.01 ns  -0.01 ns   +0.05 ns   n/a       n/r  1,393,131  57.9%  88,418
base   439019e         GRT           -0.04 ns  -0.09 ns   +0.04 ns   0         n/r  1,396,192  58.0%  88,780
base   439019e         route         -1.53 ns  -46.30 ns  n/r        n/a       0    1,396,344  58.0%  88,808
base   439019e         sign-off      -2.28 ns  -100.2 ns  -0.004 ns  n/a       0    1,396,344  58.0%  88,808
c27e   c27e6f7         place         +0.20 ns  0.00 ns    -0.70 ns   n/a       n/r  1,266,820  54.3%  84,931
eco    439019e         route repair  -2.45 ns  -187.7 ns  +0.06 ns   n/a       0    1,398,158  58.1%  88,943
rows   c27e6f7         place         +0.07 ns  0.00 ns    -0.70 ns   n/a       n/r  1,267,550  54.3%  84,986
rows   c27e6f7         clone         +0.07 ns  0.00 ns    -0.70 ns   n/a       n/r  n/r        n/r    n/r
rows   c27e6f7         CTS           -0.26 ns  -7.11 ns   +0.05 ns   n/a       n/r  1,377,840  57.5%  87,912
rows   c27e6f7         GRT           -0.14 ns  -2.35 ns   +0.04 ns   0         n/r  1,394,400  58.0%  89,047
rows   c27e6f7         route         -0.02 ns  -0.03 ns   n/r        n/a       0    1,394,620  58.0%  89,087
rows   c27e6f7         sign-off      -0.47 ns  -3.95 ns   -0.014 ns  n/a       0    1,394,620  58.0%  89,087
rows   c27e6f7         route repair  -2.17 ns  -294.1 ns  +0.03 ns   n/a       0    n/r        n/r    n/r
rows2  c27e6f7         CTS           -0.30 ns  n/r        +0.10 ns   n/a       n/r  n/r        n/r    n/r
rows2  c27e6f7         GRT           -0.19 ns  -4.59 ns   n/r        0         n/r  1,405,106  58.3%  n/r
ecot   c27e6f7         ECO           -0.03 ns  -0.03 ns   +0.01 ns   n/a       0    n/r        n/r    n/r
rc     c27e6f7         place         +0.00 ns  0.00 ns    -0.70 ns   n/a       n/r  n/r        n/r    n/r
rc     c27e6f7         CTS           -0.31 ns  -10.2 ns   +0.05 ns   n/a       n/r  1,385,886  57.7%  n/r
rc     c27e6f7         GRT           -0.42 ns  -13.6 ns   +0.05 ns   0         n/r  1,404,123  58.2%  n/r
rcs    c27e6f7         place         -0.03 ns  -0.08 ns   -0.70 ns   n/a       n/r  n/r        n/r    n/r
rcs    c27e6f7         CTS           -0.29 ns  -6.0 ns    +0.05 ns   n/a       n/r  1,390,847  57.8%  n/r
rcs    c27e6f7         GRT           -0.27 ns  -6.6 ns    +0.01 ns   0         n/r  1,409,544  58.4%  n/r
rcs    c27e6f7         route         -0.31 ns  -3.36 ns   -0.03 ns   n/a       0    1,409,631  58.4%  n/r
rcs    c27e6f7         ECO           -0.16 ns  -1.92 ns   +0.01 ns   n/a       0    n/r        n/r    n/r
ps     c27e6f7         CTS           -0.01 ns  -0.00 ns   +0.05 ns   n/a       n/r  n/r        n/r    n/r
ps     c27e6f7         GRT           +0.03 ns  0.00 ns    +0.05 ns   0         n/r  1,410,718  58.4%  n/r
ps     c27e6f7         route         +0.13 ns  0.00 ns    -0.03 ns   n/a       0    1,410,784  58.4%  n/r
ps     c27e6f7         ECO           +0.13 ns  0.00 ns    +0.00 ns   n/a       0    n/r        n/r    n/r
ps     c27e6f7         sign-off      +0.05 ns  0.00 ns    +0.003 ns  n/a       0    1,411,290  58.4%  89,975
rel    0759730         place         +0.16 ns  0.00 ns    -0.69 ns   n/a       n/r  n/r        n/r    n/r
rel    0759730         CTS           +0.11 ns  0.00 ns    +0.05 ns   n/a       n/r  1,414,772  58.5%  n/r
rel    0759730         GRT           +0.05 ns  0.00 ns    n/r        0         n/r  1,433,894  59.1%  n/r
rel    0759730         route         -0.61 ns  -5.33 ns   -0.08 ns   n/a       0    1,434,035  59.1%  n/r
rel    0759730         ECO           +0.13 ns  0.00 ns    +0.03 ns   n/a       0    n/r        n/r    n/r
rel    0759730         sign-off      +0.13 ns  0.00 ns    +0.029 ns  n/a       0    1,434,695  59.1%  91,424
t1     0759730         CTS           +0.11 ns  0.00 ns    +0.05 ns   n/a       n/r  1,350,897  56.7%  n/r
t2     0759730         CTS           +0.14 ns  0.00 ns    +0.05 ns   n/a       n/r  1,342,660  56.5%  n/r
t3     0759730         CTS           +0.11 ns  0.00 ns    +0.05 ns   n/a       n/r  1,350,897  56.7%  n/r
t4     0759730         CTS           +0.11 ns  0.00 ns    +0.03 ns   n/a       n/r  1,342,005  56.4%  n/r
t5     0759730         CTS           +0.11 ns  0.00 ns    +0.03 ns   n/a       n/r  1,342,005  56.4%  n/r
t5     0759730         GRT           +0.04 ns  0.00 ns    n/r        0         n/r  1,362,103  57.0%  n/r
t9     0759730         CTS           +0.13 ns  0.00 ns    +0.05 ns   n/a       n/r  1,342,005  56.4%  n/r
r11    e4f9130         place         +0.22 ns  0.00 ns    -0.69 ns   n/a       n/r  n/r        n/r    n/r
r11    e4f9130         CTS           +0.26 ns  0.00 ns    +0.05 ns   n/a       n/r  1,337,647  56.3%  n/r
r11    e4f9130         GRT           +0.08 ns  0.00 ns    n/r        0         n/r  1,367,318  57.2%  n/r
r11b   e4f9130         CTS           +0.21 ns  0.00 ns    +0.05 ns   n/a       n/r  1,337,647  56.3%  n/r
rel11  364e067         GRT           +0.08 ns  0.00 ns    n/r        0         n/r  1,363,522  57.1%  n/r
rel11  364e067         route         -0.57 ns  n/r        -0.03 ns   n/a       0    n/r        n/r    n/r
rel11  364e067         ECO           +0.07 ns  0.00 ns    +0.03 ns   n/a       0    n/r        n/r    n/r
rel11  364e067         sign-off      +0.10 ns  0.00 ns    +0.024 ns  n/a       0    1,364,189  57.1%  91,109
r11e   364e067         route repair  -0.76 ns  n/r        -0.61 ns   n/a       n/r  n/r        n/r    n/r
r11g   e4f9130         CTS           +0.17 ns  0.00 ns    +0.05 ns   n/a       n/r  n/r        n/r    n/r
rel11c ba62feb         CTS           +0.10 ns  0.00 ns    +0.05 ns   n/a       n/r  1,344,826  57%    n/r
rel11c ba62feb         GRT           +0.15 ns  0.00 ns    +0.05 ns   0         n/r  1,372,218  57%    n/r
rel11c ba62feb         route         +0.24 ns  n/r        -0.03 ns   n/a       0    n/r        n/r    n/r
rel11c ba62feb         ECO           +0.24 ns  0.00 ns    +0.03 ns   n/a       0    n/r        n/r    n/r
rel11c ba62feb         sign-off      +0.24 ns  0.00 ns    +0.025 ns  n/a       0    1,374,200  57%    n/r
rel11d 97fe260         CTS           +0.03 ns  0.00 ns    +0.05 ns   n/a       n/r  1,344,718  57%    n/r
rel11d 97fe260         GRT           +0.07 ns  0.00 ns    -0.58 ns   0         n/r  1,369,927  57%    n/r
rel11d 97fe260         route         +0.06 ns  n/r        -0.14 ns   n/a       0    n/r        n/r    n/r
rel11d 97fe260         ECO           +0.08 ns  0.00 ns    +0.03 ns   n/a       0    n/r        n/r    n/r
rel11e 1a1439a         ECO           +0.08 ns  0.00 ns    +0.03 ns   n/a       0    n/r        n/r    n/r
rel11e 1a1439a         sign-off      +0.00 ns  0.00 ns    +0.025 ns  n/a       0    1,375,883  57.4%  91,605
rel11f 19ff78a         sign-off      +0.00 ns  0.00 ns    +0.025 ns  n/a       0    1,375,883  57.4%  91,605
m6000  7715c68         place         -2.48 ns  -52.76 ns  -0.69 ns   n/a       n/r  n/r        n/r    n/r
m6000a 7715c68         place         -0.46 ns  -4.23 ns   -0.69 ns   n/a       n/r  n/r        n/r    n/r
cmp11  465e561         place         -0.23 ns  -0.77 ns   -0.70 ns   n/a       n/r  1,116,577  50.0%  n/r
rel12a b5b45dc         place         -0.92 ns  -3.84 ns   -0.69 ns   n/a       n/r  n/r        n/r    n/r
rel12a b5b45dc         CTS           -1.46 ns  -166.4 ns  +0.05 ns   n/a       n/r  1,163,726  55.2%  n/r
rel12a b5b45dc         GRT           n/r       n/r        n/r        0         n/r  n/r        n/r    n/r
rel12b 5f07cbb         place         +0.25 ns  0.00 ns    -0.69 ns   n/a       n/r  n/r        n/r    n/r
rel12b 5f07cbb         CTS           -0.86 ns  -63.94 ns  +0.05 ns   n/a       n/r  1,166,756  55.3%  n/r
rel12c 884bd23         place         -1.55 ns  -106.4 ns  n/r        n/a       n/r  n/r        n/r    n/r
rel12d 78193f6         place         -0.91 ns  -40.49 ns  -0.69 ns   n/a       n/r  n/r        n/r    n/r
rel12f r12-wide        place         -0.75 ns  -25.29 ns  -0.69 ns   n/a       n/r  n/r        n/r    n/r
rel12e 21db5af         place         -0.91 ns  -29.81 ns  -0.69 ns   n/a       n/r  n/r        n/r    n/r
rel12e 21db5af         CTS           -0.83 ns  -16.43 ns  +0.05 ns   n/a       n/r  1,170,782  55.4%  n/r
rel12e 21db5af         GRT           -1.69 ns  n/r        +0.05 ns   0         n/r  1,197,252  56.2%  n/r
rel12e 21db5af         route         -1.21 ns  -27.16 ns  -0.01 ns   n/a       0    n/r        n/r    n/r
rel12e 21db5af         ECO           -1.50 ns  n/r        n/r        n/a       n/r  n/r        n/r    n/r
rel12g 17f2665         ECO plan      -1.21 ns  -18.54 ns  +0.03 ns   n/a       n/r  n/r        n/r    n/r
rel12g 17f2665         ECO           -0.95 ns  n/r        n/r        n/a       n/r  n/r        n/r    n/r
rel12h 903b498         place         -0.57 ns  -5.34 ns   -0.69 ns   n/a       n/r  1,130,573  54.2%  n/r
rel12h 903b498         CTS           -0.39 ns  -2.68 ns   +0.05 ns   n/a       n/r  1,177,807  55.6%  n/r
rel12h 903b498         GRT           -1.11 ns  -34.80 ns  +0.05 ns   0         n/r  1,200,201  56.3%  n/r
rel12i 903b498         place         -0.01 ns  -0.01 ns   -0.69 ns   n/a       n/r  1,140,191  54.5%  n/r
rel12i 903b498         CTS           +0.06 ns  0.00 ns    +0.04 ns   n/a       n/r  1,189,120  56.0%  n/r
rel12i 903b498         GRT           -0.28 ns  -1.6 ns    +0.05 ns   0         n/r  1,208,921  56.6%  n/r
rel12i 903b498         route         +0.19 ns  0.00 ns    -0.00 ns   n/a       0    n/r        n/r    n/r
rel12i 903b498         ECO           +0.18 ns  0.00 ns    +0.03 ns   n/a       0    1,209,775  56.6%  n/r
rel12k 903b498         ECO           +0.09 ns  0.00 ns    +0.03 ns   n/a       0    n/r        n/r    n/r
rel12k 903b498         sign-off      +0.57 ns  0.00 ns    +0.023 ns  n/a       0    1,209,822  56.6%  64,558
====== ==============  ============  ========  =========  =========  ========  ===  =========  =====  ======

Cell area is in um2 and excludes the eight macros (611,460 um2) and the
fill cells. The route row is the flow's final report with the kit's
nominal extraction, and the sign-off row is the sign-off run at the slow
corner with 1.12 times that capacitance (setup) and at the fast corner
(hold). The DRC count of the route row is the router's own, and that of
the sign-off row the kit's deck.
Utilization counts cells and macros over the core. ``n/a`` marks a figure
that the stage does not have and ``n/r`` one that was not read.

2. Notes on the runs
====================

r3 (run 3) used a core of 2,122.08 by 1,515.78 um and the stock tree,
which balanced the SRAMs with the registers. Its hold repair placed 1,734
buffers (``runs/clock_tree.rst``).

v53 is the stock placement of the RTL before db7be93 (24 chains) at a core
of 2,190.72 by 1,564.92 um. Its placed figures end with ``repair_design``
and include the reset bypass paths that ``runs/placement.rst`` describes.
v53r is the same placement with ``test_mode`` held, the setup repair hook,
the clone stage and the SRAM clock advance, and was used to develop them.

c27e is the placement of RTL commit c27e6f7 with the flow of commit
687b690, which repairs placement with a 0.8 ns setup margin. Its figures
come from ``3_place_repair.rpt``, and its per-stage table is
``runs/stage_paths_placed.txt`` (spread 1.74 ns). Its clone stage found no
register below the 0.6 ns limit.

base is the final run at RTL commit 439019e, from a clean variant, with the
outline re-derived at 53% (core 2,201.28 by 1,572.48 um). Its placement,
clone, tree and global route are described in ``runs/placement.rst``,
``runs/clock_tree.rst`` and ``runs/route.rst``. The row eco is the route
repair of ``flow/route_repair.tcl`` on a copy of the routed base database,
which ended worse than it started (``runs/route.rst``, section 4).

rows is RTL c27e6f7 on the macro-row floorplan (``runs/floorplan.rst``)
with the flow of commit 04f3e2e. It was built stage by stage in a variant
of its own, which then became ``base``. ``make signoff`` in a clean clone
(synthesis to detailed route at commit 692031a, then finish and sign-off
at 04f3e2e, whose only change is the finish target) gave the same routed
netlist, byte for byte, and the same sign-off slack. Its route
and the ECO rows are described in ``runs/route_rows.rst`` and its whole
sign-off run in ``runs/signoff_rows.rst``. The route row is the flow's
final report with nominal extraction, the sign-off row the whole run. The
route repair row is the ECO stage on a copy, which is out of the finish
chain.

rows2 is run rows with a hold margin of 0.1 ns and sizing free to change a
cell's footprint, stopped after global route (``runs/route_rows.rst``,
section 4).

ecot, rc, rcs and ps are the timing closure of the macro-row layout
(``runs/route_ps.rst``). ecot is the two-session ECO stage on a copy of the
routed rows database. rc and rcs repeat run rows with the wire capacitance
scaled by corner as sign-off extracts it and with slew and capacitance
margins (20% and 50% slew), and rcs was routed and given the ECO. ps is the
placement of rcs with the port capture chains from the tree stage on, then
route, ECO and finish. From run rc on, the timing up to global route is
read with the slow corner's 1.12 times nominal capacitance, and the route
and ECO rows are the ECO stage's extraction with sign-off's scaling. The
cell areas of these runs come from the flow's design area less the macros.
The sign-off row of ps is its whole sign-off run (``runs/signoff_ps.rst``),
which ended SIGNOFF PASS; its cell count is that of the final database
without fill.

rel is RTL 0759730, whose stage balance and host output buffer changed the
RTL past the freeze (``runs/rtl_freeze.rst``, section 3), on the same
outline and floorplan, built from synthesis with the clone stage on the
global placement, the port chains bounded against sign-off's mean (none was
needed) and the two-round ECO (``runs/route_rel.rst``). Its place row is
the placement repair's own report, the route row the ECO stage's extraction
before repair, and the ECO row that of its second round. Its sign-off row
is the whole sign-off run (``runs/signoff_rel.rst``), which ended SIGNOFF
PASS.

t1 to t9 rerun only the tree stage on a copy of the placed database of
rel, with the clock tree built from sized buffers in place of 16x buffers
throughout (``runs/clock_tree_power.rst``). Their rows are the flow's own
after the tree stage's repair, with the cell area of its report before
the hold repair. t5 rebuilt the database of t4 byte for byte, and t9,
which corrects the SRAM feed points in rounds, is the committed setting.

r11 is the RTL with the seven clock gates of release 1.1 (commit
e4f9130) on the same outline and floorplan, with the sized tree of ``t5``,
taken through global routing to judge the gated tree and the timing.
r11b repeats its tree stage with the leaf rule of ``flow/clock_leaves.tcl``
and the SRAM feed rounds of ``t9`` (commit 364e067), which is the tree of
release 1.1 (``runs/clock_tree_power.rst``, section 8).

rel11 is ``make signoff`` in a clean clone of commit 364e067 with an empty
build folder, the layout of release 1.1. Its placed and tree databases are
those of r11 and r11b byte for byte. Its route row is the ECO stage's
extraction before repair, its ECO row the second round's plan, and its
sign-off row the whole sign-off run, which failed the port skew bar at
the slow corner (``runs/route_rel11.rst``). r11e is an ECO on a copy of
its routed database that moved the late port registers to earlier tree
nets; its row is the second round's reading before repair, after which
the round stopped, and it was taken out.
r11g repeats the tree stage of r11b with ``flow/gate_feed.tcl`` switched
on (``GATE_FEED=1``), which feeds the late bin engine and squarer gates
from earlier tree points (``runs/route_rel11.rst``, section 6).

rel11c is ``make signoff`` in a clean clone of commit ba62feb: the trace
registers on the free-running clock, scan chains begun and ended on
free-running flops, and the data-path budget of ``flow/stage_budget.tcl``
on the arithmetic stages from the tree stage's repair on. Its flow rows
count the budget paths, its sign-off row is the whole sign-off run, and
its cell area is that of the stage reports less the macros' 611,460 um2.
It met the port skew and the stage spread and lost one flop in each of
two scan chains in the clone stage (``runs/route_rel11c.rst``).

rel11d is ``make signoff`` in a clean clone of commit 97fe260, the flow of
rel11c with the clone stage's fix. Its hold row at global route is a scan
path that the ECO repairs. rel11e continues its build folder at commit
1a1439a with the third ECO round of ``flow/eco_clock.tcl``, which gave
the two AFE reset synchronizer flops a clock buffer each; its sign-off
row is the release run, whose worst setup is an output path at +0.0006 ns
(``runs/route_rel11e.rst``). rel11e is the layout of release 1.1.
rel11f is ``make signoff`` in a clean clone of commit 19ff78a with an
empty build folder; it rebuilt the routed database of rel11e byte for
byte and ended ``SIGNOFF PASS`` with the own checks passing
(``runs/route_rel11f.rst``).

m6000 and m6000a are the first placements of the slow-corner mapping on
the release 1.1 outline and RTL, with the flow of commit 00b59e0 run from
the command line; m6000a removes the rebuffer chains of the setup repair
(``runs/synthesis_12.rst``). cmp11 is the mapping of run kr32 with the
release 1.2 RTL on the release 1.1 outline, for the comparison by unit
after placement repair. Its cell area is that of the resize step.

rel12a to rel12f are flows of release 1.2 on its outline, each through the
stage at which it was judged and stopped. rel12a ran into rebuffer chains
after the tree and was stopped at global route, where it had no overflow.
rel12b met the clock at placement (+0.25 ns) and missed the stage budget
after the tree, where the lanes' 48-bit state add ran 6.06 ns. From rel12c
on, the placement repair works against the stage budget as well, so its
rows count the budget paths. rel12c stopped in the placement repair at
-1.55 ns on the root step's partial remainder. rel12d added the result
unit's adders from 24 bits as kept trees and met the root step, and its
stages that start at the SRAM output registers read up to 5.89 ns.
rel12f (branch ``r12-wide``) tried kept trees for the window's
differences and the lane products as well, on an outline of 402 rows,
and read a spread of 2.78 ns at placement with the energy add and sample
difference unchanged at 5.82 ns, so it was stopped. rel12e brings the
output registers only to within 150 um of their pins and is the first
routed layout of release 1.2 (``runs/route_rel12e.rst``). Its route row is
the ECO stage's extraction before repair, with the stage budget, and its
ECO row the first round's result read with the functional constraints
alone, where a chain of 36 rebuffer cells set the worst path. rel12g runs
the ECO rounds again on its routed database with the rebuffer move left
out of the ECO's setup repair. Its first row is the first round's plan
and its second the applied round read with the functional constraints.

rel12h and rel12i are on the RTL of commit 903b498, whose resampler step 5
rounds every exact half up. rel12h (flow af39e16) keeps the resampler's
products and coefficient sums as carry trees, and it was stopped in
detailed routing once rel12i had met the budget at placement. rel12i
(flow fd746cd, ECO plan of 46d6217) keeps the lanes' product add, the
window's sample difference and the resampler's half sums as well
(``runs/synthesis_12.rst``). It is the layout of release 1.2
(``runs/route_rel12i.rst``). Its route row is the first ECO plan's
extraction with the stage budget, and its ECO row the final database after
three rounds, of which the second and third found nothing to repair.

rel12j, rel12k and rel12l are the release 1.2 layout with the ECO plan of
commit 16d5c7a, which buffers each SRAM output net over 56 fF
(``runs/route_rel12k.rst``). rel12j is ``make signoff`` in a clean clone
of fdf6c14; it rebuilt the build folder of rel12i byte for byte up to the
first ECO plan and was stopped there, so it has no row. rel12k continues
the build folder of rel12i from its ECO stage; its ECO row is the flow's
final report, whose slack counts the stage budget, and its sign-off row
the whole sign-off run with the committed views. rel12k is the layout of
release 1.2. rel12l is ``make signoff`` in a clean clone of ee5a6fd, the
commit with the views of rel12k.
