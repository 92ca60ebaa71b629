Forssa-CCE release 1.5
======================

Release 1.5 hands chip integration the four databases of release 1.4 again, signed off anew: revision A0 of the base at 138 MHz
(7.25 ns) and of the ECO revision at 143 MHz (7.0 ns), and metal revision A1 of each. The RTL changed after freeze
in two places that leave the shipped netlists as they were. The fetch FIFO is deeper at four and six references,
where it could run dry at a row start, and the map SRAM's pin check stays on through resets. The specification and
the interface are exact in eight places where a reader had to guess.

.. list-table::
   :header-rows: 1

   * - revision
     - database
     - ``clk``
     - sign-off line of the release run
   * - base A0
     - ``build/flow/final.odb``
     - 7.25 ns
     - ``SIGNOFF PASS forssa_cce: 29 passed``
   * - ECO A0 (round 2)
     - ``build/eco/round_2/final.odb``
     - 7.0 ns
     - ``SIGNOFF PASS forssa_cce_eco-round_2: 30 passed`` (round 1: 30 passed)
   * - base A1
     - ``build/fix/base/final.odb``
     - 7.25 ns
     - ``SIGNOFF PASS forssa_cce_fix-base: 30 passed``
   * - ECO A1
     - ``build/fix/eco/final.odb``
     - 7.0 ns
     - ``SIGNOFF PASS forssa_cce_fix-eco: 30 passed``

The sign-off lines come from ``make signoff RELEASE=1`` in a clean clone of commit c5a857e on 8 threads. Every
database, DEF file and physical netlist it built is byte-identical to those of the frozen flow (commit 1e39ebb,
built on the same machine), and every figure equals release 1.4's (*Release 1.5* in the run records). Lock is not
applicable in such a clone.

What changed from 1.4, and why
------------------------------

- Fetch FIFO (*Forssa-CCE specification*, sections *Row buffer and fetch streams* and *FIFO depth*). At
  ``REF_PERIODS`` = 6 a FIFO of three pairs ran dry at the start of a row that followed the row before at once, and
  a search found the same at 4. The depth is now counted from the worst row start: 3 pairs at two references, 4 at
  four and 5 at six. The count also gives the slope limit at six references exactly, \|``S``\| at most 44 (it was
  given as about 32). The three-entry FIFO of the shipped slice keeps its logic as it was, and the synthesis of the
  RTL at ``REF_PERIODS`` = 2 equals the frozen RTL's for the base and for A1, apart from source line attributes.
- The bench runs ``fetch_ref6`` on a model elaborated with six references (``make bench-ref6``, in CI), and
  ``make fetch-search`` runs random cases at two, four and six references outside CI.
- The map wrapper's pin check runs through every reset after the first. Design review rows R6 and S3 name what
  covers them, and the bank wrapper's check is stated as seeing the low clock phase only.
- Specification and interface, in eight places where a reader had to guess. The set that the core waits for after
  a reset becomes current on arrival. A ``tuser`` inside the input that the writer discards after a long row is
  discarded with it. An enabling set that follows a disable can wait with frames of two rows or more. With \|k\| x
  p above 2,048 pixels the clamp holds a reference at one end of the row. Command busy covers the transfers queued
  by a write of ``COMMAND`` and the sets that the core waits for after a reset. A frame start just before the end
  of a row's output leaves the order of a pending set free, and ``STATUS`` follows the core within 12 ``ring_clk``
  cycles.

What stays open
---------------

- The searches at four and six references sample the ranges, and ``fetch_ref6`` is outside sign-off, so coverage
  and mutants do not see the deeper FIFOs. No CI step runs four references.
- The chip's package inductance and decoupling decide whether the droop is within 5%, and neither is known.
- Sign-off's power figure leaves out about 7.3 mW of SRAM access energy. No limit rests on it.
- The kit's metal density rules were not run, and DRC and LVS take the SRAMs as black boxes.
- The power measures ranked in *Power profile and droop* are not made.

Release 1.4
-----------

Release 1.4 hands chip integration the four databases of release 1.3, unchanged: revision A0 of the base at
138 MHz (7.25 ns) and of the ECO revision at 143 MHz (7.0 ns), and metal revision A1 of each. The frozen RTL
(d3e79eb), the outline, the port budgets and the abstract are unchanged. The release adds the block's power by
class, its SRAM accesses, its current over the cycle and a droop estimate, and closes two findings on release 1.3.

