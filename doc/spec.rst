Forssa-CCE specification
========================

Forssa-CCE is one slice of the readout chip of a multi-beam inspection column. A slice serves two beamlets. Each beamlet delivers a voltage-contrast image as a stream of 8-bit pixels, 4,096 pixels a row, at up to one pixel per ``clk`` cycle. We keep three rows per beamlet in SRAM. Once a row is complete, each of its pixels is compared with bilinear resamples of the same pattern at plus and minus one and two cell pitches along the row, corrected by a beam-distortion map. The slice outputs, per pixel, a signed difference and a shot-noise flag, one row behind the input and at a fixed latency.

The block is one flat level, ``forssa_cce``, in IHP SG13G2. It is signed off at 138 MHz (7.25 ns) and then brought to 143 MHz (7.0 ns) by timing ECO on the routed database. What is seen at the ports and through the register ring is specified in the interface document (*Forssa-CCE interface*). This document covers the function, the arithmetic, clocks and resets, and the floorplan.

Parameters and constants
------------------------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``REF_PERIODS``
     - 2
     - references per pixel, chosen by trial synthesis (see *Sizes*)
   * - row length
     - 4,096 pixels, 512 words
     - a word is 8 pixels, pixel *i* of a word in bits ``8i+7:8i``
   * - row slots
     - 3 per beamlet
     - each split into an even-word bank and an odd-word bank of 256 x 64 bits
   * - map
     - 64 entries per beamlet
     - one per 64-pixel segment of the row
   * - row latency ``L``
     - 16 ``clk`` cycles
     - from the input transfer with ``tlast`` to the output transfer of pixel 0 of that row

The references are numbered *j* = 0 to ``REF_PERIODS`` - 1, and reference *j* lies at *k* pitches, with *k* = +1, -1, +2, -2, +3, -3 for *j* = 0 to 5. The RTL takes ``REF_PERIODS`` = 2, 4 or 6. This slice is built with 2, so it compares each pixel with the pattern one pitch before and one pitch after it.

Data flow
---------

Per beamlet the data moves through these units:

1. The row writer registers the input, checks row length and markers, packs eight pixels into a word and writes it into the row slot that the slot pointer names.
2. When a row is accepted, the compare of that row starts at a fixed time. It reads the row itself (row *r*) and the previously accepted row (row *r* - 1).
3. The fetch streams read words from the row slots ahead of the compare: one stream for the test pixel and, for each reference, one for row *r* (the lower stream) and one for row *r* - 1 (the upper stream), so 2 x ``REF_PERIODS`` + 1 streams.
4. The shift generator gives, for each pixel and reference, the integer pixel address and the fractional x and y offsets.
5. One resampler per reference interpolates the four neighbouring pixels.
6. The compare forms the weighted average of the references, the difference from the test pixel and the shot-noise flag, and drives the output stream.

Row writer
----------

The input stream of a beamlet carries one pixel per transfer (``tvalid`` high). ``tuser`` marks the first pixel of a frame and ``tlast`` the last pixel of a row. There is no back-pressure. Gaps of any length are allowed between transfers.

A row is accepted only when its ``tlast`` comes with its 4,096th pixel. The writer judges each row as follows:

- A row starts with the first transfer after a row end, or with a transfer carrying ``tuser``.
- ``tlast`` on the 4,096th pixel accepts the row.
- ``tlast`` before the 4,096th pixel drops the row (a short row).
- A 4,096th pixel without ``tlast`` drops the row (a long row). The writer then discards input up to and including the next ``tlast``, a ``tuser`` transfer among it included.
- ``tuser`` on a pixel other than the first of a row drops the partial row, and that pixel starts a new row.

Each dropped row adds one to the beamlet's drop count. The next accepted row after a drop is treated as the first row of a frame. After a core reset, and while the beamlet is disabled, input is discarded until a transfer with ``tuser``. Discarded input is not counted.

The slot pointer is a free-running counter over the three slots. It advances at each accepted row end and is cleared only by the core reset, never by ``tuser``, so frames of any height rotate correctly. A dropped row does not advance it, and the next row overwrites the same slot.

Each row carries, from its first pixel to the end of its compare, a record: its slot, the slot of the previously accepted row, its first-row flag and its settings tag (see *Settings*). A row is a first row when it starts with ``tuser`` or follows a drop or a reset.

The writer counts the words of the filling row that have been written (0 to 512). A fetch stream never reads a word of the filling slot that has not been written, and for a word pair it needs both words written (word 511 alone suffices for the last pair).

Row buffer and fetch streams
----------------------------

Each slot has two single-port 256 x 64 banks: word *w* lies in bank *w* mod 2 at address *w* / 2. A read is always a pair: words *w* and *w* + 1 in the same cycle, one from each bank, which gives the stream the window it needs (word *w* and the first pixel of word *w* + 1). For *w* = 511 the second word is unused.

Each slot has one arbiter for its two banks. The writer goes first. Among the streams the grant is round-robin. The order in which streams are served has no effect on the output. The arbiter path is fixed to one cycle from the request registers to the SRAM pins, and read data is registered at each bank, so a granted read reaches the stream's FIFO three cycles after its request register was loaded.

Each stream has a request register, a word FIFO and a window register of 72 bits (a word and the first pixel of the next). The FIFO holds *D* pairs, the request register and the reads in flight counted in: *D* is 3 with ``REF_PERIODS`` = 2, 4 with 4 and 5 with 6 (*FIFO depth* below). The streams run ahead of the compare on the same position sequence, computed by a second copy of the position generator (the lead generator). The lead generator steps one pixel per cycle while every stream that needs a new word pair at that pixel has room for it, and stalls otherwise. A stream needs a new pair when the word address of its position differs from that of its previous pixel, and at pixel 0. A two-entry queue between the lead generator and the streams lets the generator's pipeline move on its own registered room, so that the streams' decision never reaches back into it.

The compare side (the lag generator) computes the same positions at one pixel per cycle without stalling. Each stream pops its FIFO into its window whenever the word address changes, and at pixel 0. Because both generators see the same sequence, the FIFO holds exactly the words in the order the window needs them. An empty FIFO at a pop is a design error, and the RTL has an assertion on it. It cannot happen while the settings keep each reference's position sequence free of backward jumps except for its one mirror switch: the pitch ``P`` times the largest \|*k*\| below 2,048 pixels, and the pitch correction continuous across segment boundaries to within a quarter pixel (\|*pc* at pixel 0 of a segment minus *pc* at pixel 63 of the one before\| at most 4). Maps that meet this are called smooth below. With ``REF_PERIODS`` = 6 every slope must also lie within \|``S``\| of 44. Outside these ranges the differences and flags of a row are not specified.

When the lead generator finishes row *r*, it starts the row that is being written, if any, and prefetches its first words while it is still arriving. The upper streams of row *r* + 1 read row *r*, which is complete. The lower streams and the test stream read the filling slot within the written-word count.

If the row that the lead generator is prefetching is dropped, the streams discard that row's words (FIFO entries and reads in flight are tagged with the lead's job), keep the words of the row being compared, and the lead generator restarts at pixel 0 on the next row.

FIFO depth
~~~~~~~~~~

