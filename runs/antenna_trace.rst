Antenna trace of the three SRAM gates
=====================================

The stricter reading of the signed-off GDS (flow of 7b8139c, *Stricter antenna reading of the final GDS* in the
sign-off record) flagged three gates inside SRAMs. We traced them on the signed-off database (``final.odb`` of that
flow) with OpenROAD: the SRAM that holds each marker, its signal pins nearest the marker, and ``check_antennas
-verbose`` on the nets of those pins. No flow script was changed and no layout was rebuilt for this record.

Each marker lies 5 to 8 um inside its SRAM, behind an input pin that a net of the block drives:

.. list-table::
   :header-rows: 1

   * - marker (um), stricter ratio
     - SRAM
     - pin and net
     - ``check_antennas`` cumulative ratio, limit
   * - (224.26, 186.73), 209.7
     - beamlet 0 map
     - ``A_DIN[17]`` at x 224.74, ``net20913``
     - Metal3 199.48 against 200 (no diffusion); Metal4 203.26 against 28,272 (driver joined)
   * - (2157.53, 89.79), 258.2
     - beamlet 1 bank s0_even
     - ``A_ADDR[6]`` at x 2159.53, ``mouth_beamlet1_slot0_735_net``
     - Metal4 6.29 against 200; Metal5 352.86 against 28,272 (driver joined)
   * - (2878.26, 345.27), 201.9
     - beamlet 1 bank s1_odd
     - ``A_DIN[27]`` at x 2878.74, ``net20777``
     - Metal4 191.77 against 200; Metal5 381.81 against 28,272 (driver joined)

So the block's wires do reach these gates through the SRAM pins. The kit's SRAM LEF, which the flow reads, does
carry antenna values for every input pin (``ANTENNAGATEAREA 0.20085`` on Metal2, with a partial metal area of its
own), and the flow's check sees these nets. It passes them layer by layer: up to the layer on which the driver's
drain is joined, the gate sees at most 199.48 of 200; from that layer on, the drain protects it and the limit is
the diffusion one. The stricter deck gives a driver no credit at any layer, so it adds the Metal5 run of the bank's
address net (the channel-mouth buffer's long wire) to a gate that the drain already protects when Metal5 is etched.
The gate at 258.2 is that case.

We did not change the base for this. A run-time LEF copy with an antenna gate area would not change the flow's
verdict, since the LEF already has one; a diode on these nets would need a rule of the project's own that counts no
driver, and a new base. The kit's deck, ``check_antennas`` and sign-off pass the three nets. The gate at 258.2
stays above the 220 that the stricter reading allows, and is listed as open in the README. The strict deck was not
run again.
