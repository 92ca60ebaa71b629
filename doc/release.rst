Forssa-CCE release 1.0
======================

Release 1.0 hands chip integration two signed-off revisions of ``forssa_cce`` in IHP SG13G2: the base at 138 MHz
(7.25 ns) and the ECO revision ``forssa_cce_eco`` at 143 MHz (7.0 ns). The ECO revision is the base's routed
database changed by two timing ECO rounds, with the same RTL, macros, pins, power grid and clock tree.

Contents
--------

- The RTL (frozen at commit d3e79eb), its testbench, reference model and test cases.
- Constraints for the functional and scan-shift modes, read at either period.
- The flow from synthesis to GDS (``flow/``), the ECO rounds (``eco/round_1.tcl``, ``eco/round_2.tcl``) and their
  records (``runs/eco_rounds.rst``).
- Sign-off configurations for both levels (``signoff/forssa_cce.toml``, ``signoff/forssa_cce_eco.toml``).
- The hand-off views of each revision, built by ``make views`` and ``make signoff`` (never committed): GDS, abstract
  LEF, Liberty and SPEF at slow, typical and fast, netlists with and without physical-only cells, and resolved SDC
  for both modes. *Forssa-CCE integration notes* say how each was made and what the chip must add.

Runs behind it
--------------

The release run is recorded in the run records (*Release run*, *ECO rounds at 7.0 ns*, *Base rebuilt from a clean
checkout*). The base was rebuilt from an empty build folder at commit 65fd5f4 to databases identical to the
signed-off ones. At commit 8722e58 the same folder ran the ECO rounds, the own checks of both levels, the hand-off
views of both revisions with their Liberty check, and the sign-off runs:

- ``signoff run signoff/forssa_cce.toml --release``: SIGNOFF PASS, 30 passed.
- ``signoff run signoff/forssa_cce_eco.toml -D round=2 --release``: SIGNOFF PASS, 31 passed.
- ``signoff run signoff/forssa_cce_eco.toml -D round=1``, the record of the first round: SIGNOFF FAIL on the slew of two pins that round 2 mends, and on the record, which holds the last round's figures.

The ECO level's figures in ``runs/signoff.csv`` come from a run with ``--record`` on the same database (bench,
size, placement, routing, power, IR drop, slack, exceptions, frozen and goals), since a release run compares with
the record and cannot write it.

What stays open
---------------

- The stricter antenna reading of the base's GDS flags one gate inside an SRAM at a ratio of 258.2 against the 220
  that it allows, behind an SRAM address pin that a channel-mouth buffer drives on Metal5. The kit's deck, the
  flow's check and sign-off pass it, because the driver's drain joins the net on that layer; the base was not
  changed for it.
- The kit's metal density rules were not run. The block has no fill of its own; the chip adds it.
- DRC and LVS take the SRAMs as the kit's black boxes, and their timing is the kit's Liberty, so figures that rest
  on them are estimates.
- The base's ECO stage routes the whole design again, since an incremental route once failed there with DRT-1010.
  The ECO rounds route incrementally without it, but the old failure's cause was not proven.