The depth is set by a row start, where every stream pops at pixel 0. We count cycles from the compare's pixel 0 of row *r*. A stream takes a pair into its request register in cycle *c* only while it holds fewer than *D* pairs, and its next pair in the grant cycle at the earliest. The pair is requested from cycle *c* + 1, waits *w* cycles for its grant and can be popped from cycle *c* + *w* + 4. Round robin grants a waiting stream after at most *N* - 1 others, *N* being the streams on its slot: the test stream and the lower streams on row *r*'s slot (*N* = ``REF_PERIODS`` + 1) and the upper streams on row *r* - 1's (*N* = ``REF_PERIODS``). The writer is on the third slot by then.

The worst case combines three things.

- Row *r* follows row *r* - 1 at once, and the stream's last pop of row *r* - 1 is at its pixel 4,095. The stream then holds *D* - 1 pairs of row *r* at pixel 0 and takes pair *D* in cycle 0. After a gap it holds *D*.
- The pitch is small, so every stream pops again within a few pixels of pixel 0 and keeps requesting. Each request then waits the full *N* - 1 cycles, and pair *D* + *m* can be popped from cycle (*m* + 1) *N* + 3.
- A reference at -\|*k*\| has its mirror switch right after a word change. With \|*k*\| x *p* between 4 and 5 pixels it pops at pixels 0, 4, 5, 13 and 21. Where a slope carries \|*k*\| x *p* across 8 pixels near pixel 0, the pops come at 0, 1, 8, 9 and 17. Over flat maps and maps of every slope (up to 44 at six references) we found no earlier third, fourth or fifth pop than pixels 5, 9 and 17.

.. list-table::
   :header-rows: 1

   * - ``REF_PERIODS``
     - *N* on row *r*'s slot
     - *D*
     - pair *D* ready from cycle
     - pair *D* popped from cycle
   * - 2
     - 3
     - 3
     - 5 (see below)
     - 5
   * - 4
     - 5
     - 4
     - 8
     - 9
   * - 6
     - 7
     - 5
     - 10
     - 17

One pair less would not do at 4 or 6 references: pair 3 would be ready from cycle 8 and popped at 5, or pair 4 ready from 10 and popped at 9. The pairs after pair *D* stay ahead, since each comes *N* cycles after the one before and the pops come at least *N* pixels apart on average (last paragraph).

At ``REF_PERIODS`` = 2 the count gives cycle 6 for pair 3, but that pair waits one cycle at most. The test stream's last pop of row *r* - 1 is at pixel 4,088, so it holds three pairs at pixel 0 and requests from cycle 2, and as stream 0 it is granted only while no stream after the last one served waits. Only the other lower stream can come first.

The pairs held at pixel 0 were taken at earlier pops of row *r* - 1. Their requests also wait for the writer's last words of row *r* and, on the upper streams' slot, for the last requests of the lower and test streams for row *r* - 1, which are granted by its pixel 4,092. Counted the same way, each is ready for its pop.

Past the start, a stream that keeps requesting is granted at least once every *N* cycles. Its reference moves by at most 1 + \|*k*\| (\|``S``\| + 4) / 1024 pixels a pixel on average (the slope, and a quarter pixel of correction at each segment boundary) and needs a pair for every word it enters. At six references the reference at *k* = +-3, on a slot of seven streams, keeps up while 8 / (1 + 3 (\|``S``\| + 4) / 1024) is at least 7, which holds up to \|``S``\| = 44. The FIFO absorbs the rounding of single steps. With four references (\|*k*\| up to 2, *N* = 5) and with two (\|*k*\| = 1, *N* = 3) every slope keeps up.

Shift generator
---------------

Map entry
~~~~~~~~~

The map of a beamlet holds one 64-bit entry per 64-pixel segment *s* of the row. Bits 63 to 30 are written as zero and ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
     - meaning
   * - 9:0
     - ``D``
     - signed, 1/16 pixel
     - pitch correction at the segment start
   * - 17:10
     - ``S``
     - signed, 1/1024 pixel per pixel
     - slope of the pitch correction along the segment
   * - 21:18
     - ``Y``
     - unsigned, 1/16 row
     - y offset per pitch at the segment start
   * - 29:22
     - ``T``
     - signed, 1/1024 row per pixel
     - slope of the y offset along the segment

Positions
~~~~~~~~~

For pixel *x* (0 to 4095) of a row, with the row's pitch ``P`` (14 bits, unsigned, 1/16 pixel), segment *s* = *x* >> 6, offset *o* = *x* & 63 and the map entry of segment *s*, each reference *j* at *k* pitches is placed as follows. All values are integers, ``>>>`` is an arithmetic shift (rounding toward minus infinity) and ``clamp(v, lo, hi)`` limits *v* to the range.

.. code-block:: text

   pc = (64*D + S*o) >>> 6                 pitch correction, 1/16 pixel
   p  = max(P + pc, 0)                     local pitch, 1/16 pixel
   n  = 16*x + k*p                         position, 1/16 pixel
   if n < 0 or n > 65535:  n = 16*x - k*p  mirror to the other side
   n  = clamp(n, 0, 65519)
   xi = n >> 4                             integer address, 0 to 4094
   fx = n & 15                             x fraction, 1/16 pixel
   q  = 64*Y + T*o
   fy = clamp((|k|*q) >>> 6, 0, 15)        y fraction, 1/16 row

A reference beyond either end of the row is thus replaced by its mirror on the other side, and the clamp keeps the pixel pair *xi*, *xi* + 1 inside the row. The test pixel is pixel *x* of row *r*. With \|*k*\| x *p* below 2,048 pixels the mirror lies inside the row. Otherwise the clamp holds the reference at one end of the row.

Each generator holds the entries of its current and next segment and refills the next one from the map SRAM while it crosses the current segment. Between rows it holds entries 0 and 1. After a map write it reloads them.

Resampler
---------

For reference *j*, let L0 and L1 be pixels *xi* and *xi* + 1 of row *r*, and U0 and U1 the same pixels of row *r* - 1. On a first row U0 = L0 and U1 = L1, through a multiplexer, because the slot above may never have been written.

.. code-block:: text

   hl  = L0*(16-fx) + L1*fx
   hu  = U0*(16-fx) + U1*fx
   v   = hl*(16-fy) + hu*fy
   ref = (v + 8) >> 4                      grey level, 1/16, 0 to 4080

The y fraction weights the row above, so a reference is (1 - fy) times row *r* plus fy times row *r* - 1.

Compare
-------

With the row's weights ``W[j]`` (8 bits, unsigned, 1/256), multiple ``M`` (8 bits, unsigned, 1/16) and floor ``F`` (16 bits, unsigned, 1/16 grey level squared), and the test pixel ``t``:

.. code-block:: text

   acc  = sum over j of W[j]*ref[j]
   avg  = min((acc + 128) >> 8, 4095)      weighted average, 1/16 grey level
   diff = 16*t - avg                       -4095 to 4080
   dif  = (diff + 4) >>> 3                 output difference, 1/2 grey level, -512 to 510
   sq   = diff*diff
   thr  = M*avg + 16*F
   flag = sq > thr

``sq`` and ``thr`` are both in 1/256 grey level squared, so the flag is the shot-noise test for Poisson counts: the squared difference against a multiple of the mean plus a floor. ``dif`` leaves the block sign-extended to 16 bits. On revision A1 a ``dif`` of -512 leaves as -511 (*Metal revision A1*). The weights are not normalized: their sum is normally 256.

