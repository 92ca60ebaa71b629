# Forssa-CCE

Forssa-CCE is one cell-to-cell compare slice of a multi-beam inspection chip, in IHP SG13G2. It serves two beamlets of 8-bit voltage-contrast pixels at one pixel per clock each, keeps three 4,096-pixel rows per beamlet in twelve 256x64 SRAMs, and compares every pixel with bilinear resamples of the same pattern one pitch before and after it, corrected by a beam-distortion map held in two 64x64 SRAMs. Per pixel it outputs a signed difference and a shot-noise flag, 16 cycles after the end of the input row. The block is one flat level, `forssa_cce`, in an L-shaped outline. It ships in two revisions: the base, signed off at 138 MHz, and `forssa_cce_eco`, the base's routed database brought to 143 MHz by two scripted timing ECO rounds. Each exists as revision A0 and as metal revision A1, a fix made on the base's spare cells in Metal1 to Metal3 alone, which makes a difference of -512 leave as -511 and adds a `REVISION` register at ring address 0x03.

<img src="runs/final.png" alt="Routed forssa_cce: Metal2 to TopMetal2 of the final GDS" width="560">

## Release 1.3

This README is that of release 1.3. The release notes are in `doc/release.rst`, and the fix's passes, its before-and-after figures and the release run in `runs/release_1_3.rst`. The release commit adds only records and documents to commit c83c769. One uninterrupted `make signoff RELEASE=1` in a clean clone of c83c769 with an empty build folder, on 8 threads, exited 0 after 10,886 s (3 h 1 min) and signed off all four databases with the release bars. Every database it built is byte-identical to the development run's, and A0's to release 1.2's, so the figures below are the release run's.

| revision | database | `clk` | sign-off line |
|---|---|---|---|
| base A0 | `build/flow/final.odb` | 7.25 ns | `SIGNOFF PASS forssa_cce: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults` (record 17 of 17) |
| ECO A0 (rounds 1 and 2) | `build/eco/round_2/final.odb` | 7.0 ns | `SIGNOFF PASS forssa_cce_eco-round_1: 30 passed`, `SIGNOFF PASS forssa_cce_eco-round_2: 30 passed` (records 18 of 18) |
| base A1 | `build/fix/base/final.odb` | 7.25 ns | `SIGNOFF PASS forssa_cce_fix-base: 30 passed; not applicable: lock, rebuilt, levels, faults` (record 17 of 17) |
| ECO A1 | `build/fix/eco/final.odb` | 7.0 ns | `SIGNOFF PASS forssa_cce_fix-eco: 30 passed; not applicable: lock, rebuilt, levels, faults` (record 17 of 17); lock is not applicable in a clone without the locked folder beside it |

Release 1.3 keeps release 1.2's frozen RTL and databases (revision A0, rebuilt byte-identical by the revised rounds' flow) and adds metal revision A1 of both. `eco/fix.tcl` reconnects 29 spare gates in groups 4, 13, 14 and 15 and routes only the 68 nets whose pins changed, on Metal1 to Metal3, with the clock nets and the port nets held. Only Metal1, Via1, Metal2, Via2 and Metal3 differ from each start's GDS (`make fix-checks`), no cell is added, removed, moved or resized, and sign-off's equivalence check proves each A1 against the synthesis of the patched RTL (`eco/a1`). The patched bench passes on A1's RTL and fails on A0's at the -512 pixels and the `REVISION` reads (`make a1-bench`, `make a1-bench-a0-fails`, both in CI).

### Revision A1

