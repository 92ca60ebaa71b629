Release 1.3
===========

Release 1.3 applies metal fix A1 to both shipped revisions of release 1.2, the base at 7.25 ns and the ECO revision
(round 2) at 7.0 ns, on the spare cells that release 1.2 placed. A1 makes a difference of -512 leave as -511 and
adds the read-only ``REVISION`` register at ring address 0x03 (*Forssa-CCE specification*, section *Metal revision
A1*). The frozen RTL, model and bench, the base's flow and the rounds are those of release 1.2. The rounds' antenna
rounds and finishing moved to sessions of their own, which left every database byte-identical. This record gives
the fix's passes, its before-and-after figures, the findings on release 1.2, and the release run.

Fix development run
-------------------

``eco/fix.tcl`` ran on release 1.2's databases in the project's build folder, on 8 threads, once per variant. The
figures below are from that run and the sign-off runs that recorded the rows ``forssa_cce_fix-base`` and
``forssa_cce_fix-eco``, unless they say otherwise.

.. list-table::
   :header-rows: 1

   * - stage
     - base (s)
     - eco (s)
     - result
   * - edits, budget and detailed route (``eco/fix.tcl``)
     - 490
     - 545
     - 29 spares reconnected, 68 nets routed, 0 markers
   * - antenna check (``flow/eco_antenna.tcl``, check mode)
     - 3
     - 4
     - 0 net and 0 pin violations, no round needed
   * - views, netlist and extraction (``eco/fix_finish.tcl``)
     - 29
     - 30
     - 0 cells changed or added against the start

Gates and spares
~~~~~~~~~~~~~~~~

The gate table is in the specification (*Metal revision A1*, *Spares and routing*) and the run writes it to
``build/fix/<variant>/spares_used.txt``. Both variants use the same 29 spares: 11 in group 13 and group 14 each for
the two beamlets' difference terms (group 14 also serves beamlet 1 with one NOR2 and an inverter), 4 in group 15,
and 7 in group 4 for the ``REVISION`` term. The mask count reads 920 of 949 spare gates left, and no spare flop used.

.. code-block:: text

   spares: 29 used, 920 left of 949, in 4 groups
     sg13g2_a21o_1           3 used    70 left
     sg13g2_nor2_1           7 used   139 left
     sg13g2_sdfrbpq_1        0 used   146 left

The ``REVISION`` term needs only seven gates because the ring node's netlist already holds the read reply's parts
and an address decode as nets routed below Metal4. They were found by evaluating every net whose cone reaches only
``access_address``, and the term's function is proved by sign-off's equivalence check against the synthesis of the
patched RTL. Taking the read reply itself (``_19927_``, a NOR4 of the ring node) was considered first and dropped, since
that net and its inverse run on Metal4 and routing them again would change that mask.

Routing
~~~~~~~

Three passes were needed before the fix routed on Metal1 to Metal3 alone:

- With the router's top layer left at Metal5 and guides on Metal1 to Metal3 only for the changed nets, the router
  routed cleanly (0 markers) but took Metal4 for three nets and rerouted one neighbour (``_12620_``) on Metal4 too:
  7 vias and 12 um of Metal4 changed.
- With the top layer at Metal3 the router stopped at once: ``[ERROR DRT-0415] Net pix1_tdata[0] already has
  routes.`` A port whose pin is on Metal4 gets a route of the router's own down to its top layer. The nets of the 102
  signal ports (on Metal3 and Metal4) are now held as special wires while the router runs, as the clock nets are.
- It then stopped on the other nets' old guides: ``[ERROR DRT-0155] Guide in net _00000_ uses layer Metal4 (8) that
  is outside the allowed routing range [Metal1 (2), Metal3 (6)]``. Every net that the fix does not route now loses
  its guides before the router runs. The final database carries no global route guides outside the fix's nets.

The last pass routed cleanly on both variants. The router's lines of the base (the eco variant ends the same way,
after 17 passes):

