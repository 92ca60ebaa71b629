Base rebuilt from a clean checkout
==================================

The passing whole run of the base came from a build folder that had carried many earlier runs. We ran
``make signoff`` once more from a fresh clone of commit 65fd5f4 (the outline as fixed figures; every stage input
else as in 7b8139c), with an empty build folder, on 6 threads (``NUM_CORES``, the flow's pinned count). The run
took 7,287 s: synthesis 39 s, placement 318 s, tree 528 s, routing 2,009 s, ECO stage 1,753 s, then the own
checks and the sign-off run, 2,314 s of which went to the kit's DRC.

.. code-block:: text

   SIGNOFF PASS forssa_cce: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=55.795 period_ns=7.25 setup_slack_ns=0.12626 hold_slack_ns=0.045336 ...

Sign-off's ``record`` check compares the run's main figures with ``runs/signoff.csv``: all 17 agree within its 2%.
The databases agree exactly. ``route.odb``, ``final.odb`` and ``final.def`` of the clean run have the same MD5 sums
as those of the signed-off build folder (``final.odb`` e359c346ef032c06e5977fc2b88f3860). ``final.gds`` differs
only in the time stamp that KLayout writes into the library header. The own checks passed as before, and each failed
on its bad case: four-state reset, scan shift, utilization (52.86% over the L) and clock arrivals.

Routing and the ECO stage took 179 s more and 168 s less than in the third whole run. Wall time varies with the
machine's load, the results do not at a fixed thread count.

The ECO rounds at 7.0 ns start from this database. Because it equals the signed-off one, a round's work found by
query on either database is the same.
