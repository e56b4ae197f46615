# Yorktona-HME

Yorktona-HME is the harmonic metrology engine of a three-phase revenue and
power-quality meter SoC, hardened as one flat block on IHP SG13G2 at 133 MHz.
It resamples four voltages and four currents to 128 samples per line cycle
with a frequency-locked Farrow resampler, keeps an exact sliding DFT of
harmonics 1 to 50 of every channel in six single-port SRAMs, and once per line
cycle forms per-harmonic active and reactive energy in two more SRAMs, RMS and
THD. A host configures it and reads results over two 32-bit valid/ready packet
streams. The block specification, the interface description with every port,
packet and register, the integration notes and the design review are in
`doc/`.

![Layout](runs/layout.png)

## Status

The block is **signed off**: the whole `signoff run` on run `ps` (RTL
c27e6f7 on the macro-row floorplan, flow of commit 334c3c6) ended
`SIGNOFF PASS yorktona_hme: 29 passed` in both modes at the slow, typical
and fast corners, with nothing on the pending list (record in
`runs/signoff_ps.rst`, figures in `runs/signoff.csv`). `make signoff` in a
clean clone at commit 800db2e, from an empty build folder, rebuilt the
layout with the same routed netlist and DEF as run ps, byte for byte, ended
`SIGNOFF PASS` (29 passed) and passed the project's own checks, in 1 hour
54 minutes (`runs/signoff_ps.rst`, section 5).

Closed:

- Function: the testbench passes its 8 runs bit-exact against the model,
  with 400 cycles per resampled sample and a bin latency of 6 for every bin.
  Mutants and coverage pass in CI and in the whole run.
- Timing: setup +0.052 ns at the slow corner, hold +0.003 ns (slow),
  +0.014 ns (typical) and +0.023 ns (fast), in both modes.
- Electrical: no slew, capacitance or fanout miss at any corner.
- Clocks: clock-pin slew 88.7 ps at the typical corner, port skew 0.452 ns
  against 0.5 at the slow corner.
- Routing without router or KLayout DRC markers, LVS, antenna, equivalence,
  crossings, gate-level simulation, RTL comparison, IR drop and power.
- Floorplan: six macros in rows on the north and south edges and the window
  pair back to back (`runs/floorplan.rst`).
- Per-stage worst paths of the bin-update and tap pipelines on the routed
  layout with its SPEF: spread 1.51 ns against 2.26 (`runs/stage_paths.txt`).
- The four-state simulation of the routed netlist passes, and so does the
  scan-shift simulation of all 32 chains of the routed netlist.
- RTL freeze at commit c27e6f7, with the outline fixed at 2,201.28 x
  1,572.48 um (`runs/rtl_freeze.rst`).

How timing closed (`runs/route_ps.rst`): the flow now times the slow and
fast corners with the wire capacitance that sign-off extracts (1.12 and
0.88 times nominal), `repair_design` keeps slew and capacitance margins, the
registers that capture `host_tx_ready` hang from short clock-buffer chains
that cover the derated clock of the input delay, and an ECO stage repairs
the routed database on extracted wires and reroutes only the nets it
touches.

Open and thin:

- Three figures lie close to their bars: port skew 0.452 ns of 0.5 (the
  chains are bounded by the flow's own mean arrival, which is not the mean
  that sign-off computes), slow-corner hold +3 ps into `u_si_re`, and setup
  +52 ps on the `host_tx_ready` paths (`runs/signoff_ps.rst`, section 3).
- The cell count is 70,829 cells without buffers and ties and 89,975
  routed, against the planned 31,000 and the 62,000 ceiling of the locked
  limits (design review C8). The size check allows it.
- The scan-shift simulation gives every flop 0.1 ns from clock to Q, since
  the kit's models switch in zero time and the port chains otherwise race
  in Icarus; hold in shift mode rests on sign-off's timing.

The figures above come from commit 334c3c6 of this repository (run ps).

## Targets and results

The targets of the specification are compared with the measured figures
in the following table. "ps" is the routed, ECO-repaired run of RTL
c27e6f7 on the macro-row floorplan (`runs/runs.rst`).

