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

Release 1.2 is not signed off: `make signoff` from a clean checkout of
commit ee5a6fd with an empty build folder (run `rel12l`) had not ended
when this status was written. Its flow rebuilt the final database, DEF,
GDS and netlist of run `rel12k` byte for byte, its LEF, Liberty and SDC
views equal the committed ones, and the view GDS and SPEF files differ
from those of `rel12k` only in their time stamps (KLayout finds the two
GDS layouts identical). Its sign-off run had begun, with `rebuilt`
passing, and its own checks had not run.

Release 1.2 is the layout of run `rel12k` (`runs/route_rel12k.rst`): the
RTL of commit 903b498, whose resampler step 5 rounds every exact half up,
and the flow of commit 16d5c7a, on the release 1.2 outline of 401 rows by
4,421 sites. It is the build folder of run `rel12i` continued from its ECO
stage, whose second round now buffers the SRAM output net that `rel12i`
left at 63.34 fF. A clean `make signoff` at commit fdf6c14 (run `rel12j`)
rebuilt synthesis, placement, tree, routing and the first ECO plan of
that folder byte for byte before it was stopped. Release 1.2 recovers
standard-cell area on the function, ports, macros, clocks, modes, clock
gates and scan chains of release 1.1.

**A whole `signoff run signoff/yorktona_hme.toml` on run `rel12k` ends
SIGNOFF PASS (30 passed; not applicable: lock, frozen, levels, faults)** in
both modes at every corner with the locked limits and the committed views
of `rel12k`, and every own check passes on it (`make -k -f
scripts/checks.mk checks`). `signoff run --release` on `rel12k` ends SIGNOFF PASS as well (30
passed), its `record` check within 2% of `runs/signoff.csv`. The lock check passes in the
project's own checkout (`signoff run --only lock`). Release 1.2 meets its
targets of logic cells, die area and routed cell area, which release 1.1
fails under the same limits. `signoff/pending` is empty.

Closed on release 1.2 (run `rel12k`):

- Function: the testbench passes its 11 runs bit-exact against the model,
  with the `halves` case for exact halves of the resampler's division by
  six, at 400 cycles per resampled sample and a bin latency of 6 for every
  bin, on the RTL and on both netlists. `divide-check` evaluates step 5
  for all 2^30 values of `g0` from the RTL's constants, and fails on the
  earlier constants. Coverage (100% of lines, 99.8% of branches) and
  mutants (29 of 30, 20 of 20) pass.
- Targets of release 1.2: 51,153 logic cells in the size check against the
  ceiling of 62,000, a die of 3,279,555 um2 under 3,280,000, and
  1,209,822 um2 of routed cell area against 1,265,000.
- Timing: setup +0.574 ns at the slow corner between registers and +0.911 ns
  on the outputs, hold +0.088 ns (slow), +0.042 ns (typical) and +0.023 ns
  (fast) in both modes, gating checks included; port skew 0.273 ns (slow),
  0.179 ns (typical), 0.116 ns (fast); clock-pin slew 80.9 ps at the typical
  corner; IR drop 0.081% on VSS and 0.103% on VDD; power 29.5 mW on the
  `workload` case and 14.5 mW on `rate` (`make power-rate`).
- Synthesis keeps the carry trees of the resampler's products and sums, the
  lanes' product add and the window's sample difference
  (`runs/synthesis_12.rst`); the basis grew to 1,117,019 um2, so the
  starting utilization of the 401-row outline is 53.7%.
- Own checks: stage spread 1.999 ns against 2.256 ns (`stage-paths`,
  longest 5.338 ns, shortest 3.339 ns), SRAM output load 55.57 fF at the
  slow corner against the project's margin of 58 fF (`dout-load`), the
  hand-off SDC equal to the project's constraints within 2 ps in all six
  mode and corner pairs (`handoff-sdc`), `host-slack` (0.786 ns from the
  ports and 0.911 ns to them at the slow corner, 0.107 ns of hold at the
  fast corner), `scan-shift` on all 32 chains of the routed netlist
  (longest 305 flops), the four-state runs on the RTL and the netlist, and
  the TopMetal2 spacing.