.. code-block:: text

   [INFO FLW-0801] nets routed: 68
   [INFO FLW-0801] wires held: 2309 nets
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 211 violations.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 100% with 9 violations.
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 100% with 2 violations.
   ...
   [INFO DRT-0195] Start 17th optimization iteration.
       Completing 100% with 0 violations.
   [INFO FLW-0801] detailed route: 0 markers
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   [INFO FLW-0701] detailed route: 0 DRC markers, 0 antenna violations

The 68 routed nets are the 29 new ones and the 39 that gained or lost a pin (the ``dif5`` bits, the ring node's
nets, ``next_data[0]``, and the spares' tie nets, three of which lost every load and their wire). All 39 ran on
Metal1 to Metal3 alone in both start databases, which the script checks before it removes their wires. The router
also moved two neighbours on Metal1 to Metal3 (``_12620_`` and ``net19509``), so 70 nets differ from the start
(mask count, from the DEF files).

Masks
~~~~~

``make fix-checks`` compares each variant's GDS with its start's, layer by layer:

.. code-block:: text

   Metal1.drawing 8/0             metal            60       16.177
   Metal2.drawing 10/0            metal          3164      526.078
   Via1.drawing 19/0              metal           167        3.843
   Via2.drawing 29/0              metal           476       17.184
   Metal3.drawing 30/0            metal           757     1518.474
   34 layers compared, 5 differ, in 138 s
   masks changed: 5 (Metal1, Via1, Metal2, Via2, Metal3)
   base layers changed: 0

That is the eco variant; the base reads the same five layers and no base layer. Sign-off's ``frozen`` check holds
Via3 to TopMetal2, the base layers, the ports, pins, outline and clock tree (13 of 13 items on both variants), and
``scripts/check_frozen.py`` finds the grid, the macros, the clock nets' wiring on every layer, the decap and the
920 unused spares unchanged (0 differences), with each planted change (macro, grid stripe, clock net, clock wire
moved 0.48 um, spare, decap) failing it once. The mask count failed on a GatPoly square planted on the base's GDS.

New wire, from the DEF files:

.. list-table::
   :header-rows: 1

   * - layer
     - base: new (um)
     - base: removed (um)
     - eco: new (um)
     - eco: removed (um)
   * - Metal1
     - 8.6
     - 85.4
     - 8.6
     - 85.4
   * - Metal2
     - 2,408.7
     - 647.5
     - 2,396.6
     - 647.5
   * - Metal3
     - 7,353.8
     - 767.3
     - 7,354.2
     - 767.3
   * - Via1, Via2
     - 520 vias
     - 197 vias
     - 515 vias
     - 196 vias

Most of the Metal3 is beamlet 0's legs: its ten ``dif5`` registers reach group 14 (about 300 um) and four of them
group 15 (about 560 um).

.. image:: fix_a1.png
   :alt: Southwest of the block: SRAMs in grey, spare groups in pink, the fix's Metal1, Metal2 and Metal3 in blue, green and orange

Timing
~~~~~~

The stage from ``dif5`` to the output register was budgeted before routing on placement estimates: +2.678 ns
(beamlet 0) and +2.585 ns (beamlet 1) at 7.25 ns, +2.428 and +2.335 ns at 7.0 ns, against at least 0. On the
extracted wires the worst new paths are (``reports/fix_paths.txt``):

.. list-table::
   :header-rows: 1

   * - term
     - base, setup at slow (ns)
     - base, hold at fast (ns)
     - eco, setup at slow (ns)
     - eco, hold at fast (ns)
   * - beamlet 0
     - +4.122
     - +0.511
     - +3.872
     - +0.513
   * - beamlet 1
     - +4.750
     - +0.329
     - +4.473
     - +0.329
   * - revision (``ring_clk``, 40 ns)
     - +18.902
     - +0.388
     - +18.902
     - +0.388

The worst is beamlet 0's from ``dif5[6]``, whose register drives 178 fF with its 560-um leg to group 15:

.. code-block:: text

     3    0.178    0.917    0.999    3.431 v u_beamlet0.u_compare.dif5[6]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     1    0.006    0.231    0.346    3.778 ^ spare_15_9/Y (sg13g2_nor2_1)
     1    0.006    0.100    0.169    3.947 v spare_15_6/Y (sg13g2_nand2_1)
     1    0.038    0.116    0.223    4.169 v spare_15_12/X (sg13g2_buf_2)
     1    0.007    0.049    0.077    4.246 ^ spare_14_11/Y (sg13g2_inv_2)
     1    0.009    0.092    0.196    4.442 ^ spare_14_4/X (sg13g2_a21o_1)
     1    0.077    0.253    0.305    4.747 ^ spare_14_12/X (sg13g2_buf_2)
     1    0.003    0.084    0.259    5.006 ^ _75029_/Y (sg13g2_nor2b_1)
                                     5.006   data arrival time

Before and after
~~~~~~~~~~~~~~~~

Sign-off's figures of each start (release 1.2's release run) and of its A1 (the recording runs):

