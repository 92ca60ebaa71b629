# Forssa-CCE

Forssa-CCE is one cell-to-cell compare slice of a multi-beam inspection chip, in IHP SG13G2. It serves two beamlets of 8-bit voltage-contrast pixels at one pixel per clock each, keeps three 4,096-pixel rows per beamlet in twelve 256x64 SRAMs, and compares every pixel with bilinear resamples of the same pattern one pitch before and after it, corrected by a beam-distortion map in two 64x64 SRAMs. Per pixel it outputs a signed difference and a shot-noise flag, 16 cycles after the end of the input row. The block is one flat level, `forssa_cce`, in an L-shaped outline. It ships as the base at 138 MHz and as the ECO revision, the base's routed database brought to 143 MHz by two scripted timing ECO rounds, each as revision A0 and as metal revision A1 (a fix on the spare cells in Metal1 to Metal3 alone).

<img src="runs/final.png" alt="Routed forssa_cce: Metal2 to TopMetal2 of the final GDS" width="560">

## Targets and results

Every figure is sign-off's (the `signoff` command, timing with extracted parasitics, 5% OCV and the specification's uncertainty) from release 1.5's release run of commit c5a857e in a clean clone, unless it names a make target (`runs/release_1_5.rst`). The RTL frozen at commit d3e79eb was changed at commits 62b0865 and c5a857e in the fetch FIFO's depth at four and six references and in a simulation check. Its synthesis at `REF_PERIODS` = 2 equals the frozen RTL's apart from source line attributes, and every database equals the frozen flow's byte for byte, as in releases 1.3 and 1.4. Release notes are in `doc/release.rst`, the run records in `runs/`.

| target | specification | base A0, 138 MHz | ECO A0, 143 MHz | base A1 | ECO A1 |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS with the release bars | PASS, 29 passed | PASS, 30 passed (each round) | PASS, 30 passed | PASS, 30 passed |
| setup, functional | 7.25 ns; 7.0 ns after the ECO | +0.110 ns at slow, TNS 0 | +0.114 ns at slow, TNS 0 | +0.110 ns | +0.114 ns |
| hold | no violation | +0.019 ns at fast | +0.064 ns at fast | +0.019 ns | +0.064 ns |
| scan shift, 25 MHz | no violation | setup +18.36 ns at slow | +18.36 ns | +18.34 ns | +18.34 ns |
| function | bench, coverage 90%, mutants 26/30 and 14/20 | bench 12 of 12 runs, on the netlists 24 of 24; lines 99.6%, branches 99.1%; mutants 29/30, 18/20; at six references `make bench-ref6` 57 rows a beamlet | same RTL; netlists 24 of 24 | equivalent to the patched RTL; patched bench 12 of 12, netlists 24 of 24 | same |
| throughput, row latency | 1000 pixels per 1000 cycles; at most 17 cycles | 1000; 16 | same RTL | same | same |
| size, utilization | about 31,000 cells, 14 SRAMs; 53% over the L | 51,053 logic cells, 8,203 flops, 14 SRAMs; 52.91% | 100 cells added; 52.95% | 29 spares used, no cell added | same |
| changes on the routed base | ECO at most 4% of cells; A1 metal only | not applicable | 130 instances touched | Metal1 to Metal3 and Via1, Via2 only | same |
| slew, capacitance, fanout | Liberty limits | none over | none over | none over | none over |
| antennas | ratio 200; stricter reading at most 220 | 0; no gate above 200 | 0; no gate above 200 | 0; no gate above 200 | 0; no gate above 200 |
| static IR drop | within 3% per rail | VDD 0.113%, VSS 0.126% | 0.117%, 0.130% | 0.113%, 0.126% | 0.117%, 0.130% |
| DRC, LVS | clean (kit decks) | 0 markers; LVS passes | same | same | same |
| power, typical, workload | reported | 57.93 mW | 59.84 mW | 57.96 mW | 59.87 mW |
| power with the SRAMs' joint duty | reported (`make power-classes`) | 65.2 mW, of which the clock network 49.3 mW | 67.3 mW | 65.2 mW | 67.3 mW |
| droop, lumped model | 5% | 2.7% to 11.1% over an assumed package inductance of 0.02 to 2 nH, at 20 mOhm and 0.70 nF intrinsic (`make droop`) | 2.7% to 11.0% | as A0 | as A0 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | Liberty within 1.2 ps of the block's own timing | same | within 5 ps | same |

## Status

- Closed: all four databases signed off again with the release bars from a clean checkout of the changed RTL, every database byte-identical to the frozen flow's. The fetch FIFO holds 3 pairs at two references, 4 at four and 5 at six, from the worst row start that *Forssa-CCE specification*, section *FIFO depth*, counts, which also gives the slope limit of 44 at six references. The map SRAM's pin check stays on through resets. `signoff/pending` is empty. After release 1.5 the bench's `core_reset` run gained a sweep of `rst_n` across dropped rows, which a lost reset of the row writer's drop pulse fails, and the four-state reset simulation reads the drop and refusal counts (`runs/drop_counts_reset.rst`); with it, `make function` and the gate-level runs on all four revisions' netlists pass with the figures above.
- Open: the FIFO count rests on a sampled search for the densest pops, and the bench at six references and the searches stay outside sign-off, so coverage and mutants do not see the deeper FIFOs. The droop depends on the chip's package inductance, which is not known (section *Decoupling capacitance*). Sign-off's power figure weights the SRAMs' enables as independent and reads about a tenth of their access energy. The kit's density rules were not run, and DRC and LVS take the SRAMs as black boxes. Mutant survivors that no input within the specification shows are listed with their reasons in the verification plan.

## Tools

OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module, ngspice, Python 3 with pytest and NumPy, the IHP SG13G2 kit (`$PDK_ROOT`) and the `signoff` command, which is the project's sign-off.

## Test command

`bash .ci/run` runs the model, case, function, six-reference bench and A1 checks, the bench on the RTL without the drop pulse's reset (where `core_reset` must fail), the flow through placement with the early sign-off, the own checks on their passing and failing cases, the SPEF stamps, the SRAM access count and the droop model's self-test, and ends with `N passed, M failed`. `make signoff RELEASE=1` builds all four databases and signs them off (about 3 hours on 8 threads), and `make power-classes` and `make droop` then give the power by class and the droop. `make help` lists the other targets.
