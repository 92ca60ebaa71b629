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