Open and listed:

- The release layout is a continued build folder, and the clean rebuild
  that would sign it off (`rel12l`) had not ended its sign-off run and own
  checks (see above).
- The resize step of the placement leaves two SCD pins pointing at nets
  that do not hold them (`u_host.buffer_read[2]`, `u_resampler.mac_a[9]`),
  which cut two scan chains in the first sign-off run of `rel12i`. The
  third ECO round reconnects such pins from the chain list and stops on any
  other stale pin (`flow/stale_pins.tcl`), but the placement itself still
  makes them.
- The starting utilization of the outline is 53.7% in place of the 53% of
  the outline rule, since the kept carry trees added 21,749 um2 to the
  basis after the freeze and the outline stays at the die ceiling.
- The cell count is 51,153 logic cells against the planned 31,000, within
  the ceiling of 62,000.
- One mutant survives (`u_lane_v.din_re[46]` stuck at 0), on a state bit
  that no output reads.
- The scan-shift simulation gives every flop 0.1 ns from clock to Q, and
  power comes from an activity run without cell delays, so glitch power is
  left out.
- `runs/signoff.csv` holds the figures of `rel12i`'s recorded run; those of
  `rel12k` lie within its 2% (sign-off's `record` check passed), so it was
  not recorded again.

Release 1.1, the previous release, is the layout of run `rel11e`: the build of commit 97fe260
(`make signoff` in a clean clone from an empty build folder, run
`rel11d`), continued at commit 1a1439a from its second ECO round with a
third, scripted ECO round for two far clock pins. It keeps the function,
ports, macros, outline and targets of release 1.0 and recovers clock
power with a clock tree from sized buffers and five more clock gates (bin
engine, window load, squarer, energy datapath, host packets).

**`signoff run --release` on release 1.1 ends SIGNOFF PASS (30 passed)**
(`runs/route_rel11e.rst`), with its views and record committed at
d1b2873. Both power goals are met: 29.3 mW on the `workload` case against
63.8 mW in release 1.0 (goal 40 mW), and 14.2 mW on the `rate` case
against 55.2 mW (goal 40%, 22.08 mW). The project's own checks pass on
it. The release notes are in `doc/release.rst`.

**`make signoff` from a clean checkout of 19ff78a with an empty build
folder ends SIGNOFF PASS (30 passed) with the own checks passing**
(run `rel11f`, 2 h 36 min on 8 threads, `runs/route_rel11f.rst`). It
rebuilt the routed database of `rel11e` byte for byte.

Release 1.0 (run `rel`, commit 76f8b8b) is signed off: SIGNOFF PASS, 30
passed, and `signoff run --release` 31 passed (`runs/signoff_rel.rst`).
`make signoff` in a checkout of 76f8b8b rebuilds it.

Closed on release 1.1:

- Function: the testbench passes its 10 runs bit-exact against the model,
  with 400 cycles per resampled sample and a bin latency of 6 for every
  bin, on the RTL and on both netlists. Each clock gate carries an RTL
  assertion of its rule, checked in every bench run. Coverage (100% of
  lines, 99.8% of branches) and mutants (29 of 30, 20 of 20) pass.
- Timing: setup +0.0006 ns at the slow corner on an output path and
  +0.075 ns between registers, hold +0.046 ns (slow), +0.044 ns
  (typical) and +0.025 ns (fast), in both modes, gating checks included;
  port skew 0.255 ns (slow), 0.167 ns (typical), 0.103 ns (fast).
- Stage spread 1.484 ns against 2.256 ns (`stage-paths`,
  `runs/stage_paths.txt`).
- Power: both goals, with the split by group, unit and clock root
  (`runs/power_rel11e_workload.txt`, `runs/power_rel11e_rate.txt`,
  `runs/power_release.rst`).
- Electrical, clock-pin slew (109.7 ps), IR drop, DRC, LVS, antennas,
  equivalence, crossings, gate-level simulation, the die-area goal, the
  clone record, scan chains of at most 306 flops that all shift, the SRAM
  output load, the four-state runs and the hand-off SDC.
- Rebuild: `make signoff` from a clean checkout (run `rel11f`).
- Record: a whole `signoff run --record` on the release layout ended
  SIGNOFF PASS (29 passed) and wrote `runs/signoff.csv`
  (`runs/route_rel11e.rst`, section 5).

Open and listed:

- The setup margin of the host outputs is 0.6 ps at the slow corner, and
  the worst SRAM output load 63.40 fF against 64 fF.
- The cell count, 71,981 without buffers and ties and 91,605 placed, is
  past the ceiling of 62,000. The limits of release 1.2 allow no more than
  the ceiling and add a die ceiling of 3,280,000 um2 and a routed cell-area
  goal of 1,265,000 um2, so a whole sign-off run of release 1.1 now fails
  the size check and both goals, which release 1.2 is to meet.
- One mutant survives on a state bit that no output reads.
- The scan-shift simulation gives every flop 0.1 ns from clock to Q.
- Power comes from sign-off's activity run without cell delays, so glitch
  power is left out.

The figures above come from run rel11e of commit 1a1439a, and run rel11f
of commit 19ff78a gave the same.

## Targets and results

The targets of the specification are compared with the measured figures
in the following table. "rel12k" is the release 1.2 layout, "rel11e" the
release 1.1 layout and "rel" the release 1.0 layout (`runs/runs.rst`). The
release 1.2 figures come from its sign-off run and own checks at commit
ee5a6fd (`runs/route_rel12k.rst`).

| Item | Target | rel12k (1.2) | rel11e (1.1) | rel (1.0) |
| --- | --- | --- | --- | --- |
| Function | bit-exact against the model | 11 of 11 bench runs pass | 10 of 10 bench runs pass | 8 of 8 |
| Cycles per resampled sample | 400 at H = 50 | 400 | 400 | 400 |
| Bin latency | at most 7, identical | 6 for every bin | 6 for every bin | 6 |
| Mutants | 85% and 70% | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Coverage | 90% lines and branches | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% |
| Core clock, routed | 7.52 ns, slow corner, OCV | setup +0.574 ns (registers), +0.911 ns (outputs) | setup +0.0006 ns (output), +0.075 ns (registers) | +0.134 ns |
| Hold | 0 | +0.088 slow, +0.042 typical, +0.023 fast (ns) | +0.046 slow, +0.044 typical, +0.025 fast (ns) | +0.044, +0.055, +0.029 |
| Clock-pin slew | 150 ps at typical | 80.9 ps | 109.7 ps | 96.5 ps |
| Port skew | 0.5 ns of the mean | 0.273 (slow), 0.179 (typical), 0.116 (fast) ns | 0.255 (slow), 0.167 (typical), 0.103 (fast) ns | 0.153, 0.102, 0.068 |
| Stage spread | at most 2.256 ns | 1.999 ns | 1.484 ns | 1.80 ns |
| Clone record | each clone with slack before and after | 44 registers cloned, 52 clones (`runs/clones.txt`) | 441 candidates, 25 registers cloned (`runs/clones.txt`) | 441, 19 |
| Scan | chains of at most 400 | 32 chains, longest 305, all shift | 32 chains, longest 306, all shift | longest 304 |
| Outline | 1.4:1 at 53%, die-area goal | die 3,279,555 um2, 53.7% at the start, 56.6% routed with macros | die 3,526,758 um2, 57.4% routed with macros | 59.1% |
| Static IR drop | 3% per rail | VSS 0.081%, VDD 0.103% | VSS 0.094%, VDD 0.080% | 0.239%, 0.171% |
| Power, `workload` | at most 40 mW | 29.5 mW | 29.3 mW | 63.8 mW |
| Power, `rate` | at most 40% of 1.0 (22.08 mW) | 14.5 mW (26.3%) | 14.2 mW (25.8%) | 55.2 mW |
| Maximum fanout | 24 (kit Liberty 8) | met | met | met |
| Slew, capacitance | Liberty and SDC limits | met at every corner | met at every corner | met |
| SRAM output load | 64 fF | 55.57 fF slow, 50.07 typical, 44.61 fast (project margin 58 fF) | 63.40 fF slow, 57.07 typical, 50.77 fast | 56.0 fF |
| DRC, LVS | clean | clean | clean | clean |
| Memories | eight single-port macros | six 256x48, two 256x64, 611,460 um2 | same | same |
| Routed cell area | at most 1,265,000 um2 (release 1.2) | 1,209,822 um2 | 1,375,883 um2 | n/r |
| Die area | at most 3,280,000 um2 (release 1.2) | 3,279,555 um2 | 3,526,758 um2 | same |
| Cells | about 31,000 | 51,153 without buffers and ties, 64,558 placed without fill and taps | 71,981 without buffers and ties, 91,605 placed | 72,089, 91,424 |

The block is flat, so flat timing across a hierarchy does not apply.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It checks the reference model and its cases, evaluates the resampler's
division by six for every input from the RTL's constants
(`scripts/divide_check.py`, and a copy with an earlier constant set that
must fail), runs `signoff run
signoff/yorktona_hme.toml --only lock,design,bench,coverage,mutants`, takes
the flow through global placement, holds the placed design to the floorplan
and scan targets (and shows that check failing on a damaged copy), runs
`signoff run --early` on the placed database, and runs the four-state and
scan-shift simulations with their failing inputs, and the placement hooks
with their failing inputs.

Other targets:

| Target | Content |
| --- | --- |
| `make bench` | Testbench runs on the RTL through `signoff` |
| `make mutants`, `make coverage` | Mutant and coverage checks |
| `make -f flow/flow.mk synth floorplan place cts grt route eco finish` | Flow stages into `build/flow`; `place` clones registers on the global placement, `eco` repairs the routed database in three rounds (timing and electrical twice, then far clock pins and stale scan inputs) and `finish` reads its result |
| `make -f scripts/checks.mk checks` | Stage paths, four-state, scan-shift, TopMetal2 spacing, hand-off SDC, SRAM output load (58 fF) and host port slack (0.15 ns) checks on the latest database; `checks-bad` shows each failing on a bad input |
| `make -f scripts/checks.mk area-basis area-routed` | Cell area by kind and by unit at the outline's basis and on the routed database (`scripts/area_report.tcl`) |
| `make -f flow/flow.mk outline` | Core size for 53% starting utilization from the floorplan database |
| `make -f flow/flow.mk placement-hooks-bad` | The SRAM output register and tie sharing hooks stopping on damaged copies of the global placement |
| `make -f flow/flow.mk picture PLACED=DB PICTURE=PNG` | Layout picture with the cells coloured by unit and the macros outlined |
| `make signoff` | Whole flow to GDS, the hand-off views, the full sign-off run and the project's own checks |
| `make views` | Hand-off views in `build/views`: GDS, LEF, Liberty (slow, fast), netlist, SPEF (slow, typical, fast), one SDC per mode and corner, with SHA-256 sums; `make -f flow/flow.mk views-commit` copies LEF, Liberty and SDC into `views/` |
| `make feed-points` | Regenerates `signoff/feed_points.toml`, the supply feed points at the SoC strap crossings |
| `make model` | Reference model self-test and comparison with the committed cases |
| `make divide-check divide-check-bad` | Resampler step 5 against `floor((g0 + 3) / 6)` for all 2^30 values of `g0`, and the failing copy |
| `make power-rate VARIANT=NAME` | Sign-off's power check on one line cycle of the `rate` case (`signoff/yorktona_hme_rate.toml`), into `build/power-rate-NAME` |
| `make power-split VARIANT=NAME POWER_RUN=FOLDER` | Power of a sign-off run by group, unit and clock root (`scripts/power_split.py`); `power-split-bad` shows it failing on a foreign table |

`build/` is a work area. It can be a link to a folder elsewhere, and every
result is rebuilt from the committed files.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; the design is signed off when `make signoff` from a
clean checkout ends SIGNOFF PASS with the project's own checks passing),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), the
ihp-sg13g2 kit in `$PDK_ROOT`, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy, which `scripts/divide_check.py` imports (`.ci/run`
installs it where it is missing). No other package beyond the standard
library is imported.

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
| `views/` | Committed hand-off views of the release: LEF, Liberty (slow, fast), hand-off SDC per mode and corner |