.. list-table::
   :header-rows: 1

   * - revision
     - database
     - ``clk``
     - sign-off line of the release run
   * - base A0
     - ``build/flow/final.odb``
     - 7.25 ns
     - ``SIGNOFF PASS forssa_cce: 29 passed``
   * - ECO A0 (round 2)
     - ``build/eco/round_2/final.odb``
     - 7.0 ns
     - ``SIGNOFF PASS forssa_cce_eco-round_2: 30 passed`` (round 1: 30 passed)
   * - base A1
     - ``build/fix/base/final.odb``
     - 7.25 ns
     - ``SIGNOFF PASS forssa_cce_fix-base: 30 passed`` (run again alone, see below)
   * - ECO A1
     - ``build/fix/eco/final.odb``
     - 7.0 ns
     - ``SIGNOFF PASS forssa_cce_fix-eco: 30 passed``

The sign-off lines come from ``make signoff RELEASE=1`` in a clean clone of commit 31d202b on 8 threads, which
built all four databases byte-identical to release 1.3's. The kernel killed the sign-off run of A1's base for memory
with five runs side by side, so the make exited with an error after 10,997 s. That run was started again alone in
the same clone with the same command and passed in 782 s. ``make signoff`` now runs four at once. Lock is not
applicable in such a clone (*Release 1.4* in the run records).

What changed from 1.3, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The mend stage ran its antenna rounds and its finish in its routing session, where the base's ECO stage once
  stopped with DRT-0053 in a second detailed route. It now runs in three sessions, as the ECO stage and the rounds
  do: the repair and routing, the antenna rounds on its routed database, and fill, DEF, netlist and SPEF by the
  common finishing script. Rebuilt from the ECO stage on 8 threads, every database of all four revisions is
  byte-identical to release 1.3's (``cmp``), and the GDS files are equal apart from their dates.
- A SPEF's ``*DATE`` line changed its content stamp, so a finish that was run again started the next round again.
  The stamps now read a SPEF without that line (``make stamps-check``, in CI).
- Power by class (``make power-classes``), SRAM accesses of the workload (``make sram-accesses``), the charge drawn
  over the cycle, and a lumped droop model in ngspice (``make droop``). The figures are in the integration notes
  (*Power by class*, *SRAM accesses*, *Current over the cycle*), the specification (*Decoupling capacitance*) and
  the run record *Power profile and droop*. The clock network takes 84% of the power. Sign-off's power figure reads
  about a tenth of the SRAMs' access energy, since the timer treats their enables as independent, and the block
  draws about 65.2 mW (base) and 67.3 mW (ECO revision) in the workload.
- The droop depends on the package inductance: 2.7% to 11.1% over 0.02 to 2 nH, within 5% away from the
  resonances near 138 and 276 MHz. This replaces release 1.1's charge balance with its assumed on-die share of 0.5.
- Mutants. The status sender's lost reset in ``cce_xfer_tx`` (seed 2) is caught by a ``STATUS`` check after both
  resets. A draw with seed 2 left ``head_job`` stuck at 1 in a fetch stream, and one with seed 3 left
  ``stage1_valid`` and ``request_job`` inverted, each of which an input can show. Scenarios added to the ``rows``
  and ``settings`` cases catch all three. Seed 2 now catches 30 of 30 and 20 of 20, seed 3 28 of 30 and 18 of 20,
  and the four left stand with their reasons in the verification plan. The default draw is unchanged (29 of 30,
  18 of 20), and the bench passes on all four netlists.
- The README is cut to the design, its picture, one table of targets and results per revision, status, tools and
  the test command. The release detail stays here.

What stays open
~~~~~~~~~~~~~~~

- The chip's package inductance and decoupling decide whether the droop is within 5%, and neither is known.
- Sign-off's power figure leaves out about 7.3 mW of SRAM access energy. No limit rests on it, and the static drop
  scaled to the higher figure is about 0.14%.
- The kit's metal density rules were not run, and DRC and LVS take the SRAMs as black boxes.
- The measures ranked in *Power profile and droop* (clock gating of the free-running registers, smaller leaf
  buffers, fewer SRAM re-reads) are not made.
