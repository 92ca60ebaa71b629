Power profile and droop
=======================

Release 1.3 signed off all four shipped databases at 57.9 to 59.9 mW. This record splits that power by class, counts the workload's SRAM accesses, measures the charge drawn over the clock cycle, and runs the droop of each revision in a lumped model. It makes no design change. The databases are those of commit 31d202b, which the development run rebuilt from the ECO stage and which equal release 1.3's byte for byte (``cmp``), so the activity and the typical SPEF of release 1.3's sign-off runs belong to them.

Runs
----

All on 26 December 2026, on the development build, 4 threads per OpenROAD session:

- ``make power-classes POWER_SIGNOFF=<release 1.3's build/signoff>``: 37 to 38 s and 1.0 GB a revision, four side by side.
- ``make sram-accesses``: the bench with the SRAM monitor, workload at 7.25 and 7.0 ns.
- ``make droop``: self-test, then 156 cases for each of the four profiles, 80 s on 4 threads.

.. code-block:: text

   power classes base: 37.84 s, 1004788 kB peak
   base: 58.055 mW from the instances, sign-off 57.934 mW, +0.209%
   POWER CLASSES PASS base
   base: 393.62 pC a cycle (65.20 mW with leakage, SRAMs at joint duty), peak 441.7 mA at 1.25 ns, average 54.3 mA
   eco: 59.966 mW from the instances, sign-off 59.839 mW, +0.212%
   eco: 392.03 pC a cycle (67.25 mW with leakage, SRAMs at joint duty), peak 441.8 mA at 1.25 ns, average 56.0 mA
   droop self-test passed: 6 checks
   42 of 156 cases over 5%; worst 176.8 mV (14.73%) at 5 mOhm, 0.15 nH, 2.181 nF
   deciding assumption for profile base: package_nh
   35 of 156 cases over 5%; worst 171.1 mV (14.26%) at 5 mOhm, 0.15 nH, 2.181 nF
   deciding assumption for profile eco: package_nh

The class table, the SRAM access table and the profile's figures are in the integration notes (*Power by class*, *SRAM accesses*, *Current over the cycle*), the droop table in the specification (*Decoupling capacitance*).

Where the power goes
--------------------

The clock network takes 49.3 of the base's 58.1 mW: 24.0 mW in the tree's buffers, inverters and dummy loads (13.1 mW inside the cells, 11.1 mW switching the clock wires and pins) and 25.2 mW in the registers' own clock pins. The registers without their clock pins take 3.1 mW, the logic 4.4 mW and the SRAMs 1.2 mW as the timer reads them.

The timer's SRAM figure is low. It weights each ``when`` condition of the macro's clock pin by the product of the enables' duties, and ``A_MEN`` is high in about 10% of a row bank's cycles, always together with ``A_REN`` or ``A_WEN``. Taken with the joint duty, the row banks' reads alone draw 6.89 mW where the timer gives 0.64 mW, and the monitor's count of real accesses gives 8.39 mW for all fourteen macros. The block's power in the workload is therefore about 65.2 mW (base) and 67.3 mW (ECO revision). No limit rests on the power figure. The static drop scales with it, to about 0.14%, against the limit of 3%.

Of the 25.2 mW in register clock pins, 11.4 mW is in 2,178 registers that are clocked every cycle and whose output toggles in fewer than 1% of the cycles, and 9.2 mW in 1,788 more below 10%. The 3,619 registers behind the existing clock gates take 0.76 mW. The largest groups of free-running, rarely toggling registers are the bank read registers (768 with both beamlets, 4.1 mW), the fetch streams' control and FIFO registers outside the gated entries (1,022, 5.1 mW), and the lead, lag and map entry registers of the shift generators (590, 3.0 mW).

The profile
-----------

.. image:: power_profile_base.svg
   :alt: charge per 0.25-ns bin over the base's cycle, by class

More than half of the cycle's charge comes in the two bins where the clock's edges reach the leaves, 110 pC each at 1.25 to 1.50 ns and 5.00 to 5.25 ns after the edge at the port, so the peak bin draws 442 mA against an average of 54 mA. The registers' launch and the logic follow over about 3 ns after the rising edge. The ECO revision's picture is ``power_profile_eco.svg``.

