Runs
====

One row per run that decided something. Slack is the worst setup slack at the slow corner at 7.25 ns with ideal clocks unless the stage says otherwise, TNS is in ns, hold is the worst hold slack, overflow is global-route overflow, DRC is the detailed router's count, and area is the placed standard-cell area with the utilization over the L. Each run has a record in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - trial synthesis, REF_PERIODS 2, 4, 6
     - 115b6d0
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 0.643, 1.012, 1.389 mm2 (synthesis)
     - *Trial synthesis*
   * - first placement
     - 115b6d0
     - global route
     - +0.151 (7.0 ns: -0.099)
     - 0
     - not timed
     - 2,303 gcells
     - not run
     - 0.884 mm2, 53.6%
     - *Pin channels and global route*
   * - placement A: shared ties, registers at the pins
     - working tree
     - global route
     - -0.299 (routed -3.476)
     - not recorded
     - not timed
     - 0
     - not run
     - 53.7%
     - *Pin channels and global route*
   * - placement B: mouth buffers on the write buses
     - working tree
     - global route
     - +0.121 (routed -0.851)
     - not recorded
     - not timed
     - 0
     - not run
     - 54.0%
     - *Pin channels and global route*
   * - placement C: every leaving net buffered (failed)
     - working tree
     - global route
     - -0.217 (routed -1.650)
     - not recorded
     - not timed
     - 0
     - not run
     - 54.3%
     - *Pin channels and global route*
   * - placement F: notch rail, no kept buffers, last repair phase
     - 7879ece
     - global route
     - +0.040 (7.0 ns: -0.210; routed -0.500)
     - 0 (routed -28.6)
     - not timed
     - 0
     - not run
     - 0.843 mm2, 54.5%
     - *Pin channels and global route*, *VSS rail under the notch*
   * - placement G: RTL after both timing rounds
     - d3e79eb
     - global route
     - -0.086 (7.0 ns: -0.336; routed -0.473)
     - -0.09 (routed -12.3)
     - not timed
     - 0
     - not run
     - 0.862 mm2, 55.1%
     - *Placement on the timed RTL*
   * - first routed pass on placement F
     - 7879ece (stages uncommitted then)
     - GDS
     - -0.340 (extracted, propagated clocks)
     - -1.98
     - -0.079 at fast (10 endpoints)
     - 0
     - 0
     - not recorded
     - *First routed pass*
   * - routed pass on placement G
     - c2bf5df
     - GDS
     - -0.094 (extracted, propagated clocks)
     - -0.11
     - -0.107 at fast (10 endpoints), -0.068 at slow
     - 0
     - 0
     - 0.862 mm2 placed
     - *Routed pass on the timed RTL*
   * - sign-off timing, layout and decks on that pass
     - c2bf5df
     - sign-off (part)
     - -0.124 (sign-off's extraction)
     - not recorded
     - -0.117 at fast (28 endpoints)
     - 0
     - 0 router markers; kit deck 9 rules failing; LVS pass
     - 0.978 mm2
     - *First sign-off checks on the routed pass*
   * - routed pass, macros spaced, far clock sinks buffered (earlier outline)
     - 2de2590 (before the outline)
     - route
     - -0.574 (extracted)
     - -9.30
     - -0.094 at fast, -0.083 at slow
     - 0
     - 0
     - 0.863 mm2 placed
     - *Outline at 53%, macro spacing and the timing ECO stage*
   * - placement on the 53% outline
     - 2de2590
     - global route (after the tree)
     - +0.045 placed, -0.427 at global route
     - 0 placed
     - +0.080 at fast after the tree
     - 0
     - not run
     - 0.863 mm2 placed, 50.2%
     - *Outline at 53%, macro spacing and the timing ECO stage*
   * - routed pass on the 53% outline
     - 2de2590
     - route
     - -0.170 (extracted)
     - -0.50
     - -0.005 at fast, +0.117 at slow
     - 0
     - 0
     - 0.863 mm2 placed
     - *Outline at 53%, macro spacing and the timing ECO stage*
   * - 53% outline after the ECO stage, final timing
     - 2de2590
     - GDS
     - -0.115 (func, slow)
     - -0.38
     - +0.008 at fast, +0.112 at slow
     - 0
     - 0
     - not recorded
     - *Outline at 53%, macro spacing and the timing ECO stage*
   * - first whole sign-off run, 53% outline
     - 2de2590 (flow), d262bb1 (configuration)
     - sign-off
     - -0.131 (func, slow)
     - -0.51
     - -0.009 at fast, +0.109 at slow
     - 0
     - 0 (kit deck)
     - 0.973 mm2, 52.83%
     - *Whole sign-off runs on the 53% outline*
   * - second whole sign-off run, ECO on kept global routes
     - 22138f9
     - sign-off
     - +0.102 (func, slow)
     - 0
     - +0.045 at fast, +0.171 at slow
     - 0
     - 0 (kit deck)
     - 0.974 mm2, 52.85%
     - *Whole sign-off runs on the 53% outline*
   * - third whole sign-off run: SIGNOFF PASS at 138 MHz
     - 7b8139c
     - sign-off
     - +0.126 (func, slow)
     - 0
     - +0.045 at fast, +0.168 at slow
     - 0
     - 0 (kit deck)
     - 0.974 mm2, 52.86%
     - *Whole sign-off runs on the 53% outline*
   * - base rebuilt from a clean checkout: SIGNOFF PASS, databases identical
     - 65fd5f4
     - sign-off
     - +0.126 (func, slow)
     - 0
     - +0.045 at fast, +0.168 at slow
     - 0
     - 0 (kit deck)
     - 0.974 mm2, 52.86%
     - *Base rebuilt from a clean checkout*
   * - ECO round 1 at 7.0 ns, clock wires not held (development)
     - not committed
     - ECO round, GDS
     - +0.158 (func, slow, 7.0 ns)
     - 0
     - +0.050 at fast, +0.163 at slow
     - 0
     - 0 (router); 187 clock nets reworked
     - 18 cells resized
     - *ECO rounds at 7.0 ns*
   * - ECO round 1 at 7.0 ns, clock wires held, sign-off (development)
     - 7462baa
     - sign-off
     - +0.162 (func, slow, 7.0 ns)
     - 0
     - +0.048 at fast
     - 0
     - 0 (router)
     - 26 cells touched; FAIL: 2 slew pins over, workload at 7.25 ns
     - *ECO rounds at 7.0 ns*
   * - release run, base with the release bars
     - bc6bdde
     - sign-off
     - +0.126 (func, slow)
     - 0
     - +0.045 at fast, +0.168 at slow
     - 0
     - 0 (kit deck)
     - 0.974 mm2, 52.86%
     - *Release run*
   * - release run, ECO round 1
     - 8722e58
     - sign-off
     - +0.162 (func, slow, 7.0 ns)
     - 0
     - +0.048 at fast, +0.158 at slow
     - 0
     - 0 (kit deck)
     - 26 cells touched; FAIL: 2 slew pins over
     - *ECO rounds at 7.0 ns*
   * - release run, ECO round 2 with the release bars
     - 8722e58
     - sign-off
     - +0.162 (func, slow, 7.0 ns)
     - 0
     - +0.068 at fast, +0.238 at slow
     - 0
     - 0 (kit deck)
     - 0.975 mm2, 52.89%; 95 cells touched
     - *ECO rounds at 7.0 ns*
   * - revised base: notch halo, L boundary, SRAM antenna margin, sign-off with the release bars
     - 2fe198e
     - sign-off
     - +0.069 (func, slow)
     - 0
     - +0.049 at fast, +0.140 at slow
     - 0
     - 0 (kit deck)
     - 0.974 mm2; FAIL: electrical (2 slew pins, 2 capacitance pins over)
     - *Layout revision for release 1.1*
   * - revised base, ECO stage with 30% wire margin (not kept)
     - working tree
     - final timing (flow)
     - -0.007 (func, slow)
     - -0.007
     - +0.049 at fast
     - 0
     - 0 (router)
     - 3 fanout pins over
     - *Layout revision for release 1.1*
   * - revised base with the electrical mend, sign-off with the release bars
     - 966315a
     - sign-off
     - +0.069 (func, slow)
     - 0
     - +0.049 at fast, +0.140 at slow
     - 0
     - 0 (kit deck)
     - PASS, 30 passed
     - *Layout revision for release 1.1*
   * - ECO round 2 on it, sign-off with the release bars (development)
     - 966315a
     - sign-off
     - slack check passed; the run was stopped after its routing check, so no figure was written
     - 0
     - slack check passed
     - 0
     - 1 Metal2 spacing against a clock patch
     - 73 cells changed in the round; FAIL: routing
     - *Layout revision for release 1.1*
   * - release 1.1 run, base with the release bars
     - bc83d2a
     - sign-off
     - +0.069 (func, slow)
     - 0
     - +0.049 at fast, +0.140 at slow
     - 0
     - 0 (kit deck)
     - 0.974 mm2, 52.86%; PASS, 30 passed
     - *Release 1.1 run*
   * - release 1.1 run, ECO round 1
     - bc83d2a
     - sign-off
     - +0.183 (func, slow, 7.0 ns)
     - 0
     - +0.049 at fast, +0.140 at slow
     - 0
     - 0 (kit deck)
     - 32 cells touched; FAIL: record only (compared with round 2's row)
     - *Release 1.1 run*
   * - release 1.1 run, ECO round 2 with the release bars
     - bc83d2a
     - sign-off
     - +0.183 (func, slow, 7.0 ns)
     - 0
     - +0.067 at fast, +0.207 at slow
     - 0
     - 0 (kit deck)
     - 0.975 mm2, 52.89%; 107 cells touched; PASS, 31 passed
     - *Release 1.1 run*
   * - release 1.2 development run, base
     - 87c61db
     - sign-off
     - +0.110 (func, slow)
     - 0
     - +0.019 at fast, +0.197 at slow
     - 0
     - 0 (kit deck)
     - 0.995 mm2 with spares, 52.91%; decap 1.481 nF; PASS, 29 passed (recording)
     - *Release 1.2*
   * - release 1.2 development run, ECO round 1
     - 87c61db
     - sign-off, 12 checks
     - +0.114 (func, slow, 7.0 ns)
     - 0
     - +0.018 at fast, +0.194 at slow
     - 0
     - not run
     - 30 cells touched; 12 of 12 passed (recording)
     - *Release 1.2*
   * - release 1.2 development run, ECO round 2
     - 87c61db
     - sign-off, 12 checks
     - +0.114 (func, slow, 7.0 ns)
     - 0
     - +0.064 at fast, +0.197 at slow
     - 0
     - not run
     - 52.95%; 130 cells touched; 12 of 12 passed (recording)
     - *Release 1.2*
   * - release 1.2 run, base with the release bars
     - 87c61db
     - sign-off
     - +0.110 (func, slow)
     - 0
     - +0.019 at fast, +0.197 at slow
     - 0
     - 0 (kit deck)
     - 52.91%; PASS, 29 passed
     - *Release 1.2*
   * - release 1.2 run, ECO round 1 with the release bars
     - 87c61db
     - sign-off
     - +0.114 (func, slow, 7.0 ns)
     - 0
     - +0.018 at fast, +0.194 at slow
     - 0
     - 0 (kit deck)
     - 30 cells touched; PASS, 30 passed
     - *Release 1.2*
   * - release 1.2 run, ECO round 2 with the release bars
     - 87c61db
     - sign-off
     - +0.114 (func, slow, 7.0 ns)
     - 0
     - +0.064 at fast, +0.197 at slow
     - 0
     - 0 (kit deck)
     - 52.95%; 130 cells touched; PASS, 30 passed
     - *Release 1.2*
   * - release 1.3 fix development run, base A1
     - 71b78e9
     - sign-off
     - +0.110 (func, slow)
     - 0
     - +0.019 at fast, +0.197 at slow
     - 0
     - 0 (kit deck)
     - 29 spares used, 5 masks changed; PASS, 30 passed (recording)
     - *Release 1.3*
   * - release 1.3 fix development run, ECO A1
     - 71b78e9
     - sign-off
     - +0.114 (func, slow, 7.0 ns)
     - 0
     - +0.064 at fast, +0.197 at slow
     - 0
     - 0 (kit deck)
     - 29 spares used, 5 masks changed; PASS, 30 passed (recording)
     - *Release 1.3*
   * - release 1.3 run, base and rounds with the release bars
     - c83c769
     - sign-off
     - +0.110 (func, slow); rounds +0.114 (7.0 ns)
     - 0
     - +0.019 at fast; rounds +0.018, +0.064 at fast
     - 0
     - 0 (kit deck)
     - databases byte-identical to release 1.2's; PASS, 29, 30 and 30 passed
     - *Release 1.3*
   * - release 1.3 run, A1 of base and of round 2 with the release bars
     - c83c769
     - sign-off
     - +0.110 (func, slow); +0.114 (7.0 ns)
     - 0
     - +0.019 and +0.064 at fast
     - 0
     - 0 (kit deck)
     - 29 spares, 5 masks, no base layer; PASS, 30 and 30 passed
     - *Release 1.3*
   * - mend in its own sessions, rebuilt from the ECO stage
     - 96bb2e8
     - all four final databases
     - +0.110 (func, slow, flow's own timing of the base)
     - 0
     - +0.015 at fast (flow's own timing of the base)
     - 0
     - 0 (router)
     - every database byte-identical to release 1.3's, GDS equal apart from their dates
     - *Power profile and droop*
   * - power by class, SRAM accesses, profile and droop
     - 31d202b
     - analysis of the four final databases
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 58.06, 59.97, 58.08, 60.00 mW by class (sign-off +0.21%); about 65.2 and 67.3 mW with the SRAMs' joint duty; droop 2.7% to 11.1% over the assumed package inductance
     - *Power profile and droop*
   * - release 1.4 run, all four databases with the release bars
     - 31d202b
     - sign-off
     - +0.110 (func, slow); +0.114 (7.0 ns)
     - 0
     - +0.019 and +0.064 at fast
     - 0
     - 0 (kit deck)
     - databases byte-identical to release 1.3's; PASS, 29, 30, 30, 30 and 30 passed (A1 base run again alone after the kernel killed it for memory)
     - *Release 1.4*
   * - fetch FIFO at four and six references, bench and searches (no layout)
     - c5a857e
     - RTL simulation at 2, 4 and 6 references; synthesis at 2
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - fetch_ref6 passes (57 rows a beamlet), fails on the frozen RTL; searches 0 failed at 2, 4 and 6 references, 5 of 491 failed on the frozen RTL at 4; synthesis at 2 equal to the frozen RTL's apart from line attributes
     - *Release 1.5*
   * - release 1.5 run, all four databases with the release bars
     - c5a857e
     - sign-off
     - +0.110 (func, slow); +0.114 (7.0 ns)
     - 0
     - +0.019 and +0.064 at fast
     - 0
     - 0 (kit deck)
     - databases byte-identical to the frozen flow's; PASS, 29, 30, 30, 30 and 30 passed
     - *Release 1.5*
   * - drop counts through a core reset: function, fault and gate-level runs
     - 2628d30
     - gate-level simulation of all four revisions (databases rebuilt with the release 1.5 flow)
     - +0.110 (flow report, base, slow)
     - 0
     - not timed by sign-off
     - not read
     - not read
     - unchanged
     - *Drop counts through a core reset*
