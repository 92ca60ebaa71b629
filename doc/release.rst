Forssa-CCE release 1.1
======================

Release 1.1 hands chip integration the same two revisions of ``forssa_cce`` in IHP SG13G2 as release 1.0, the base
at 138 MHz (7.25 ns) and the ECO revision ``forssa_cce_eco`` at 143 MHz (7.0 ns), with the base's layout revised so
that the notch belongs to the detector front end alone. The RTL (frozen at d3e79eb), the outline, the pins and the
port budgets are those of release 1.0.

What changed from 1.0, and why
------------------------------

- A halo beside the notch (*Forssa-CCE specification*, section *Notch halo*). In release 1.0 the rows of the
  northwest arm and the last row under the notch ended on the notch's edges, so the cells there carried n-well and
  p-select 0.24 um into the notch. Rows now end 2.88 um from the west edge and 3.78 um from the south edge: the
  cells' n-well overhang plus the 2.2 um that the kit's rules ask between an n-buried layer on another net and an
  n-well, rounded to whole sites and a row. The TopMetal1 straps over the south arm stop at the halo.
- The GDS boundary is the L polygon, and the abstract describes the L: each blocked layer is blocked over the L
  only, the L is the macro's OVERLAP shape, TopMetal2 is free. Release 1.0's abstract blocked the whole bounding
  box, so a front end in the notch overlapped the block.
- Antennas: the stricter reading of release 1.0's GDS read a gate inside an SRAM at 258.2 (the limit is 200, up to
  220 may stand). The flow now reads the SRAMs' gate areas divided by 1.4, a 30% margin on the nets that end on
  SRAM inputs.
- The base's last stage mends the electrical limits (``flow/mend.tcl``). The revised layout's ECO-stage reroute
  took two slews and two loads just over their limits, which release 1.0 had met by chance.
- The ECO rounds keep new and resized cells from under clock Metal2, hold the clock wires with their
  minimum-area patches (7,231 were not held before), and undo an edit that the router cannot route past a held
  clock wire instead of freeing the clock net.
- The cap of the ECO rounds follows the revised base: 2,037 of 50,939 standard-cell instances (release 1.0: 2,035
  of 50,890).

Contents
--------

As release 1.0: the RTL, testbench, reference model and cases; constraints for both modes; the flow from synthesis
to GDS (``flow/``), the ECO rounds (``eco/``); sign-off configurations of both levels; and the hand-off views of each
revision, built by ``make views`` and ``make signoff`` and never committed (GDS, abstract LEF, Liberty and SPEF at
slow, typical and fast, netlists, resolved SDC). *Forssa-CCE integration notes* describe the L, the halo, the
abstract and what the chip adds.

Runs behind it
--------------

The release run (*Release 1.1 run* in the run records) was one uninterrupted ``make signoff RELEASE=1`` in a clean
clone of commit bc83d2a with an empty build folder, on 8 threads, which exited 0 after 9,966 s. It built the base to GDS, ran the
electrical mend and the two ECO rounds, the own checks of both levels, the hand-off views of both revisions with
their Liberty and abstract checks, the stricter antenna reading of both final GDS files, and the sign-off runs:

- ``signoff run signoff/forssa_cce.toml --release``: SIGNOFF PASS, 30 passed (record 17 of 17).
- ``signoff run signoff/forssa_cce_eco.toml -D round=2 --release``: SIGNOFF PASS, 31 passed (record 18 of 18, frozen 6 of 6, 107 instances touched of the cap of 2,037).
- ``signoff run signoff/forssa_cce_eco.toml -D round=1``, the record of the first round: SIGNOFF FAIL, 30 passed, on the record alone (its 32 instances touched against the last round's 107).

The figures in ``runs/signoff.csv`` come from ``--record`` runs with ``--only`` on the development databases of
the same commits' flow, before the release run, since a release run compares with the record and cannot write it.
The release run rebuilt those databases byte for byte (routing, the base's final database and round 2's final
database were compared with ``cmp``). The passes that led to this flow are in *Layout revision for release 1.1*.

Release 1.0 for comparison
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (commit 4f15f13)
     - release 1.1
   * - base: func setup at slow, hold at fast
     - +0.126 ns, +0.045 ns
     - +0.069 ns, +0.049 ns
   * - base: shift setup at slow, hold at fast
     - +18.643 ns, +0.045 ns
     - +18.486 ns, +0.049 ns
   * - base: power, IR drop (VDD, VSS)
     - 55.8 mW; 0.14%, 0.12%
     - 55.95 mW; 0.084%, 0.083%
   * - base: utilization over the L
     - 52.86%
     - 52.86%
   * - base: overflow, DRC markers
     - 0, 0
     - 0, 0
   * - base: stricter antenna reading, worst gate
     - 258.2 (and 209.7, 201.9): above 220
     - 200.5 (one standard cell): none above 220
   * - base: shapes in the notch
     - n-well and p-select to x = 1693.68 um, rectangular boundary
     - none; boundary the L
   * - ECO level: func setup at slow, hold at fast
     - +0.162 ns, +0.068 ns
     - +0.183 ns, +0.067 ns (7.0 ns)
   * - ECO level: instances touched, cap
     - 95 of 2,035
     - 107 of 2,037 (71 added, 23 resized, 13 moved)
   * - ECO level: power, IR drop
     - 57.6 mW; 0.15%, 0.12%
     - 57.78 mW; 0.087%, 0.086%
   * - ECO level: stricter antenna reading
     - not run
     - 200.5 (the same cell): none above 220
   * - abstract
     - Metal1 to TopMetal1 blocked over the bounding box, no OVERLAP
     - blocked over the L only, the L as OVERLAP, TopMetal2 free

What stays open
---------------

- The kit's metal density rules were not run. The block has no fill of its own; the chip adds it.
- DRC and LVS take the SRAMs as the kit's black boxes, and their timing is the kit's Liberty, so figures that rest
  on them are estimates. The antenna margin on SRAM inputs rests on one measured factor (1.29) and a second gate
  that read 1.4 times its flow figure; the SRAMs' real gate areas are not known.
- The base's ECO stage still routes the whole design again, since an incremental route once failed there with
  DRT-1010; its drift is why the mend stage exists. The cause of the old failure was not proven.
- The ECO rounds' undo of an edit blocked by a held clock wire was exercised once and stopped before it finished
  (*Layout revision for release 1.1*); no round of the release run needed it.
