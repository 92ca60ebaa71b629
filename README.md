# Forssa-CCE

Forssa-CCE is one cell-to-cell compare slice of a multi-beam inspection chip, in IHP SG13G2. It serves two beamlets of 8-bit voltage-contrast pixels at one pixel per clock each, keeps three 4,096-pixel rows per beamlet in twelve 256x64 SRAMs, and compares every pixel with bilinear resamples of the same pattern one pitch before and after it, corrected by a beam-distortion map held in two 64x64 SRAMs. Per pixel it outputs a signed difference and a shot-noise flag, 16 cycles after the end of the input row. The block is one flat level, `forssa_cce`, in an L-shaped outline. It is to be signed off at 138 MHz and then brought to 143 MHz by timing ECO on the routed database.

![Placed forssa_cce](runs/placed.png)

## Targets and results

Figures come from the runs named; the design is **not signed off**. The whole sign-off run (`make signoff`) has not been made yet. The RTL is frozen (see below).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C, 5% OCV, 0.2 ns uncertainty) | 138 MHz (7.25 ns) | placed WNS +0.045 ns (ideal clocks), +0.089 ns after the tree, -0.427 ns at global route | placement on the 53% outline |
| ECO clock | 143 MHz (7.0 ns) | placed WNS -0.205 ns | placement on the 53% outline |
| setup and hold after routing, extracted | no violation | func: setup -0.115 ns (TNS -0.38 ns, 7 endpoints) at slow, hold +0.112 ns at slow and +0.008 ns at fast; shift: setup +18.578 ns, hold +0.008 ns (the flow's final timing after the ECO stage; -0.170 ns and -0.005 ns before it) | routed pass on the 53% outline, commit 2de2590 |
| throughput | 1000 pixels per 1000 cycles per beamlet | 1000 | bench `workload`, commit d3e79eb |
| row latency | at most 17 cycles, fixed | 16 on every row | bench `workload` |
| size | about 31,000 cells, 14 SRAMs | 39,611 cells without synthesis buffers (1,703 shared ties included), 8,203 flops, 14 SRAMs, at `REF_PERIODS` = 2 | `make synth`, commit d3e79eb |
| utilization | 53% over the L, fixed at RTL freeze | outline sized for 53% from the routed pass; 50.2% placed, before the tree | placement on the 53% outline |
| outline | 2:1, northeast quarter notched | die 3386.88 x 1693.44 um (5,735,478 um2), notch from (1693.44, 846.72) | floorplan |
| pin edges, macro orientations, chains, layers | as specified | all met; 8 core chains and 1 ring chain | `make flow-ci`, placement on the 53% outline |
| global-route overflow | none | 0 on every layer and at every channel mouth | placement on the 53% outline |
| static IR drop | within 3% per rail | VSS 3.12% on the earlier outline (rails half under SRAMs), VDD 0.14% | `signoff --only power,ir` on a copy of the first routed pass |
| routing, antennas | clean | 0 router markers, 0 antenna violations, 0 overflow | routed pass on the 53% outline |
| DRC, LVS (kit decks) | clean | LVS passes; DRC failed 9 rules at abutting SRAMs and SRAM edges, now spaced, not run again | `signoff --only decks`, commit c2bf5df |
| function checks | bench, coverage 90%, mutants (85% and 70%) | bench 16 of 16; lines 99.6%, branches 99.1%; mutants 29 of 30 and 18 of 20 | `make function` |
| crossings | every crossing listed | 10 of 10 items, 104 crossings | `signoff --only crossings` on a copy of the first routed pass |
| constraints | sign-off's sdc, constrained, exceptions | pass | `signoff --early` on the placement on the 53% outline |

## Status

- Closed: specification, interface and review table; RTL of the whole slice at full size; reference model and self-checking bench (twelve runs, all passing) with 99.6% line and 99.1% branch coverage; constraints for `func` and `shift`; crossing entries; power sources where the chip's TopMetal2 crosses the block's TopMetal1 (*Forssa-CCE integration notes*, section *Power*); ORFS synthesis and the own stages from floorplan to GDS; the four-state reset, scan shift, utilization and clock-arrival checks.
- RTL freeze: the RTL is frozen at commit d3e79eb. The outline follows from it (*Forssa-CCE specification*, section *Outline*), and a later RTL change needs a reason from a report, a review finding or a failing test.
- Open: the timing ECO stage (`flow/eco.tcl`) meets hold but leaves setup at -0.115 ns, since its second full routing moves the detours; the whole sign-off run in both modes and `runs/signoff.csv`; the kit's DRC on the spaced macros; the SRAM clock leads on extracted wires; then the 143 MHz ECO. The misses stand in `signoff/pending` and those of the own layout checks in `scripts/pending`, each with its figure, and `runs/outline_and_eco.rst` has the runs. `signoff` is the project's sign-off command, and no item is listed as a fault of the command.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/`, `model/`, `tests/cases/` | top-level testbench, Python reference model and the cases it generates |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS synthesis settings and the own OpenROAD stages (floorplan to GDS) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | own checks that the sign-off command does not make |
| `doc/` | specification, interface, verification plan, design review, integration notes |
| `runs/` | table of runs, a record of each run that decided something, layout pictures |

## Tools

The flow needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, the IHP SG13G2 kit (`$PDK_ROOT`) and the `signoff` command, which is the project's sign-off.

## Test command

`bash .ci/run` is what CI runs: the model checks, the regenerated cases against the committed ones, `signoff run --only lock,design,bench,coverage,mutants`, synthesis and the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check with its bad-input case, and the four-state reset and scan shift checks with theirs. It ends with a line `N passed, M failed`.

Other targets: `make bench` (all bench runs in Verilator), `make synth`, `make place`, `make gds`, `make layout-checks`, `make signoff` (every stage to GDS, the own checks and the whole sign-off, hours; `RECORD=1` records `runs/signoff.csv`), `make help`.
