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
constraints and flow are complete at full size (H = 50). The last whole
`signoff run` (on the routed `base` layout of RTL 439019e, record in
`runs/signoff_base.rst`) passed 24 checks, DRC, LVS, IR drop and
equivalence among them (IR drop then judged again with the supply fed at the
SoC strap crossings: 0.11%), and failed slack, electrical, clocks, gatesim, rtl
and record. Every miss stands in `signoff/pending` with its figure.

Closed:

- Function: the testbench passes its 8 runs bit-exact against the model,
  with 400 cycles per resampled sample and a bin latency of 6 for every bin.
  Mutants and coverage pass in CI.
- Placement on the designed floorplan at 7.52 ns: setup WNS +0.20 ns, TNS 0,
  slow and fast corners (run c27e of RTL c27e6f7, `runs/runs.rst`).
- Per-stage worst paths of the bin-update and tap pipelines: spread 1.74 ns
  against 2.26 at placement (run c27e, `runs/stage_paths_placed.txt`).
- Routing of the base layout: no router or KLayout DRC marker, LVS clean, no
  antenna violation (`runs/route.rst`).
- RTL freeze at commit c27e6f7, with the outline fixed at 2,201.28 x
  1,572.48 um (`runs/rtl_freeze.rst`).

Open:

- Setup and electrical misses after detailed routing: -2.28 ns on 116
  endpoints and 168 slew misses on the base layout. Nets with pins on both
  sides of a macro sandwich detour around it and see about four times the
  estimated capacitance. A repair on the routed database made it worse
  (-2.45 ns). The cause and the next step are in `runs/signoff_base.rst`.
- Clock slew at 2 pins and a 4 ps hold miss at two SRAM inputs (base layout).
- The stage spread on the routed base layout is 3.99 ns with its extracted
  parasitics (`runs/stage_paths.txt`), from the same detours.
- The four-state run of the routed netlist shows `scan_out` unknown after
  reset, because every chain ends on a register without reset (the RTL
  and the synthesized netlist pass). The scan-shift simulation passes all
  32 chains of the routed netlist.
- gatesim and rtl wait for a layout of the current RTL, and
  `runs/signoff.csv` for its first whole run.
- The cell count is about 78,000 standard cells at the floorplan, against
  the planned 31,000 and the 62,000 ceiling of the locked limits
  (design review C8). The size check allows it.

The figures above come from commit 687b690 of this repository unless a run
names another RTL commit.

## Targets and results

The targets of the specification are compared with the measured figures
in the following table. "base" is the routed run of RTL 439019e, and
"c27e" the placement of RTL c27e6f7 with the flow of 687b690 (both in
`runs/runs.rst`).

| Item | Target | Measured | Run |
| --- | --- | --- | --- |
| Function | bit-exact against the model | 8 of 8 bench runs pass | signoff bench, c27e6f7 |
| Cycles per resampled sample | 400 at H = 50 | 400 | bench `FIGURE sample_cycles` |
| Bin latency | at most 7, identical | 6 for every bin | bench `FIGURE bin_latency_cycles` |
| Mutants | 26 of 30, 14 of 20 | pass (default draw) | whole sign-off run on base, RTL c27e6f7 |
| Coverage | 90% lines and branches | 100%, 99.8% | CI |
| Core clock, placed | 7.52 ns, slow corner, OCV | WNS +0.20 ns, TNS 0 | c27e |
| Core clock, routed | 7.52 ns | WNS -2.28 ns (116 endpoints) | base |
| Hold, fast corner | 0 | -0.004 ns (2 SRAM pins) | base |
| Stage spread | at most 2.26 ns | 1.74 ns placed, 3.99 ns routed | c27e, base |
| Scan | chains of at most 400 | 32 chains, longest 291 | CI placement |
| Outline | 1.4:1 at 53% | 2,201.28 x 1,572.48 um, 52.8% | c27e |
| Layers | signals Metal1 to Metal5 | Metal2 to Metal5 used, TopMetal2 empty (TM2.bR check: 0 shapes, 0 markers) | base |
| Static IR drop | 3% per rail | 0.11% (1.3 mV), fed at 290 TopMetal2 strap crossings per net, 63.2 mW | base, `signoff --only power,ir` |
| Maximum fanout | 24 (kit Liberty 8) | electrical check fails on slew and capacitance, not fanout | base |
| DRC, LVS | clean | clean | base |
| Memories | eight single-port macros | six 256x48, two 256x64, 611,460 um2 | base |
| Cells | about 31,000 | 78,423 at the floorplan, 84,931 placed | c27e |

The clone record is `runs/clones.txt` (base run: 4 registers, 11 clones, worst
sink slack 0.164 ns before and 0.383 ns after). With the 0.8 ns placement
repair margin of the later flow, the clone stage of run c27e found no
register below its 0.6 ns limit and cloned nothing.

The block is flat, so flat timing across a hierarchy does not apply.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It checks the reference model and its cases, runs `signoff run
signoff/yorktona_hme.toml --only lock,design,bench,coverage,mutants`, takes
the flow through global placement, holds the placed design to the floorplan
and scan targets (and shows that check failing on a damaged copy), runs
`signoff run --early` on the placed database, and runs the four-state and
scan-shift simulations with their failing inputs. It took under 9 minutes on a
clean clone at commit 7ccbec1.

Other targets:

| Target | Content |
| --- | --- |
| `make bench` | Testbench runs on the RTL through `signoff` |
| `make mutants`, `make coverage` | Mutant and coverage checks |
| `make -f flow/flow.mk synth floorplan place cts grt route finish` | Flow stages into `build/flow` |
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
