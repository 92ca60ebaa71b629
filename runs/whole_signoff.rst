Whole sign-off runs on the 53% outline
======================================

Each run is ``signoff run signoff/forssa_cce.toml --record`` on the final database, in both modes (``func`` and
``shift``) and at the slow, typical and fast corners. Its figures go to ``runs/signoff.csv``.

First whole run (flow of 2de2590, configuration of d262bb1)
------------------------------------------------------------

The final database of the ECO stage as it stood at 2de2590: the whole design routed a second time after the repair.
The run took 48 minutes; drc took 2,366 s of it and lvs 762 s.

::

    SIGNOFF FAIL forssa_cce (not signed off): 23 passed; failed: ir, drc, parasitics, clocks; open: slack, electrical

``ir``, ``drc``, ``parasitics`` and ``clocks`` failed only because their pending rows had nothing left to fail
("nothing fails under the pending row"): the kit's DRC found 0 markers on the spaced macros (density was not
checked, since the block has no metal fill of its own), static IR drop was 0.14% on VDD and 0.12% on VSS at the 352
source points, every net had parasitics, and the clock checks passed. LVS passed with the SRAMs as black boxes.
The rows were removed. Still open:

- ``slack``: setup -0.131 ns at func slow on 8 endpoints (``job_tag`` of the beamlet 0 row buffer to the stream
  list pointers); hold -0.009 ns at fast in both modes on one scan path (``read_data[31]`` to ``read_data[32]/SCD``
  of beamlet 0 bank s1_even).
- ``electrical``: two row-writer data registers drive SRAM inputs with 335.2 and 304.3 fF at slow, against 300 fF.

Slack per mode and corner, from the run's timing tables (worst slack, sum of negative slacks, checks that fail):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - hold TNS (ns)
   * - func, slow
     - -0.131 (8 checks)
     - -0.505
     - +0.109
     - 0
   * - func, typical
     - +2.179
     - 0
     - +0.054
     - 0
   * - func, fast
     - +2.648
     - 0
     - -0.009 (1 check)
     - -0.009
   * - shift, slow
     - +18.554
     - 0
     - +0.109
     - 0
   * - shift, typical
     - +19.329
     - 0
     - +0.054
     - 0
   * - shift, fast
     - +19.510
     - 0
     - -0.009 (1 check)
     - -0.009

The own layout checks on the same database (``make layout-checks``): utilization over the L 52.83% (973,135 um2 in
50,856 cells and 1,219,145 um2 in 14 SRAMs over 4,149,351 um2), within 53%; clock arrivals: 4 of the 14 SRAM clock
pins lead the mean clk register by 0.816 to 0.870 ns at slow, outside 0.5 to 0.8 ns (the four beamlet 1 SRAMs
s0_even, s0_odd, s1_odd and the map). The clk registers' arrivals spread over 0.967 ns at slow (2.069 to 3.035 ns).

ECO stage on kept global routes
-------------------------------

The first run's setup misses were a clock skew and a lost repair. The worst path, ``job_tag`` to
``list_write_pointer[0]`` of stream 4 in the beamlet 0 row buffer, is 28 cells deep; its capture leaf arrived 0.315
ns before its launch leaf (0.23 ns after reconvergence), while the paths that the capturing registers launch kept
over 2.3 ns and their data pins over 0.26 ns of hold. And the ECO stage of 2de2590 routed the whole design again
from new global routes, so the detours that its repair had been sized for moved (-0.170 ns before the repair, -0.115
ns after it).

The stage (``flow/eco.tcl``) now

- opens ``global_route -start_incremental`` before the repair, gives the nets of every new, resized or moved cell
  new global routes at ``-end_incremental`` (470 to 520 nets), and keeps the routing stage's guides for every other
  net. The detailed router still routes every net again from the guides, since it cannot work incrementally on
  this database (DRT-1010);
- puts a buffer on the clock pin of an SRAM that leads the mean ``clk`` register by more than 0.77 ns on the
  extracted wires (four beamlet 1 SRAMs, 0.826 to 0.871 ns);
- delays the clock of a register with under 0.10 ns of setup slack by a ``sg13g2_buf_2`` on its leaf, where every
  path it launches keeps 1.0 ns of setup and its data pins 0.15 ns of hold (11 and 4 leaves in two rounds);
- repairs setup with a 0.10 ns margin and hold with 0.05 ns;
- scales the extracted RC by 12% for each corner, as sign-off scales the same rules (was 11%), also in the
  finishing stage.

Three runs of the stage, each from the same routed database (``route.odb`` of 2de2590), 6 threads:

.. list-table::
   :header-rows: 1

   * - stage version
     - repair's own figure (slow setup)
     - flow's final timing (func slow setup, fast hold)
     - sign-off
   * - skew and setup margins 0.03 and 0.05 ns (d330b3c)
     - +0.054
     - -0.011 ns (2 endpoints), +0.054 ns
     - setup -0.009 ns (2 endpoints); slew 2.595 ns on ``eco_split_022185/A`` and ``_55609_/Y`` (limit 2.507 ns)
   * - margins 0.10 ns, split buffers at the driver (22138f9)
     - +0.116
     - +0.101 ns, +0.046 ns
     - second whole run, below
   * - split also for drivers over a limit on the routed wires (7b8139c)
     - +0.116
     - +0.125 ns, +0.053 ns
     - third whole run

The slew miss of d330b3c came from a split buffer that the stage had placed at the far load: ``_55609_``
(``o21ai_1``) then drove 300 um of wire to it. Split buffers now stand at the driver and drive the long wire.

Second whole run (flow of 22138f9)
----------------------------------

