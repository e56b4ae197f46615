.. ===========================================================================
.. route.rst : global and detailed routing of the final run
.. ===========================================================================

======================================
Routing of the final run
======================================

1. Global route
===============

The final run (variant ``base``, RTL 439019e) routed globally with no
overflow. The usage per layer is listed in the following table, with the
adjustments of ``flow/fastroute.tcl`` applied.

=======  =========  =======  =====
Layer    Resource   Demand   Usage
=======  =========  =======  =====
Metal2   260,390    138,892  53.3%
Metal3   452,075    223,928  49.5%
Metal4   642,359    95,424   14.9%
Metal5   768,155    95,601   12.5%
=======  =========  =======  =====

The intermediate congestion reports (``congestion-5.rpt``,
``congestion-10.rpt``) placed the hot spots over ``u_eq``, between x = 1,900
and 2,100 um, on the nets ``u_result.reactive_power``, ``active_power`` and
``eq_din`` that cross the energy sandwich on Metal5. The router's extra
iterations cleared them. After the repair of the global-route stage, the
flow read a setup WNS of -0.04 ns (TNS -0.09 ns) on the Booth recode of
``u_lane_v`` and a hold WNS of +0.04 ns.

2. Detailed route
=================

Detailed routing took four iterations (15,728, 3,364, 2,634, 39 and then 0
violations) in 16 minutes on 8 threads. The check that followed found 15
antenna violations, which ``repair_antennas`` and a second routing pass
cleared::

    [INFO GRT-0012] Found 15 antenna violations.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The routed design has 4,024,705 um of signal wire (Metal2 1,076,594,
Metal3 1,593,444, Metal4 679,340, Metal5 675,326) and 559,377 vias. Fill
is plain ``sg13g2_fill_*`` cells without decaps.

3. Timing after extraction
==========================

The flow's final report extracts the layout with the kit's nominal rules.
Sign-off scales that capacitance by 1.12 at the slow corner. Both read far
worse setup than the global route, as listed in the following table.

=======================  =========  =========  =========  ==========
Source                   WNS        TNS        Endpoints  Hold WNS
=======================  =========  =========  =========  ==========
global route (flow)      -0.04 ns   -0.09 ns   n/r        +0.04 ns
extracted, nominal       -1.53 ns   -46.30 ns  76         n/r
sign-off, slow max RC    -2.28 ns   -100.2 ns  116        -0.004 ns
=======================  =========  =========  =========  ==========

The worst path runs from ``u_host.send_index[0]`` to
``u_host.stage_word[14]``. Weak cells drive long routed nets in it::

    0.16  1.98  1.64  7.54 ^ _164674_/Y (sg13g2_a21oi_1)
    0.15  1.89  1.58  9.53 ^ _164687_/Y (sg13g2_a21oi_1)
                     -1.53   slack (VIOLATED)

Each of these nets carries about 0.15 pF, and the one-size gates drive it
with 1.9 to 2.0 ns of slew. The two-pin net ``_084218_`` shows the cause.
Its pins lie at (1,573, 1,120) and (1,595, 1,343) um, on both sides of
``u_eq`` (y = 1,145 to 1,264 um). The macro blocks Metal1 to Metal4 and
Metal5 runs horizontally, so no vertical track crosses it. The global route
takes the net west to x = 1,274 um on Metal5, up on Metal4 beside the
macro and back east on Metal5, and the routed net is 841 um long for an
HPWL of 247 um. The placement estimate gives it 0.04 pF and the
extraction 0.15 pF. The flow's layer table (``setRC.tcl``) also gives
Metal5 only 0.086 fF/um, so the detour cost little before extraction.
The routed lengths of the other nets on the path are 741 um (HPWL 226 um)
and 1,056 um (HPWL 526 um). Sign-off also found
168 pins over the slew limit (worst 3.87 ns against 2.51 ns), 12 outputs
over 300 fF (worst ``u_result.eq_read[38]`` at 340 fF) and two register
clock pins with 349 ps of slew at the typical corner. The two registers
hang straight on trunk nets of the tree, up to 250 um from the driver.

4. Repair on the routed design
==============================

``flow/route_repair.tcl`` (``make -f flow/flow.mk route-repair``) repairs
the routed database with extracted parasitics, scaled as sign-off scales
them (1.12 and 0.88). It moves register clock pins that hang more than
150 um from a trunk driver onto the nearest leaf buffer with room, runs
``repair_design`` with 10% slew and capacitance margins and
``repair_timing`` with 0.05 ns margins, legalizes and routes again. It was
run in the variant ``eco`` on a copy of the routed base database, three
times.

The first try read the extraction without a process corner and without a
SPEF file, so the timer saw no wire load (+0.47 ns) and the run was
stopped. The second try repaired to -0.362 ns (TNS -2.1 ns on 13
endpoints) with 94 resized cells, 66 pin swaps, 65 buffers from
``repair_design`` and 44 hold buffers, and kept the wires of untouched
nets. The router then read the kept wires back from the database, stopped
on the pin jogs of port nets and of pin-swapped cells (DRT-1010), and
found 537,471 violations after its first pass. The third try removed
every signal wire and routed the design again on the updated guides.

The routing and timing of the third try are compared with the base layout
in the following table, as the repair script read them with the scaled
extraction.

==========================  =========  ==========  =========  =========
Database                    WNS        TNS         Hold WNS   Violations
==========================  =========  ==========  =========  =========
base, routed                -2.28 ns   -100.24 ns  -0.02 ns   0
eco, repaired and rerouted  -2.45 ns   -187.70 ns  +0.06 ns   0
==========================  =========  ==========  =========  =========

The new route took four passes to reach no violation (15,860, 3,338,
2,681, 23, 0) and cleared 17 antenna violations in a second pass. Setup
came out worse, because the repair fitted the old wires and the new route
detours differently around the macros. ``make -f flow/flow.mk finish``
therefore still reads the unrepaired ``5_route.odb``.

5. Next steps
=============

The loss has to be met before routing. The nets that straddle the lane
and energy sandwiches need their cells kept on one side of the macro or a
vertical channel through the sandwich, and the repair before routing needs
a Metal5 capacitance that matches the extraction. Neither was tried in this
run.