Droop
-----

The lumped loop and its assumptions are described in the specification (*Decoupling capacitance*). Because the current has strong components at the clock frequency and at twice it, the droop is set by where the resonance of the package inductance with the die's 2.18 to 2.82 nF falls. Over 0.02 to 2 nH the working case (20 mOhm package, 30 mOhm grid, 0.70 nF intrinsic) gives 2.7% to 11.1% on the base and 2.7% to 11.0% on the ECO revision, and 42 and 35 of the 156 swept cases exceed 5%. Away from 138 and 276 MHz every case stays within 4.6%.

.. list-table:: Droop in % at 20 mOhm package and 30 mOhm grid, 0.70 nF intrinsic, missing decap in nF
   :header-rows: 1

   * - L\ :sub:`pkg` (nH)
     - 0.02
     - 0.1
     - 0.15
     - 0.2
     - 0.3
     - 0.5
     - 0.6
     - 0.7
     - 1.0
     - 2.0
   * - base A0 and A1
     - 3.4
     - 4.0
     - 11.1 (0.80)
     - 7.4 (0.32)
     - 4.2
     - 5.3 (0.76)
     - 10.7 (0.36)
     - 5.8 (0.05)
     - 3.0
     - 2.7
   * - ECO A0 and A1
     - 3.3
     - 4.2
     - 11.0 (0.67)
     - 6.4 (0.23)
     - 4.2
     - 7.0 (0.59)
     - 9.0 (0.20)
     - 4.1
     - 3.0
     - 2.7

At a resonance the die's capacitance gives up as much as 1.35 times the cycle's charge in the worst window, against the 0.5 that the release 1.1 sizing assumed. The missing decap is up to 0.80 nF at 20 mOhm and up to 1.06 nF (base) and 1.15 nF (ECO revision) over the whole sweep, where 0.19 nF of free sites are left.

Measures ranked
---------------

Each saving is estimated from this record's figures on the base at 138 MHz. None of them is made in this release.

.. list-table::
   :header-rows: 1

   * - measure
     - estimated saving
     - touches
   * - Gate the fetch streams' remaining registers and the shift generators' entry registers by their load enables
     - up to 8 mW of clock pins, and part of their leaf buffers
     - RTL (the clock gate wrapper), tree rebuilt
   * - Gate the bank read registers with the read's valid, one clock gate per bank and beamlet
     - up to 4 mW of clock pins, and part of their leaf buffers
     - RTL, tree rebuilt
   * - Smaller leaf buffers in the tree (the leaves are ``sg13g2_buf_8`` for clusters of eight)
     - part of the 13.1 mW inside the tree's cells
     - flow (tree settings), setup and hold to be closed again
   * - Keep word *w* + 1 in a stream's window so that a sequential step reads one bank
     - 3.4 mW in the workload, 8.5 mW at one pixel per cycle on both beamlets
     - RTL (window and crossbar)
   * - Keep the package inductance and the chip's decoupling out of the bands around 138 and 276 MHz
     - droop from up to 11% to within 4.6%
     - chip and package
   * - Spread the leaf clusters' clock arrivals over several bins
     - the two 110-pC bins, in proportion to the spread
     - flow (tree) or an ECO on the routed database, against the hold margin of +0.019 ns
   * - Read only the bank that holds the test stream's word
     - 0.69 mW in the workload
     - RTL (arbiter)
   * - More decap
     - moves the resonance; at most 0.19 nF more fits
     - flow, or a base-layer ECO in the filler sites

What was not run
----------------

- Power at any corner but typical, and the SRAMs' energy other than the kit's scalar typical Liberty.
- A timed gate-level simulation. The profile places each cell's energy from static arrivals, so glitches, the spread of each transition and the ring domain's own clock are left out.
- A distributed grid model and a load whose current falls with its supply. The droop is a lumped, one-node figure with an assumed package.
- The measures above.
