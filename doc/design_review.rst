Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and again later from the specification. Each finding below comes with a failing case, and the plan or the specification was changed as the fix column says. The last column names the bench run, assertion or flow report that covers it. Bench runs are described in *Forssa-CCE verification*.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The slot of a row was chosen from a row counter that the frame start clears. A frame of 4 or 5 rows then writes the next frame's row 0 into the slot that the last row's compare still reads, and its minus-pitch references pick up new data from about pixel 100 (pitch 100). Frames of 3 or 6 rows hide it.
     - high
     - A free-running slot pointer over the three slots, advanced at each accepted row end and cleared only by reset. The first-row flag travels with the row.
     - Bench run ``frames``: back-to-back frames of 4 and 5 rows at a pitch of 64 or more, against the model. RTL assertion that no write lands in a slot that a running or pending compare reads.
   * - R2
     - The first row of a frame reads the row above. After reset that slot was never written, and a zero weight times an unknown SRAM value is still unknown, so every difference and flag of row 0 is X. In later frames the row above belongs to the previous frame.
     - high
     - The y fraction weights row *r* - 1, and on a first row a multiplexer feeds row *r* to both bilinear inputs.
     - Bench run ``frames``: first frame straight after reset, and two frames whose boundary rows differ strongly. Four-state reset simulation: no control output unknown after reset.
   * - R3
     - Settings applied at the input's frame start while the previous frame's last row is still compared. That row then uses new weights, and its fetch streams (old pitch) and shift generator (new pitch) stay a word apart. A map write mid-row splits them the same way, and a frame start can fall between the bytes of a multi-byte setting.
     - high
     - Settings travel as one committed set and are tagged to rows from the first row of the next frame. Fetch, shift generator and compare all use the row's tag. Map writes are done only while the beamlet is disabled and drained, and are refused and counted otherwise.
     - Bench run ``settings``: a commit and a map write during the last row of a frame; that row against the model at the old settings, the next frame at the new.
   * - R4
     - A row of the wrong length. A 100-pixel row after a full one puts two rows on one output at once, and the next row overwrites a slot still being read. A lost ``tlast`` runs the writer past word 511. A reset released mid-row starts with a partial row.
     - high
     - Only rows of exactly 4,096 pixels ending in ``tlast`` are accepted, others are dropped without advancing the slot pointer and counted. The writer stops at pixel 4,096 until ``tlast``. The next accepted row is a first row. After reset input is discarded until ``tuser``.
     - Bench run ``rows``: rows of 4,096, 100 and 4,096 pixels, 8,192 pixels without ``tlast``, ``tuser`` mid-row, ``rst_n`` released mid-row, each against the model. Bench check that the output never carries two rows at once. Run ``core_reset``: ``rst_n`` swept across dropped rows, with both drop counts read zero after each reset, and the four-state reset simulation's count reads.
   * - R5
     - A reset of one domain alone across the handshake. A ring reset shortly after a map request rises can let the core capture cleared address and data, writing zeros into entry 0. A core reset clears the shadow sets and nothing sends them again.
     - high
     - Held transfer data has no reset and is loaded one cycle before the request. After its own reset the core requests both committed sets and accepts no pixels until they arrive. A ring reset alone leaves the core on its sets.
     - Bench runs ``commit_sweep`` and ``reset_sweep``: each reset at its minimum length swept across the phases of a commit and of a map write, then a frame against the model. Runs ``core_reset``, ``ring_reset`` and ``both_resets``: each reset alone and both together mid-frame, then a frame at the programmed settings.
   * - R6
     - Asynchronous reset assertion at SRAM pins. A reset shortly after a map SRAM edge during a write drops ``A_ADDR`` inside its hold window while ``A_WEN`` is high, so the write can land on another entry.
     - high
     - The core reset is synchronous in assertion and release, so every register in front of an SRAM pin changes only at clock edges.
     - The synchronous core reset. The map wrapper's check compares the pin registers with a copy at both clock edges, through every reset after the first, and the bank wrapper's check compares the pins before each rising edge with those sampled at the falling edge, so it sees moves in the low phase only. Run ``map_reset`` asserts ``rst_n`` at random phases during map writes, then checks a frame against the model. Sign-off's setup and hold at the SRAM pins cover the edges themselves.
   * - R7
     - Pin channels over capacity. Beamlet 1's shared channel for slots 0 and 1 (90 um, four banks) must pass about 368 nets through one mouth, 86 to 98% of its Metal3 and Metal5 tracks, and the 61-um map channel 104 to 119%. With the platform's 40-um halo the channels keep almost no rows for read registers and ties.
     - high
     - Every beamlet 1 slot gets its own 100-um channel, the map channel is 100 um, Metal5 straps run only over SRAMs and halos are set per edge.
     - Floorplan and placement: nets across each channel mouth against its tracks, and global-route overflow at the mouths (runs/).
   * - R8
     - The register count was about twice the estimate, so utilization would be 56 to 63% on the planned outline.
     - high
     - Area re-estimated from the units, windows trimmed to a word and a pixel, FIFOs to a few words. Outline, coordinates and chain count follow the trial synthesis.
     - Trial synthesis counts per ``REF_PERIODS`` in runs/, and the CI utilization check on the placed design.
   * - R9
     - The pipeline target left no room for the ECO. A stage built to 6.6 ns fails 7.0 ns by about 0.25 ns on 1,000 to 2,700 endpoints, against an allowance of about 1,250 changed cells.
     - high
     - The RTL is pipelined for 6.35 ns a stage. The base flow repairs at 7.25 ns with a small stated margin.
     - Placed timing reported at 7.0 ns as well as 7.25 ns (runs/).
   * - R10
     - The latency budget left out the input register, and the throughput figure over a whole frame reads about 888 per 1,000 because of the first row's delay.
     - low
     - The latency is counted from the input transfer with ``tlast``, and throughput from the frame's first output transfer to its last.
     - Bench run ``workload`` prints both figures; the locked goals hold them to 1,000 and at most 17.