Throughput and latency
----------------------

Each beamlet outputs one pixel per cycle whatever ``REF_PERIODS`` is. Pixel *x* of an accepted row leaves the block ``L`` + *x* cycles after the input transfer that carried the row's ``tlast``, with ``L`` = 16. The output of a row therefore never overlaps the next row's, since the next row ends at least 4,096 cycles later. The latency is set by the pipeline and does not depend on arbitration.

The latency of 16 cycles is within the specification's limit of 17. It is spent as follows.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - input register and row check
     - 2
   * - compare start and lag generator
     - 3
   * - window pop and pixel select
     - 2
   * - resampler
     - 3
   * - weighted sum and average
     - 3
   * - difference, square and threshold
     - 2
   * - output register
     - 1

Settings
--------

A beamlet's settings form one set: enable, pitch ``P``, multiple ``M``, floor ``F`` and the weights ``W[0]`` to ``W[REF_PERIODS-1]``. Software writes them into working registers in the ring domain and sends them to the core as one set by a commit. The ring side keeps a committed copy of each beamlet's set, changed only by a commit, and every transfer of a set is loaded from it.

In the core each beamlet has a pending set ``P`` and two shadow sets ``S[0]`` and ``S[1]``, and a current tag. Each row is tagged at its first pixel with the current tag. Its fetch streams, its shift generators and its compare all use the shadow set of its tag, so one row never mixes two sets.

- A committed set arriving in the core replaces the pending set.
- At the first pixel of a row that starts with ``tuser``, a pending set is moved into the shadow set that the current tag does not name, and the current tag changes, provided no row in the pipeline still uses that shadow set. Otherwise it waits for the next frame start. With frames of two rows or more it never waits, except for an enabling set that follows a disable while the last row before the disable is still compared.
- A pending set that disables the beamlet is applied in the same way, but at the next row end, or at once if no row is arriving. Rows already accepted are still compared.
- A disabled beamlet discards its input. It is enabled by a pending set with enable 1, which applies at the next ``tuser`` with the same exception.

Map writes
~~~~~~~~~~

A map write reaches the core as a command for one beamlet and entry. The core writes it into the map SRAM only if that beamlet's current set is disabled and its pipeline has drained (no row being fetched or compared). Otherwise the write is refused and adds one to the beamlet's refused-write count. Map reads and writes therefore never meet on the single-port map SRAM.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk``
     - 7.25 ns (7.0 ns after the ECO), 40 ns in scan shift
     - writers, row buffers, fetch streams, shift generators, resamplers, compares, the core side of the transfers
   * - ``ring_clk``
     - 40 ns, asynchronous to ``clk``
     - ring node, configuration registers, committed sets, the ring side of the transfers

Resets
~~~~~~

``rst_n`` is sampled by a two-flop synchronizer in the ``clk`` domain and used as a synchronous reset of the whole core, in assertion and in release. Registers that drive SRAM pins therefore never change between clock edges, and no logic in front of them changes asynchronously either. The core enters reset at the third ``clk`` edge after ``rst_n`` falls and leaves it at the third edge after ``rst_n`` rises. The minimum length of ``rst_n`` is 4 ``clk`` cycles.

``ring_rst_n`` resets the ring domain asynchronously and is released through a two-flop synchronizer. The minimum length of ``ring_rst_n`` is 2 ``ring_clk`` cycles.

A core reset alone clears the writers, slot pointers, streams, generators, compares, pending and shadow sets, and the status counts. The maps keep their contents. The core then requests both committed sets from the ring side and discards each beamlet's input until that beamlet's set has arrived and a ``tuser`` follows. That set becomes the current set when it arrives, not a pending set. The status register shows the wait.

A ring reset alone clears the ring node, the working registers and the committed copies (to zero, so disabled) and the ring's view of the status. The core keeps running on its sets.

In ``test_mode`` both synchronizers are bypassed, so that the reset ports control every flop.

Crossings
~~~~~~~~~

Three four-phase request and acknowledge transfers cross between the domains, each with two-flop synchronizers on request and acknowledge and with held data.

.. list-table::
   :header-rows: 1

   * - transfer
     - direction
     - held data
   * - command
     - ring to core
     - a beamlet's set or a map write
   * - status
     - core to ring
     - waits, enables, pending flags and counts
   * - set request
     - core to ring
     - one level per beamlet, held while the core waits for that set

The held data of a transfer has no reset and is loaded one cycle of the sending clock before its request rises, so a transfer cut by a reset on either side delivers the intended value or nothing. Two-flop synchronizers, reset synchronizers and clock gates are instances of wrapper modules.

Clock gates
~~~~~~~~~~~

Clock gates are explicit instances of a wrapper around ``sg13g2_slgcp_1``, on the FIFO and window registers, the map entry registers and the shadow sets. ``scan_en`` opens every gate.

Test
----

Every flop is a scan flop. There are 8 core chains and one ring chain, each clocked by its own domain's clock, stitched by location after placement. Shift runs at 25 MHz with ``scan_en`` high. The scan ports stand in the RTL with ``scan_out`` tied low.

Floorplan
---------

The outline is a 2:1 rectangle with its northeast quarter notched out for the detector front end. We write *a* for the core height, so the core is 2\ *a* x *a* and the L holds 1.5 *a*\ :sup:`2`. The notch is blocked on every layer, holds no rows and gets no grid, and a halo keeps the block's cells back from its two edges (*Notch halo* below). No shape of the block's layout lies in the notch, and its GDS boundary and its abstract are the L.

Outline
~~~~~~~

The RTL was frozen at commit d3e79eb, and the outline was fixed then from the first routed pass (*Routed pass on the timed RTL* in the run records). Synthesis with the floorplan's shared ties gives 0.682 mm\ :sup:`2` of standard cells. Scan flops, channel-mouth and port buffers, the clock tree, repair and antenna diodes brought them to 0.978 mm\ :sup:`2` in that pass, 43% more. With the macros (1.219 mm\ :sup:`2`) at 53% utilization over the L, the L is 4.145 mm\ :sup:`2`, so *a* = 1661.4 um, which we round up to 1663.20 um (a multiple of four rows). The die keeps margins of 30.24 um in x and 15.12 um in y.

.. list-table::
   :header-rows: 1

   * - item
     - value (um)
   * - core
     - 3326.40 x 1663.20, origin at (30.24, 15.12)
   * - die
     - 3386.88 x 1693.44 (bounding box 5,735,478 um2)
   * - notch
     - x above 1693.44 and y above 846.72, in die coordinates
   * - L core area
     - 4,149,351 um2

The die's bounding box of 5,735,478 um2 is the limit on the die area from here on. The floorplan script holds these figures as constants and no longer derives them. It still computes the L that the synthesized netlist needs at 53% with 43% growth, and stops when that exceeds 4,149,351 um2, so the die never follows the cell area. A later RTL change that needs more needs a reason from a report, a review finding or a failing test.

Notch halo
~~~~~~~~~~

The notch's two edges are the block's edges toward the front end, and the front end may draw up to them: its own n-well, n-buried layer and metal can touch the notch's edges from the inside. The block therefore keeps on its own side every spacing that the kit's layout rules (*SG13G2 layout rules*, sections NWell, nBuLay, pSD, Metal1 and Metaln) ask between its shapes and an unrelated shape at the edge. These are the layers that cells and wires bring to a row end:

