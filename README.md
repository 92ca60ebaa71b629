# Forssa-CCE

Forssa-CCE is one cell-to-cell compare slice of a multi-beam inspection chip, in IHP SG13G2. It serves two beamlets of 8-bit voltage-contrast pixels at one pixel per clock each, keeps three 4,096-pixel rows per beamlet in twelve 256x64 SRAMs, and compares every pixel with bilinear resamples of the same pattern one pitch before and after it, corrected by a beam-distortion map held in two 64x64 SRAMs. Per pixel it outputs a signed difference and a shot-noise flag, 16 cycles after the end of the input row. The block is one flat level, `forssa_cce`, in an L-shaped outline. It ships in two revisions: the base, signed off at 138 MHz, and `forssa_cce_eco`, the base's routed database brought to 143 MHz by two scripted timing ECO rounds.

<img src="runs/final.png" alt="Routed forssa_cce: Metal2 to TopMetal2 of the final GDS" width="560">

## Release 1.0

This README is that of release 1.0. Its figures come from the release run in a clean checkout: the base's stages built from an empty build folder at commit 65fd5f4 and found up to date by content, and the ECO rounds, hand-off views, own checks and sign-off runs of both levels at commit 8722e58 (`runs/release.rst`). The release notes are in `doc/release.rst`.

## Targets and results

Both revisions are timed in both modes at the slow, typical and fast corners with extracted parasitics, 5% OCV and the specification's uncertainty (0.2 ns setup, 0.05 ns hold). The base's figures are those of its sign-off run from a clean checkout (`runs/clean_rebuild.rst`), the ECO revision's those of the release run's last round (`runs/eco_rounds.rst`). The RTL is frozen at commit d3e79eb.

