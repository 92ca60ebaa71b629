Forssa-CCE integration notes
============================

These notes are for the chip team that places twelve ``forssa_cce`` slices. The function and the port timing are in *Forssa-CCE specification* and *Forssa-CCE interface*.

The block ships in two revisions. The base runs ``clk`` at 138 MHz (7.25 ns). The ECO revision, ``forssa_cce_eco``, runs it at 143 MHz (7.0 ns) and is the base's routed database changed by timing ECO rounds that only resize cells and add buffers. Macros, pins, ports, outline, power grid and the whole clock tree (cells, places and clock wires) are frozen in those rounds. Pins, supply pins, scan chains and clock insertion are therefore the same in both revisions, and only the period, the port budgets in ns and the timing views differ. Both revisions keep the cell name ``forssa_cce``, so the chip uses the views of one revision at a time.

Each revision also exists as metal revision A1 (*Forssa-CCE specification*, section *Metal revision A1*), which changes the difference range and adds the ``REVISION`` register at ring address 0x03. A1 is made on the spare cells in Metal1 to Metal3 with Via1 and Via2 alone, so its cells, pins, grid, clock tree and every layer from Via3 up are those of the A0 revision that it starts from. The four shipped databases are therefore A0 and A1 of the base and of the ECO revision. Software tells A0 and A1 apart by ``REVISION`` (0 on A0, 1 on A1).

Pins, supply straps, port wires, scan chains and clock insertion were measured on the final databases of all four revisions by ``make integration-figures``, which ``make signoff`` runs, in release 1.3's release run (*Release 1.3* in the run records): the base's ``build/flow/final.odb``, the ECO revision's ``build/eco/round_2/final.odb`` and their A1 databases ``build/fix/base/final.odb`` and ``build/fix/eco/final.odb``, each with the ``final_slow.spef`` and ``final_fast.spef`` beside it and at its own period. The A0 databases are byte-identical to those of release 1.2's release run. The target writes one report per revision to ``build/integration/<revision>.txt`` and a table of all to ``build/integration/summary.txt``, and fails on a revision whose database is missing. The figures of *Decap and spare cells*, *Measured drop* and the physical netlist are release 1.2's, from its development run. Other figures come from release 1.1's base as its release run built it (*Release 1.1 run* in the run records), where they say so, since release 1.2 changed the base's layout (decap, spares, the antenna margin, an incremental ECO stage) but not its pins, ports, budgets, outline or grid. The ECO revision's own checks in release 1.2's development run found its macros, grid, clock wires, spares and decap equal to the base's, its utilization over the L at 52.95% and its SRAM clock leads within 0.5 to 0.8 ns.

Outline and placement
---------------------

The block is an L: a 2:1 rectangle of 3386.88 x 1693.44 um with its northeast quarter (x above 1693.44 um, y above 846.72 um) notched out for the detector front end. No shape of the block's GDS, wells and implants included, lies in the notch, and the GDS boundary (layer 189/4) is the L polygon. The front end may draw up to the notch's edges.

A halo keeps the block's rows back from the notch: 2.88 um from its west edge (rows above y = 842.94 um end at x = 1690.56 um) and 3.78 um from its south edge (rows east of x = 1690.56 um end at y = 842.94 um). It covers the spacings that the kit's rules ask of an unrelated shape at the edge, the largest being 2.2 um from the cells' n-well, which reaches 0.24 um past their outline, to an n-buried layer on another net (*Forssa-CCE specification*, section *Notch halo*). The TopMetal1 straps over the south arm stop at y = 842.94 um. Routed wires keep the router's spacing to the notch on Metal1 to Metal5. The pixel input pins lie on the notch's two edges (table below) and their wires cross the halo; these are where the front end joins the block.

Pins
----