.. list-table::
   :header-rows: 1

   * - layer at a row end
     - what reaches past the cell outline
     - spacing to an unrelated shape
     - needed from the notch edge (um)
   * - NWell
     - 0.24 um (the cells' n-well overhang, seen at x = 1693.68 um in release 1.0)
     - 2.2 um to an n-buried layer on another net (NBL.d); 1.8 um to an n-well on another net (NW.b1)
     - 2.44
   * - pSD, nSD
     - within the n-well's overhang
     - 0.31 um (pSD.b)
     - 0.55
   * - Metal1 to Metal5
     - the rails end at the row end; routed wires keep the router's spacing to the notch's obstructions
     - 0.18 um (M1.b) to 0.24 um (Mn.e, wide wires)
     - 0.24
   * - TopMetal1
     - the supply straps
     - 1.64 um (TM1.b)
     - 1.64

The largest need, 2.44 um, sets the halo, rounded up to whole sites on the west edge and to a whole row on the south edge:

.. list-table::
   :header-rows: 1

   * - edge
     - halo
     - rows
   * - notch west edge (x = 1693.44 um)
     - 2.88 um (6 sites)
     - every row above y = 842.94 um ends at x = 1690.56 um: the 220 rows of the northwest arm and the one row just under the notch's south edge
   * - notch south edge (y = 846.72 um)
     - 3.78 um (1 row)
     - the rows that run on under the notch end at y = 842.94 um

Rows are cut at the halo, not at the notch, so no row's rails are cut by a notch edge, and the TopMetal1 straps over the south arm stop at y = 842.94 um, 3.78 um from the notch against the 1.64 um that TopMetal1 asks. The pixel input pins stay on the notch's two edges, in the order and on the layers of release 1.0 (Metal3 on the west edge, Metal4 on the south edge), since those edges are where the front end joins the block; their wires cross the halo. The halo is a keep-out for rows, cells and straps in the floorplan check, and the final GDS is read for shapes in the notch on every layer (``make check-notch``).

The halo takes 2.88 um by 835.38 um and 3.78 um by 1,666.08 um of rows, about 8,700 um\ :sup:`2`; the utilization over the L keeps its definition (cells and macros over the L core of 4,149,351 um\ :sup:`2`), so it does not move with the halo.

Macros
~~~~~~

All SRAM signal pins lie on Metal2 along one long edge, so the macros are placed R0 or MX only, in facing pairs around 100-um pin channels. The placement follows the data flow.

.. list-table::
   :header-rows: 1

   * - group
     - place
     - why
   * - maps
     - west column, south end, facing pair (MX below, R0 above)
     - the channel's mouth opens into the lower elbow, between both beamlets' shift generators
   * - output corridor
     - west column above the maps, 110 um, no macros
     - the difference outputs leave on the west edge there
   * - beamlet 0 slots 0 to 2
     - west column above the corridor, three facing pairs (even below, odd above)
     - beamlet 0's pixels enter on the notch's west edge, and its datapath sits east of the column
   * - beamlet 1 slots 0 to 2
     - south arm, three rows of two strips end to end (even west, odd east), MX with pins up, each with its own channel above it
     - beamlet 1's pixels enter on the notch's south edge, and each channel opens west into the lower elbow

Pins are placed by edge: ``pix0_*``, ``clk`` and ``rst_n`` on the notch's west edge (``clk`` and ``rst_n`` at the inner corner), ``pix1_*`` on the notch's south edge, ``dif*`` on the west edge in the output corridor, and the ring, scan and test ports on the south edge.

Spare cells
~~~~~~~~~~~

The base carries spare cells so that a functional fix found after tapeout can be made in metal alone. They are placed in groups, one at each point of a 250-um grid over the standard-cell area, after global placement and after the scan chains are stitched. A point that falls on a macro or in the notch's halo moves to the nearest point on rows within half a pitch, or is dropped. Each group holds the cells that small logic fixes most often need:

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - for
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a missing or retimed register, with reset and scan pins
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1 each
     - a select or a parity or compare term
   * - ``sg13g2_a21o_1``, ``sg13g2_a22oi_1``
     - 1 each
     - an AND-OR term, an enable or a qualified condition
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - gating and decoding
   * - ``sg13g2_inv_2``, ``sg13g2_buf_2``
     - 2 and 1
     - polarity, fanout and a repeater on a long fix
   * - ``sg13g2_tielo``
     - 4
     - the group's inputs, eight pins a tie cell (the Liberty fanout limit)

A group is 13 logic cells and 4 tie cells, 265 um\ :sup:`2`. Every input, the flops' reset included, is tied low, so the flops stay in reset and no spare output toggles. Outputs are open. The gates and ties are ``dont_touch``. The flops are left free for the tree builder, which stops on a ``dont_touch`` sink.

The spare flops are on the clock tree. Their clock pins join ``clk`` before the tree is built, so a fix that uses one needs no new clock wire and the tree is balanced with them as leaves. They are kept out of the scan chains, since they are added after stitching and their outputs must stay open; a fix that uses one leaves it unscanned unless the same metal change also threads it into a chain. The scan shift check counts them apart from the chains' flops.

The pitch follows from what a metal-only connection costs. A ``sg13g2_buf_2`` at the slow corner adds about 2.2 ps per fF of load, and a signal wire carries about 0.17 fF/um, so 250 um of wire adds about 0.10 ns, and its resistance 0.01 ns more. A spare within 250 um of the logic it joins adds at most about 0.11 ns a leg at the slow corner. With the grid at 250 um, every logic cell lies within 260 um (Manhattan) of a group's centre, and the floorplan check fails on a missing or incomplete group and on any logic cell farther than that.

The base has 73 groups, 1,241 cells and 19,338 um\ :sup:`2`, which is 2.0% of the base's final standard-cell area. The flow writes the list of spares (instance, master, location, pins and their nets) beside the final database, as ``build/flow/spares.txt``.

Power grid
~~~~~~~~~~

Metal1 rails feed the rows. Metal5 horizontal straps run over every SRAM and cross its Metal4 supply pins. TopMetal1 vertical straps cover the L, stopping at the notch halo over the south arm, and are the block's supply pins, fed where the chip's TopMetal2 straps cross them. Metal5 stays free for signals over the standard cells, and TopMetal2 belongs to the chip. The static drop must stay within 3% per rail.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

The decap was sized in release 1.1 by charge balance over one cycle, with an assumed share of the cycle's charge that the die must supply. Since release 1.4 that share is measured. ``make power-classes`` writes the charge that each shipped revision draws in each 0.25-ns bin after the clock edge, at the typical corner with the workload's activity (*Current over the cycle* in the integration notes), and ``make droop`` runs that profile, repeated every cycle, through a lumped supply loop in ngspice (``scripts/droop.py``). The loop is an ideal 1.2-V source, a package branch (R\ :sub:`pkg`, L\ :sub:`pkg`) and the grid's resistance, both as loop values for VDD and VSS together, into the placed decap (1.481 nF) in parallel with the logic's intrinsic decoupling. The grid's 30 mOhm (10 to 60 mOhm swept) is half the static analysis's worst point, 2.87 mV at 48.3 mA over both rails. The package figures are assumptions, since the chip's package is not known. The script's self-test compares the deck with closed-form answers and fails beyond 0.5%.

The droop below is in % of 1.2 V at R\ :sub:`pkg` = 20 mOhm, for the two ends of the intrinsic range, with the decap that would bring a case to 5% in parentheses (nF). A1 is within 0.1 point of A0 in every case.

.. list-table::
   :header-rows: 1

   * - L\ :sub:`pkg` (nH)
     - resonance with 2.18 nF (MHz)
     - base, 0.70 nF
     - base, 1.34 nF
     - ECO, 0.70 nF
     - ECO, 1.34 nF
   * - 0.02
     - 762
     - 3.4
     - 2.8
     - 3.3
     - 2.8
   * - 0.1
     - 341
     - 4.0
     - 5.4 (0.80)
     - 4.2
     - 6.0 (0.69)
   * - 0.15
     - 278
     - 11.1 (0.80)
     - 5.8 (0.16)
     - 11.0 (0.67)
     - 5.1 (0.04)
   * - 0.2
     - 241
     - 7.4 (0.32)
     - 3.8
     - 6.4 (0.23)
     - 3.7
   * - 0.3
     - 197
     - 4.2
     - 3.2
     - 4.2
     - 3.4
   * - 0.4
     - 170
     - 4.0
     - 4.6
     - 4.3
     - 5.8 (0.44)
   * - 0.5
     - 152
     - 5.3 (0.76)
     - 6.1 (0.12)
     - 7.0 (0.59)
     - 4.5
   * - 0.6
     - 139
     - 10.7 (0.36)
     - 3.0
     - 9.0 (0.20)
     - 2.4
   * - 0.7
     - 129
     - 5.8 (0.05)
     - 2.4
     - 4.1
     - 2.4
   * - 1.0
     - 108
     - 3.0
     - 2.2
     - 3.0
     - 2.3
   * - 2.0
     - 76
     - 2.7
     - 2.1
     - 2.7
     - 2.1

The package inductance decides the result. The block draws more than half of each cycle's charge in the two 0.25-ns bins where the clock's rising and falling edges reach the leaves, so the current has strong components at the clock frequency and at twice it. Where the loop of L\ :sub:`pkg` and the die's capacitance resonates near either, the droop reaches 11% and more. Away from those bands it is 2.1% to 4.6%, within the 5% budget. Over their ranges, the package resistance, the grid resistance and the ESRs move the droop at 0.5 nH by 7.4 mV at most (base). Adding decap helps mainly by moving the resonance. Up to 0.80 nF would be needed at 20 mOhm, and 1.06 nF (base) and 1.15 nF (ECO revision) in the worst cases of the whole sweep, more than the 0.19 nF of free sites left (1.67 nF fit). The chip's package inductance, and its own decoupling, must therefore be known and kept out of the bands around 138 and 276 MHz before the droop can be signed off.

In place of the share of 0.5, the charge that the die's capacitance gives up in the worst window before the lowest voltage is 0.33 to 0.53 of the cycle's charge away from the resonances, 0.71 at 0.5 nH, and up to 1.35 near a resonance, where the loop moves charge back and forth between the package and the die. The model's limits are that the load is an ideal current source (a real load's current falls with its supply, which damps the loop), that one node stands for the die, and that repeating one cycle forever is the worst case for a resonance.

