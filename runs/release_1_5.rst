Release 1.5
===========

Release 1.5 changes the RTL after freeze in two places that leave the shipped netlists as they were: the fetch
FIFO is deeper at four and six references, and the map SRAM's pin check stays on through resets. This record gives
the fault, the mend, the proof that the ``REF_PERIODS`` = 2 netlists are unchanged, and the release run that signed
the four databases off again.

Fetch FIFO at six references
----------------------------

With the RTL elaborated at ``REF_PERIODS`` = 6, a row that followed the row before at once ran its fetch FIFO dry:
flat maps, pitch 225 (14.06 pixels), and "fetch FIFO underflow at a pop" in beamlet 0's stream 3 (*k* = -1) at
pixel 15 of the second row, whose differences were wrong from pixel 8. Seven streams share a row's slot at six
references. At a small pitch every one of them pops again within a few pixels of pixel 0 and keeps requesting, so
round robin makes each request wait six cycles. The stream held only two pairs of the new row at pixel 0, since its
last pair of the row before left the FIFO at pixel 4,095, and its reference, mirrored near the row start, popped
four pairs in 16 pixels. We traced the case with per-cycle probes in a scratch build: the third pair was requested
in cycle 1 and granted in cycle 6, the fourth requested in cycle 7, granted in cycle 13 and pushed in cycle 15, the
cycle of its pop.

The specification's section *FIFO depth* now counts the worst row start: rows back to back with the stream's last
pop at pixel 4,095, every request waiting for the other *N* - 1 streams of its slot, and the densest pops that a
mirror switch gives (pixels 0, 4, 5 and 13 on a flat map, 0, 1, 8, 9 and 17 where a slope carries \|k\| x p
across 8 pixels). That takes 3 pairs at two references, 4 at four and 5 at six. ``cce_fetch_stream`` takes the
depth as a parameter, and ``cce_row_buffer`` sets it from ``REF_PERIODS`` (``cce_pkg::fetch_fifo_depth``). The
count also gives the slope limit at six references exactly: a stream is granted at least once every 7 cycles,
which keeps up with the reference at *k* = +-3 up to \|``S``\| = 44.

The first version of the mend (62b0865) had four pairs at six references too. It passed the searches below, but
the count with the slope case left it one cycle short, and a new frame right after a row at pitch 342 on slopes of
+-15 makes *k* = -3 pop at pixels 0, 1, 8 and 9, so c5a857e gives six references five pairs. The frozen RTL fails
that case (stream 11); the RTL with four pairs passed it in the bench, so the missing cycle was not shown on the
RTL.

.. list-table::
   :header-rows: 1

   * - check
     - frozen RTL (three pairs)
     - this RTL (3, 4 and 5 pairs)
   * - ``make bench-ref6``, run ``fetch_ref6``, 57 rows a beamlet
     - stops at the first row start, stream 3
     - passes, 10 s
   * - search at four references, small pitches back to back
     - 5 of 491 cases fail (streams 2, 3 and 5)
     - 0 of 2,192 cases over all draws
   * - search at six references
     - 4 of the first 6 cases fail
     - 0 of 685 cases (five pairs); 0 of 1,667 with four
   * - search at two references, every slope up to 127
     - the same RTL as on the right
     - 0 of 1,579 cases at small pitches back to back, 0 of 1,132 over all draws

The search draws and its full table are in the verification plan (*Six references*).

The shipped netlists
--------------------

The three-entry FIFO keeps its level sum and its write-pointer table as they were, because the generic form of
either changed what ABC made of the whole design. We synthesized the RTL with the flow's synthesis and compared the
netlist with that of the frozen RTL (1e39ebb) after removing the ``src`` attributes, which carry file line numbers:

.. code-block:: text

   base, 1_2_yosys.v:      identical (cmp), 301,851 lines without attributes
   A1, build/fix/synth.v:  identical (cmp), 47,079 standard cells

Tried on the way, the table as a loop and the level as a loop each changed most of the netlist (diffs of 389,028
and 377,439 lines), and were given up. The map check change is in code that synthesis leaves out.

The release run below built every level from a clean clone of c5a857e, and we compared its files with those of a
build of the frozen flow at 1e39ebb on the same machine (``make final gds eco-rounds fix-base fix-eco a1-synth`` on
8 threads, 9,035 s). All 40 databases, DEF files, physical netlists and spare lists under ``build/flow``, ``build/eco`` and
``build/fix`` are byte-identical (``cmp``): floorplan to route, the ECO stage, mend and finish of the base, both
rounds, and both A1 variants. The 14 SPEF files are equal apart from their ``*DATE`` lines, the two synthesized
netlists apart from their ``src`` attributes, and the five final GDS files and both A1 fix layers apart from their
dates (``scripts/gds_compare.py``).

