Release 1.4
===========

Release 1.4 ships release 1.3's four databases unchanged. The flow changed in two places: the mend stage runs its
antenna rounds and its finish in sessions of their own, and a SPEF's stamp leaves out its ``*DATE`` line. The
bench gained scenarios for the survivors of two more mutant draws, and the block's power, SRAM accesses, current
profile and droop were measured (*Power profile and droop*). This record gives the rebuild that showed the
databases unchanged and the release run.

Mend in its own sessions
------------------------

Release 1.3's mend repaired, routed, ran its antenna rounds and wrote the final database, DEF, netlist and SPEF in
one OpenROAD session. The base's ECO stage had once stopped there with DRT-0053 in a second ``detailed_route`` after
an antenna repair, which is why the ECO stage and the rounds already split their sessions. The mend now ends its
routing session with ``build/flow/mend/eco_routed.odb``, ``flow/eco_antenna.tcl`` runs the antenna rounds on it in a
session of its own, holding the clock wires and any nets that an undone edit restored, and ``flow/finish.tcl`` writes
fill, DEF, netlist and SPEF, which ``flow/backend.mk`` moves to the base's final files. The spare list is read from
the final database in a short session of its own (``flow/spare_list.tcl``).

.. code-block:: text

   mend: 405.76 s, 5081892 kB peak
   detailed route: 0 DRC markers
   mend antennas: 14.97 s, 713332 kB peak
   antenna rounds: 0, 3 s
   detailed route: 0 DRC markers, 0 antenna violations
   mend finish: 28.06 s, 1184160 kB peak

The development build was rebuilt with ``make final gds eco-rounds fix-base fix-eco`` on 8 threads. The new SPEF
stamps made the ECO stage run again, and the changed mend and ``eco/common.tcl`` made everything after it run again.
Every database that this built is byte-identical to release 1.3's release run (``cmp``): ``route.odb``,
``eco_routed.odb``, ``eco.odb``, the finished and final databases of the base, DEF, netlist and spare list, both
rounds' routed, antenna and final databases, and both A1 variants' routed, antenna and final databases. The GDS
files hold the same records apart from their dates (``scripts/gds_compare.py``). The synthesis of A1's patched RTL
differs only in the source paths of its attributes, since the development build folder is a link.

SPEF stamps
-----------

A stage's inputs are stamped by content. A SPEF's ``*DATE`` line changes with every extraction, so a finish that was
run again on the same wires started the next round again. The stamp of a SPEF now reads the file without that line.
``make stamps-check`` (a CI step) writes a small SPEF, changes its date and then a capacitance, and fails unless the
first keeps the stamp and the second changes it. With the old rule it fails: ``stamps check: a new *DATE line
changed the stamp``.

Release run
-----------

``make signoff RELEASE=1`` ran in a clean clone of commit 31d202b with an empty build
folder, on 8 threads, from 04:57 UTC on 26 December 2026. It built the base, both rounds and both A1
variants, ran the own checks, the views and the integration figures, and started the five sign-off runs and four
stricter antenna readings. Every database it built is byte-identical to release 1.3's (``cmp``), and its GDS files
equal release 1.3's apart from their dates (``scripts/gds_compare.py``).

With five jobs side by side the kernel killed the sign-off run of A1's base for memory at 07:38, after its power
check (``Out of memory: Killed process 20955 (python3) ... anon-rss:7075880kB``). The other runs passed, and the make
exited with an error after 10,997 s. The killed run was started again alone in the same clone with the command that
``make signoff`` gives it (``signoff run signoff/forssa_cce_fix.toml -D variant=base --out
build/signoff/forssa_cce_fix_base --release``) and passed in 782 s. ``make signoff`` now runs at most four jobs at
once.

.. code-block:: text

   build/signoff/forssa_cce.log: SIGNOFF PASS forssa_cce: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   build/signoff/forssa_cce_eco_round_1.log: SIGNOFF PASS forssa_cce_eco-round_1: 30 passed; not applicable: lock, rebuilt, levels, faults
   build/signoff/forssa_cce_eco_round_2.log: SIGNOFF PASS forssa_cce_eco-round_2: 30 passed; not applicable: lock, rebuilt, levels, faults
   build/signoff/forssa_cce_fix_eco.log: SIGNOFF PASS forssa_cce_fix-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   build/signoff/antenna_base.log: ANTENNA STRICT PASS (and eco, fix_base, fix_eco: 0 gate shapes reported)
   make: *** [Makefile:53: signoff] Error 1
   exit 2 after 10997 s
   (run again) SIGNOFF PASS forssa_cce_fix-base: 30 passed; not applicable: lock, rebuilt, levels, faults

Every figure of the five runs equals release 1.3's: setup at slow +0.110 ns (base and A1 base) and +0.114 ns (ECO
and A1 ECO), hold at fast +0.019 and +0.064 ns, shift setup +18.360 and +18.344 ns, power 57.93, 59.84, 57.96 and
59.87 mW, static drop 0.126% and 0.130%. Lock is not applicable in a clone without the locked folder beside it.

``make power-classes`` in the same clone, on its own sign-off runs, gave the class table of the integration notes to
the last digit and the same four current profiles (``cmp``), in 44 s.

What failed or went unchecked
-----------------------------

- The release run's function checks ran on the bench of its commit, before the scenarios of commit 11035cf. The
  bench with those scenarios passed sign-off's bench, coverage and mutant checks (``--only
  design,bench,coverage,mutants``) and its gate-level check on all four final netlists (24 of 24 each) in the
  development build, and CI's function step.
- The power figures of *Power profile and droop* rest on the typical corner only, on the kit's scalar SRAM
  Liberty, and on static arrivals. The droop rests on an assumed package.
- The kit's density rules were not run, and DRC and LVS take the SRAMs as black boxes.