The earlier estimate of release 1.1 is kept below. It takes 0.338 nC a cycle (55.95 mW), where the workload draws 0.394 nC once the SRAM accesses are counted with the enables' joint duty (*Power by class* in the integration notes).

.. list-table::
   :header-rows: 1

   * - item
     - value
     - from
   * - charge per cycle
     - 0.338 nC
     - 55.95 mW in the workload (release 1.1) over 1.2 V and 138 MHz
   * - share supplied on die within the cycle
     - 0.5
     - the package and bumps cannot follow the current drawn in the first nanoseconds after the edge
   * - droop allowed
     - 60 mV (5%)
     - the slow corner is 10% below nominal; the static drop may take 3% and the regulator 2%
   * - on-die capacitance needed
     - 2.82 nF
     - 0.5 x 0.338 nC / 60 mV
   * - non-switching capacitance of the logic
     - 1.28 nF
     - 1.56 nF of pin, gate, diffusion and wire capacitance less the 0.28 nF switched each cycle (P / V\ :sup:`2` f)
   * - n-well junction
     - 0.06 nF
     - 1.52 mm\ :sup:`2` of n-well, area term only
   * - intrinsic decoupling
     - 0.70 to 1.34 nF
     - half of the non-switching capacitance faces the other rail, all of it at most
   * - decap to add
     - 1.48 to 2.12 nF
     - 2.82 nF less the intrinsic figure

The kit's decap cells were simulated at 1.2 V, typical corner: ``sg13g2_decap_8`` gives 35.5 fF (2.8 fF/um\ :sup:`2` of cell) and ``sg13g2_decap_4`` 17.9 fF, flat from 1.08 to 1.32 V and up to well past 1 GHz. Their leakage (gate tunnelling) is 0.79 nW and 0.40 nW at typical. We place 1.48 nF, the figure for the upper bound of the intrinsic decoupling. The larger figure does not fit beside the room that the ECO rounds need: every free site of the rows outside the kept-free areas below, with every fourth row left free, holds 1.67 nF. With 1.48 nF placed, release 1.1's charge balance gave a droop of 5.0% with the intrinsic upper bound and 6.5% with the working estimate of 0.70 nF. The lumped model above replaces that estimate.

Decap is placed before detailed routing, since the kit's decap cells break Metal1 spacing to wires that are already routed. It goes where the placed design's power is densest. Each cell's power is read at the slow corner with the default activity, summed on 50-um tiles, and each tile is ranked by the power within 125 um of it. Tiles are filled from the top of that ranking until the target is met. Some sites are kept free for the cells that the ECO stage, the mend and the ECO rounds place:

- the pin channels and 40 um beyond each end,
- 100 x 100 um at the notch's inner corner,
- 15 um around every cell on the 300 worst setup paths at 7.0 ns, at global route,
- every fourth row.

Fill takes the sites that are left after routing. The base holds 44,187 decap cells on 534,217 um\ :sup:`2` (12.9% of the L), 1.481 nF in all, on 725 of the 817 tiles that had room.

Antennas
~~~~~~~~

Every net meets the antenna ratio of 200 in the flow's check, with diodes (``sg13g2_antennanp``) and layer jumps where it does not. The kit gives the metals only a cumulative ratio, and the repair's ratio margin applies to partial ratios alone, so in release 1.1 the flow's 10% margin never reached a metal. The stricter reading's worst gate there, at 200.5, was the ``A`` input of a ``sg13g2_buf_4`` on a write-data repeater net into an SRAM, with 299 um of Metal3 on the gate's side and its driver joined only on Metal5; the flow's check read it at 199.87 on Metal4, and the gap was the cell's own Metal1 pin. The flow now reads a copy of the kit's technology LEF with the metals' cumulative limit at 180, a 10% margin on every net. A net that ends on an SRAM input needs more: the kit's SRAMs give each input an ``ANTENNAGATEAREA`` of 0.20085 um\ :sup:`2`, but their real gates are smaller, and the stricter reading of release 1.0's GDS (the kit's antenna deck with a driver counted only on the layers where it already joins the net) read one such gate at 258.2 where the flow's check gave its net 199.48 on Metal4, a factor of about 1.29. The flow therefore reads copies of the SRAM LEFs with every gate area divided by 1.4, so that a net ending on an SRAM input is repaired to a ratio of 143 of the kit's figure, a margin of 30%, and other nets keep the limit. On the final GDS of both revisions the stricter reading must find no gate above 220, and each gate above 200 is listed in the run records (``make check-antenna-strict``, ``make eco-antenna-strict``).