Map SRAM pin check
------------------

The check in ``cce_sram_map`` compared the pin registers with their copy only while reset was low. A pin register
with an asynchronous reset can move between edges only while reset is asserted, so the check could not fail for
the hazard that design review rows R6 and S3 cite it for. It now runs from the first edge with reset on, through
every later reset. In a scratch copy (not kept) whose pin register was given an asynchronous reset, run
``map_reset`` stopped at 240,896 ns with "map SRAM input changed in the high clock phase", right after a reset
assertion. The check as it was, with the same register, first fired 29 ns later, with reset low. On the unchanged
wrappers every bench run passes. R6 and S3 now name what covers them: the synchronous core reset, the map check in
both phases, the bank check in the low phase, and sign-off's setup and hold at the SRAM pins.

Release run
-----------

``make signoff RELEASE=1`` ran in a clean clone of commit c5a857e with an empty build folder, on 8 threads, from
17:39 UTC on 26 December 2026, beside the build of the frozen flow and the searches for its first hour. It built
the base, both rounds and both A1 variants, ran the own checks, the views and the integration figures, and started
the five sign-off runs and the four stricter antenna readings, four at a time. All of them passed, and the make
exited 0 after 16,600 s, longer than release 1.4's run because the machine was shared.

.. code-block:: text

   route: 3100.98 s, 5411048 kB peak
   build/signoff/forssa_cce.log: SIGNOFF PASS forssa_cce: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   build/signoff/forssa_cce_eco_round_1.log: SIGNOFF PASS forssa_cce_eco-round_1: 30 passed; not applicable: lock, rebuilt, levels, faults
   build/signoff/forssa_cce_eco_round_2.log: SIGNOFF PASS forssa_cce_eco-round_2: 30 passed; not applicable: lock, rebuilt, levels, faults
   build/signoff/forssa_cce_fix_base.log: SIGNOFF PASS forssa_cce_fix-base: 30 passed; not applicable: lock, rebuilt, levels, faults
   build/signoff/forssa_cce_fix_eco.log: SIGNOFF PASS forssa_cce_fix-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   build/signoff/antenna_*.log: ANTENNA STRICT PASS, 0 gate shapes reported (base, ECO, A1 base and A1 ECO)
   exit 0 after 16600 s

.. list-table::
   :header-rows: 1

   * - revision
     - setup at slow
     - hold at fast
     - shift setup
     - static drop
     - power
   * - base A0, 7.25 ns
     - +0.110 ns
     - +0.019 ns
     - +18.360 ns
     - 0.126%
     - 57.93 mW
   * - ECO A0 round 1, 7.0 ns
     - +0.114 ns
     - +0.018 ns
     - +18.360 ns
     - 0.130%
     - 59.83 mW
   * - ECO A0 round 2, 7.0 ns
     - +0.114 ns
     - +0.064 ns
     - +18.360 ns
     - 0.130%
     - 59.84 mW
   * - base A1, 7.25 ns
     - +0.110 ns
     - +0.019 ns
     - +18.344 ns
     - 0.126%
     - 57.96 mW
   * - ECO A1, 7.0 ns
     - +0.114 ns
     - +0.064 ns
     - +18.344 ns
     - 0.130%
     - 59.87 mW

Every figure equals release 1.4's. The base's function checks in the same run (bench, gate-level, coverage and
mutants on this RTL) gave 908 of 912 lines, 443 of 447 branches, 29 of 30 and 18 of 20 mutants. Lock is not
applicable in a clone without the locked folder beside it. The draws with seeds 2 and 3, run in the development
build on this RTL, caught 30 of 30 and 20 of 20, and 28 of 30 and 18 of 20 with the same four survivors as before.

What failed or went unchecked
-----------------------------

- The count in *FIFO depth* bounds each wait by the streams of the slot, and the densest pops come from a sampled
  search over pitches and slopes, not from a proof. At two and four references it leans on a finer count of the
  first waits (the test stream comes last) and of the requests before pixel 0.
- ``fetch_ref6`` and the searches are outside sign-off, so coverage and mutants do not see the FIFO of four or five
  pairs, and no CI step runs four references.
- The slope scan that found the first failure at \|``S``\| = 60 ran with four pairs at six references and was not
  repeated with five.
- The bank wrapper's check still sees the low clock phase only.