| Item | Target | Measured | Run |
| --- | --- | --- | --- |
| Function | bit-exact against the model | 8 of 8 bench runs pass | whole sign-off run, ps |
| Cycles per resampled sample | 400 at H = 50 | 400 | bench `FIGURE sample_cycles` |
| Bin latency | at most 7, identical | 6 for every bin | bench `FIGURE bin_latency_cycles` |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | whole sign-off run, ps |
| Coverage | 90% lines and branches | 100%, 99.8% | CI, whole sign-off run |
| Core clock, routed | 7.52 ns, slow corner, OCV | setup +0.052 ns, TNS 0 | ps, sign-off |
| Hold | 0 | +0.003 ns slow, +0.014 ns typical, +0.023 ns fast | ps, sign-off |
| Clock-pin slew | 150 ps at typical | 88.7 ps | ps, sign-off |
| Port skew | 0.5 ns of the mean | 0.452 ns (slow), 0.268 (typical), 0.174 (fast) | ps, sign-off |
| Stage spread | at most 2.26 ns | 1.51 ns routed with SPEF | ps |
| Scan | chains of at most 400 | 32 chains, longest 295 | ps |
| Outline | 1.4:1 at 53% | 2,201.28 x 1,572.48 um, 58.4% routed with macros | ps |
| Layers | signals Metal1 to Metal5 | Metal2 to Metal5 used, TopMetal2 empty (TM2.bR check: 0 markers) | ps |
| Static IR drop | 3% per rail | VSS 0.156% (1.88 mV), VDD 0.137% (1.65 mV), fed at 290 TopMetal2 strap crossings per net | ps, sign-off |
| Power | none set | 63.7 mW, workload case, typical corner | ps, sign-off |
| Maximum fanout | 24 (kit Liberty 8) | met | ps, sign-off |
| Slew, capacitance | Liberty and SDC limits | met at every corner | ps, sign-off |
| DRC, LVS | clean | clean (862 KLayout rules, density not checked) | ps, sign-off |
| Memories | eight single-port macros | six 256x48, two 256x64, 611,460 um2 | ps |
| Cells | about 31,000 | 70,829 without buffers and ties, 89,975 routed | ps |

The clone record is `runs/clones.txt` (the placement of run ps: no register
below the cloning limit). The block is flat, so flat timing across a
hierarchy does not apply.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It checks the reference model and its cases, runs `signoff run
signoff/yorktona_hme.toml --only lock,design,bench,coverage,mutants`, takes
the flow through global placement, holds the placed design to the floorplan
and scan targets (and shows that check failing on a damaged copy), runs
`signoff run --early` on the placed database, and runs the four-state and
scan-shift simulations with their failing inputs. It took 8 minutes on a
clean clone at commit 800db2e, with an empty `HOME`.

Other targets:

| Target | Content |
| --- | --- |
| `make bench` | Testbench runs on the RTL through `signoff` |
| `make mutants`, `make coverage` | Mutant and coverage checks |
| `make -f flow/flow.mk synth floorplan place clone cts grt route eco finish` | Flow stages into `build/flow`; `eco` repairs the routed database and `finish` reads its result |
| `make -f scripts/checks.mk checks` | Stage paths, four-state, scan-shift and TopMetal2 spacing checks on the latest database |
| `make signoff` | Whole flow to GDS, the full sign-off run and the project's own checks |
| `make views` | Hand-off views in `build/views`: GDS, LEF, Liberty (slow, fast), netlist, SPEF, SDC |
| `make feed-points` | Regenerates `signoff/feed_points.toml`, the supply feed points at the SoC strap crossings |
| `make model` | Reference model self-test and comparison with the committed cases |

`build/` is a work area. It can be a link to a folder elsewhere, and every
result is rebuilt from the committed files.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off, and only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), the
ihp-sg13g2 kit in `$PDK_ROOT`, Verilator, Icarus Verilog, KLayout and
Python 3. No package beyond the standard library is imported.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | Top-level testbench, drivers of the own checks, cases |
| `model/` | Bit-exact reference model and case generator |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | ORFS configuration and hooks |
| `scripts/` | Own checks: floorplan and scan, stage paths, four-state, scan shift |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table, run records, layout picture, report excerpts |