- The fix's legs to group 15 and the spare groups left near the output registers are as in release 1.3. No fix
  that needs a register has been tried on the spare flops. The rounds' undo of an edit blocked by a held clock
  wire has not been seen to finish.

Release 1.3
-----------

Release 1.3 hands chip integration four databases of ``forssa_cce`` in IHP SG13G2: revision A0 of the base at
138 MHz (7.25 ns) and of the ECO revision at 143 MHz (7.0 ns), as release 1.2 shipped them, and revision A1 of each,
made from it by a metal-only fix on the spare cells. The base layers (wells, implants, active, poly, contacts) of
each A1 are those of its A0, and so are the cells, pins, grid, clock tree and every layer from Via3 up. The frozen
RTL (d3e79eb), the outline, the port budgets and the L-shaped abstract are unchanged.

.. list-table::
   :header-rows: 1

   * - revision
     - database
     - ``clk``
     - sign-off line of the release run
   * - base A0
     - ``build/flow/final.odb``
     - 7.25 ns
     - ``SIGNOFF PASS forssa_cce: 29 passed``
   * - ECO A0 (round 2)
     - ``build/eco/round_2/final.odb``
     - 7.0 ns
     - ``SIGNOFF PASS forssa_cce_eco-round_2: 30 passed`` (round 1: 30 passed)
   * - base A1
     - ``build/fix/base/final.odb``
     - 7.25 ns
     - ``SIGNOFF PASS forssa_cce_fix-base: 30 passed``
   * - ECO A1
     - ``build/fix/eco/final.odb``
     - 7.0 ns
     - ``SIGNOFF PASS forssa_cce_fix-eco: 30 passed``

The sign-off lines are those of one uninterrupted ``make signoff RELEASE=1`` in a clean clone of commit c83c769, on
8 threads, which exited 0 after 10,886 s with the release bars and every run's record passing (*Release 1.3* in the
run records). Lock is not applicable in such a clone.

What changed from 1.2, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Difference range (*Forssa-CCE specification*, section *Metal revision A1*). A black test pixel against an average
  of 4,093 to 4,095, which needs dose weights summing to 257 or more, gave -512, and the defect clusterer's ten-bit
  magnitude loses it. On A1 a difference of -512 leaves as -511, so the range is -511 to +510. The flag and the sign
  extension are unchanged.
- ``REVISION`` register. Ring address 0x03 reads the metal revision in bits 3:0, 1 on A1. A0 reads 0 there as an
  unlisted address, so software tells the two apart without a change to ``INFO``.
- The fix takes 29 of the 949 spare gates, in groups 4, 13, 14 and 15, and no spare flop. It changes Metal1, Via1,
  Metal2, Via2 and Metal3 only (five masks), and no cell is added, removed, moved or resized. Sign-off's
  equivalence check proves each A1 against the synthesis of the patched RTL.
- The ECO rounds' antenna rounds and finishing now run in sessions of their own, and one procedure legalizes new
  cells beside the held clock wires for the base's ECO stage and the rounds. Every A0 database is byte-identical to
  release 1.2's.
- ``make integration-figures`` measures pins, straps and clock insertion on all four databases. A1's output
  registers of ``clk`` read 0.005 ns later at slow than A0's.
- The README of release 1.2 gave the ECO revision's setup slack at the typical and fast corners as +2.761 and
  +3.303 ns. Its release run's report reads +2.122 and +2.521 ns, and those are the figures here.

What stays open
~~~~~~~~~~~~~~~

- The kit's metal density rules were not run, and DRC and LVS take the SRAMs as black boxes.
- No dynamic drop was analyzed, and the decap holds 1.48 nF against the working estimate of 2.12 nF.
- The mend stage still runs its antenna rounds in its routing session. The rounds' undo of an edit blocked by a
  held clock wire has not been seen to finish.
- The static drop is release 1.2's, traced there to a clock buffer at a rail end and a solver mesh gap by
  inference.
- The fix's legs to group 15 are about 560 um of Metal3 on beamlet 0's ``dif5`` registers. The worst new path
  holds +3.87 ns at 7.0 ns and the stricter antenna reading finds no gate above 200, but a later fix near the
  output registers finds little left there: groups 13 and 14 keep two gates each, group 15 seven, and all three
  their flops.
