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

Release 1.0 is the layout of run `rel`: RTL 0759730 on the macro-row
floorplan with the flow of commit 366eb52, routed, ECO-repaired and filled.
Its whole `signoff run` ended `SIGNOFF PASS yorktona_hme: 30 passed` in both
modes at the slow, typical and fast corners, with nothing on the pending
list (record in `runs/signoff_rel.rst`, figures in `runs/signoff.csv`), and
the project's own checks passed on it. `signoff run --release` on the same
layout with the committed views ended `SIGNOFF PASS yorktona_hme: 31
passed`. `make signoff` in a clean clone at commit 34b39e0, from an empty
build folder, rebuilt the same routed netlist and DEF byte for byte, ended
`SIGNOFF PASS` (30 passed) and passed the project's own checks
(`runs/signoff_rel.rst`, section 6). The release notes are in
`doc/release.rst`.

Closed:

- Function: the testbench passes its 8 runs bit-exact against the model,
  with 400 cycles per resampled sample and a bin latency of 6 for every bin.
  Mutants (30 of 30, 20 of 20) and coverage (100% of lines, 99.8% of
  branches) pass.
- Timing: setup +0.134 ns at the slow corner, hold +0.044 ns (slow),
  +0.055 ns (typical) and +0.029 ns (fast), in both modes.
- Electrical: no slew, capacitance or fanout miss at any corner. The SRAM
  outputs, which sign-off excuses, carry at most 56.0 fF against their
  64 fF (`dout-load`).
- Clocks: clock-pin slew 96.5 ps at the typical corner, port skew 0.153 ns
  against 0.5 at the slow corner, with no port chain.
- Stage balance: the 13 arithmetic stages of the bin-update and result
  pipelines lie between 3.90 and 5.70 ns with sign-off's slow extraction,
  a spread of 1.80 ns against 2.256 (`runs/stage_paths.txt`).
- Cloning on the global placement: 441 candidates, 19 registers cloned,
  each listed with its slack before and after (`runs/clones.txt`).
- Routing without router or KLayout DRC markers, LVS, antenna, equivalence,
  crossings, gate-level simulation, RTL comparison, IR drop and power.
- Hand-off views: LEF, Liberty (slow, fast) and both hand-off SDCs are
  committed in `views/` and compared with the release by sign-off's
  `rebuilt` check. The hand-off SDC times like the project's constraints
  within 2 ps in every mode and corner (`handoff-sdc`).
- Outline: the die of 2,221.44 x 1,587.60 um meets the die-area goal of the
  locked limits.

How the release differs from run `ps` (`runs/route_rel.rst`): the squarer,
the divider and the window's sample difference were reshaped in the RTL to
balance the arithmetic stages, the host result stream leaves through a
two-entry buffer so that `host_tx_ready` drives 7 registers, cloning runs
on the global placement ahead of the setup repair, and the ECO judges hold
on extracted wires in two rounds.

Open and listed:

- The cell count is 72,089 without buffers and ties, 138,660 from
  synthesis with ABC's buffers and 91,424 placed, against the 31,000 of the
  plan (specification section 8.1 says what each count includes and where
  the cells are). The size check allows up to 93,000.
- The scan-shift simulation gives every flop 0.1 ns from clock to Q, since
  the kit's models switch in zero time; hold in shift mode rests on
  sign-off's timing.
- The hand-off SDC is Tcl with a corner switch (`::hme_corner`), which a
  strict SDC reader without Tcl cannot read, and it carries no written
  reasons for its exceptions, which stand in `constraints/`.
- The port-chain margin of 0.12 ns in `flow/port_skew.tcl` rests on the
  drift measured on one layout (run `ps`). Run `rel` needed no chain.

The figures above come from run rel, built with the flow of commit 366eb52
of this repository; commit 34b39e0 rebuilds them.

## Targets and results

The targets of the specification are compared with the measured figures
in the following table. "rel" is the routed, ECO-repaired release layout
of RTL 0759730 (`runs/runs.rst`).

