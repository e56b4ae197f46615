.. ===========================================================================
.. floorplan.rst : macro rows in place of sandwiches
.. ===========================================================================

==============================
Floorplan with macro rows
==============================

1. Cause
========

On the routed base layout (RTL 439019e) 197 signal nets were routed more
than twice their half-perimeter plus 150 um, and longer than 300 um. The
worst are listed in the following table, from the routed database.

==============================  =========  =========  =====================
Net                             Routed um  HPWL um    Pins
==============================  =========  =========  =====================
``u_result.active_power[47]``   1,630      409        below ``u_eq`` and in
                                                      the energy channel
``u_result.ram_addr[7]``        1,276      197        the same
``net8187`` (lane V operand)    1,617      644        above ``u_sv_re`` and
                                                      in the lane V channel
``u_window.leaving1[16]``       1,101      191        below ``u_win1`` and in
                                                      the window channel
==============================  =========  =========  =====================

Every one of them has pins on both sides of a sandwich's inner macro. The
placer had put 3,600 of the 7,700 lane V cells and 5,400 of the lane I cells
outside their channels, and 5,400 cells of other units inside the lane I
channel. The macros block Metal1 to Metal4 and Metal5 runs east to west, so
such a net goes round the macro's end.

2. Fences
=========

The first fix kept each lane's cells in its channel and every other cell out
of it. A cell was given to a lane when every register or macro input that
its output reaches belongs to the lane. The two lanes came to 7,687 and
7,671 cells, 119,000 um2 each, 56% of a 400 um channel inside its halos.

As exclusive regions of the placer, the two groups did not converge. The
overflow of both regions stayed at 1.38 from the first iteration, and the
run stopped after 1,910 iterations::

    1910 |   1.3793 |  3.508752e+06 |   +0.00% |  4.60e+30 |  (fence_lane_i)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

A second form kept the stock placement and placed again twice from it, once
with the lanes held and the channels blocked, then with the rest held and
everything outside the channels blocked. The placer counts a held cell under
a blockage twice, so the first pass cannot fall below an overflow of 0.22,
and the second reported a negative free area and left the lane cells in
place::

    [INFO GPL-1003] Available Free Area         -434603.2320
    [INFO GPL-1004] Minimum Feasible Density        -0.5800

Both forms were dropped.

3. Macro rows
=============

The floorplan now has no logic behind any macro (block specification,
section 8). The lane I state macros and ``u_ep`` stand in one row on the
north edge at R0, the lane V state macros and ``u_eq`` on the south edge at
MX, and the window macros back to back in the west half with both ends
open. Each state macro's datapath lies in front of its own pin row. Host
pins enter between ``u_si_im`` and ``u_ep``, and the clock, reset and scan
pins between ``u_sv_im`` and ``u_eq``. The core outline is unchanged. The
change was reviewed on the requirements and the specification (design
review, section 3).

The stock placement of the new floorplan is compared with the base layout
in the following table.

=========================  ===========  ============
Figure                     base         rows
=========================  ===========  ============
HPWL, global placement     2.60e6 um    2.75e6 um
HPWL, legal placement      3.13e6 um    3.38e6 um
Setup WNS before repair    -1.26 ns     -2.54 ns
Setup WNS after repair     +0.06 ns     +0.07 ns
=========================  ===========  ============

The wire length grew by 6%, since the lanes and the window now lie further
from the sequencer and the result unit. The placement picture shows the rows
and the window pair with the logic in front of them.