48 minutes. ``SIGNOFF OPEN forssa_cce (not signed off): 28 passed; open: electrical``. Every timing item passes.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func, slow
     - +0.102
     - +0.171
   * - func, typical
     - +2.114
     - +0.110
   * - func, fast
     - +2.606
     - +0.045
   * - shift, slow
     - +18.561
     - +0.171
   * - shift, typical
     - +19.340
     - +0.110
   * - shift, fast
     - +19.517
     - +0.045

No check fails in either mode at any corner (17,886 setup and 17,783 hold checks in func). DRC: 0 markers in
the kit's deck; LVS passes; IR drop within 3%; parasitics on every net; clocks pass. Cell area 973,703 um2,
wire length 3.94 m, power 55.8 mW (``runs/signoff.csv``).

Open: ``electrical``, one capacitance pin. ``wr_data[49]`` of the beamlet 0 row writer drives the channel-mouth
buffers of its three slots with 355.2 fF at slow and 320 fF at typical (at most 300 fF). Its routed wire is 339 fF;
the ECO's repair had re-estimated the net from the placement (144 fF) after resizing one of its loads and saw no
miss. The stage now lists the drivers over a limit on the routed wires before its repair and splits those that
still drive far loads afterwards (21 drivers on the routed wires, 17 of them split).

The own layout checks on this database: utilization over the L 52.85%; all 14 SRAM clock pins lead the mean
``clk`` register by 0.583 to 0.756 ns at slow (``CLOCKS PASS``); the ``clk`` registers' arrivals spread over
0.843 ns at slow (2.045 to 2.889 ns), the port registers' over 0.151 ns (inputs) and 0.068 ns (outputs).

Third whole run (flow of 7b8139c)
---------------------------------

The ECO stage of 7b8139c found 21 drivers over a slew or capacitance limit on the routed wires; after its repair 2
were still over on the estimates, and 17 of the others still drove far loads themselves, so 19 drivers got 45
split buffers. With 4 SRAM clock buffers, 15 useful-skew buffers and 83 hold buffers the repair changed 235 cells,
and 520 nets got new global routes. Detailed routing: 0 markers, 0 antenna violations; the stage took 1,920 s.
The sign-off run took 48 minutes, 2,323 s of them in drc.

::

    PASS  electrical   19 of 19 items passed, 105 s
    PASS  slack        42 of 42 items passed, 114 s
    PASS  drc          3 of 3 items passed, 2323 s
            note: density was not checked
    SIGNOFF PASS forssa_cce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func, slow
     - +0.126
     - +0.168
   * - func, typical
     - +2.138
     - +0.113
   * - func, fast
     - +2.620
     - +0.045
   * - shift, slow
     - +18.643
     - +0.169
   * - shift, typical
     - +19.335
     - +0.113
   * - shift, fast
     - +19.512
     - +0.045

TNS is 0 in every mode and at every corner; 17,886 setup and 17,783 hold checks in func, 18,570 and 17,783 in shift.
IR drop 0.14% on VDD and 0.12% on VSS; power 55.8 mW at typical; cell area 974,322 um2; wire length 3.94 m.
The kit's density rules were not run (the block has no metal fill of its own). ``signoff/pending`` is empty.

The own layout checks on this database (``make layout-checks``): utilization over the L 52.86% (974,322 um2 in
50,890 cells and 1,219,145 um2 in 14 SRAMs over 4,149,351 um2); every SRAM clock pin leads the mean ``clk``
register by 0.582 to 0.746 ns at slow (``CLOCKS PASS``); ``clk`` register arrivals 2.046 to 2.880 ns at slow
(0.834 ns spread), port input registers 0.142 ns and port output registers 0.067 ns apart. Both bad cases fail as
they must. The layout picture is ``runs/final.png`` (``make image``: Metal2 blue, Metal3 green, Metal4 yellow,
Metal5 orange, TopMetal1 violet, TopMetal2 black; the SRAMs' own metal shows too).


Stricter antenna reading of the final GDS
-----------------------------------------

The kit's antenna deck passes a gate whose driver is joined only by a higher metal. A copy of it that counts no
driver (made at run time from the kit's deck, not kept here) was run in KLayout on the final GDS of 7b8139c
(706 s). It flags three gates, all inside SRAMs and away from their pin edges: in the beamlet 0 map SRAM at
(224.26, 186.73) um, cumulative ratio 209.7; in beamlet 1 bank s0_even at (2157.53, 89.79) um, 258.2; in beamlet 1
bank s1_odd at (2878.26, 345.27) um, 201.9; the limit is 200. The SRAMs are the kit's and the kit's deck and
sign-off pass them; whether the block's own wires reach these gates was not traced. Listed as a weakness, not fixed.

Trial: one ECO round at 7.0 ns
------------------------------

A trial only; nothing of it is kept. The ECO stage of 7b8139c was run once more with ``CLK_PERIOD=7.0`` (the
functional SDC's period), taking the signed-off routed database (``eco.odb`` of the third run) as its input, and
timed by ``flow/timing.tcl`` at 7.0 ns after the finishing stage. Sign-off was not run on it.

- On the signed-off wires at 7.0 ns: setup -0.125 ns, TNS -0.48 ns at slow; hold +0.163 ns slow, +0.053 ns fast.
- The repair: no driver over a limit, 17 useful-skew buffers, 30 cells new or resized, 69 nets routed again; its own
  figure +0.106 ns.
- After detailed routing (0 markers, 0 antenna violations) and extraction: setup -0.093 ns, TNS -0.27 ns on 4
  endpoints at slow; hold +0.154 ns slow, +0.044 ns fast.

The stage's repair still loses about 0.2 ns to the new detailed routes of the nets that it touches, which it sees
as placement estimates. That is what the 143 MHz ECO has to close.
