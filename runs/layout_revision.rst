Layout revision for release 1.1
===============================

Release 1.1 keeps the RTL (frozen at d3e79eb) and changes the base's layout: a halo beside the notch, the L as the
GDS boundary and as the abstract, and an antenna margin on the nets that end on SRAM inputs (*Forssa-CCE
specification*, sections *Notch halo* and *Antennas*). This record covers the passes that led to the flow of the
release run. Every pass ran on 8 threads from a build folder that started empty on this machine; the release run
itself is in *Release 1.1 run*.

Release 1.0 rebuilt for comparison
----------------------------------

Release 1.0's layout files are not kept, so commit 4f15f13 was checked out beside the work and ``make gds`` built
its base again, on release 1.0's 6 threads. Its abstract came from that checkout's ``make views`` (the functional
session only). The project's new checks read them:

- ``scripts/check_notch_gds.py`` on its GDS: 4 misses, as it must fail.

  .. code-block:: text

     MISS notch: layer 14/0: 331 shapes, 31.967 um2 inside, reaching from (1693.440, 846.720) to (1693.680, 1678.500) um
     MISS notch: layer 31/0: 110 shapes, 107.184 um2 inside, reaching from (1693.440, 848.470) to (1693.680, 1676.570) um
     MISS notch: layer 189/4: 1 shapes, 1433869.517 um2 inside, reaching from (1693.440, 846.720) to (3386.880, 1693.440) um
     MISS boundary: layer 189/4 is not the L: 1 polygons, 5735478 um2 within (0.00, 0.00) to (3386.88, 1693.44), the L is 4301609 um2

  Layers 14/0 and 31/0 are pSD and NWell: the cells at the row ends carry them 0.24 um into the notch.

- ``scripts/check_abstract.py`` on its abstract: 7 misses (an obstruction on each of Metal1 to TopMetal1 over the
  notch, and no OVERLAP shape), as it must fail.
- The stricter antenna reading (``make check-antenna-strict``'s deck and ``scripts/antenna_strict.py``) on its GDS:
  FAIL, with the three gates known from release 1.0, each drawn as two polygons.

  .. code-block:: text

     gate 258.2 at Metal4 in forssa_cce: polygon: (2157.525,89.79;2157.525,90.775;2157.655,90.775;2157.655,89.79)
     gate 209.7 at Metal3 in forssa_cce: polygon: (224.255,188.33;224.255,189.315;224.385,189.315;224.385,188.33)
     gate 201.9 at Metal4 in forssa_cce: polygon: (2878.255,347.29;2878.255,347.85;2878.385,347.85;2878.385,347.29)
     strict antenna reading: 6 gate shapes reported, worst 258.2, 6 above 200, 2 above 220, 0 items of other rules

A mistake in this comparison: the floorplan check was first run on that checkout's placed database with
``FLOW_BUILD`` pointing into it from the work tree, so make rebuilt that placement with the work tree's flow before
the check read it (0 misses, on the new floorplan). Release 1.0's own placed database was not read again. The
check's keep-out is seen failing on a planted case instead (``make check-floorplan-halo-bad``: a row of the
northwest arm run on to the notch's edge and a cell moved into the halo give two misses).

First base (commit 2fe198e)
---------------------------

The halo, the L boundary and the SRAM LEF copies (gate areas divided by 1.4), with the ECO stage as in release 1.0.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - setup +0.073 ns at 7.25 ns (-0.177 ns at 7.0 ns); global route -0.410 ns; utilization over the L 50.2% placed; no cell in the notch or its halo
   * - routing
     - antenna repair after global route: 146 nets, 105 layer jumps on 100 nets and 66 diodes; after detailed route 85 nets over the ratio, nearly all on SRAM inputs under the margin, 147 diodes and one more; 0 markers, 0 antennas; 1,976 s
   * - ECO stage
     - routed -0.101 ns, repaired +0.110 ns; 196 cells new or resized; 434 nets given new guides, every net routed again; 0 markers
   * - final timing (flow)
     - func +0.069 ns at slow, hold +0.053 ns at fast; shift +18.485 ns
   * - sign-off (``--release``)
     - SIGNOFF FAIL, 29 passed; electrical only: ``mouth_beamlet0_slot2_20/A`` 2.528 ns and ``_49739_/Y`` 2.525 ns against 2.507 ns, ``u_beamlet0.u_row_writer.wr_data[38]$_DFFE_PP_/Q`` 356.4 fF and ``fanout23339/X`` 312.3 fF against 300 fF at slow. Setup +0.069 / +2.141 / +2.620 ns, hold +0.140 / +0.093 / +0.049 ns; DRC 0, LVS pass, IR drop 0.08% on each rail, 55.96 mW
   * - stricter antenna reading
     - PASS: three gate shapes at 200.5 on Metal4 in the top cell near (3077, 145) um, none above 220; 15 minutes on 4 threads

The cause of the electrical misses: the ECO stage repairs the limits on the routed wires, then removes every signal
wire and routes the design again on the kept guides, and the new wires are not the old ones. The register's
write-data net read 250 fF of wire before the stage and 340 fF after it; the address net into the mouth 149 and
167 fF. All four pins were under their limits where the stage judged them.

Second base: margins in the ECO stage (not kept)
-------------------------------------------------

The ECO stage judged drivers on its routed wires at 30% more and repaired capacitance with a 40% margin: 59
drivers over, 52 of them split with 123 buffers. The flow's final timing then read -0.007 ns at slow (one
endpoint), and three buffers drove nine loads against a fanout limit of eight. Margins at that stage cannot follow
the reroute, so the change was dropped (flow/eco.tcl is release 1.0's).

Third base: the electrical mend (commit 966315a)
------------------------------------------------

``flow/mend.tcl`` runs one ECO round at 7.25 ns on the finished database (``eco/common.tcl``): every driver over a
limit on its extraction gets a ``sg13g2_buf_4`` at its output, and only those nets are routed again with the clock
wires held. Its first version also ran ``repair_design`` with a 10% margin; that answered a fanout of nine with a
``sg13g2_buf_1`` of its own on a register path (slew 0.81 ns) and took setup to -0.365 ns, so it was taken out.
On the first base's finished database the mend found the three drivers (``_49739_/Y``, ``fanout23339/X`` and the
write-data register), added three buffers, rerouted six nets with 0 markers, and left setup at +0.069 ns and hold at
+0.053 ns in the flow's timing. Sign-off of that database with the release bars passed electrical (19 of 19).

