Release 1.1 run
===============

Release 1.1 rests on one uninterrupted ``make signoff RELEASE=1`` in a clean clone of commit bc83d2a, with a build
folder that started empty, on 8 threads (``NUM_CORES`` in the flow's settings). It built the base from synthesis to
GDS with the electrical mend, ran the two ECO rounds at 7.0 ns, the own checks of both levels (the notch check of
both GDS files among them), the hand-off views of both revisions with their Liberty and abstract checks, the
sign-off runs of the base and of both rounds, and the stricter antenna reading of both final GDS files.

.. code-block:: text

   build/signoff/antenna_base.log: ANTENNA STRICT PASS
   build/signoff/antenna_eco.log: ANTENNA STRICT PASS
   build/signoff/forssa_cce.log: SIGNOFF PASS forssa_cce: 30 passed; not applicable: frozen, rebuilt, levels, faults
   build/signoff/forssa_cce_eco_round_1.log: SIGNOFF FAIL forssa_cce_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   build/signoff/forssa_cce_eco_round_2.log: SIGNOFF PASS forssa_cce_eco: 31 passed; not applicable: rebuilt, levels, faults
   exit 0 after 9966 s

The last lines of ``make signoff``, and the exit status with the wall time from its start (11:11 UTC). The run of
round 1, without the release bars, is the record of that round: it also runs the kit's extra DRC rules and ended
last. Its only failure is the record, which compares its figures with the last round's row (below). The exit status
depends on the base's run, the last round's run, the own checks, the views' checks and the two antenna readings.

Stages
------

Run times of the release run (``/usr/bin/time`` of each stage; the machine also ran CI and a development
sign-off during the first hour):

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - result
   * - synthesis
     - 42
     - 39,611 cells without synthesis buffers
   * - floorplan, macros, pins, scan, grid
     - 11
     - rows end at the halo
   * - placement
     - 324
     - 0 cells in the notch or its halo
   * - clock tree
     - 504
     - 
   * - routing
     - 2,412
     - 0 markers, 0 antennas; ``route.odb`` identical to the development run's
   * - ECO stage
     - 1,699
     - 0 markers
   * - finish (fill, DEF, extraction)
     - 34
     - identical to the first revised base's final database
   * - electrical mend
     - 351
     - 3 buffers, 6 nets rerouted, 0 markers; ``final.odb`` identical to the development run's
   * - final timing (flow), func and shift
     - 90
     - func +0.069 ns at slow, hold +0.053 ns at fast; shift +18.485 ns
   * - GDS
     - 6
     - 
   * - ECO round 1 at 7.0 ns
     - 356
     - 21 cells resized, 50 nets rerouted, 5 clock Metal2 shapes blocked, 0 markers
   * - ECO round 2 at 7.0 ns
     - 377
     - 71 cells added, 2 resized, 143 nets rerouted, 40 clock Metal2 shapes blocked, 0 markers; ``final.odb`` identical to the development run's

Base, 138 MHz
-------------

``signoff run signoff/forssa_cce.toml --release``: ``SIGNOFF PASS forssa_cce: 30 passed; not applicable: frozen, rebuilt, levels, faults`` (record 17 of 17)

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typical / fast (ns)
     - hold slow / typical / fast (ns)
   * - func
     - +0.069 / +2.141 / +2.620
     - +0.140 / +0.093 / +0.049
   * - shift
     - +18.486 / +19.327 / +19.509
     - +0.140 / +0.093 / +0.049

TNS is 0 everywhere. Electrical: no pin over at any corner (worst slew 2.252 ns against 2.507 at
``mouth_beamlet1_slot2_727/A``, worst load 263.8 fF against 300 at a write-data register). Power 55.95 mW at
typical in the functional workload; IR drop VDD 0.084%, VSS 0.083% at the 352 feed points of each rail; DRC 0
markers (590 rules of the kit's deck, SRAMs as black boxes, density not run); LVS passes; antenna (sign-off's):
0 nets; 50,942 standard cells without fill. The mend buffered three drivers (``_49739_/Y``,
``fanout23339/X`` and ``u_beamlet0.u_row_writer.wr_data[38]$_DFFE_PP_/Q``) and rerouted six nets with 0 markers.

ECO level, 143 MHz
------------------

``signoff run signoff/forssa_cce_eco.toml -D round=2 --release``: ``SIGNOFF PASS forssa_cce_eco: 31 passed; not applicable: rebuilt, levels, faults`` (record 18 of 18, frozen 6 of 6, goals 4 of 4)

``signoff run signoff/forssa_cce_eco.toml -D round=1``, the record of the first round: ``SIGNOFF FAIL forssa_cce_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults``: every check passed, the kit's extra DRC rules included, and only the record failed, since it compares round 1's 32 instances touched (21 resized, 11 of them also moved) with the last round's 107; func setup +0.183 / +2.020 / +2.498 ns, hold +0.140 / +0.093 / +0.049 ns.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typical / fast (ns), 7.0 ns
     - hold slow / typical / fast (ns)
   * - func
     - +0.183 / +2.020 / +2.498
     - +0.207 / +0.139 / +0.067
   * - shift
     - +18.487 / +19.327 / +19.509
     - +0.207 / +0.139 / +0.067

107 instances touched against the base (71 added, 23 resized, 13 moved) of the cap of 2,037; frozen 6 of 6
(ports, logic, clock tree, pins, outline, TopMetal1); no electrical pin over; power 57.78 mW; IR drop VDD 0.087%,
VSS 0.086%; DRC 0, LVS passes. The rounds are in *ECO rounds at 7.0 ns*, section *Release 1.1*.

Stricter antenna reading
------------------------

``make check-antenna-strict`` and ``make eco-antenna-strict`` (the kit's antenna deck changed as the sign-off
tool's closing notes give it, read by ``scripts/antenna_strict.py``) on the two final GDS files. Both read the same
three gate shapes, two polygons of one gate and one of its neighbour, of a standard cell near (3077.5, 145.5) um,
outside every SRAM; no gate inside an SRAM is listed. The lines they printed:

.. code-block:: text

   base
   gate 200.5 at Metal4 in forssa_cce: polygon: (3077.505,145.7;3077.505,146.54;3077.635,146.54;3077.635,145.7)
   gate 200.5 at Metal4 in forssa_cce: polygon: (3077.505,144.23;3077.505,144.97;3077.635,144.97;3077.635,144.23)
   gate 200.5 at Metal4 in forssa_cce: polygon: (3076.995,145.7;3076.995,146.54;3077.125,146.54;3077.125,145.7)
   strict antenna reading: 3 gate shapes reported, worst 200.5, 3 above 200, 0 above 220, 0 items of other rules
   ANTENNA STRICT PASS

   ECO level (round 2)
   gate 200.5 at Metal4 in forssa_cce: polygon: (3077.505,145.7;3077.505,146.54;3077.635,146.54;3077.635,145.7)
   gate 200.5 at Metal4 in forssa_cce: polygon: (3077.505,144.23;3077.505,144.97;3077.635,144.97;3077.635,144.23)
   gate 200.5 at Metal4 in forssa_cce: polygon: (3076.995,145.7;3076.995,146.54;3077.125,146.54;3077.125,145.7)
   strict antenna reading: 3 gate shapes reported, worst 200.5, 3 above 200, 0 above 220, 0 items of other rules
   ANTENNA STRICT PASS

Release 1.0's GDS read 258.2, 209.7 and 201.9 with the same deck and script (*Layout revision for release 1.1*).
The 200.5 gate stands within the 220 that may stand; its net was not traced.

Own checks and views
--------------------

Every own check passed on the release databases and failed on its bad case, as ``make signoff`` printed:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO level
     - bad case
   * - four-state reset, scan shift (``make checks``)
     - PASS, SCAN SHIFT PASS
     - same RTL and chains
     - fail as they must (no reset: 49,459 errors; swapped chains)
   * - notch, abstract and antenna cases (``make own-check-cases``)
     - pass on their good cases
     - 
     - fail on release 1.0's faults (n-well in the notch and a rectangular boundary; a box abstract; a gate at 258.2)
   * - utilization over the L
     - 52.86%
     - 52.89%
     - two extra banks: 57.35%, FAIL
   * - clock arrivals and SRAM leads
     - PASS, leads 0.585 to 0.752 ns at slow
     - PASS, 0.587 to 0.752 ns
     - SRAMs on the clock root: FAIL
   * - no GDS shape in the notch, boundary the L
     - 34 layers read, 0 misses
     - 34 layers read, 0 misses
     - release 1.0's GDS: 4 misses (*Layout revision for release 1.1*)
   * - macros, grid and clock wires against the base (``check_frozen.py``)
     - 
     - 0 differences
     - a moved macro, a moved stripe, a clock net without wires: 1 difference each
   * - Liberty views against the block's timing
     - every arc within 1.2 ps at each corner
     - every arc within 1.2 ps at each corner
     - (``make views-check-bad``, not part of ``make signoff``)
   * - abstract against the L
     - 106 pins, 205 shapes, 0 misses
     - 106 pins, 205 shapes, 0 misses
     - release 1.0's abstract: 7 misses

Before and after
----------------

Release 1.0's figures are those of its release run (*Release run*).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - base, func setup at slow; hold at fast
     - +0.126 ns; +0.045 ns
     - +0.069 ns; +0.049 ns
   * - base, shift setup at slow; hold at fast
     - +18.643 ns; +0.045 ns
     - +18.486 ns; +0.049 ns
   * - base, power; IR drop VDD, VSS
     - 55.8 mW; 0.14%, 0.12%
     - 55.95 mW; 0.084%, 0.083%
   * - base, utilization over the L
     - 52.86%
     - 52.86%
   * - base, global-route overflow; DRC markers (router, kit deck)
     - 0; 0, 0
     - 0; 0, 0
   * - base, antennas: flow and sign-off; stricter reading, worst gate
     - 0; 258.2 (above 220), 209.7, 201.9
     - 0; 200.5 on one standard cell; none above 220
   * - base, standard cells without fill; antenna diodes
     - 50,890; 176
     - 50,942; 256
   * - ECO level, func setup at slow; hold at fast (7.0 ns)
     - +0.162 ns; +0.068 ns
     - +0.183 ns; +0.067 ns
   * - ECO level, instances touched of the cap
     - 95 of 2,035
     - 107 of 2,037
   * - ECO level, power; IR drop
     - 57.6 mW; 0.15%, 0.12%
     - 57.78 mW; 0.087%, 0.086%
   * - ECO level, stricter antenna reading
     - not run
     - 200.5 on the same cell; none above 220
   * - GDS shapes in the notch; boundary
     - n-well and p-select to x = 1693.68 um; the rectangle
     - none; the L
   * - abstract
     - Metal1 to TopMetal1 over the bounding box; no OVERLAP
     - Metal1 to TopMetal1 over the L; the L as OVERLAP; TopMetal2 free

Worst paths
-----------

The worst path of each mode at the slow corner (setup) and at the fast corner (hold), as sign-off names them:

.. list-table::
   :header-rows: 1

   * - level, mode, check
     - slack (ns)
     - from, to
   * - base, func, setup
     - +0.069
     - ``u_beamlet1.u_row_writer.fill_slot[1]$_SDFFE_PP0P_/Q`` to ``u_beamlet1.u_row_buffer.g_stream[1].u_stream.odd_address[3]$_DFFE_PP_/D``
   * - base, func, hold
     - +0.049
     - ``u_beamlet0.u_row_buffer.g_stream[0].u_stream.window[50]$_DFF_P_/Q`` to ``u_beamlet0.u_row_buffer.g_stream[0].u_stream.left_pixel[7]$_DFF_P_/SCD``
   * - base, shift, setup
     - +18.486
     - ``ring_in_valid`` to ``u_ring_node.out_data[6]$_DFF_PN0_/D``
   * - base, shift, hold
     - +0.049
     - as func
   * - ECO level, func, setup
     - +0.183
     - ``u_beamlet1.u_row_buffer.job_tag$_SDFFE_PP0P_/Q`` to ``u_beamlet1.u_row_buffer.g_stream[1].u_stream.list_write_pointer[0]$_SDFFE_PP0P_/D``
   * - ECO level, func, hold
     - +0.067
     - ``u_beamlet0.u_row_buffer.g_stream[1].u_stream.left_pixel[5]$_DFF_P_/Q`` to ``u_beamlet0.u_row_buffer.g_stream[4].u_stream.g_entry[1].data[8]$_DFF_P_/SCD``
   * - ECO level, shift, setup
     - +18.487
     - ``ring_in_valid`` to ``u_ring_node.out_data[6]$_DFF_PN0_/D``
   * - ECO level, shift, hold
     - +0.067
     - as func

The notch's inner corner
------------------------

.. image:: notch.png
   :width: 600

The final GDS of the base around (1693.44, 846.72) um, 40 x 24 um (``flow/notch_image.py``): n-well (light blue),
p-select (orange), Metal1 to TopMetal1, and the notch's west and south edges as rulers (red). The rows end 2.88 um
short of the west edge and 3.78 um short of the south edge; only routed wires cross the halo, to the pixel pins on
the edges further along.
