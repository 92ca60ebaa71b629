Forssa-CCE integration notes
============================

These notes are for the chip team that places twelve ``forssa_cce`` slices. The function and the port timing are in *Forssa-CCE specification* and *Forssa-CCE interface*.

Outline and placement
---------------------

The block is an L: a 2:1 rectangle of 3386.88 x 1693.44 um with its northeast quarter (x above 1693.44 um, y above 846.72 um) notched out for the detector front end. The notch is blocked on every layer of the block, so the front end may use all layers there.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - notch west edge
     - ``pix0_*``, and ``clk`` and ``rst_n`` at the inner corner
   * - notch south edge
     - ``pix1_*``
   * - west edge
     - ``dif0_*``, ``dif1_*`` (toward the defect clusterer)
   * - south edge
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

Clocks and budgets
------------------

``clk`` runs at 138 MHz in the base revision and 143 MHz after the ECO, ``ring_clk`` at 25 MHz, asynchronous to ``clk``. In scan shift both run at 25 MHz. The port budgets count from the mean clock arrival at the block's registers: pixel inputs may arrive up to 40% of the period after the clock, the differences leave within 50%, and the ring ports have 16 ns in and out. Each input is expected to be driven like ``sg13g2_buf_4`` and each output sees about 20 fF.

The two clocks need no phase relation at the chip. Every crossing between them inside the block is a four-phase handshake with two-flop synchronizers and held data, and the two resets enter through their own synchronizers.

``rst_n`` and ``ring_rst_n`` are asynchronous to the clocks and synchronized inside. Their minimum lengths are 4 ``clk`` cycles and 2 ``ring_clk`` cycles.

The chip's clock tree sees one sink per clock port. Its balancing needs the insertion delay inside the block, which the table gives at the registers on each clock's port paths (``pix*`` inputs and ``dif*`` outputs for ``clk``, ``ring_in_*`` and ``ring_out_*`` for ``ring_clk``). The figures are the latest arrivals from the port with the extracted parasitics of the routed pass on the timed RTL, and will move with the final database.

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - slow, mean (ns)
     - slow, spread (ns)
     - fast, mean (ns)
     - fast, spread (ns)
   * - ``clk``
     - 22 input registers
     - 2.47
     - 0.49
     - 1.02
     - 0.22
   * - ``clk``
     - 28 output registers
     - 2.38
     - 0.05
     - 0.98
     - 0.01
   * - ``clk``
     - all 7,812 registers
     - 2.51
     - 0.84
     - 1.04
     - 0.38
   * - ``ring_clk``
     - 281 input registers
     - 0.70
     - 0.03
     - 0.29
     - 0.02
   * - ``ring_clk``
     - 9 output registers
     - 0.71
     - 0.01
     - 0.30
     - 0.01

Power
-----

The block's supply pins are its TopMetal1 straps, VDD and VSS in pairs 4 um wide and 4 um apart, one pair every 75.6 um across the L. The 21 pairs in the west half run the full core height and the 21 in the east half stop at the notch. TopMetal2 belongs to the chip, and the chip feeds the block where its own TopMetal2 straps cross these pins. Metal5 straps over the SRAMs and the Metal1 rails are internal.

The static drop limit of 3% per rail covers the chip and the block together, because their drops add. We keep 1% (12 mV at 1.2 V) for the block, from the crossings to the cell pins, and leave 2% to the chip's grid from its pads to the crossings.

Feed pitch
~~~~~~~~~~

The kit's flow platform runs TopMetal2 straps of 2.2 um every 75.6 um. A chip grid that carries twelve slices from the pad ring needs wider straps, and it leaves room on TopMetal2 for the chip's own wiring at a coarser pitch. We therefore assume horizontal pairs of 10-um straps every 151.2 um (40 rows, twice the platform's pitch), with the VDD strap centred half a pitch above the core's south edge and its VSS partner 20 um above it. On the outline fixed at RTL freeze each of the 44 pairs of TopMetal1 straps is crossed 11 times in the west half and 5 times in the east half, which gives 352 feed points on each rail (315 on the earlier, smaller outline, where the figures below were measured).

The pitch sets only the drop along the TopMetal1 straps between two crossings:

- The block draws 55.7 mW at the typical corner in the functional workload, 46 mA at 1.2 V, or 12.3 mA/mm2 over the 3.781 mm2 of the earlier L.
- A strap collects the current of a band 75.6 um wide, 0.93 uA per um of its length, and has 5.25 mOhm/um (0.021 Ohm per square, 4 um wide).
- Between two crossings P apart the drop is at most i R P\ :sup:`2`/8, which is 14 uV at 151.2 um and 56 uV at 302.4 um.

The drop is therefore set by the Metal1 rails and the via stacks under each strap, not by the chip's pitch or phase. The chip may feed the block at any pitch up to 302.4 um. The sign-off configuration lists the feed points at 151.2 um (written by ``scripts/power_sources.tcl`` from the grid stage's database, ``make power-sources``), and the drop is judged at those points alone.

Measured drop
~~~~~~~~~~~~~

Sign-off's power and drop checks were run on the routed pass on the timed RTL, on the earlier outline, with the channel-mouth nets renamed so that its netlist reads, at the typical corner.

.. list-table::
   :header-rows: 1

   * - rail
     - feed pitch 151.2 um
     - feed pitch 302.4 um
   * - VDD
     - 1.62 mV (0.14%)
     - 1.73 mV (0.14%)
   * - VSS
     - 37.4 mV (3.12%)
     - 37.4 mV (3.12%)

VDD is well inside the block's share. VSS misses it on one rail. The VSS rail at y = 453.6 um runs along the south edge of beamlet 1's slot 2 SRAMs, half under them, so it gets no via stack to TopMetal1 over the east half and is fed only from the lower elbow, 1.6 mm away. The rail at y = 234.36 um under the slot 1 SRAMs has the same gap but carries little current. Elsewhere VSS stays below 2.5 mV. Both rails lay on rows that ran up to the SRAMs' back edges. The macros now keep one row clear there, so those rails are gone.

On the 53% outline, in the whole sign-off runs at 352 feed points on each rail (*Whole sign-off runs on the 53% outline* in the run records), the drop is 1.74 mV (0.14%) on VDD and 1.49 mV (0.12%) on VSS in the first run, and 1.75 mV (0.15%) and 1.42 mV (0.12%) in the second. The block draws 55.8 mW at the typical corner there. The pitch of 302.4 um was not run on this outline.

Test
----

There are 8 scan chains on ``clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``, 976 or 977 flops each) and one on ``ring_clk`` (``scan_in[8]`` to ``scan_out[8]``, 391 flops). ``scan_en`` high shifts and opens every clock gate; ``test_mode`` high bypasses both reset synchronizers so that the reset ports reach every flop.