Second review
-------------

The second review worked cases through the specification. Each case held for the plan as written, and each is fixed in the specification and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Row *r* + 1 follows row *r* at once but has 4,097 pixels. Before its missing ``tlast`` shows, the streams have already prefetched its first words. The row is dropped and the next row overwrites the same slot, but the FIFOs still hold the dropped row's words, so the next compare starts with old pixels.
     - high
     - FIFO entries and reads in flight carry the lead job's tag. A drop of the prefetched row discards that job's words only, keeps the words of the row being compared, and restarts the lead at pixel 0 of the next row.
     - Bench run ``rows``: a 4,097-pixel row right after a full row, then a full row against the model.
   * - S2
     - Software commits a disable mid-frame and then writes the map. If the ring's enable decides, the write collides with the core's map reads for the rest of the frame. If the core's enable decides and it changes only at a frame start, a stopped detector never sends ``tuser`` and every map write is refused.
     - high
     - The core decides, from its current set and a drained pipeline. A disabling set applies at the next row end, or at once when no row is arriving.
     - Bench run ``settings``: a disable committed mid-frame, a map write refused while the frame runs and accepted after it has drained, also with no further ``tuser``.
   * - S3
     - The enable registers at the SRAM took a synchronous reset from a synchronizer whose output asserts asynchronously. A reset shortly before an edge during a map write changes the address register's input through asynchronously reset logic while the write enable still reads 1.
     - high
     - The core reset is asserted and released synchronously, and all core logic uses it as a synchronous reset.
     - The synchronous core reset, the map wrapper's check in both clock phases through every reset after the first, the bank wrapper's check in the low phase, and ``rst_n`` falling at many phases during map writes in run ``map_reset``, with the map checked by a later frame. Sign-off's setup and hold at the SRAM pins cover the edges themselves.
   * - S4
     - Software has written a new pitch but not yet the thresholds or the commit when the core is reset alone. Answered from the working registers, the core would image with a set that nobody committed.
     - high
     - The ring side keeps a committed copy of each set, changed only by a commit, and answers the core from it. A ring reset clears it to a disabled set.
     - Bench run ``core_reset``: a pitch written without commit, a core reset alone, then a frame against the model at the last committed set.
   * - S5
     - A second commit arrives while the last row of frame *N* is compared at set A and the first row of frame *N* + 1 is written at set B. With two sets and a one-bit index the new set C replaces A in mid-row.
     - high
     - Each beamlet has a pending set and two shadow sets. A commit replaces only the pending set, and a pending set moves into a shadow set only when no row in the pipeline uses it.
     - Bench run ``settings``: a second commit during that overlap, each row against the model at its own set.