Signal pins are 0.3 um wide and 1.2 um deep, placed inside the outline against their edge. Positions are pin centres, listed from the first port to the last.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports, in order
     - pins
     - position (um)
     - pitch (um)
   * - notch west edge (x = 1693.44)
     - Metal3
     - ``clk``, ``rst_n``, ``pix0_tdata[0]`` to ``[7]``, ``pix0_tlast``, ``pix0_tuser``, ``pix0_tvalid``
     - 13
     - y 856.80 to 907.20
     - 4.20
   * - notch south edge (y = 846.72)
     - Metal4
     - ``pix1_tdata[0]`` to ``[7]``, ``pix1_tlast``, ``pix1_tuser``, ``pix1_tvalid``
     - 11
     - x 1703.52 to 1751.52
     - 4.80
   * - west edge (x = 0)
     - Metal3
     - ``dif0_tdata[0]`` to ``[15]``, ``dif0_tuser[0]``, ``dif0_tuser[1]``, ``dif0_tlast``, ``dif0_tvalid``, then ``dif1_*`` in the same order
     - 40
     - y 250.74 to 349.02
     - 2.52
   * - south edge (y = 0)
     - Metal4
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[0]`` to ``[7]``, ``ring_out_valid``, ``ring_out_data[0]`` to ``[7]``, ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[8]``, ``scan_out[0]`` to ``[8]``
     - 40
     - x 864.96 to 1707.36
     - 21.60

The table is the same on both revisions. ``make integration-figures`` reads it from the final database with ``scripts/report_ports.tcl``, which lists every pin with its edge, layer and position.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - base
     - ECO revision
     - scan shift
   * - ``clk``
     - 138 MHz (7.25 ns)
     - 143 MHz (7.0 ns)
     - 25 MHz (40 ns)
   * - ``ring_clk``
     - 25 MHz (40 ns)
     - 25 MHz (40 ns)
     - 25 MHz (40 ns)

The two clocks are asynchronous and need no phase relation at the chip. Every crossing between them inside the block is a four-phase handshake with two-flop synchronizers and held data.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - at 7.25 ns
     - at 7.0 ns
     - inside the block
   * - ``rst_n`` (active low)
     - 4 ``clk`` cycles
     - 29.0 ns
     - 28.0 ns
     - two-flop synchronizer, then a synchronous reset of the core
   * - ``ring_rst_n`` (active low)
     - 2 ``ring_clk`` cycles
     - 80 ns
     - 80 ns
     - asynchronous assertion, release through a two-flop synchronizer

Both resets may change at any time relative to the clocks. In functional operation ``scan_en`` and ``test_mode`` must be held low. With ``test_mode`` high both synchronizers are bypassed and the reset ports reach every flop directly, so the tester must hold them high through shift.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers, not from the clock pin. The constraints take the register nearest that mean at every corner as the reference pin of each port delay, and the resolved SDC of each revision names it. The budgets keep their percentages in the ECO revision.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - base (7.25 ns)
     - ECO revision (7.0 ns)
   * - ``pix*`` in
     - input delay, 40% of the period
     - 2.90 ns
     - 2.80 ns
   * - ``dif*`` out
     - output delay, 50% of the period
     - 3.625 ns
     - 3.50 ns
   * - ``ring_in_*``, ``scan_in[8]`` in
     - input delay
     - 16 ns
     - 16 ns
   * - ``ring_out_*``, ``scan_out[8]`` out
     - output delay
     - 16 ns
     - 16 ns
   * - ``scan_in[7:0]``, ``scan_en``, ``test_mode`` in
     - as the pixel inputs
     - 2.90 ns
     - 2.80 ns
   * - ``scan_out[7:0]`` out
     - as the difference outputs
     - 3.625 ns
     - 3.50 ns

The minimum delay is 0 on every port, so input data may change at the clock edge at the block's registers. In scan shift every scan port has 16 ns of the 40-ns period. Each input is timed as driven by ``sg13g2_buf_4`` and each output with a load of 20 fF. The outputs are driven by ``sg13g2_buf_1`` at the pin, so a chip wire much above 20 fF needs a buffer on the chip side.

Clock insertion
---------------

The chip's clock tree sees one sink per clock port. Their input capacitance in the base's Liberty views is 43 fF (``clk``) and 81 fF (``ring_clk``) at slow, and 46 fF and 69 fF at fast. To balance the block's registers against its own, the chip can give each sink the mean insertion delay below as an offset.