- No fix that needs a register has been tried on the spare flops.

Release 1.2
-----------


Release 1.2 hands chip integration the same two revisions of ``forssa_cce`` in IHP SG13G2 as release 1.1, the base
at 138 MHz (7.25 ns) and the ECO revision ``forssa_cce_eco`` at 143 MHz (7.0 ns), with the base's layout revised for
production: it now carries decoupling capacitance and spare cells. The RTL (frozen at d3e79eb), the outline, the
pins, the halo, the port budgets and the L-shaped abstract are those of release 1.1.

What changed from 1.1, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Decoupling capacitance (*Forssa-CCE specification*, section *Decoupling capacitance*). Release 1.1 placed plain
  fill only. The base now holds 1.481 nF in 44,187 ``sg13g2_decap_8`` and ``_4`` cells, sized by charge balance
  over one cycle and placed before detailed routing, where the placed design's power is densest. The pin channels,
  the notch's inner corner, the worst setup paths and every fourth row are kept free for the timing repairs.
- Spare cells (section *Spare cells*). 73 groups of two scan flops with reset, a multiplexer, an XOR, two AND-OR
  gates, NANDs, NORs, inverters and a buffer, with their inputs tied low, on a 250-um grid over the standard-cell
  area, so that a functional fix after tapeout can be made in metal alone. The flops hang on the clock tree and stay
  out of the scan chains. The flow lists them with the final database, and the floorplan check fails on a missing
  group.
- Antennas. Release 1.1's flow never applied its 10% margin to a metal, because ``repair_antennas`` applies its
  margin to partial ratios and the kit gives the metals a cumulative ratio only; its worst gate read 200.5 in the
  stricter reading. The flow now reads a technology LEF with the metals' cumulative limit at 180, and the stricter
  reading finds no gate above 200 on either GDS.
- The base's ECO stage routes only the nets that it changes, with the other clock wires held as in the rounds. Its
  old DRT-1010 failure came from ``extract_parasitics`` in the same session, which rewrites every wire; the
  extraction and the antenna rounds now run in sessions of their own. The mend stage stays, since it still found
  one driver over its limit.
- The ECO stage also feeds an SRAM's clock branch from higher up the tree when the SRAM leads the registers by less
  than 0.55 ns. With the spare flops on the tree, two SRAMs of beamlet 0 had ended at 0.42 and 0.49 ns.
- Each ECO round is a variant of the ECO configuration (``forssa_cce_eco-round_N``) with its own record row, and
  the release run signs off every round with the release bars. Release 1.1's first round failed its record against
  the last round's row.
- The cap of the ECO rounds is taken on the base's logic cells and antenna diodes only: 2,042 of 51,053, without
  fill, decap and spares (release 1.1: 2,037 of 50,939).

Contents
~~~~~~~~

As release 1.1: the RTL, testbench, reference model and cases; constraints for both modes; the flow from synthesis
to GDS (``flow/``), the ECO rounds (``eco/``); sign-off configurations of both levels; and the hand-off views of each
revision, built by ``make views`` and ``make signoff`` and never committed (GDS, abstract LEF, Liberty and SPEF at
slow, typical and fast, netlists, resolved SDC). The physical netlists carry the decap and the spares. *Forssa-CCE
integration notes* give the decap total and where the spare list is.

Runs behind it
~~~~~~~~~~~~~~

The figures come from the development run of commit 87c61db's flow on 8 threads, from the floorplan on, in the
project's build folder (*Release 1.2* in the run records). Its sign-off runs wrote ``runs/signoff.csv``:

- ``signoff run signoff/forssa_cce.toml --record``: SIGNOFF PASS, 29 passed (record not applicable while
  recording). Every check ran, DRC and LVS with the kit's decks among them.
- ``signoff run signoff/forssa_cce_eco.toml -D round=1`` and ``-D round=2``, with ``--record`` and ``--only`` on
  design, bench, size, placement, routing, power, slack, constrained, exceptions, sdc, goals and frozen: 12 of 12
  passed in each. The first full runs of both rounds were killed by the kernel's out-of-memory handler during
  their first steps, while the base's run, the hand-off views, a drop analysis and an antenna reading ran beside
  them, so DRC, LVS, IR drop, the electrical limits and the function checks were not run on the rounds in
  development.