| Item | Target | Measured | Run |
| --- | --- | --- | --- |
| Function | bit-exact against the model | 8 of 8 bench runs pass | whole sign-off run, rel |
| Cycles per resampled sample | 400 at H = 50 | 400 | bench `FIGURE sample_cycles` |
| Bin latency | at most 7, identical | 6 for every bin | bench `FIGURE bin_latency_cycles` |
| Mutants | 85% and 70% | 30 of 30, 20 of 20 | whole sign-off run, rel |
| Coverage | 90% lines and branches | 100%, 99.8% | CI, whole sign-off run |
| Core clock, routed | 7.52 ns, slow corner, OCV | setup +0.134 ns, TNS 0 | rel, sign-off |
| Hold | 0 | +0.044 ns slow, +0.055 ns typical, +0.029 ns fast | rel, sign-off |
| Clock-pin slew | 150 ps at typical | 96.5 ps | rel, sign-off |
| Port skew | 0.5 ns of the mean | 0.153 ns (slow), 0.102 (typical), 0.068 (fast) | rel, sign-off |
| Stage spread | at most 2.256 ns | 1.80 ns over 13 stages, routed with sign-off's slow SPEF | rel |
| Clone record | each clone with slack before and after | 19 clones, 441 candidates listed | rel |
| Scan | chains of at most 400 | 32 chains, longest 304 | rel |
| Outline | 1.4:1 at 53%, die-area goal | 2,201.28 x 1,572.48 um core, die 3,526,758 um2, 59.1% routed with macros | rel, sign-off |
| Layers | signals Metal1 to Metal5 | Metal2 to Metal5 used, TopMetal2 empty (TM2.bR check: 0 markers) | rel |
| Static IR drop | 3% per rail | VSS 0.239% (2.87 mV), VDD 0.171% (2.06 mV), fed at 290 TopMetal2 strap crossings per net | rel, sign-off |
| Power | none set | 63.8 mW, workload case, typical corner | rel, sign-off |
| Maximum fanout | 24 (kit Liberty 8) | met | rel, sign-off |
| Slew, capacitance | Liberty and SDC limits | met at every corner | rel, sign-off |
| SRAM output load | 64 fF | 56.0 fF slow, 50.5 typical, 45.0 fast | rel, `dout-load` |
| DRC, LVS | clean | clean (862 KLayout rules, density not checked) | rel, sign-off |
| Memories | eight single-port macros | six 256x48, two 256x64, 611,460 um2 | rel |
| Cells | about 31,000 | 72,089 without buffers and ties, 91,424 placed | rel, sign-off |

The block is flat, so flat timing across a hierarchy does not apply.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It checks the reference model and its cases, runs `signoff run
signoff/yorktona_hme.toml --only lock,design,bench,coverage,mutants`, takes
the flow through global placement, holds the placed design to the floorplan
and scan targets (and shows that check failing on a damaged copy), runs
`signoff run --early` on the placed database, and runs the four-state and
scan-shift simulations with their failing inputs.

Other targets:

| Target | Content |
| --- | --- |
| `make bench` | Testbench runs on the RTL through `signoff` |
| `make mutants`, `make coverage` | Mutant and coverage checks |
| `make -f flow/flow.mk synth floorplan place cts grt route eco finish` | Flow stages into `build/flow`; `place` clones registers on the global placement, `eco` repairs the routed database in two rounds and `finish` reads its result |
| `make -f scripts/checks.mk checks` | Stage paths, four-state, scan-shift, TopMetal2 spacing, hand-off SDC and SRAM output load checks on the latest database; `checks-bad` shows each failing on a bad input |
| `make signoff` | Whole flow to GDS, the hand-off views, the full sign-off run and the project's own checks |
| `make views` | Hand-off views in `build/views`: GDS, LEF, Liberty (slow, fast), netlist, SPEF (slow, typical, fast), SDC of both modes, with SHA-256 sums; `make -f flow/flow.mk views-commit` copies LEF, Liberty and SDC into `views/` |
| `make feed-points` | Regenerates `signoff/feed_points.toml`, the supply feed points at the SoC strap crossings |
| `make model` | Reference model self-test and comparison with the committed cases |
| `make power-rate VARIANT=NAME` | Sign-off's power check on one line cycle of the `rate` case (`signoff/yorktona_hme_rate.toml`), into `build/power-rate-NAME` |
| `make power-split VARIANT=NAME POWER_RUN=FOLDER` | Power of a sign-off run by group, unit and clock root (`scripts/power_split.py`); `power-split-bad` shows it failing on a foreign table |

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
| `doc/` | Specification, interface, integration notes, design review, release notes |
| `runs/` | Run table, run records, layout picture, report excerpts |
| `views/` | Committed hand-off views of the release: LEF, Liberty (slow, fast), hand-off SDC of both modes |