| target | specification | base A1, 138 MHz | ECO A1, 143 MHz |
|---|---|---|---|
| function | -512 leaves as -511; `REVISION` reads 1 at 0x03 | equivalence with the patched RTL's synthesis; bench 16 of 16 and gate-level simulation 24 of 24 on the patched bench | same |
| masks | metal and via layers only | Metal1, Via1, Metal2, Via2, Metal3; no base layer | same |
| cells | none added, removed, moved or resized | 0; 29 spares used, 920 left | same |
| worst new path | budgeted from the start's slack | setup +4.122 ns at slow, hold +0.329 ns at fast | setup +3.872 ns, hold +0.329 ns |
| block timing | as the start | func setup +0.110 ns at slow, hold +0.019 ns at fast; TNS 0 | func setup +0.114 ns, hold +0.064 ns at 7.0 ns; TNS 0 |
| power, static drop | reported, within 3% | 57.96 mW; VDD 0.113%, VSS 0.126% | 59.87 mW; VDD 0.117%, VSS 0.130% |
| antennas | no diode may be added | flow 0; stricter reading: no gate above 200 | same |
| DRC, LVS | clean | DRC 0 markers, LVS passes | same |
| new wire | reported | Metal2 2,409 um, Metal3 7,354 um, Metal1 9 um | Metal2 2,397 um, Metal3 7,354 um, Metal1 9 um |
| hand-off views | Liberty check passes | `make fix-views`: every arc within 0.005 ns | same |

## Targets and results

All four databases are timed in both modes at the slow, typical and fast corners with extracted parasitics, 5% OCV and the specification's uncertainty (0.2 ns setup, 0.05 ns hold). The table below is revision A0's. Every figure is sign-off's from release 1.3's release run (`runs/release_1_3.rst`), equal to release 1.2's (`runs/release_1_2.rst`), unless it names a make target; release 1.1's are in `doc/release.rst`. The RTL is frozen at commit d3e79eb.