Metal fix A1
------------

The metal fix A1 of the specification was reviewed once before design work, by a reviewer who had the requirements, the plan and the built project. The plan was changed as the fix column says. The ``a1-`` make targets run the patched copy that ``make a1-design`` builds in ``build/fix/design``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The terms attach behind logic that already gates the register input. With the difference term at the output register's D pin, ``dif5`` (no reset) holds 10'h200 while ``valid[5]`` is low, and ``difB_tdata`` reads 0x0001 with ``tvalid`` low. Synthesis is flat and leaves no ``read_data`` net, so an ``INFO`` term keyed on the address alone lands in the ring node's outgoing data and turns a passing packet's address byte 0x01 into 0x11.
     - high
     - The difference term joins ``dif5[0]`` ahead of the clear gate. The revision term is gated by this slice's read reply (target, third byte, read).
     - ``make a1-bench``, run ``extremes``: a black row ending on 64 pixels at -512, then idle cycles and ``rst_n``, with every output port checked zero while ``tvalid`` is low. Run ``config``: ``REVISION`` written with 0x00 and 0xFE, and reads and writes of address 0x03 for other slices, already done, or of four bytes, each followed by a packet with bit 0 of its address clear. The bench also checks ``ring_out_data`` zero while ``ring_out_valid`` is low. The fix level's sign-off runs the bench on the fix's netlist and proves it against the patched RTL.
   * - M2
     - Redefining ``INFO`` bits 7:4 as the revision breaks every reader. The bench and existing software compare the whole byte with ``REF_PERIODS``, and an A1 part would read 0x12, 18 references.
     - medium
     - A new read-only ``REVISION`` register at 0x03, bits 3:0, reads 1 on A1. A0 already reads 0 there.
     - ``make a1-bench``, run ``ring_reset``: ``INFO`` reads ``REF_PERIODS`` and ``REVISION`` reads 1 before and after ring resets. ``make bench`` passes unchanged on A0.
   * - M3
     - No run produced -512 (the lowest difference in the release 1.2 cases is -510), so the spare logic would go unexercised, and the bench already has the sign-off command's maximum of twelve runs. The range is -511 to +510, not plus or minus 511.
     - medium
     - The case joins run ``extremes``: alternating 0 and 255, a pitch of one pixel, weights 255 and 255 and undistorted maps on both beamlets. The range is stated as -511 to +510.
     - ``make a1-bench`` (patched RTL) passes, and ``make a1-bench-a0-fails`` requires the same bench to fail on the frozen RTL at the -512 pixels. Run ``extremes`` also has black pixels against averages of 4,092 to 4,095 and differences of +510. ``make a1-model`` checks the model at those averages.
   * - M4
     - The timing rounds route only the nets of added, resized or moved cells, so a reconnected spare routes nothing: the tie wires stay (a short) and the new pins stay open. Rerouting a changed net from scratch removes its Metal4 and Metal5 shapes as well, which changes those masks, and the sign-off ``clock_tree`` keep compares cells, not the clock nets' lower-layer wires.
     - medium
     - The nets whose pins changed are routed, keeping their old wiring and routing only the new branch, or the changed layers are counted. The clock nets' wiring is compared with the start's on every layer.
     - The fix's run record: the router's log of the fix's nets, the mask count from the start's and the fix's GDS, and the clock-wire comparison seen failing on a planted move.
   * - M5
     - One beamlet's fix needs about nine two-input gates, more than one group's NOR2 and NAND2, and the corridor holds three groups. Picking the nearest spare takes a group behind map SRAM 0 at about 450 um of wire, and a 250-um leg driven by a NOR2 or an AOI adds about 0.4 ns at the slow corner, against 0.1 ns from a ``buf_2``.
     - low
     - Groups are chosen by hand and named in the specification. Long legs are driven by a group's buffer, and the stage from ``dif5`` to the output register is budgeted at 7.0 ns from the start's slack.
     - The fix's run record: the gate table, the worst new path at the slow corner in both variants, and hold at the fast corner.