ECO routing against held clock wires
------------------------------------

Round 1 on the first base stopped: the router left one short on Metal2 between the held wire of
``clknet_leaf_75_clk_regs`` (a Via2 landing at (916.8, 621.6) um) and the rerouted net ``_27075_``, and the old
fallback, which gives such a clock net to the router, stopped with DRT-0218, since the clock net's guides no longer
covered its pins. Two changes went into ``eco/common.tcl``:

- A new, resized or moved cell under a clock net's Metal2 (within 0.24 um) is legalized again with that Metal2
  blocked, three times at most. On the first base round 1 then blocked 5 shapes and routed with 0 markers.
- A marker between a held clock wire and a rerouted net undoes the edit behind that net: its changed cells get their
  start master, place and orientation back, its nets their wires copied from the start database, and they are held
  with the clock nets for another pass. On the first base it undid the resize of ``fanout16871`` and held 2,159
  nets; that pass was stopped for the Metal2 blocking above before it ended, so the undo path has not been seen to
  finish a round. A copy of a net's wire from the second database gave a byte-identical database in a separate
  test.

Patches of the held clock wires (commit 6170b9b)
------------------------------------------------

With the mend and the two changes above, the rounds ran on the mended first base: round 1 resized 21 cells and
rerouted 50 nets, round 2 added 71 cells (hold buffers and ``repair_design``'s) and resized 2, both with 0 markers.
Sign-off of round 2 with the release bars then failed routing on one Metal2 spacing, 0.17 um between the hold
buffer net ``net23488`` and a 0.2 x 0.57 um patch of ``clknet_3_1_0_u_beamlet1.u_settings.g_shadow[1].gated_clk``
below its Via1 at (1099.68, 387.24) um. ``eco/clock_shapes.py`` wrote the clock nets' path segments and vias but not
the router's minimum-area patches, which are not path shapes: 7,231 of them were missing from the held wires, so the
router saw free space there. The script now decodes them from the wire's own codes and writes them like segments
(64,627 shapes for 2,157 nets on round 1's database, against 57,396 before). Release 1.0's rounds met no such
patch.
