.. ===========================================================================
.. route_ps.rst : timing closure of the macro-row layout
.. ===========================================================================

======================================
Timing closure of the macro-row layout
======================================

1. Starting point
=================

Run ``rows`` (``runs/route_rows.rst``) routed clean, but its whole sign-off
run missed setup by 0.47 ns on 26 endpoints, hold by 14 ps on two SRAM
inputs, and the slew and capacitance limits on 62 and 26 pins. Its worst
paths ran through single-drive buffers carrying 150 to 310 fF at 1 to 3 ns
of slew::

      4  146.1265    0.9232    0.7341    3.4018 ^ fanout11006/X (sg13g2_buf_1)
      6  309.1586    1.9504    1.3885    6.7786 ^ fanout8518/X (sg13g2_buf_1)
      1  174.7141    3.0969    2.5620    9.0494 v _156529_/Y (sg13g2_nand4_1)

The flow's repair had taken those paths to -0.02 ns with the kit's nominal
wire capacitance, and sign-off extracts the slow corner with 1.12 times that
capacitance (its ``corners`` check notes that max and min RC are the
nominal capacitance times 1.12 and 0.88). Paths this wire-bound lose about
0.45 ns to the 12%, and the nets kept up to the limits at nominal broke
them at the slow corner.

The runs of this record are all RTL c27e6f7 on the macro-row floorplan.
Runs rc and rcs were built from synthesis; run ps started from the
placement of run rcs, which the committed flow reproduces, since the two
differ only from the tree stage on.

2. Changes
==========

Each change below was made for a figure of a report, and each was judged
at the tree stage or at global route before detailed routing started.

Wire capacitance by corner (``flow/rc.tcl``, run rc)
    The flow reads the platform's layer and wire values and scales their
    capacitance by 1.12 at the slow corner and 0.88 at the fast corner, so
    that every estimate and repair before routing sees sign-off's corners.

Slew and capacitance margins (``flow/config.mk``, runs rc and rcs)
    ``repair_design`` keeps 20% (rc) or 50% (rcs) below the slew limit and
    20% below the capacitance limit. With 50%, the tree stage ended at
    -0.29 ns and global route at -0.27 ns (TNS -6.6 ns), against -0.31 ns
    and -0.42 ns (TNS -13.6 ns) with 20%, for 0.3% more cell area. 50% was
    kept.

Port capture registers behind buffer chains (``flow/port_skew.tcl``, run ps)
    At global route of runs rc and rcs every failing endpoint was a host
    register behind ``host_tx_ready`` (49 and 55 endpoints), and nothing
    else failed. The input delay counts from a reference clock pin with
    the late derate of 1.05 while the capture clock takes the early one of
    0.95, and at 2.7 ns of insertion delay that takes 0.27 ns from the
    2.39 ns the port budget leaves, before a fan-out of 75 load enables.
    The tree stage now hangs each such register from a chain of up to four
    ``buf_2`` on its own leaf, sized to its miss plus 0.1 ns and at most
    0.4 ns past the mean arrival (design review C12). Run ps placed 16
    chains on 45 registers; the tree stage ended at -0.01 ns in place of
    -0.29 ns. Removing the chains of single-load ``rebuffer`` cells that
    the repair had left on these paths was tried first on the tree of run
    rc: it took the stage from -0.36 to -0.30 ns after a second repair, and
    was not kept.

ECO stage on the routed database (``flow/eco_plan.tcl``, ``flow/eco_apply.tcl``)
    The plan session times the routed design with extracted parasitics
    scaled as sign-off scales them, runs ``repair_design``, ``repair_timing``
    for setup and hold and ``eco_electrical.tcl``, and writes the netlist
    edits. The apply session makes them by odb on the routed database,
    legalizes only the changed cells, removes the wires of the nets they
    touch and routes those, keeping every other wire. It replaces
    ``route_repair.tcl``, whose full reroute had ended at -2.17 ns, and it
    is in the finish chain.

3. Runs by stage
================