.. list-table::
   :header-rows: 1

   * - figure
     - base A0
     - base A1
     - ECO A0 (round 2)
     - ECO A1
   * - func setup, slow / typical / fast (ns)
     - +0.110 / +2.247 / +2.646
     - +0.110 / +2.247 / +2.646
     - +0.114 / +2.122 / +2.521
     - +0.114 / +2.122 / +2.521
   * - func hold, slow / typical / fast (ns)
     - +0.197 / +0.086 / +0.019
     - +0.197 / +0.086 / +0.019
     - +0.197 / +0.135 / +0.064
     - +0.197 / +0.135 / +0.064
   * - shift setup at slow, hold at fast (ns)
     - +18.360, +0.019
     - +18.344, +0.019
     - +18.360, +0.064
     - +18.344, +0.064
   * - TNS, every mode and corner
     - 0
     - 0
     - 0
     - 0
   * - power at typical (mW)
     - 57.93
     - 57.96
     - 59.84
     - 59.87
   * - static drop, VDD / VSS
     - 0.113% / 0.126%
     - 0.113% / 0.126%
     - 0.117% / 0.130%
     - 0.117% / 0.130%
   * - DRC markers, router markers
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - antennas: flow, stricter reading
     - 0, none above 200
     - 0, none above 200
     - 0, none above 200
     - 0, none above 200
   * - wire, Metal1 / Metal2 / Metal3 (um)
     - 146,482 / 881,356 / 1,443,491
     - 146,406 / 883,118 / 1,450,077
     - 146,335 / 881,962 / 1,445,997
     - 146,258 / 883,711 / 1,452,584
   * - wire, Metal4 / Metal5 (um)
     - 743,020 / 749,190
     - 743,020 / 749,190
     - 743,823 / 749,020
     - 743,823 / 749,020

The worst paths of the block are untouched, so setup and hold are as on A0. In shift mode the worst output path
(``dif_tuser[0]`` of beamlet 0 to its port) lost 0.016 ns on both variants, as the 28 output registers' clock
arrives 0.005 ns later (see *Integration figures*). The worst ``ring_clk`` path in shift, ``ring_in_valid`` to
``u_ring_regs.pitch[4]``, fell from +18.682 to +18.442 ns on the base. ``report_checks`` on both databases traces it to the
``REVISION`` term's leg: the inverter ``_54846_`` that drives ``_19926_`` (``position[0] | !in_valid``) now drives
48 fF in place of 11 fF and takes 0.274 ns in place of 0.116 ns, and its slower edge costs the next NOR4 0.074 ns.
The ring clock's 40 ns leave that path 18.4 ns. ``make fix-checks`` also found the clock arrivals and SRAM
leads within their windows on both variants and no shape in the notch.