| target | specification | base, 138 MHz | ECO revision, 143 MHz |
|---|---|---|---|
| sign-off | SIGNOFF PASS | `SIGNOFF PASS forssa_cce: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults` (release bars, record 17 of 17) | round 1 `SIGNOFF PASS forssa_cce_eco-round_1: 30 passed`; round 2 `SIGNOFF PASS forssa_cce_eco-round_2: 30 passed` (release bars, each with its own record row, 18 of 18) |
| core clock, setup | 138 MHz (7.25 ns); 143 MHz (7.0 ns) after the ECO | func +0.110 ns at slow, +2.247 ns at typical, +2.646 ns at fast; TNS 0 | func +0.114 ns at slow, +2.122 ns at typical, +2.521 ns at fast, at 7.0 ns (release 1.2's README gave +2.761 and +3.303 ns, which its report does not read); TNS 0 (from -0.140 ns, TNS -1.973 ns, on the base at 7.0 ns in the flow's timing) |
| hold | no violation | func +0.197, +0.086, +0.019 ns (slow, typical, fast); shift the same | func +0.197, +0.135, +0.064 ns; shift the same |
| scan shift (25 MHz) | no violation | setup +18.360 ns at slow | setup +18.682 ns at slow |
| ECO rounds | at most 4% of the base's logic cells and antenna diodes touched; function, macros, pins, grid, clock tree, spares and decap frozen | not applicable | two rounds: 130 instances touched (100 added, 20 resized, 10 moved) of a cap of 2,042; sign-off `frozen` passes and `make eco-checks` finds macros, grid, 2,207 clock wires, 1,241 spares and 44,187 decap cells unchanged |
| slew, capacitance, fanout | Liberty limits | no pin over at any corner or mode (the mend buffered one driver) | no pin over |
| throughput | 1000 pixels per 1000 cycles per beamlet | 1000 (bench `workload`) | same RTL |
| row latency | at most 17 cycles, fixed | 16 on every row | same RTL |
| size | about 31,000 cells, 14 SRAMs | 39,611 cells without synthesis buffers, 8,203 flops, 14 SRAMs (`make synth`); 51,053 logic cells and antenna diodes in the final database, 1,241 spare cells, 44,187 decap cells | 100 hold and repair buffers added to the base |
| utilization | 53% over the L, fixed at RTL freeze | 52.91% (`make layout-checks`; release 1.1: 52.86%); 66.25% with spares and decap | 52.95%; 66.29% with spares and decap |
| decap | sized from the block's own figures | 1.481 nF in 44,187 cells, 534,217 um2, placed before detailed routing | frozen |
| spares | 1% to 2% of the standard-cell area, on a grid | 73 groups of 13 logic and 4 tie cells on a 250-um grid, 19,338 um2 (2.0%), every logic cell within 260 um of a group; list in `build/flow/spares.txt` | frozen and unconnected (`make eco-checks`) |
| outline | 2:1, northeast quarter notched, at most 5,735,480 um2 | die 3386.88 x 1693.44 um (5,735,478 um2), notch from (1693.44, 846.72); rows 2.88 um and 3.78 um short of the notch's edges; GDS boundary and abstract are the L; no GDS shape in the notch (`make check-notch`) | same (frozen); no GDS shape in the notch |
| antennas | ratio 200 (the stricter reading: none above 220) | flow and sign-off: 0 nets over; stricter reading: no gate above 200 (release 1.1: 200.5) | 0 nets over; stricter reading: no gate above 200 |
| SRAM clock lead | 0.5 to 0.8 ns before the registers at slow | 0.564 to 0.765 ns, all 14 (`make layout-checks`) | same tree (frozen) |
| global-route overflow, router markers | none | 0, 0 (routing, ECO and mend stages) | 0, 0 in each round |
| static IR drop | within 3% per rail | VDD 0.113%, VSS 0.126% at 352 feed points per rail | VDD 0.117%, VSS 0.130% |
| DRC, LVS (kit decks) | clean | DRC 0 markers, LVS passes (SRAMs as the kit's black boxes); density rules not run | DRC 0 markers, LVS passes (SRAMs as black boxes); density rules not run |
| function checks | bench, coverage 90%, mutants | bench 16 of 16; lines 99.6%, branches 99.1%; mutants 29 of 30 and 18 of 20 | same |
| crossings | every crossing listed | 10 of 10 | same |
| power | reported | 57.93 mW at typical in the functional workload | 59.84 mW at typical, clock at 7.0 ns |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | `make views`; Liberty within 1.2 ps of the block's own timing, abstract of the L, decap and spares in the physical netlist (`make views-check`) | `make views VIEW_SOURCE=build/eco/round_2 VIEW_PERIOD=7.0 VIEW_OUT=build/views/eco`; Liberty within 1.2 ps, abstract of the L |

## Status

- Closed: all four databases are signed off with the release bars in one uninterrupted release run from a clean checkout, each ECO round and each A1 variant against its own record row. A1 changes five metal and via masks and no base layer, adds, removes, moves and resizes no cell, and is proved equivalent to the patched RTL; its antenna check runs in a session of its own and finds no violation, and the stricter antenna reading finds no gate above 200 on any of the four GDS. The ECO rounds' antenna rounds and finishing run in sessions of their own, and one procedure legalizes cells beside the held clock wires; both rounds rebuild byte-identical. The decap went in before detailed routing with 0 router and 0 sign-off DRC markers, the spares lie on their grid and the unused ones are unchanged on every revision, and no shape of any GDS lies in the notch. `signoff/pending` is empty. `signoff` is the project's sign-off command, and no item is listed as a fault of the command.
- Own checks beside sign-off, each seen to fail on its bad case: four-state reset, scan shift through every chain (spare flops counted apart), floorplan and scan targets with the halo as a keep-out and the spare groups counted (a planted missing group fails it), utilization over the L, clock arrivals and SRAM leads, no GDS shape in the notch and the L as its boundary (`scripts/check_notch_gds.py`), the abstract against the L (`scripts/check_abstract.py`), the stricter antenna reading (`scripts/antenna_strict.py`), the ECO level's and each A1's grid, macros, clock wires on every layer, spares and decap against their start (`scripts/check_frozen.py`, relaxed only for the spares that A1 uses), A1's mask count against its start's GDS (`scripts/mask_count.py`, fails on a planted GatPoly shape), and the Liberty views against the block's own timing (`scripts/check_views.tcl`).
- Open: the kit's density rules were not run, since the block has no metal fill of its own. DRC and LVS take the SRAMs as black boxes, and the antenna margin on SRAM inputs rests on the stricter reading, since the SRAMs' real gate areas are not given. No dynamic drop was analyzed, so the decap's sizing is a charge balance, and it holds 1.48 nF where the working estimate of the block's own decoupling asks 2.12 nF (*Forssa-CCE specification*, section *Decoupling capacitance*). The static drop rose from 0.084% to 0.113% (VDD) and 0.126% (VSS) on the revised base. A clock buffer of the new tree sits at the end of a Metal1 rail 55 to 63 um past its last via stack, and part of the VSS figure comes from a gap in the solver's Metal1 mesh at one cell that carries almost no current (traced in `runs/release_1_2.rst`, an inference from single-cell runs). Both stay far inside the block's 1% share. The mend stage still runs its antenna rounds in its routing session, where the base's ECO stage met DRT-0053. A1's beamlet 0 term runs about 560 um of Metal3 from four `dif5` registers to group 15, and the corridor's groups 13 and 14 keep two gates each for a later fix. A second mutant draw on the patched copy (seed 2) left two survivors in logic that A1 does not touch, and no test was written for them. The rounds' undo of an edit blocked by a held clock wire has not been seen to finish a round.
- RTL freeze: the RTL is frozen at commit d3e79eb and the outline with it (*Forssa-CCE specification*, section *Outline*). The floorplan script holds the outline as fixed figures and stops on a netlist that outgrows it.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/`, `model/`, `tests/cases/` | top-level testbench, Python reference model and the cases it generates |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS synthesis settings, the own OpenROAD stages (floorplan to GDS) and the hand-off views |
| `eco/` | the timing ECO rounds at 7.0 ns on the base's final database, and metal fix A1: its RTL, model and bench patches (`eco/a1`), the fix script and its make rules |
| `signoff/` | sign-off configurations of both levels, the locked limits, the ECO level's limits and the pending list |
| `scripts/` | own checks that the sign-off command does not make |
| `doc/` | specification, interface, verification plan, design review, integration notes |
| `runs/` | table of runs, a record of each run that decided something, layout pictures |

## Tools

The flow needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module, ngspice (for `make decap-cap`), Python 3 with pytest, the IHP SG13G2 kit (`$PDK_ROOT`) and the `signoff` command, which is the project's sign-off.

## Test command

`bash .ci/run` is what CI runs: the model checks, the regenerated cases against the committed ones, `signoff run --only lock,design,bench,coverage,mutants`, revision A1's patched copy with its model checks, cases and bench (which must pass on A1's RTL and fail on A0's), synthesis and the flow through placement, `signoff run --early` on the placed database, the floorplan and scan check with its bad-input cases (bad settings, a row and a cell planted in the notch halo, and a spare group taken out), the four-state reset and scan shift checks with theirs, and the notch, abstract and stricter-antenna checks on their small passing and failing cases (`make own-check-cases`). It ends with a line `N passed, M failed`.

Other targets: `make bench` (all bench runs in Verilator), `make synth`, `make place`, `make gds`, `make layout-checks` (utilization, clock arrivals and the notch on the final GDS), `make image` (pictures of the final GDS, of the notch's inner corner, and of the logic, decap and spare groups), `make decap-cap` (the decap cells' capacitance in ngspice), `make check-antenna-strict` (the stricter antenna reading of the base's GDS; `make eco-antenna-strict` for the ECO revision's), `make eco-rounds`, `make eco-checks`, `make fix` (metal fix A1 on both revisions), `make fix-checks` (A1's frozen check and mask count against each start), `make fix-views`, `make integration-figures` (pins, straps and clock insertion of all four databases), `make views` (one revision's hand-off views; `VIEW_SOURCE`, `VIEW_PERIOD`, `VIEW_OUT`) and `make views-check` (Liberty against the layout, and the abstract against the L), `make signoff` (both levels and their A1 to GDS, the rounds, the views, the own checks, the antenna readings and the whole sign-off runs, with both A1 variants, 10,886 s (3 h 1 min) on 8 threads from an empty build folder in release 1.3's release run; `RECORD=1` records `runs/signoff.csv`, `RELEASE=1` applies the release bars), `make help`.