The figures are the flow's own at the slow and fast corners with 5%
derates. Up to global route the slow corner carries 1.12 times the nominal
wire capacitance (rc.tcl); the route and ECO rows are extracted and scaled
as sign-off scales them, read by the ECO stage's two sessions.

====  ===================  =========  =========  =========  =======================
Run   Stage                WNS        TNS        Hold WNS   Other
====  ===================  =========  =========  =========  =======================
rc    place, after repair  +0.00 ns   0.00 ns    -0.70 ns   ideal clocks
rc    CTS, after repair    -0.31 ns   -10.2 ns   +0.05 ns   862 hold buffers
rc    GRT                  -0.42 ns   -13.6 ns   +0.05 ns   49 failing, all host
rcs   place, after repair  -0.03 ns   -0.08 ns   -0.70 ns   ideal clocks
rcs   CTS, after repair    -0.29 ns   -6.0 ns    +0.05 ns   831 hold buffers
rcs   GRT                  -0.27 ns   -6.6 ns    +0.01 ns   55 failing, all host
rcs   route, extracted     -0.31 ns   -3.36 ns   -0.03 ns   no slew or cap miss
rcs   ECO                  -0.16 ns   -1.92 ns   +0.01 ns   41 cells added
ps    CTS, after repair    -0.01 ns   -0.00 ns   +0.05 ns   16 port chains
ps    GRT                  +0.03 ns   0.00 ns    +0.05 ns   no overflow
ps    route, extracted     +0.13 ns   0.00 ns    -0.03 ns   3 cap misses
ps    ECO                  +0.13 ns   0.00 ns    +0.00 ns   36 added, 1 resized
====  ===================  =========  =========  =========  =======================

Global routing of runs rcs and ps had no overflow (ps: Metal2 53.7%,
Metal3 49.9%, Metal4 16.2%, Metal5 11.4%), and detailed routing of both
ended with no violation.

4. ECO stage
============

The ECO was first run on copies of routed databases:

- Run ecot, the routed layout of run rows, before ``eco_electrical.tcl``
  existed: setup -0.47 to -0.03 ns, hold -0.01 to +0.01 ns, 66 cells
  added and 22 resized. The router's first pass over the kept wires found
  1,452 violations and cleared them; slew and capacitance misses that
  ``repair_design`` had judged by its own estimate stayed. ``eco_electrical.tcl``
  was written for them: it reads the misses from the timer, which holds
  the extracted wire of every untouched net, and sizes the driver up or,
  where no larger size exists (a macro pin, a register, a one-size gate),
  puts a ``buf_8`` beside it. On the same database it sized 10 drivers and
  buffered 10 (run ecot2, plan only).
- Run rcs: setup -0.31 to -0.16 ns, as the plan predicted to the 10 ps,
  hold -0.03 to +0.01 ns. Its remaining misses were host paths, which the
  tree stage of run ps then took up.

On run ps the plan found setup met (+0.13 ns), hold missed by 27 ps on 29
endpoints, the worst ``u_result.u_ep.u_macro/A_DIN[10]``, one register
output over 300 fF and two ``u_win0`` SRAM ``A_DOUT`` pins over 64 fF at
the fast corner. It added 11 buffers in ``repair_design``, sized one
register up and buffered the two SRAM outputs, and added 3 hold buffers.
The apply session legalized 37 cells, moving 27, removed the wires of 39
nets and routed them: the first pass found 343 violations and the fourth
none. Antenna repair then added diodes and a second route ended with none.

5. Scan-shift simulation
========================

The scan-shift check failed on chain 30 of run ps: 252 of its 273 flops
measured. The kit's models switch Q in zero time, so Icarus ordered two
flops on one edge by the delta cycles of their clock paths, and the
registers behind the port chains took their neighbours' new values. The
check now simulates a copy of the netlist with 0.1 ns from clock to Q on
every flop (``scripts/q_delay.py``), and the chain and full-scan checks
still read the netlist itself. All 32 chains pass, and the lengthened
chain of ``scan-shift-bad`` still fails. Hold in shift mode is judged by
sign-off's timing at every corner.

6. Sign-off
===========

The whole sign-off run on run ps is recorded in ``runs/signoff_ps.rst``.
