# Forssa-CCE

Forssa-CCE is one cell-to-cell compare slice of a multi-beam inspection chip, in IHP SG13G2. It serves two beamlets of 8-bit voltage-contrast pixels at one pixel per clock each, keeps three 4,096-pixel rows per beamlet in twelve 256x64 SRAMs, and compares every pixel with bilinear resamples of the same pattern one pitch before and after it, corrected by a beam-distortion map held in two 64x64 SRAMs. Per pixel it outputs a signed difference and a shot-noise flag, 16 cycles after the end of the input row. The block is one flat level, `forssa_cce`, in an L-shaped outline. It ships in two revisions: the base, signed off at 138 MHz, and `forssa_cce_eco`, the base's routed database brought to 143 MHz by two scripted timing ECO rounds.

<img src="runs/final.png" alt="Routed forssa_cce: Metal2 to TopMetal2 of the final GDS" width="560">

## Release 1.1

This README is that of release 1.1. The release commit adds only records, documents and pictures to commit bc83d2a, and its figures come from one uninterrupted `make signoff RELEASE=1` in a clean checkout of commit bc83d2a with an empty build folder, on 8 threads (`runs/release_1_1.rst`). The release notes are in `doc/release.rst`.

Release 1.1 keeps the RTL and the outline of release 1.0 and revises the base's layout so that the notch is the detector front end's alone: a halo keeps every row 2.88 um from the notch's west edge and 3.78 um from its south edge, no shape of either revision's GDS lies in the notch, the GDS boundary is the L, and the abstract blocks its layers over the L only and gives the L as its OVERLAP shape. Nets that end on SRAM inputs get a 30% antenna margin, and the stricter antenna reading finds no gate above 220 on either GDS. The base gained a last stage that mends the electrical limits after its ECO stage's reroute, and the ECO rounds now hold the clock wires with their patches and keep changed cells from under clock Metal2 (`runs/layout_revision.rst`).

## Targets and results

Both revisions are timed in both modes at the slow, typical and fast corners with extracted parasitics, 5% OCV and the specification's uncertainty (0.2 ns setup, 0.05 ns hold). Every figure is from the release run; release 1.0's are in `doc/release.rst`. The RTL is frozen at commit d3e79eb.

