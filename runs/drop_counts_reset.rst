Drop counts through a core reset
================================

The row writer's drop pulse could lose its reset with every check in CI passing. This record gives the runs that
show the new tests catching that fault and passing on the design. The tests are described in *Forssa-CCE
verification*, section *Drop counts through a core reset*. No RTL changed, so the netlists and databases are those
of release 1.5.

The fault
---------

``tests/cases/row_dropped_lost_reset.patch`` takes the reset off ``row_dropped`` in ``cce_row_writer``. The pulse
is set in the second ``clk`` edge after the transfer that drops a row, and the core's drop count takes it in the
edge after. Without its reset, a pulse that is high at the reset's first edge stays high through the reset and is
counted in the first edge after it. Before this change no core reset in the bench came in the cycle after a drop,
and Verilator starts every register at zero, so the pulse's power-up value was never 1.

Runs of 27 December 2026
------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - run
     - what
     - result
   * - ``make bench-drop-fault`` (``build/bench_drop_fault``)
     - the twelve bench runs on the RTL with the fault
     - ``core_reset`` fails, the other eleven pass. Failing steps: offset 2 for the partial, double and long drops (both counts), offset 3 for the double drop (beamlet 1's count)
   * - ``make check-four-state-bad-drop`` (``build/checks/four_state_bad_drop``)
     - four-state reset simulation on the RTL with the fault
     - FOUR-STATE FAIL: count registers 04 and 05 unknown after the reset and after the frame
   * - ``make bench``
     - the twelve runs on the RTL
     - 12 of 12 pass; ``core_reset`` 1.28 s on an idle machine (1.03 s before the sweep)
   * - ``make check-four-state``
     - four-state reset simulation with the count reads
     - FOUR-STATE PASS, counts read 0 after the reset and after the frame
   * - ``make function`` (``build/signoff/function``)
     - sign-off's bench, coverage and mutants
     - bench 12 of 12 in 13.8 s; lines 908 of 912, branches 443 of 447; mutants 29 of 30 and 18 of 20, survivors 2, 108 and 110 as before
   * - ``make final``, then ``signoff run signoff/forssa_cce.toml --only bench,gatesim --out build/signoff/gatesim_base``
     - the base's synthesized and final netlists, rebuilt on this machine from commit 2628d30
     - gatesim 24 of 24, every run from three random starts and from all ones; final timing at slow +0.110 ns, as in release 1.5
   * - ``make eco-rounds fix-base fix-eco a1-synth``, then ``signoff run ... --only bench,gatesim`` for ``forssa_cce_eco`` (round 2) and ``forssa_cce_fix`` with ``-D variant=base`` and ``-D variant=eco``, each in its own folder (``gatesim_eco``, ``gatesim_fix_base``, ``gatesim_fix_eco``)
     - the ECO level's and both A1 variants' netlists, rebuilt on this machine; A1's bench reads the patched copy's cases, whose ``core_reset`` is the new one
     - gatesim 24 of 24 on each; ECO round 2's final timing at slow +0.111 ns (functional, 7.0 ns)
   * - ``.ci/run`` in a clean clone of commit 2628d30, empty HOME
     - CI with the new step ``bench-drop-fault``
     - 18 passed, 0 failed

Excerpt of ``build/bench_drop_fault/core_reset.log``::

  [cycle 142360] partial drop on beamlet 1, length drop on beamlet 0, first reset edge 2 cycles after the dropping transfer
  BENCH FAIL: [cycle 143081] register 04 reads 01, expected 00 under mask ff
  BENCH FAIL: [cycle 143126] register 05 reads 01, expected 00 under mask ff
  [cycle 149273] double drop on beamlet 1, length drop on beamlet 0, first reset edge 2 cycles after the dropping transfer
  BENCH FAIL: [cycle 149995] register 04 reads 01, expected 00 under mask ff
  BENCH FAIL: [cycle 150039] register 05 reads 01, expected 00 under mask ff
  [cycle 150040] double drop on beamlet 1, length drop on beamlet 0, first reset edge 3 cycles after the dropping transfer
  BENCH FAIL: [cycle 150806] register 05 reads 01, expected 00 under mask ff
  [cycle 172412] long drop on beamlet 1, length drop on beamlet 0, first reset edge 2 cycles after the dropping transfer
  BENCH FAIL: [cycle 177189] register 04 reads 01, expected 00 under mask ff
  BENCH FAIL: [cycle 177233] register 05 reads 01, expected 00 under mask ff
  BENCH FAIL: 7 checks failed

Not run
-------

- The whole sign-off was not run again: the RTL, netlists and databases are release 1.5's, and only the bench's
  ``core_reset`` case changed, which sign-off reads in its bench, gatesim, coverage and mutant checks.
- The sign-off mutant check draws its own mutants, and this lost reset is not among the default draw's. The fault is
  checked by the project's own two fault targets above.