Each figure is the clock latency from the port to a register's clock pin, taken midway between the early and the late arrival with 5% OCV. This is the latency that the constraints use to place the port budgets. The ``clk`` input registers are those on the ``pix*`` paths, the output registers those on the ``dif*`` paths, and likewise for ``ring_clk`` with ``ring_in_*`` and ``ring_out_*``. SRAM clock pins and clock gates are not counted.

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - slow, mean (ns)
     - slow, spread (ns)
     - fast, mean (ns)
     - fast, spread (ns)
   * - ``clk``
     - 22 input registers
     - 2.177
     - 0.140
     - 0.896
     - 0.046
   * - ``clk``
     - 28 output registers
     - 2.324
     - 0.088
     - 0.957
     - 0.030
   * - ``clk``
     - all 7,958 registers
     - 2.256
     - 1.003
     - 0.936
     - 0.431
   * - ``ring_clk``
     - 281 input registers
     - 0.741
     - 0.136
     - 0.301
     - 0.058
   * - ``ring_clk``
     - 9 output registers
     - 0.745
     - 0.007
     - 0.303
     - 0.002

The table is the base's. The ECO revision keeps the clock cells and wires, and on its own extraction every figure is within 0.002 ns of the base's (input registers at slow 2.178 ns, spread 0.142 ns). A1 keeps them too, yet its 28 output registers read 2.329 ns at slow (spread 0.084 ns) and 0.959 ns at fast on both A1 databases. Most of those registers stand in the corridor west of beamlet 0's first bank, where A1's new Metal3 legs run, so the likely cause is the new legs' coupling to their clock wires. This was not traced. Every other figure of A1 is within 0.001 ns of its A0's. The ``clk`` registers include the 146 spare flops, which are leaves of the tree.

The late arrivals alone are about 5% higher. For all ``clk`` registers at slow they run from 2.034 to 3.088 ns (mean 2.369 ns). Release 1.1's base, before the tree was built with the spare flops among its leaves, read 2.063 to 2.938 ns (mean 2.338 ns), and its table gave the input registers 2.205 ns (spread 0.101 ns) and the output registers 2.112 ns (spread 0.035 ns) at slow. The output registers therefore sit 0.21 ns later in release 1.2, and this was not traced further.

The figures were measured in functional mode, one corner per OpenROAD session, because with both corners loaded some register latencies mix the corners. ``make integration-figures`` runs ``scripts/report_ports.tcl`` on each revision's final database, once with the slow Liberty and ``final_slow.spef`` and once with the fast ones, at the revision's period. Its list of revisions is ``INTEGRATION_REVISIONS``, by default ``a0_base a0_eco a1_base a1_eco``.

Power
-----

The block's supply pins are its TopMetal1 straps, VDD and VSS in pairs. Each strap is 4 um wide, and the VDD strap lies 4 um east of its VSS partner. The pairs repeat every 75.6 um, from the VSS strap at x = 41.84 um to the VDD strap at x = 3300.64 um (left edges, the same on both revisions).

.. list-table::
   :header-rows: 1

   * - half
     - pairs
     - south end, y (um)
     - north end, y (um)
   * - west (x below 1693.44 um)
     - 22
     - 14.49 to 22.12
     - 1675.17 (VDD), 1678.95 (VSS)
   * - east (below the notch)
     - 22
     - 14.49 to 22.12
     - 842.94 (VDD), 839.79 (VSS), below the notch's halo (release 1.0: VDD to 843.57)

Metal5 straps over the SRAMs and the Metal1 rails are internal. TopMetal2 belongs to the chip, and the chip feeds the block where its own TopMetal2 straps cross these pins.

The static drop limit of 3% per rail covers the chip and the block together, because their drops add. We keep 1% (12 mV at 1.2 V) for the block, from the crossings to the cell pins, and leave 2% to the chip's grid from its pads to the crossings.

Feed pitch
~~~~~~~~~~