Findings on release 1.2
-----------------------

Integration figures
~~~~~~~~~~~~~~~~~~~

``make integration-figures`` measures pins, straps, port wires, scan chains and clock insertion on the final
database of every shipped revision, one corner per session, and ``make signoff`` runs it. On the development
databases it read the same pins, straps, chains and wires on all four. Clock insertion differs by at most 0.001 ns
between each A1 and its A0, except the 28 output registers of ``clk`` (2.324 to 2.329 ns at slow, 0.957 to
0.959 ns at fast), which stand where A1's legs run. The figures are in the integration notes.

One relegalization procedure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop that legalizes new and resized cells beside the held clock wires stood in ``flow/eco.tcl`` and
``eco/common.tcl``. It is now ``legalize_beside_held`` in ``flow/held_wires.tcl``, used by the base's ECO stage and
the rounds. The fix moves no cell, so it legalizes nothing. The base's ECO stage and the mend, run again with the
procedure, gave ``eco_routed.odb``, ``eco.odb`` and ``final.odb`` byte-identical to release 1.2's.

Antenna rounds in a session of their own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each round now ends with its routed database (``eco_routed.odb``). Its antenna rounds run in
``flow/eco_antenna.tcl`` in a session of their own, with the round's clock shapes and restored nets held, and its
fill, views and extraction in the base's ``flow/finish.tcl``. The fix runs the same antenna script in check mode,
which adds no diode and fails on any violation (seen failing once, with FLW-0606 and 21 violations, on a round 1
database with its 240 diodes removed). Both rounds, rerun from the same inputs at 8 threads, gave ``final.odb``,
``final.def`` and ``final.v`` byte-identical to release 1.2's (``cmp`` silent); their SPEF files differ only in the
``*DATE`` line. Round 2 at 4 threads gave the same ``final.odb``. No round needed an antenna round. The mend stage
still runs its antenna rounds in its routing session.

Fast-corner hold on the base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's worst hold path at the fast corner was
``u_beamlet0.u_row_buffer.g_stream[0].u_stream.window[50]`` to ``...g_stream[0].u_stream.left_pixel[7]/SCD``
(+0.049 ns). Release 1.2's is ``u_beamlet0.g_reference[0].u_resampler.fy1[3]`` to
``u_beamlet0.u_row_buffer.g_stream[4].u_stream.window[64]/SCD`` (+0.019 ns), a scan connection from a register on
the ungated tree into one behind stream 4's window gate. Both registers stand where they stood in release 1.1, and
the Q net keeps its route (266 and 265 um). ``report_checks`` on each base's final database and fast SPEF (about
3 ps below sign-off) reads:

.. list-table::
   :header-rows: 1

   * - fy1[3] to window[64]/SCD, fast
     - release 1.1
     - release 1.2
   * - launch clock at fy1[3]/CLK
     - 0.855 ns
     - 0.851 ns
   * - Q delay (net load)
     - 0.187 ns (42.7 fF)
     - 0.172 ns (31.5 fF)
   * - capture clock at window[64]/CLK
     - 1.043 ns
     - 1.063 ns
   * - library hold time
     - 0.108 ns
     - 0.104 ns
   * - slack
     - +0.059 ns
     - +0.015 ns

- The capture clock is 0.020 ns later. The tree is now built with the 146 spare flops among its leaves, and it
  balances beamlet 0's gated stream branches with ``delaybuf_12_clk`` above ``clkbuf_2_1_0_clk`` and
  ``delaybuf_5_clk`` ahead of the gate, where release 1.1 had ``delaybuf_8_clk`` and ``delaybuf_7_clk`` below
  ``clkbuf_2_1_1_clk``. The same change moves release 1.1's worst path, from a gated register into an ungated one,
  to +0.103 ns.
- The data is 0.015 ns earlier. The Q net's coupling fell from 15.3 to 3.8 fF, and its largest lost neighbour is
  release 1.1's ``clknet_6_22_0_clk_regs`` (5.7 fF).