| target | specification | base, 138 MHz | ECO revision, 143 MHz |
|---|---|---|---|
| sign-off | SIGNOFF PASS | `SIGNOFF PASS forssa_cce: 30 passed` | `SIGNOFF PASS forssa_cce_eco: 31 passed; not applicable: rebuilt, levels, faults` |
| core clock, setup | 138 MHz (7.25 ns); 143 MHz (7.0 ns) after the ECO | func +0.069 ns at slow, +2.141 ns at typical, +2.620 ns at fast; TNS 0 | func +0.183 ns at slow, +2.020 ns at typical, +2.498 ns at fast, at 7.0 ns; TNS 0 (from -0.181 ns, TNS -1.992 ns, on the base at 7.0 ns in the flow's timing) |
| hold | no violation | func +0.140, +0.093, +0.049 ns (slow, typical, fast); shift the same | func +0.207, +0.139, +0.067 ns; shift the same |
| scan shift (25 MHz) | no violation | setup +18.486 ns at slow | setup +18.487 ns at slow |
| ECO rounds | at most 4% of the base's standard cells touched, function, macros, pins, grid and clock tree frozen | not applicable | two rounds: 107 instances touched (71 added, 23 resized, 13 moved) of a cap of 2,037; sign-off `frozen` passes (ports, logic, clock tree, pins, outline, TopMetal1) and `make eco-checks` finds macros, grid and clock wires unchanged |
| slew, capacitance, fanout | Liberty limits | no pin over at any corner or mode (after the mend: 3 drivers buffered) | no pin over |
| throughput | 1000 pixels per 1000 cycles per beamlet | 1000 (bench `workload`) | same RTL |
| row latency | at most 17 cycles, fixed | 16 on every row | same RTL |
| size | about 31,000 cells, 14 SRAMs | 39,611 cells without synthesis buffers, 8,203 flops, 14 SRAMs (`make synth`); 50,942 cells in the final database, fill left out | 51,013 cells, fill left out |
| utilization | 53% over the L, fixed at RTL freeze | 52.86% (`make layout-checks`; release 1.0: 52.86%) | 52.89% |
| outline | 2:1, northeast quarter notched, at most 5,735,480 um2 | die 3386.88 x 1693.44 um (5,735,478 um2), notch from (1693.44, 846.72); rows 2.88 um and 3.78 um short of the notch's edges; GDS boundary and abstract are the L; no GDS shape in the notch (`make check-notch`) | same (frozen); no GDS shape in the notch |
| antennas | ratio 200 (the stricter reading: none above 220) | flow and sign-off: 0 nets over; stricter reading: worst gate 200.5 (a standard cell), none above 220 (release 1.0: 258.2 in an SRAM) | 0 nets over; stricter reading: worst 200.5, none above 220 |
| SRAM clock lead | 0.5 to 0.8 ns before the registers at slow | 0.585 to 0.752 ns, all 14 (`make layout-checks`) | same tree (frozen); 0.587 to 0.752 ns |
| global-route overflow, router markers | none | 0, 0 (routing, ECO and mend stages) | 0, 0 in each round |
| static IR drop | within 3% per rail | VDD 0.084%, VSS 0.083% at 352 feed points per rail | VDD 0.087%, VSS 0.086% |
| DRC, LVS (kit decks) | clean | DRC 0 markers, LVS passes (SRAMs as the kit's black boxes); density rules not run | DRC 0 markers, LVS passes (SRAMs as black boxes); density rules not run |
| function checks | bench, coverage 90%, mutants | bench 16 of 16; lines 99.6%, branches 99.1%; mutants 29 of 30 and 18 of 20 | same |
| crossings | every crossing listed | 10 of 10 | same |
| power | reported | 55.95 mW at typical in the functional workload | 57.78 mW at typical, clock at 7.0 ns |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | `make views`; Liberty within 1.2 ps of the block's own timing, abstract of the L (`make views-check`) | `make views VIEW_SOURCE=build/eco/round_2 VIEW_PERIOD=7.0 VIEW_OUT=build/views/eco`; Liberty within 1.2 ps, abstract of the L |

## Status

- Closed: both revisions are signed off with the release bars in one uninterrupted release run from a clean checkout (`SIGNOFF PASS forssa_cce: 30 passed`, `SIGNOFF PASS forssa_cce_eco: 31 passed; not applicable: rebuilt, levels, faults`; `runs/release_1_1.rst`). The base's rows stop at the notch's halo, no shape of either GDS lies in the notch, the GDS boundary and the abstract are the L, and the stricter antenna reading finds no gate above 220 on either GDS. `signoff/pending` is empty. `signoff` is the project's sign-off command, and no item is listed as a fault of the command.
- Own checks beside sign-off, each seen to fail on its bad case: four-state reset, scan shift through every chain, floorplan and scan targets with the halo as a keep-out, utilization over the L, clock arrivals and SRAM leads, no GDS shape in the notch and the L as its boundary (`scripts/check_notch_gds.py`; seen failing on release 1.0's GDS too), the abstract against the L (`scripts/check_abstract.py`; and on release 1.0's abstract), the stricter antenna reading (`scripts/antenna_strict.py`; and on release 1.0's GDS), the ECO level's grid, macros and clock wires against the base (`scripts/check_frozen.py`), and the Liberty views against the block's own timing (`scripts/check_views.tcl`).
- Open: the kit's density rules were not run, since the block has no metal fill of its own. DRC and LVS take the SRAMs as black boxes, and the antenna margin on SRAM inputs rests on the stricter reading, since the SRAMs' real gate areas are not given. The base's ECO stage still routes the whole design again, which is why the mend stage follows it; the cause of its old DRT-1010 failure is not proven (`runs/eco_rounds.rst`). The ECO rounds' undo of an edit blocked by a held clock wire has not been seen to finish a round (`runs/layout_revision.rst`).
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

`bash .ci/run` is what CI runs: the model checks, the regenerated cases against the committed ones, `signoff run --only lock,design,bench,coverage,mutants`, synthesis and the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check with its bad-input cases (bad settings, and a row and a cell planted in the notch halo), the four-state reset and scan shift checks with theirs, and the notch, abstract and stricter-antenna checks on their small passing and failing cases (`make own-check-cases`). It ends with a line `N passed, M failed`.

Other targets: `make bench` (all bench runs in Verilator), `make synth`, `make place`, `make gds`, `make layout-checks` (utilization, clock arrivals and the notch on the final GDS), `make image` (pictures of the final GDS and of the notch's inner corner), `make check-antenna-strict` (the stricter antenna reading of the base's GDS; `make eco-antenna-strict` for the ECO revision's), `make eco-rounds`, `make eco-checks`, `make views` (one revision's hand-off views; `VIEW_SOURCE`, `VIEW_PERIOD`, `VIEW_OUT`) and `make views-check` (Liberty against the layout, and the abstract against the L), `make signoff` (both levels to GDS, the rounds, the views, the own checks, the antenna readings and the whole sign-off runs, 9,966 s (2 h 46 min) on 8 threads from an empty build folder in the release run; `RECORD=1` records `runs/signoff.csv`, `RELEASE=1` applies the release bars), `make help`.