The release run was one uninterrupted ``make signoff RELEASE=1`` in a clean clone of commit 87c61db with an empty
build folder, on 8 threads, which exited 0 after 7,623 s. Its routing, base and round-2 databases are
byte-identical to the development run's (``cmp``). With the release bars:

- ``signoff run signoff/forssa_cce.toml --release``: SIGNOFF PASS, 29 passed (record 17 of 17; lock not
  applicable, since the clone has no locked folder beside it).
- ``signoff run signoff/forssa_cce_eco.toml -D round=1 --release``: SIGNOFF PASS, 30 passed (record 18 of 18,
  30 instances touched).
- ``signoff run signoff/forssa_cce_eco.toml -D round=2 --release``: SIGNOFF PASS, 30 passed (record 18 of 18,
  130 instances touched of the cap of 2,042). IR drop 0.117% (VDD) and 0.130% (VSS).
- The stricter antenna reading of both final GDS files: no gate above 200.

Release 1.1 for comparison
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (commit bc83d2a)
     - release 1.2
   * - base: func setup at slow, hold at fast
     - +0.069 ns, +0.049 ns
     - +0.110 ns, +0.019 ns
   * - base: shift setup at slow, hold at fast
     - +18.486 ns, +0.049 ns
     - +18.360 ns, +0.019 ns
   * - base: TNS
     - 0
     - 0
   * - base: power, IR drop (VDD, VSS)
     - 55.95 mW; 0.084%, 0.083%
     - 57.93 mW; 0.113%, 0.126%
   * - base: utilization over the L, with spares and decap
     - 52.86%, no spares or decap
     - 52.91%, 66.25%
   * - base: cells (logic, antenna diodes, spares, decap, fill)
     - 50,683, 256, none, none, 159,150
     - 50,813, 240, 1,241, 44,187, 117,212
   * - base: overflow, DRC markers
     - 0, 0
     - 0, 0
   * - base: stricter antenna reading, worst gate
     - 200.5 (one standard cell), none above 220
     - none above 200
   * - ECO level: func setup at slow, hold at fast (7.0 ns)
     - +0.183 ns, +0.067 ns
     - +0.114 ns, +0.064 ns
   * - ECO level: instances touched, cap
     - 107 of 2,037 (71 added, 23 resized, 13 moved)
     - 130 of 2,042 (100 added, 20 resized, 10 moved)
   * - ECO level: power, IR drop
     - 57.78 mW; 0.087%, 0.086%
     - 59.84 mW; 0.117%, 0.130%
   * - ECO level: stricter antenna reading
     - 200.5 (the same cell), none above 220
     - none above 200
   * - ECO rounds' own sign-off
     - round 1 failed its record against round 2's row
     - each round passes with its own row

What stays open
~~~~~~~~~~~~~~~

- The kit's metal density rules were not run. The block has no fill of its own; the chip adds it.
- DRC and LVS take the SRAMs as the kit's black boxes, and their timing is the kit's Liberty, so figures that rest
  on them are estimates. The antenna margin on SRAM inputs rests on one measured factor (1.29) and a second gate
  that read 1.4 times its flow figure; the SRAMs' real gate areas are not known.
- No dynamic drop was analyzed. The decap is sized by charge balance, and the 1.48 nF placed meets the figure for
  the upper bound of the block's own decoupling (1.34 nF) but not the working estimate (0.70 nF, which asks
  2.12 nF), since the larger amount does not fit beside the free sites that the ECO rounds need.
- The ECO rounds run their antenna rounds in the routing session, where the base's ECO stage met DRT-0053 after
  ``repair_antennas``. No round has needed an antenna round yet.
- The static drop reads 0.113% (VDD) and 0.126% (VSS) on the revised base, against release 1.1's 0.084% and
  0.083%. A clock buffer of the new tree at the end of a Metal1 rail that runs 55 to 63 um past its last via stack
  explains the VDD rise, and part of the VSS figure is a gap in the solver's Metal1 mesh at one cell. Both readings
  come from single-cell runs of the sign-off's drop script and are inferences; both stay far inside the 3% limit.
- The ECO rounds' undo of an edit blocked by a held clock wire was exercised once and stopped before it finished
  (*Layout revision for release 1.1*); no round of the release run needed it.