The kit's flow platform runs TopMetal2 straps of 2.2 um every 75.6 um. A chip grid that carries twelve slices from the pad ring needs wider straps and room on TopMetal2 for its own wiring. We therefore assume horizontal pairs of 10-um straps every 151.2 um (40 cell rows), with the VDD strap centred at y = 90.72 um, half a pitch above the core's south edge, and its VSS partner 20 um above it. Each TopMetal1 strap is then crossed 11 times in the west half and 5 times in the east half, which gives 352 feed points on each rail. The sign-off configuration lists these points (``make power-sources``, from the grid stage's database), and the drop is judged at them alone.

The pitch sets only the drop along the TopMetal1 straps between two crossings. In the release run the block draws 56.0 mW at the typical corner in the functional workload, 46.6 mA at 1.2 V or 11.2 mA/mm\ :sup:`2` over the 4.149 mm\ :sup:`2` of the L. A strap collects the current of a band 75.6 um wide, 0.85 uA per um of its length, and has 5.25 mOhm/um (0.021 Ohm per square, 4 um wide). Between two crossings P apart the drop is at most i R P\ :sup:`2`/8, which is 13 uV at 151.2 um and 51 uV at 302.4 um. The drop is therefore set by the Metal1 rails and the via stacks under each strap, not by the chip's pitch.

Measured drop
~~~~~~~~~~~~~

Release 1.1's static drop was measured by its release run's sign-off of the base (``signoff run signoff/forssa_cce.toml --release``) at the typical corner, with ideal supplies at the 352 feed points of each rail and the power of the functional workload.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - where
   * - VDD
     - 1.00 mV (0.084%)
     - clock buffer at (1777.88, 314.19) um
   * - VSS
     - 1.00 mV (0.083%)
     - clock buffer at (1777.88, 310.26) um

Both rails are well inside the block's 1%. Release 1.0's base read 1.72 mV (VDD) and 1.42 mV (VSS). The feed table and the grid under it are the same in both releases, and release 1.1's run fed all 352 crossings of each rail, which gives the same drop when each crossing is modelled as its whole 4 x 10 um footprint; release 1.0's higher reading could not be reproduced, and most likely some of its feed points never reached the solver. Release 1.2's base reads 1.35 mV (0.113%, VDD) at a clock buffer at (1777.88, 540.09) um and 1.51 mV (0.126%, VSS) at a buffer at (827.88, 794.18) um: a clock buffer of the new tree sits at the end of a Metal1 rail 66 um past its last via, and part of the VSS figure is an artefact of the solver's Metal1 mesh (*Release 1.2* in the run records). The figures are estimates where they concern the SRAMs, which enter as their abstract pins drawing the power of the kit's Liberty, so the drop inside an SRAM is not included. A pitch of 302.4 um was run only on an earlier, smaller outline (VDD 1.73 mV against 1.62 mV at 151.2 um) and not on this database.

Power by class
~~~~~~~~~~~~~~

``make power-classes`` reads each revision's final database with the typical SPEF and the workload activity of that revision's sign-off run. This is the activity that sign-off's power figure uses, from the ``workload`` bench run on the final netlist, 591,836 ns or 81,632 cycles at 7.25 ns and 581,445 ns or 83,064 cycles at 7.0 ns (``activity/activity.tcl`` in the run's folder). It writes each instance's power (``scripts/power_classes.tcl``) and sorts it into classes (``scripts/power_classes.py``). A register's clock-pin share is its power with every other pin held at its duty without toggles. An SRAM's clock-pin energy is split by the ``when`` conditions of its Liberty. The figures below are in mW at the typical corner. They come from ``make power-classes`` on the databases of commit 31d202b, which equal release 1.3's, with ``POWER_SIGNOFF`` set to release 1.3's sign-off runs, and release 1.4's release run gave the same figures on its own sign-off runs.