| target | specification | base, 138 MHz | ECO revision, 143 MHz |
|---|---|---|---|
| sign-off | SIGNOFF PASS | `SIGNOFF PASS forssa_cce: 30 passed` | `SIGNOFF PASS forssa_cce_eco: 31 passed; not applicable: rebuilt, levels, faults` (release bars) |
| core clock, setup | 138 MHz (7.25 ns); 143 MHz (7.0 ns) after the ECO | func +0.126 ns at slow, +2.138 ns at typical, +2.620 ns at fast; TNS 0 | func +0.162 ns at slow, +2.013 ns at typical, +2.495 ns at fast, at 7.0 ns; TNS 0 (from -0.125 ns, TNS -0.481 ns, on the base at 7.0 ns) |
| hold | no violation | func +0.168, +0.113, +0.045 ns (slow, typical, fast); shift +0.169, +0.113, +0.045 ns | func +0.238, +0.146, +0.068 ns; shift +0.238, +0.146, +0.068 ns |
| scan shift (25 MHz) | no violation | setup +18.643 ns at slow | setup +18.643 ns at slow |
| ECO rounds | at most 4% of the base's standard cells touched, function, macros, pins, grid and clock tree frozen | not applicable | two rounds: 95 instances touched (67 added, 19 resized, 9 moved) of a cap of 2,035; 239 nets rerouted against the base; sign-off `frozen` passes (ports, logic, clock tree, pins, outline, TopMetal1) and `make eco-checks` finds macros, grid and clock wires unchanged |
| slew, capacitance, fanout | Liberty limits | no pin over at any corner or mode | no pin over (round 1 alone left 2 slew pins over; round 2 mends them) |
| throughput | 1000 pixels per 1000 cycles per beamlet | 1000 (bench `workload`) | same RTL |
| row latency | at most 17 cycles, fixed | 16 on every row | same RTL |
| size | about 31,000 cells, 14 SRAMs | 39,611 cells without synthesis buffers, 8,203 flops, 14 SRAMs (`make synth`); 50,890 cells in the final database, fill left out | 50,958 cells, fill left out |
| utilization | 53% over the L, fixed at RTL freeze | 52.86% (`make layout-checks`) | 52.89% |
| outline | 2:1, northeast quarter notched, at most 5,735,480 um2 | die 3386.88 x 1693.44 um (5,735,478 um2), notch from (1693.44, 846.72) | same (frozen) |
| SRAM clock lead | 0.5 to 0.8 ns before the registers at slow | 0.582 to 0.746 ns, all 14 (`make layout-checks`) | same tree (frozen); 0.613 to 0.746 ns |
| global-route overflow, router markers | none | 0, 0 (routing stage and ECO stage) | 0, 0 in each round |
| static IR drop | within 3% per rail | VDD 0.14%, VSS 0.12% at 352 feed points per rail | VDD 0.15%, VSS 0.12% |
| DRC, LVS (kit decks) | clean | DRC 0 markers, LVS passes (SRAMs as the kit's black boxes); density rules not run | DRC 0 markers, LVS passes (SRAMs as black boxes); density rules not run |
| function checks | bench, coverage 90%, mutants | bench 16 of 16; lines 99.6%, branches 99.1%; mutants 29 of 30 and 18 of 20 | same |
| crossings | every crossing listed | 10 of 10 | same |
| power | reported | 55.8 mW at typical in the functional workload | 57.6 mW at typical, clock at 7.0 ns |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | `make views`; Liberty within 1.1 ps of the block's own timing (`make views-check`) | `make views VIEW_SOURCE=build/eco/round_2 VIEW_PERIOD=7.0 VIEW_OUT=build/views/eco`; Liberty within 1.1 ps |

## Status

- Closed: both revisions are signed off with the release bars in the release run (`SIGNOFF PASS forssa_cce: 30 passed`, `SIGNOFF PASS forssa_cce_eco: 31 passed`). The base rebuilds from a clean checkout to databases identical to the signed-off ones (`runs/clean_rebuild.rst`). The ECO rounds (`eco/round_1.tcl`, `eco/round_2.tcl`) run on the base's final database as `make` rebuilds it, hold the clock nets' wires while the router runs, and reroute only the nets of cells they add, resize or move (`runs/eco_rounds.rst`). `signoff/pending` is empty. `signoff` is the project's sign-off command, and no item is listed as a fault of the command.
- Own checks beside sign-off, each seen to fail on its bad case: four-state reset, scan shift through every chain, floorplan and scan targets, utilization over the L, clock arrivals and SRAM leads, the ECO level's grid, macros and clock wires against the base (`scripts/check_frozen.py`), and the Liberty views against the block's own timing (`scripts/check_views.tcl`).
- Open: the stricter antenna reading of the base's GDS (the kit's deck counting no driver) flags one gate inside beamlet 1's s0_even SRAM at a ratio of 258.2 and two more at 201.9 and 209.7, behind SRAM input pins that the block's nets drive; the flow's check and the kit's deck pass them, and the base was not changed for it (`runs/antenna_trace.rst`). The kit's density rules were not run, since the block has no metal fill of its own. The base's ECO stage still routes the whole design again; the cause of its old DRT-1010 failure is not proven (`runs/eco_rounds.rst`).
- RTL freeze: the RTL is frozen at commit d3e79eb and the outline with it (*Forssa-CCE specification*, section *Outline*). The floorplan script holds the outline as fixed figures and stops on a netlist that outgrows it.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/`, `model/`, `tests/cases/` | top-level testbench, Python reference model and the cases it generates |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS synthesis settings, the own OpenROAD stages (floorplan to GDS) and the hand-off views |
| `eco/` | the timing ECO rounds at 7.0 ns on the base's final database |
| `signoff/` | sign-off configurations of both levels, the locked limits, the ECO level's limits and the pending list |
| `scripts/` | own checks that the sign-off command does not make |
| `doc/` | specification, interface, verification plan, design review, integration notes |
| `runs/` | table of runs, a record of each run that decided something, layout pictures |

## Tools

The flow needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, the IHP SG13G2 kit (`$PDK_ROOT`) and the `signoff` command, which is the project's sign-off.

## Test command

`bash .ci/run` is what CI runs: the model checks, the regenerated cases against the committed ones, `signoff run --only lock,design,bench,coverage,mutants`, synthesis and the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check with its bad-input case, and the four-state reset and scan shift checks with theirs. It ends with a line `N passed, M failed`.

Other targets: `make bench` (all bench runs in Verilator), `make synth`, `make place`, `make gds`, `make layout-checks`, `make image` (picture of the final GDS), `make eco-rounds`, `make eco-checks`, `make views` (one revision's hand-off views; `VIEW_SOURCE`, `VIEW_PERIOD`, `VIEW_OUT`) and `make views-check`, `make signoff` (both levels to GDS, the rounds, the views, the own checks and the whole sign-off runs, about four hours on 6 threads from an empty build folder; `RECORD=1` records `runs/signoff.csv`, `RELEASE=1` applies the release bars), `make help`.
