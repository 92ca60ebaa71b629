Release run
===========

Release 1.0 rests on one run of both levels in a clean clone of the repository, with the build folder that the
base's clean rebuild had started empty (*Base rebuilt from a clean checkout*), on 6 threads.

Base
----

``make signoff RELEASE=1`` of commit bc6bdde found every base stage up to date by content, ran the own checks, the
rounds, the hand-off views of both revisions with their Liberty check, and the sign-off runs, the base's with the
release bars:

.. code-block:: text

   SIGNOFF PASS forssa_cce: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s

The base's figures equal those of the clean rebuild and of the third whole run: setup +0.126 ns (func, slow), hold
+0.045 ns (fast), power 55.8 mW, IR drop 0.14%. The own checks passed and failed on their bad cases as before:
four-state reset, scan shift, utilization (52.86%), clock arrivals, and the views' Liberty check (every arc within
1.1 ps at each corner).

ECO level
---------

The rounds first ran inside that ``make signoff``. Round 2's run found nine shorts and two in LVS between held
clock wires and cells that it had legalized onto them (*ECO rounds at 7.0 ns*). The runs of the ECO level were
stopped, the fix went in as commit 8722e58, and the same folder ran ``make eco-rounds eco-checks`` (1,601 s: round 1
840 s, round 2 452 s), the ECO revision's views and Liberty check, and the level's sign-off runs with the same
commands as ``make signoff``. The base's run was not repeated, since nothing that it reads had changed.

- Round 2 with ``--release``: SIGNOFF PASS, 31 passed, with 18 of 18 figures within the record after the row was completed (see *ECO
  rounds at 7.0 ns*, section *Sign-off*).
- Round 1: SIGNOFF FAIL, 29 passed; failed electrical (2 slew pins at 2.546 ns against 2.507 ns), which round 2
  mends, and record (its 26 cells touched against the last round's 95).

Figures of the ECO revision at 7.0 ns: func setup +0.162 / +2.013 / +2.495 ns (slow, typical, fast), hold +0.238 /
+0.146 / +0.068 ns; shift setup +18.643 ns at slow, hold as func; 95 instances touched (67 added, 19 resized, 9
moved) of the cap of 2,035; 239 nets rerouted against the base; power 57.6 mW; IR drop 0.15% (VDD), 0.12% (VSS).