.. list-table::
   :header-rows: 1

   * - class
     - A0 base
     - A0 ECO
     - A1 base
     - A1 ECO
   * - row-buffer SRAMs, read
     - 0.636
     - 0.635
     - 0.636
     - 0.635
   * - row-buffer SRAMs, write
     - 0.080
     - 0.081
     - 0.080
     - 0.081
   * - row-buffer SRAMs, enabled idle
     - 0
     - 0
     - 0
     - 0
   * - row-buffer SRAMs, pins and leakage
     - 0.450
     - 0.458
     - 0.450
     - 0.458
   * - map SRAMs
     - 0.004
     - 0.005
     - 0.004
     - 0.005
   * - clock buffers, inverters and dummy loads
     - 23.987
     - 24.823
     - 23.990
     - 24.827
   * - clock gates
     - 0.124
     - 0.128
     - 0.124
     - 0.128
   * - register clock pins
     - 25.172
     - 26.094
     - 25.172
     - 26.093
   * - SRAM clock pins, deselected
     - 0.048
     - 0.049
     - 0.048
     - 0.049
   * - registers without their clock pins
     - 3.139
     - 3.193
     - 3.157
     - 3.212
   * - logic gates
     - 2.129
     - 2.167
     - 2.130
     - 2.168
   * - logic buffers and inverters
     - 2.220
     - 2.262
     - 2.222
     - 2.263
   * - hold delay cells
     - 0.032
     - 0.037
     - 0.032
     - 0.037
   * - tie cells, antenna diodes
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - spares
     - 0.000
     - 0.000
     - 0.005
     - 0.005
   * - decap and fill leakage
     - 0.033
     - 0.033
     - 0.033
     - 0.033
   * - sum
     - 58.055
     - 59.966
     - 58.084
     - 59.995
   * - sign-off ``power_mw``
     - 57.934
     - 59.839
     - 57.963
     - 59.868

The classes add up to sign-off's figure within 0.21% on every revision. The difference is in the registers behind the SRAMs' data outputs, whose input slew differs because sign-off reads its own copy of the SRAMs' typical Liberty and our target reads the flow platform's. The clock network takes 84% of the power, in two nearly equal parts: the tree's buffers with the switching of its wires and pins, and the registers' own clock pins. Per beamlet, the register clock pins take 11.56 and 11.57 mW on the base and the ring and core control 2.05 mW, the registers without their clock pins 1.58 and 1.55 mW, and the row-buffer SRAMs 0.58 and 0.59 mW. Flat synthesis numbers most logic cells, and the tree names its buffers after their nets, so logic and clock buffers are not split by beamlet.

The SRAM rows are what the timer makes of the Liberty. It weights each clock condition with the product of the enables' duties, as if ``A_MEN``, ``A_WEN`` and ``A_REN`` were independent. In this design a read or a write always comes with ``A_MEN``, so the timer sees about a tenth of the access energy. Taken with the enables' joint duty, the row banks' reads draw 6.887 mW and their writes 0.840 mW on the base (7.005 and 0.870 mW on the ECO revision), and the maps 0.19 mW. The block's power in the workload is therefore about 65.2 mW on the base and 67.3 mW on the ECO revision, 7.3 to 7.4 mW above sign-off's figure. No limit rests on the power figure, and the static drop, which scales with it, stays near 0.14% against 3%.

SRAM accesses
~~~~~~~~~~~~~

``make sram-accesses`` builds the bench with a monitor bound into the design (``tb/sram_monitor.sv``) and runs the workload at 7.25 ns and 7.0 ns. The monitor counts each macro's enable states at its clock edges, follows every pair that a fetch stream holds from its grant to the window, and fails when its counts do not add up. The figures are from the run at 7.25 ns (81,623 cycles after reset) on commit 31d202b. A read is always a pair read on both banks of a slot, a write enables one bank, and ``A_MEN`` is never high without a read or a write.

.. list-table:: Accesses per 1,000 cycles, beamlet 0 (beamlet 1 within 0.2%)
   :header-rows: 1

   * - macro
     - reads
     - writes
     - deselected
   * - slot 0, each bank
     - 94.4
     - 9.4
     - 896.2
   * - slot 1, each bank
     - 81.8
     - 9.4
     - 908.8
   * - slot 2, each bank
     - 75.5
     - 6.3
     - 918.2
   * - map
     - 15.7
     - 0.8
     - 983.5

Each of the five fetch streams of a beamlet makes about 50 pair reads per 1,000 cycles, 125 per 1,000 output pixels (4,096 to 4,120 in the workload). Every sequential step of a stream reads again the word that it already holds as the second word of its last pair, so 20,472 of beamlet 0's 41,088 bank reads and 20,440 of beamlet 1's 41,024 are re-reads (49.8%). The test stream also drops the second word of every pair, 4,096 bank reads a beamlet. The only steps that are not to the next word are the mirror switches, one per reference and row (8 a stream), 23 or 25 words back on beamlet 0 and 16 on beamlet 1. No step falls at a segment start.