Timing budgets
--------------

All figures are at the slow corner (1.08 V, 125 C) with 5% OCV and 0.2 ns of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - path
     - budget at 7.25 ns
     - at 7.0 ns
   * - register to register, unshared clock
     - 7.25 - 0.2 - 0.37 (scan flop setup) - 0.08 (OCV on the clock) = 6.6 ns
     - 6.35 ns
   * - ``A_DOUT`` to the read register at the bank
     - 7.25 + 0.6 (early SRAM clock) - 5.48 (clock to output with OCV) - 0.2 - 0.37 = 1.8 ns
     - 1.55 ns
   * - request registers through the arbiter to ``A_ADDR`` and ``A_MEN`` (setup 0.45 to 0.65 ns)
     - about 5.6 ns with the early SRAM clock
     - about 5.35 ns
   * - ``pix*`` port to its register
     - 60% of the period
     - 60%
   * - register to ``dif*`` port
     - 50% of the period
     - 50%
   * - ring ports
     - 24 ns of the 40-ns ring period
     - 24 ns

The SRAM clock pins are fed 0.5 to 0.8 ns ahead of the registers. That pays most of the SRAM's input hold (0.85 ns on ``A_ADDR``, 1.05 ns on ``A_DIN``) and gives the read register at the bank time for its short wire. The tree stage sets the lead on placement estimates; the timing ECO stage measures it again on the extracted wires against the mean ``clk`` register and puts a buffer on the clock pin of any SRAM that leads by more than 0.77 ns, and feeds the clock branch of any SRAM that leads by less than 0.55 ns from one level higher up the tree. The same stage delays the clock of a register that misses setup by a buffer on its leaf (useful skew), where the paths that the register launches keep 1 ns of setup slack and its data pins 0.15 ns of hold slack. The RTL is pipelined so that every stage fits 6.35 ns at placement, leaving the ECO to 143 MHz only what routing and extraction take.

ECO revision
------------

The 143 MHz revision, ``forssa_cce_eco``, is the base's final database changed by scripted timing ECO rounds at 7.0 ns. The base's RTL, flow scripts and database stay as they are, so that ``make`` still rebuilds and signs off the base, and the rounds run after it (``eco/round_N.tcl``). The port budgets keep their percentages: the pixel inputs get 40% of the period as input delay (2.80 ns) and the difference outputs 50% (3.50 ns). Hold is judged at the fast corner with 50 ps of uncertainty, and the shift mode is as in the base.

.. list-table::
   :header-rows: 1

   * - item
     - in a round
   * - function
     - frozen: every round is proved equivalent to the frozen netlist
   * - macros, pins, ports, outline, power grid
     - frozen
   * - clock tree (buffers, gates, registers, their places, the clock nets' wires)
     - frozen, so the base's useful-skew and SRAM clock-pin buffers are not available
   * - standard cells
     - resized, buffers added or moved, at most 2,042 instances over all rounds
   * - decap and spare cells
     - frozen, spares unconnected

The cap is 4% of the base's 51,053 logic cells and antenna diodes (50,813 and 240, in the final database of release 1.2's base), rounded down to 2,042, counted as sign-off counts the cells added, resized and moved against the base. Fill, decap (44,187 cells) and spares (1,241 cells) are left out of the count, so the cap does not grow with them. Release 1.1's base had 50,939 (50,683 and 256) and a cap of 2,037, release 1.0's 50,890 and 2,035.

The two rounds find their work by query on the extraction of the database that each starts from:

- Round 1 repairs setup at the slow corner with a 0.15 ns margin, which covers the new wires of the nets that it touches, and hold with 0.05 ns.
- Round 2 gives every driver over a slew or capacitance limit a buffer at its output, repairs the electrical limits with a 10% margin, raises hold at the fast corner to 0.08 ns for the margin that flat timing at the chip takes, and repairs any setup endpoint left under 0.10 ns.

A round times the database that it starts from on that database's extracted parasitics at both corners. Registers, clock gates, clock buffers and clock nets are marked do-not-touch. Only sizing and buffering are used (no cloned gates, pin swaps or removed buffers). Unchanged cells are locked while new and resized cells are legalized, with the clock nets' Metal1 jogs blocked, and a new, resized or moved cell that ends under a clock net's Metal2 is legalized again with that Metal2 blocked. Only the nets of new, resized or moved cells lose their wires and are routed again. While the detailed router runs, the clock nets stand as special wires, so that it routes round them. A marker that the router leaves between a held clock wire and a rerouted net undoes the edit behind that net: its changed cells get back their master, place and orientation, and its nets their wires, copied from the start database, and are then held with the clock nets for another pass (an added cell cannot be undone and stops the round). The round then fills, extracts and writes its own database and parasitics for the next round.

The base's own timing ECO stage, after routing, works in the same way: only the nets of new, resized or moved cells and nets whose pins changed lose their wires, and the other clock nets are held while the detailed router runs. Its extraction and its antenna rounds each run in a session of their own, since ``extract_parasitics`` rewrites every wire of the database it runs in and the detailed router then misreads the kept wires (DRT-1010), and a second ``detailed_route`` after ``repair_antennas`` in one session stopped with DRT-0053. The base then uses the rounds' machinery once more, at its own period, as its last stage (``flow/mend.tcl``): every driver still over a slew or capacitance limit on the finished database's extraction gets a buffer at its output, and only those nets are routed again. On release 1.2's base it found one such driver. Like a round, the mend runs in three sessions: the repair and routing, the antenna rounds, and the finish that writes the base's final database, DEF, netlist and SPEF.

Metal revision A1
-----------------

Revision A1 is a functional fix made in metal alone, on the spare cells that release 1.2 placed (*Spare cells*), so that the base layers (wells, implants, active, poly, contacts) of both shipped revisions stay as they are. The shipped databases are revision A0. Each of them gets its own A1:

.. list-table::
   :header-rows: 1

   * - variant
     - start database
     - ``clk`` period
     - limits
   * - ``base``
     - the base's final database (``build/flow``)
     - 7.25 ns
     - the base's
   * - ``eco``
     - round 2's final database (``build/eco/round_2``)
     - 7.0 ns
     - the ECO revision's

Function
~~~~~~~~

A1 changes two things, as seen at the ports in the interface document (*Difference output*, *Registers*):

