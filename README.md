# Forssa-CCE

Forssa-CCE is one cell-to-cell compare slice of a multi-beam inspection chip, in IHP SG13G2. It serves two beamlets of 8-bit voltage-contrast pixels at one pixel per clock each, keeps three 4,096-pixel rows per beamlet in twelve 256x64 SRAMs, and compares every pixel with bilinear resamples of the same pattern one pitch before and after it, corrected by a beam-distortion map held in two 64x64 SRAMs. Per pixel it outputs a signed difference and a shot-noise flag, 16 cycles after the end of the input row. The block is one flat level, `forssa_cce`, in an L-shaped outline. It is to be signed off at 138 MHz and then brought to 143 MHz by timing ECO on the routed database.

<img src="runs/final.png" alt="Routed forssa_cce: Metal2 to TopMetal2 of the final GDS" width="560">

## Targets and results

Figures come from the runs named. The last whole sign-off run (`signoff run signoff/forssa_cce.toml`, both modes, slow, typical and fast corners, on the flow of commit 7b8139c) is recorded in `runs/signoff.csv` and `runs/whole_signoff.rst`: `SIGNOFF PASS forssa_cce: 29 passed` at 138 MHz (run of 2026-12-24, 2,323 s of it in the kit's DRC). The RTL is frozen (see below).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C, 5% OCV, 0.2 ns uncertainty) | 138 MHz (7.25 ns) | setup WNS +0.126 ns at slow, +2.138 ns at typical, +2.620 ns at fast; no failing endpoint | whole sign-off run, flow of 7b8139c |
| hold | no violation | func: +0.168 ns at slow, +0.113 ns at typical, +0.045 ns at fast; shift: +0.169, +0.113, +0.045 ns | whole sign-off run, flow of 7b8139c |
| scan shift (25 MHz) | no violation | setup +18.643 ns at slow | whole sign-off run, flow of 7b8139c |
| ECO clock | 143 MHz (7.0 ns) | signed-off wires read setup -0.125 ns at 7.0 ns; one trial ECO round gave -0.093 ns (TNS -0.27 ns, 4 endpoints), hold +0.044 ns; flow's timing, not signed off | trial ECO round at 7.0 ns (`runs/whole_signoff.rst`) |
| slew, capacitance, fanout | Liberty limits | no pin over at any corner or mode | whole sign-off run, flow of 7b8139c |
| throughput | 1000 pixels per 1000 cycles per beamlet | 1000 | bench `workload`, commit d3e79eb |
| row latency | at most 17 cycles, fixed | 16 on every row | bench `workload` |
| size | about 31,000 cells, 14 SRAMs | 39,611 cells without synthesis buffers (1,703 shared ties included), 8,203 flops, 14 SRAMs, at `REF_PERIODS` = 2; 50,890 cells in the final database with scan, tree, repair and diodes, fill left out | `make synth`, commit d3e79eb; flow of 7b8139c |
| utilization | 53% over the L, fixed at RTL freeze | 52.86% over the L on the final database (974,322 um2 of cells, 1,219,145 um2 of SRAMs, 4,149,351 um2 of L) | `make layout-checks`, flow of 7b8139c |
| outline | 2:1, northeast quarter notched | die 3386.88 x 1693.44 um (5,735,478 um2, limit 5,735,480), notch from (1693.44, 846.72) | floorplan; sign-off goal `die_area_um2` |
| SRAM clock lead | 0.5 to 0.8 ns before the registers at slow | 0.582 to 0.746 ns on the extracted wires, all 14 | `make layout-checks`, flow of 7b8139c |
| global-route overflow | none | 0 on every layer | routing stage and ECO stage |
| routing, antennas | clean | 0 router markers, 0 antenna violations | ECO stage, flow of 7b8139c |
| static IR drop | within 3% per rail | VDD 0.14%, VSS 0.12% at 352 feed points per rail | whole sign-off run, flow of 7b8139c |
| DRC, LVS (kit decks) | clean | DRC passes, 0 markers (SRAMs as the kit's black boxes); LVS passes (SRAMs as black boxes); the kit's density rules were not run, since the block has no metal fill of its own | whole sign-off run, flow of 7b8139c |
| function checks | bench, coverage 90%, mutants (85% and 70%) | bench 16 of 16; lines 99.6%, branches 99.1%; mutants 29 of 30 and 18 of 20 | `make function` |
| crossings | every crossing listed | 10 of 10 items | whole sign-off run |
| power | reported | 55.8 mW at typical in the functional workload | whole sign-off run |

## Status

- Closed: specification, interface and review table; RTL of the whole slice at full size; reference model and self-checking bench (twelve runs, all passing) with 99.6% line and 99.1% branch coverage; constraints for `func` and `shift`; crossing entries; power sources where the chip's TopMetal2 crosses the block's TopMetal1 (*Forssa-CCE integration notes*, section *Power*); ORFS synthesis and the own stages from floorplan to GDS, with a timing ECO stage on the routed database; the four-state reset, scan shift, utilization and clock-arrival checks, each seen to fail on its bad case.
- RTL freeze: the RTL is frozen at commit d3e79eb. The outline follows from it (*Forssa-CCE specification*, section *Outline*), and a later RTL change needs a reason from a report, a review finding or a failing test.
- Open: the ECO to 143 MHz on the routed database. `signoff/pending` is empty, since nothing fails at 138 MHz. The own layout checks pass on the final database. `signoff` is the project's sign-off command, and no item is listed as a fault of the command.
- Not checked: the kit's density rules (no metal fill in the block); the ECO stage's detailed routing is a full routing on kept global routes, since OpenROAD's incremental detailed routing broke this database (`runs/outline_and_eco.rst`). A stricter antenna reading of the final GDS (the kit's deck counting no driver) flags three gates inside the kit's SRAMs at ratios of 201.9 to 258.2 against 200; the kit's deck passes them, and they were not traced further (`runs/whole_signoff.rst`).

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

Other targets: `make bench` (all bench runs in Verilator), `make synth`, `make place`, `make gds`, `make layout-checks`, `make image` (picture of the final GDS), `make signoff` (every stage to GDS, the own checks and the whole sign-off, about three hours on 6 threads; `RECORD=1` records `runs/signoff.csv`), `make help`.