With the kit's typical energies (49.634 pJ a read and 63.437 pJ a write on the 256x64 macro, 0 for an enabled idle or deselected cycle), the SRAMs draw 75.8 pJ per output pixel, 8.39 mW over the workload at 7.25 ns and 8.54 mW at 7.0 ns. An avoided read saves 49.6 pJ, 6.85 uW per read per 1,000 cycles at 138 MHz and 7.09 uW at 143 MHz. Avoiding every re-read saves 3.43 mW over the workload at 138 MHz (3.49 mW at 143 MHz), and 8.55 mW (8.85 mW) with both beamlets at one pixel per cycle.

Current over the cycle
~~~~~~~~~~~~~~~~~~~~~~

``make power-classes`` also writes the charge that each revision draws in each 0.25-ns bin after the clock edge at the port (``scripts/power_profile.py``). A clock cell, and a register's clock-pin share, draws half its energy at the rising and half at the falling edge of its output, at its latest arrival. Other cells draw evenly between the earliest and latest arrival at their output, and the SRAMs' access energy, at the joint duty, between their clock pin and their last data output. Arrivals are static timing at the typical corner with the functional constraints, so glitches, the spread of a cell's own transition and any correlation between cycles are left out. The ring domain's few cells are placed as if they were clocked by ``clk``.

.. list-table::
   :header-rows: 1

   * - revision
     - charge a cycle
     - average current
     - peak bin
     - charge in the two edge bins
   * - A0 base, 7.25 ns
     - 393.6 pC
     - 54.3 mA
     - 441.7 mA at 1.25 to 1.50 ns
     - 110.4 and 109.8 pC
   * - A0 ECO, 7.0 ns
     - 392.0 pC
     - 56.0 mA
     - 441.8 mA at 1.25 to 1.50 ns
     - 110.5 and 99.6 pC

A1 is within 0.2 pC of A0 in every bin. More than half of each cycle's charge is drawn in the two bins where the clock's edges reach the leaves (*Power profile* in the run records). The droop that this profile causes depends on the package inductance, which we do not know. It is given in the specification's *Decoupling capacitance* section and in the run record.

Test
----

Every flop is a scan flop. ``scan_en`` high shifts and opens every clock gate, and shift runs at 25 MHz on both clocks. ``scripts/report_ports.tcl`` follows every chain on the final database from ``scan_in[i]`` through its buffers to ``scan_out[i]``, and fails on a broken chain or a flop outside every chain. On both revisions all 8,203 scan flops are in exactly one chain and no chain contains an inverter. The 146 spare flops stand outside the chains, and the report counts them apart.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0, 2, 4, 6
     - ``clk``
     - 976
   * - 1, 3, 5, 7
     - ``clk``
     - 977
   * - 8
     - ``ring_clk``
     - 391

The base has 619 buffers and delay cells on the chains (627 in release 1.1, 617 in release 1.0), and the ECO revision 707. The ECO rounds keep every flop and its order.

Hand-off views
--------------

Each revision's views are built into their own folder from its final database:

- base: ``make views`` (into ``build/views/base``, 7.25 ns)
- ECO revision: ``make views VIEW_SOURCE=build/eco/round_N VIEW_PERIOD=7.0 VIEW_OUT=build/views/eco``, with ``N`` the last round

.. list-table::
   :header-rows: 1

   * - view
     - files
     - how it is made
   * - layout
     - ``forssa_cce.gds``
     - copy of the final GDS
   * - abstract
     - ``forssa_cce.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database, its obstructions cut to the L and the L added as the OVERLAP shape (``flow/abstract_l.py``)
   * - timing
     - ``forssa_cce_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``write_timing_model``, one session and one corner per view, with that corner's SPEF
   * - netlist
     - ``forssa_cce.v``
     - ``write_verilog`` without physical-only cells
   * - physical netlist
     - ``forssa_cce_physical.v``
     - ``write_verilog -include_pwr_gnd`` with every cell
   * - parasitics
     - ``forssa_cce_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - slow and fast are the flow's, extracted at +12% and -12% RC. Typical is extracted at nominal RC in the view session.
   * - constraints
     - ``forssa_cce_func.sdc``, ``forssa_cce_shift.sdc``
     - the mode's constraints read on the extracted layout at the revision's period and written out resolved