- The difference ``dif`` of a black test pixel reaches -512 when the average is 4,093 to 4,095, which needs dose weights summing to 257 or more. The defect clusterer forms a ten-bit magnitude, in which -512 is lost, so on A1 a difference of -512 leaves as -511 (``10'b10_0000_0001``). The range is -511 to +510. The flag and the sign extension are unchanged.
- A read-only ``REVISION`` register at ring address 0x03 gives the metal revision in bits 3:0, 1 on A1. On A0 the address is unlisted and reads 0. ``INFO`` is unchanged, because software compares its whole byte with ``REF_PERIODS``.

The RTL, model and bench changes are patches in ``eco/a1``, which make applies to a copy of the frozen sources (``make a1-design``). The copy is synthesized with the base's own synthesis settings in a work folder of its own (``make a1-synth``), and that netlist is the reference for equivalence. With the frozen RTL the same settings give the base's netlist byte for byte.

Where the terms attach
~~~~~~~~~~~~~~~~~~~~~~

Synthesis is flat, so the RTL's intermediate nets (``dif_out``, ``read_data``) do not exist in the layout. Each term is joined where it cannot disturb anything else:

- The difference term joins ``dif5[0]`` ahead of the gate that clears the output register while ``valid[5]`` is low or the core is in reset, and never at the register's D pin. ``dif5`` has no reset and can hold 10'h200 while the output is idle, and ``difB_tdata`` must stay zero then.
- The ``REVISION`` term joins bit 0 of the ring node's outgoing data only when this slice answers a read of address 0x03 (it is the target, the byte is the third, the packet is a read). ``access_address`` also takes the address of every packet that passes, so a term keyed on the address alone would corrupt packets for other slices.

Both terms are combinational and no spare flop is used, so the scan chains and the clock tree's cells and sinks are untouched.

Spares and routing
~~~~~~~~~~~~~~~~~~

A beamlet's difference term is ``dif5[0] | (dif5[9] & ~|dif5[8:1])``, nine to eleven gates of the spare groups' kinds, more than one group's NOR2 and NAND2. The output registers of both beamlets, and their ``dif5`` registers, stand at the west end of the corridor between beamlet 0's map SRAM and its first bank (x 50 to 135 um, y 260 to 350 um). The corridor holds three groups: 13 beside the registers (x 137 to 172 um), 14 about 300 um east and 15 about 550 um east. The nearest group by distance alone is group 0, behind the map SRAM, at about 450 um of wire round its west end, so the groups are chosen by hand:

- Beamlet 1 is built in group 13, which takes eight of its gates, and its ``dif5[5] | dif5[6]`` comes from group 14. That leg is driven back to group 13 by an ``sg13g2_inv_2``.
- Beamlet 0 is built in group 14, with its ``dif5[4:3]`` and ``dif5[6:5]`` reduced to one signal in group 15. Group 15's ``sg13g2_buf_2`` drives that leg back to group 14, and group 14's ``sg13g2_buf_2`` drives the 330-um leg to the clear gate.
- The ``REVISION`` term is built in group 4, which stands 110 um from the ring node's registers. The ring node already has the read reply's parts and the address decode as nets, all routed on Metal1 to Metal3, so the term takes seven gates: ``_19917_`` is ``!position[1]``, ``_19919_`` is ``!target``, ``_19926_`` is ``position[0] | !in_valid``, ``_19843_`` is ``!(access_address[1] & access_address[0])``, ``_19844_`` is ``access_address[3:2] == 0`` and ``_20017_`` is ``access_address[7:4] == 0``. The same nets, with the same names, exist in both start databases.

``eco/fix.tcl`` takes each spare by group and master, the first free one in name order, moves its inputs from the tie nets to the nets below, and writes the table to ``spares_used.txt`` beside the fixed database. An input not listed stays tied low (the ``mux2``'s A1, so that it gives ``!S & A0``). The gate table is the same for both variants:

.. list-table::
   :header-rows: 1

   * - function
     - master
     - spare
     - nets joined (inputs, then output)
   * - beamlet 1: ``!(d5 | d6)``
     - ``sg13g2_nor2_1``
     - ``spare_14_8``
     - ``dif5[5]``, ``dif5[6]`` to ``fix_b1_n56_far``
   * - beamlet 1: leg to group 13
     - ``sg13g2_inv_2``
     - ``spare_14_10``
     - ``fix_b1_n56_far`` to ``fix_b1_o56``
   * - beamlet 1: ``!(d5 | d6)``
     - ``sg13g2_inv_2``
     - ``spare_13_10``
     - ``fix_b1_o56`` to ``fix_b1_n56``
   * - beamlet 1: ``!(d1 | d2)``
     - ``sg13g2_nor2_1``
     - ``spare_13_8``
     - ``dif5[1]``, ``dif5[2]`` to ``fix_b1_n12``
   * - beamlet 1: ``!(d3 | d4)``
     - ``sg13g2_nor2_1``
     - ``spare_13_9``
     - ``dif5[3]``, ``dif5[4]`` to ``fix_b1_n34``
   * - beamlet 1: ``!(d7 | d8)``
     - ``sg13g2_a22oi_1``
     - ``spare_13_5``
     - ``dif5[7]`` on A1 and A2, ``dif5[8]`` on B1 and B2, to ``fix_b1_n78``
   * - beamlet 1: ``d1 | d2 | d3 | d4``
     - ``sg13g2_nand2_1``
     - ``spare_13_6``
     - ``fix_b1_n12``, ``fix_b1_n34`` to ``fix_b1_u``
   * - beamlet 1: ``d5 | d6 | d7 | d8``
     - ``sg13g2_nand2_1``
     - ``spare_13_7``
     - ``fix_b1_n56``, ``fix_b1_n78`` to ``fix_b1_v``
   * - beamlet 1: ``!(d5 | d6 | d7 | d8)``
     - ``sg13g2_inv_2``
     - ``spare_13_11``
     - ``fix_b1_v`` to ``fix_b1_nv``
   * - beamlet 1: ``d9 & !(d1 | d2 | d3 | d4)``
     - ``sg13g2_mux2_1``
     - ``spare_13_2``
     - ``fix_b1_u`` on S, ``dif5[9]`` on A0, to ``fix_b1_t``
   * - beamlet 1: new ``dif5[0]``
     - ``sg13g2_a21o_1``
     - ``spare_13_4``
     - ``fix_b1_t``, ``fix_b1_nv``, ``dif5[0]`` on B1, to ``fix_b1_dif0``, which replaces ``dif5[0]`` on the clear gate ``_73185_`` (B_N)
   * - beamlet 0: ``!(d3 | d4)``
     - ``sg13g2_nor2_1``
     - ``spare_15_8``
     - ``dif5[3]``, ``dif5[4]`` to ``fix_b0_n34``
   * - beamlet 0: ``!(d5 | d6)``
     - ``sg13g2_nor2_1``
     - ``spare_15_9``
     - ``dif5[5]``, ``dif5[6]`` to ``fix_b0_n56``
   * - beamlet 0: ``d3 | d4 | d5 | d6``
     - ``sg13g2_nand2_1``
     - ``spare_15_6``
     - ``fix_b0_n34``, ``fix_b0_n56`` to ``fix_b0_o36_far``
   * - beamlet 0: leg to group 14
     - ``sg13g2_buf_2``
     - ``spare_15_12``
     - ``fix_b0_o36_far`` to ``fix_b0_o36``
   * - beamlet 0: ``!(d1 | d2)``
     - ``sg13g2_nor2_1``
     - ``spare_14_9``
     - ``dif5[1]``, ``dif5[2]`` to ``fix_b0_n12``
   * - beamlet 0: ``!(d7 | d8)``
     - ``sg13g2_a22oi_1``
     - ``spare_14_5``
     - ``dif5[7]`` on A1 and A2, ``dif5[8]`` on B1 and B2, to ``fix_b0_n78``
   * - beamlet 0: ``d1 | d2 | d7 | d8``
     - ``sg13g2_nand2_1``
     - ``spare_14_6``
     - ``fix_b0_n12``, ``fix_b0_n78`` to ``fix_b0_u``
   * - beamlet 0: ``!(d3 | d4 | d5 | d6)``
     - ``sg13g2_inv_2``
     - ``spare_14_11``
     - ``fix_b0_o36`` to ``fix_b0_nv``
   * - beamlet 0: ``d9 & !(d1 | d2 | d7 | d8)``
     - ``sg13g2_mux2_1``
     - ``spare_14_2``
     - ``fix_b0_u`` on S, ``dif5[9]`` on A0, to ``fix_b0_t``
   * - beamlet 0: new ``dif5[0]``
     - ``sg13g2_a21o_1``
     - ``spare_14_4``
     - ``fix_b0_t``, ``fix_b0_nv``, ``dif5[0]`` on B1, to ``fix_b0_dif0_far``
   * - beamlet 0: leg to the clear gate
     - ``sg13g2_buf_2``
     - ``spare_14_12``
     - ``fix_b0_dif0_far`` to ``fix_b0_dif0``, which replaces ``dif5[0]`` on the clear gate ``_75029_`` (B_N)
   * - revision: ``position[1] & target``
     - ``sg13g2_nor2_1``
     - ``spare_4_8``
     - ``_19917_``, ``_19919_`` to ``fix_rev_target``
   * - revision: ``!write & !position[0] & in_valid``
     - ``sg13g2_nor2_1``
     - ``spare_4_9``
     - ``u_ring_node.write``, ``_19926_`` to ``fix_rev_valid``
   * - revision: not a read reply
     - ``sg13g2_nand2_1``
     - ``spare_4_6``
     - ``fix_rev_target``, ``fix_rev_valid`` to ``fix_rev_idle``
   * - revision: ``access_address[7:2] != 0``
     - ``sg13g2_nand2_1``
     - ``spare_4_7``
     - ``_19844_``, ``_20017_`` to ``fix_rev_high``
   * - revision: ``access_address == 0x03``
     - ``sg13g2_a22oi_1``
     - ``spare_4_5``
     - ``fix_rev_high`` on A1 and A2, ``_19843_`` on B1 and B2, to ``fix_rev_address``
   * - revision: read reply
     - ``sg13g2_inv_2``
     - ``spare_4_10``
     - ``fix_rev_idle`` to ``fix_rev_reply``
   * - revision: new bit 0
     - ``sg13g2_a21o_1``
     - ``spare_4_4``
     - ``fix_rev_reply``, ``fix_rev_address``, ``u_ring_node.next_data[0]`` on B1, to ``fix_rev_data0``, which replaces ``next_data[0]`` on the D pin of ``out_data[0]``

In the table ``dn`` stands for the beamlet's ``dif5[n]``. The fix uses 29 of the 949 spare gates, in groups 4, 13, 14 and 15, and no spare flop. Every other group stays whole for a later fix.

Only the nets whose pins changed are routed: the 39 nets that gain or lose a pin and the 29 new ones. Every one of them was routed on Metal1 to Metal3 alone in both start databases, and the fix stops if one is not, so its old wire is removed and the net is routed again on those layers without changing a shape above Metal3. Tie nets that lose every load lose their wire. The router's top layer is Metal3, and the clock nets and the nets of ports on Metal4 stand as special wires while it runs, since it otherwise routes a Metal4 port's pin down to Metal3 on its own and stops on the port's existing wire (DRT-0415). The other nets keep their wires and lose their global route guides, which reach above Metal3 (DRT-0155). The router may still move a neighbour's wire on Metal1 to Metal3 to clear a marker, and the fix run lists every net whose wiring differs from the start's.

No cell can be added, so the antenna rules are met by routing alone: spares near their logic, a spare buffer or inverter as a repeater on each leg between groups, and every net ending on Metal3, its highest layer. The spares' output diffusions (0.62 to 1.01 um\ :sup:`2`) protect the nets that they drive. The antenna check runs in a session of its own and fails on any violation.

Sign-off
~~~~~~~~

A1 is signed off as the level ``forssa_cce_fix``, one run per variant (``-D variant=eco`` for the second), with the same limits as its start. Its ``[frozen]`` table keeps the ports, pins, outline, base layers and clock tree against the start database, and holds every layer above Metal3 (Via3 to TopMetal2) as it was. Equivalence is proved against the synthesis of the patched copy.

The own checks run on each variant against its start (``make fix-checks``):

- The frozen check compares the macros, the grid, the clock nets' wiring on every layer and the decap with the start's, and the spares too, except that a spare listed as used keeps only its master, place and orientation.
- The mask count compares the GDS of A1 with the start's, layer by layer, and lists the layers that differ, which are the masks that change. It fails if any base layer differs. It also gives the spares used and left, and the new wire per layer, read from the DEF files of the two databases.
- The clock arrivals, the notch and the stricter antenna reading are checked as for A0.

The bench's twelve runs are the sign-off command's maximum, and none of them produced -512 on A0. The new case therefore joins the extremes run: an image of alternating 0 and 255, a pitch of one pixel, weights of 255 and 255 and an undistorted map on both beamlets give an average of 4,095 at every black pixel, which is -512 on A0. ``REVISION`` is read in the config and ring reset runs. The patched bench passes on A1 and fails on A0's RTL.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - content
   * - ``forssa_cce``
     - top: ports, reset synchronizers, ring domain, transfers, command routing, status counts, two beamlets
   * - ``cce_beamlet``
     - one beamlet's datapath and its settings
   * - ``cce_row_writer``
     - input register, row check, packer, slot pointer, row records
   * - ``cce_row_buffer``
     - six banks, three slot arbiters, read crossbar, fetch streams, lead control
   * - ``cce_fetch_stream``
     - request register, word FIFO, window
   * - ``cce_shift_generator``
     - map SRAM, lead and lag position generators
   * - ``cce_resampler``
     - bilinear interpolation of one reference
   * - ``cce_compare``
     - weighted average, difference, square, threshold, output register
   * - ``cce_ring_node``, ``cce_ring_regs``
     - packet handling, registers, committed sets, command queue
   * - wrappers
     - SRAM banks and map, clock gate, synchronizer, reset synchronizer, transfer ends

Sizes
-----

The number of references moves the size most, since each reference adds two fetch streams, a resampler and a weight. We synthesized the whole design with the flow's synthesis at each allowed value and took the one nearest the planned 31,000 cells. The counts below leave out the buffers that synthesis inserts and the tie cells that the floorplan adds, and are recorded in runs/ (*Trial synthesis*).

.. list-table::
   :header-rows: 1

   * - ``REF_PERIODS``
     - cells
     - flip-flops
     - cell area (mm2)
   * - 2
     - 37,030
     - 7,823
     - 0.643
   * - 4
     - 59,590
     - 11,795
     - 1.012
   * - 6
     - 83,275
     - 15,813
     - 1.389

The RTL at the end of the timing work synthesizes to 39,611 cells with 1,703 shared tie cells and 8,203 flip-flops. With 2 references the throughput is unchanged (one pixel per cycle per beamlet), and the fetch streams of one row slot need about 3/8 of a read per cycle, well inside the one read per cycle that a slot serves.
