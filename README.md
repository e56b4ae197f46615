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

The block is **not signed off**. The RTL, reference model, testbench,
constraints and flow are complete at full size (H = 50). `make signoff` in
a clean clone built the routed GDS and gave the same routed netlist, byte
for byte, and the same sign-off slack as run `rows`. The last whole `signoff run`
(run `rows`, RTL c27e6f7 on the macro-row floorplan, record in
`runs/signoff_rows.rst`, figures in `runs/signoff.csv`) ends SIGNOFF OPEN:
27 checks pass, and slack and electrical stay open.
Every miss stands in `signoff/pending` with its figure.

Closed:

- Function: the testbench passes its 8 runs bit-exact against the model,
  with 400 cycles per resampled sample and a bin latency of 6 for every bin.
  Mutants and coverage pass in CI and in the whole run.
- Floorplan: six macros in rows on the north and south edges and the window
  pair back to back, so that no logic lies behind a macro. The detours of
  the first routed layout are gone: 11 nets routed more than twice their
  span, against 197 (`runs/floorplan.rst`, `runs/route_rows.rst`).
- Routing without router or KLayout DRC markers, LVS, antenna, equivalence,
  crossings, gate-level simulation, RTL comparison, IR drop and power pass in
  the whole run.
- Clock tree: clock-pin slew within 150 ps at every pin after the trunk fix.
- Per-stage worst paths of the bin-update and tap pipelines on the routed
  layout with its SPEF: spread 1.61 ns against 2.26 (`runs/stage_paths.txt`).
- The four-state simulation of the routed netlist passes (no control output
  and no `scan_out` unknown after reset), and the scan-shift simulation
  passes all 32 chains of the routed netlist.
- RTL freeze at commit c27e6f7, with the outline fixed at 2,201.28 x
  1,572.48 um (`runs/rtl_freeze.rst`).

Open:

- Setup after detailed routing: -0.47 ns on 26 of 18,871 endpoints at the
  slow corner (TNS -3.95 ns), in the squarer of the result unit, the
  resampler, the window's d registers and the host interface. Global
  routing read -0.14 ns.
- Hold: -0.014 ns at the slow corner and -0.003 ns at the typical corner on
  two SRAM `A_DIN` pins of `u_sv_re`.
- Electrical: 62 pins over the slow-corner slew limit (worst 3.23 ns against
  2.51), 26 over 300 fF at the slow corner and four SRAM `A_DOUT` pins over
  64 fF at the fast corner.
- The ECO stage (`make -f flow/flow.mk route-repair`) repairs these misses
  before routing again, but its new route came out at -2.17 ns, and with the
  unchanged wires kept the router did not converge. It is out of the finish
  chain (`runs/route_rows.rst`).
- The cell count is about 78,000 standard cells at the floorplan and 89,087
  routed, against the planned 31,000 and the 62,000 ceiling of the locked
  limits (design review C8). The size check allows it.

The figures above come from commit 04f3e2e of this repository.

## Targets and results

The targets of the specification are compared with the measured figures
in the following table. "rows" is the routed run of RTL c27e6f7 on the
macro-row floorplan (`runs/runs.rst`).

| Item | Target | Measured | Run |
| --- | --- | --- | --- |
| Function | bit-exact against the model | 8 of 8 bench runs pass | whole sign-off run, rows |
| Cycles per resampled sample | 400 at H = 50 | 400 | bench `FIGURE sample_cycles` |
| Bin latency | at most 7, identical | 6 for every bin | bench `FIGURE bin_latency_cycles` |
| Mutants | 26 of 30, 14 of 20 | pass (default draw) | whole sign-off run, rows |
| Coverage | 90% lines and branches | 100%, 99.8% | CI |
| Core clock, placed | 7.52 ns, slow corner, OCV | WNS +0.07 ns, TNS 0 | rows |
| Core clock, routed | 7.52 ns | WNS -0.47 ns (26 endpoints, TNS -3.95 ns) | rows, sign-off |
| Hold | 0 | -0.014 ns slow, -0.003 ns typical (two SRAM pins), fast corner met | rows, sign-off |
| Clock-pin slew | 150 ps at typical | 86.7 ps | rows, sign-off |
| Stage spread | at most 2.26 ns | 1.61 ns routed with SPEF | rows |
| Scan | chains of at most 400 | 32 chains, longest 295 | rows |
| Outline | 1.4:1 at 53% | 2,201.28 x 1,572.48 um, 54.3% placed | rows |
| Layers | signals Metal1 to Metal5 | Metal2 to Metal5 used, TopMetal2 empty (TM2.bR check: 0 markers) | rows |
| Static IR drop | 3% per rail | 0.129% (1.55 mV), fed at 290 TopMetal2 strap crossings per net, 63.2 mW | rows, sign-off |
| Maximum fanout | 24 (kit Liberty 8) | fanout met; 62 slew and 26 capacitance misses | rows, sign-off |
| DRC, LVS | clean | clean (862 KLayout rules, density not checked) | rows, sign-off |
| Memories | eight single-port macros | six 256x48, two 256x64, 611,460 um2 | rows |
| Cells | about 31,000 | 78,423 at the floorplan, 89,087 routed | rows |

The clone record is `runs/clones.txt` (run rows: one register, one clone).
The block is flat, so flat timing across a hierarchy does not apply.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It checks the reference model and its cases, runs `signoff run
signoff/yorktona_hme.toml --only lock,design,bench,coverage,mutants`, takes
the flow through global placement, holds the placed design to the floorplan
and scan targets (and shows that check failing on a damaged copy), runs
`signoff run --early` on the placed database, and runs the four-state and
scan-shift simulations with their failing inputs. It took 9 minutes on a
clean clone at commit b3b03b8, with an empty `HOME`.

Other targets:

| Target | Content |
| --- | --- |
| `make bench` | Testbench runs on the RTL through `signoff` |
| `make mutants`, `make coverage` | Mutant and coverage checks |
| `make -f flow/flow.mk synth floorplan place clone cts grt route finish` | Flow stages into `build/flow` |
| `make -f flow/flow.mk route-repair` | ECO repair of the routed database into `5_4_route_repair.odb`, outside the finish chain |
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