The abstract describes the L. Its ``SIZE`` is the bounding box, as LEF has it, and the L is the macro's ``OVERLAP`` shape, so a placer that reads it lets the front end sit in the notch. Metal1 to TopMetal1 are blocked over the L only, each as two rectangles (the south band below y = 846.72 um and the west arm above it), so the notch is free on every layer for the front end's cells and wires. TopMetal2 is free everywhere. The supply pins are on TopMetal1 and the signal pins where the layout has them, the pixel inputs against the notch's edges. The block's own database blocks TopMetal2 over the notch, and the view session drops that obstruction before writing. ``make views-check`` reads the abstract back (``scripts/check_abstract.py``) and fails on an obstruction or pin in the notch, a missing or wrong OVERLAP shape, or an obstruction on TopMetal2.

The Liberty views are written from a copy of the functional constraints without ``set_driving_cell``, because ``write_timing_model`` would otherwise count the driver's delay into every arc. They hold no derates and no clock uncertainty, so the chip applies its own. Their arcs refer to the clock pins and include the block's clock insertion, so clock to output assumes that the top uses propagated clocks. The typical view uses the kit's typical SRAM Liberty. The kit's fast SRAM Liberty is characterized at -55 C, where the standard cells are at -40 C, and is used as it is. No port arc passes through an SRAM, and SRAM timing inside the block is the kit's Liberty.

The physical-only masters are ``sg13g2_fill_1``, ``_2``, ``_4`` and ``_8``, ``sg13g2_decap_4`` and ``_8``, and ``sg13g2_antennanp``. Release 1.2's base physical netlist contains 117,212 filler cells, 44,187 decap cells and 240 antenna diodes of them. The spare cells have outputs and stay in the logical netlist, with their outputs unconnected.

``make views-check`` compares each Liberty view with the block's own timing on the extracted layout at the same corner, over 168 arcs (setup and hold at the ``pix*`` inputs, clock to output at the ``dif*`` outputs). In the release run every arc agrees within 1.1 ps at slow, typical and fast on both revisions, against a tolerance of 5 ps. ``make views-check-bad`` shows that the check fails on the slow view put in place of the fast one and on a setup 0.2 ns late; it was run on the base.

What the chip must add
----------------------

- Metal fill. The block contains filler cells but no metal fill, and the kit's density rules were not run on it. The chip's fill and density check must cover the block. The block's parasitics and timing include no fill.
- TopMetal2 straps. The block has no TopMetal2 of its own. The chip's straps feed it through TopVia2 where they cross the TopMetal1 supply pins. The drop was measured with crossings every 151.2 um, and a coarser pitch is covered only by the calculation in *Feed pitch*.
- Antenna care at the edge. Every input port drives one buffer or delay cell (``clk`` two) and no diode. The block's own wire from the pin to that cell is at most 27 um (``test_mode``, 26.8 um), except ``clk`` (70 um to two ``sg13g2_buf_16``) and ``ring_clk`` (572 um to one ``sg13g2_buf_16``), on both revisions. A long chip wire into an input pin adds to that gate's antenna ratio, so the chip must check its antenna rules with the block's GDS in place and add a diode or a layer jump near the pin where needed. The lengths are the detailed routes of the final database, listed by ``scripts/report_ports.tcl``. The block's antenna check did not see any chip wire.
- Checks with the SRAMs' layout. The block's DRC and LVS passed with the SRAMs as the kit's black boxes, so only the chip's DRC and LVS will see the SRAMs' inside.

Not measured
------------

- Static drop on the ECO revision other than sign-off's (*ECO rounds at 7.0 ns* in the run records).
- Static drop on A1 other than sign-off's (*Release 1.3* in the run records).
- Clock insertion at the typical corner and in scan shift.
- The Liberty views' arcs at the ring, scan and test ports, which the views check does not compare.
- Static drop at a feed pitch of 302.4 um on this outline.
- Power at any corner but typical, and dynamic drop in a distributed grid model. The droop figures come from a lumped model with an assumed package.
- The kit's density rules, and antennas with the chip's wires.