- The ECO stage's edits did not cause it: the launch clock moved by 4 ps and no net of the path is among the
  stage's 384 touched nets. Decap was not examined on its own.
- The ECO stage's hold repair (margin 0.05 ns) left it because it read the endpoint at +0.053 ns on a placement
  estimate of the Q net (45.3 fF against 25.5 fF extracted), which the repair sets for a net it visits without
  changing its pins or wires. The finished database reads +0.015 ns again. A fix, such as reading the SPEF again
  for unchanged nets after the repair, was not tried.

Hold on both A1 variants stays at A0's (+0.019 and +0.064 ns at fast), since the fix's new paths hold by 0.33 ns
or more.

Release run
-----------

One uninterrupted ``make signoff RELEASE=1`` in a clean clone of commit c83c769 with an empty build folder, on 8
threads, started at 00:07 UTC and exited 0 after 10,886 s (3 h 1 min; release 1.2's took 7,623 s without the fix).
The stages that changed or are new:

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - ECO round 1: routing, antenna session, finish
     - 429 + 15 + 26
   * - ECO round 2: routing, antenna session, finish
     - 446 + 15 + 27
   * - fix base, fix eco (``eco/fix.tcl``)
     - 466, 469

``route.odb``, ``eco_routed.odb``, the base's, both rounds' and both variants' ``final.odb`` and the base's
``routed.odb`` of the fix are byte-identical to the development run's (``cmp``), and the A0 databases to release
1.2's, so every figure in this record and in the README is the release run's too. ``build/integration/summary.txt``
is the same file as in the development run. The last lines:

.. code-block:: text

   build/signoff/antenna_base.log: ANTENNA STRICT PASS
   build/signoff/antenna_eco.log: ANTENNA STRICT PASS
   build/signoff/forssa_cce.log: SIGNOFF PASS forssa_cce: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   build/signoff/forssa_cce_eco_round_1.log: SIGNOFF PASS forssa_cce_eco-round_1: 30 passed; not applicable: lock, rebuilt, levels, faults
   build/signoff/forssa_cce_eco_round_2.log: SIGNOFF PASS forssa_cce_eco-round_2: 30 passed; not applicable: lock, rebuilt, levels, faults
   build/signoff/forssa_cce_fix_base.log: SIGNOFF PASS forssa_cce_fix-base: 30 passed; not applicable: lock, rebuilt, levels, faults
   build/signoff/forssa_cce_fix_eco.log: SIGNOFF PASS forssa_cce_fix-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   build/signoff/antenna_fix_base.log: ANTENNA STRICT PASS
   build/signoff/antenna_fix_eco.log: ANTENNA STRICT PASS

Each record check passed (17 of 17 for the base and both variants, 18 of 18 for each round). Lock is not
applicable in a clone without the locked folder beside it. The stricter antenna reading reported no gate shape at
all on any of the four GDS (0 above 200, 0 above 220). The mask count read five changed masks and no base layer on
both variants, and the frozen check 0 differences.

What failed or went unchecked
-----------------------------

- The first two routing passes of the fix failed as above. No other stage failed.
- The rows of ``forssa_cce_fix-base`` and ``forssa_cce_fix-eco`` come from whole recording runs of the development
  databases, which the release run's databases equal byte for byte.
- The kit's density rules were not run, and the SRAMs stay black boxes in DRC and LVS.
- No dynamic drop was analyzed for A1's new legs. The static drop reads the same as A0's to the figure reported.
- The spare flops were not used, so no fix that needs a register has been tried on them.
- A second draw of mutants (seed 2) on the patched copy left two survivors in logic that A1 does not touch,
  ``head_job`` stuck at 1 in ``cce_fetch_stream`` and ``rst`` stuck at 0 in the status transfer of
  ``cce_xfer_tx``. The draw that sign-off makes has none of them, and no test was written for them.
