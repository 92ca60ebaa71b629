Outline at 53%, macro spacing and the timing ECO stage
======================================================

These runs act on *First sign-off checks on the routed pass*. They change the macro placement, the names of the mouth and tie nets, the clock tree's far sinks and the outline, and they add a timing ECO stage between routing and fill. Every stage ran on 6 threads.

Macro spacing
-------------

The kit's deck had flagged SRAMs that abut (beamlet 1's strips end to end at x 2420.32 um, and the west column's back-to-back pairs at y 697.1 and 1037.3 um, M2.b and NW.b1) and rows that run up to an SRAM's back edge (M1.b 2,610 and NW.f 3,120 markers at y 234.6, 359.3 and 453.9 um). The SRAM's wells and buried n-layer reach its edge, and NBL.c wants 3.2 um of p-well between buried-layer regions. The macros now keep 4 um apart (``macro_gap`` in ``flow/macros.tcl``), and the back edge keeps one row clear like the pin edge. The kit's deck has not been run on the result yet.

Names
-----

A channel-mouth buffer and the net that it drives, and a shared tie and its net, had one name. The netlist that sign-off writes then declares the name twice and Yosys stops. The nets now end in ``_net``.

Clock tree
----------

Eleven read registers of beamlet 1 slot 0 sat straight on a trunk net above the next SRAM, 360 um from its buffer, and the wire round the macro gave 471 ps of clock slew at the typical corner. Registers more than 100 um from their clock driver now get a leaf buffer of their own (112 buffers on the earlier outline, 94 on the new one). The SRAM leads on placement estimates stay in the window, 0.52 to 0.66 ns at slow.

Outline
-------

The cells grew 43% from synthesis to the first routed pass, where the floorplan had allowed 15%, so that pass stood at 58.1% over the L. With the measured growth the L for 53% is 4.149 mm2 and *a* = 1663.20 um. The die is now 3386.88 x 1693.44 um (5,735,478 um2 bounding box), and that area is the limit from here on.

Timing ECO
----------

On the earlier outline the routed pass of this series read -0.574 ns at slow after extraction, against +0.093 ns after the tree and -0.327 ns at global route. The worst path runs through ``_37918_``, an ``o21ai_1`` of the beamlet 0 slot arbiter that drives 8 loads, two of them at the slot 1 channel mouth 240 um away:

::

     8    0.180    2.674    1.136    5.933 ^ _37918_/Y (sg13g2_o21ai_1)
   ...
                                    -0.574   slack (VIOLATED)

The ECO stage (``flow/eco.tcl``) extracts the routed wires, repairs slew and capacitance with margins, gives the far loads of any gate still over a limit a buffer of their own, and repairs setup and then hold at both corners. An incremental route after the repair did not work on this database. The detailed router refused its own short jogs onto the off-grid SRAM pins and ports (DRT-1010, a non-orthogonal wire, on 220 nets in five rounds), and once those nets were rerouted from scratch it broke connectivity on 1,469 nets and counted over 500,000 markers. The stage therefore removes every signal wire and routes the repaired netlist again.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (slow)
     - hold WNS (slow, fast)
     - overflow
     - router markers
   * - earlier outline, placed
     - +0.031
     - not timed
     - 0
     - not run
   * - earlier outline, routed and extracted
     - -0.574
     - -0.083, -0.094
     - 0
     - 0
   * - 53% outline, placed (50.2% over the L before the tree)
     - +0.045
     - not timed
     - 0
     - not run
   * - 53% outline, after the tree (placement estimates)
     - +0.089
     - +0.229, +0.080
     - not run
     - not run
   * - 53% outline, global route
     - -0.427
     - -0.100, -0.412
     - 0
     - not run
   * - 53% outline, routed and extracted (1,829 s)
     - -0.170 (TNS -0.50)
     - +0.117, -0.005
     - 0
     - 0, and 0 antenna violations
   * - 53% outline, after the ECO stage, fill and extraction (final timing, func)
     - -0.115 (TNS -0.38, 7 endpoints)
     - +0.112, +0.008
     - 0
     - 0, and 0 antenna violations

The placed picture ``runs/placed.png`` (cells drawn as boxes by kind: logic, flops, buffers and ties, from ``flow/image.py`` in the placement stage) is of the 53% outline's placement in these runs, commit 2de2590. The placement stage is unchanged since, so the signed-off base places the same way.

On the 53% outline the ECO stage's repair found 107 slew and 2 fanout misses within its margins (47 cells resized, 39 buffers), 7 drivers still over a limit (7 more buffers), and 54 hold endpoints (54 hold buffers), 152 cells in all. The second routing ended with 0 markers and 0 antenna violations. The final timing (``flow/timing.tcl``, a fresh session with each corner's SPEF) then gives setup -0.115 ns at slow (7 endpoints) and hold +0.112 ns at slow and +0.008 ns at fast in the functional mode, and setup +18.578 ns and hold +0.008 ns in the shift mode. Hold is met. Setup is not, because a full second routing moves the detours that the repair was sized for. The ECO stage's own extraction in the same session read -0.615 ns after the second routing, 0.5 ns off the final timing, so that figure is not used. Not run yet: sign-off on this database.

The ECO stage was reworked after this run, and sign-off was run on each version: see *Whole sign-off runs on the 53% outline*.
