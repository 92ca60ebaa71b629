Forssa-CCE verification
=======================

The top-level testbench ``forssa_cce_tb`` checks ``forssa_cce`` at its ports against a reference model written from the specification (*Forssa-CCE specification* and *Forssa-CCE interface*). The model never looks at the RTL. Every output transfer of both beamlets is compared with the model, and every row's latency must be the specified 16 cycles.

Model and cases
---------------

``model/forssa_model.py`` holds the arithmetic of the specification (positions, resampler, compare), the row writer's rules, the slot rotation as data (row *r* is compared with the previously accepted row, and a first row uses row *r* twice), the pending and shadow sets with their tags, the disable at row end, and map write acceptance. ``model/make_cases.py`` describes each run as a scenario and writes ``tests/cases/RUN.cases``, which holds:

- a program for three bench threads: one pixel driver per beamlet and one control thread that drives the register ring and the resets,
- the expected output rows, each as its input ``tlast`` index, its first-row flag, and an FNV-1a hash of ``{flag, dif[9:0]}`` over each 64-pixel segment.

Every run loads both maps through the ring before it images, because the map SRAMs start with unknown contents. Unless a run needs a special map, the maps have a y offset in every segment, so the row above always counts in the references.

Pixels are formed in the bench from one of eight 4,096-pixel images in ``tests/cases/images.hex`` plus xorshift noise from a per-row seed, and the model forms them the same way, so the case files stay small (about 660 kB in all). The files are made for ``REF_PERIODS`` = 2, the value the RTL is built with, except ``fetch_ref6.cases`` (*Six references* below). The bench reads ``INFO`` first and stops with BENCH FAIL when the design reports another value. ``make cases`` with ``REF_PERIODS`` set regenerates them for 4 or 6.

The model's arithmetic is checked on hand-worked examples, clamps, mirrors and both ends of the saturation ranges in ``model/test_forssa_model.py`` (plain script or pytest).

Testbench
---------

``clk`` runs at ``+period_ns`` (7.25 ns by default) and ``ring_clk`` at 40 ns, with a phase that each run's case file sets differently. Pixels, ``tlast`` and ``tuser`` change 0.4 ns after the clock edge, and hold random values while ``tvalid`` is low. Settings and maps go through the ring as real three-byte packets. A read returns on ``ring_out`` and the bench checks that every byte comes back exactly one ring cycle after it went in.

The output checker of each beamlet takes every ``clk`` edge:

- A row must be 4,096 transfers in consecutive cycles, with ``tlast`` on pixel 4,095 only and ``tuser[0]`` on pixel 0 of a first row only.
- ``dif_tdata[15:10]`` must copy bit 9. All outputs must be zero while ``tvalid`` is low, and from the third edge after ``rst_n`` falls until three edges after it rises.
- Each segment's hash must match the model. On a mismatch the bench prints the 64 differences it saw, and ``model/explain.py RUN BEAMLET ROW`` prints the model's positions, references and results for the same pixels.
- Pixel 0 of every row must leave 16 cycles after the input transfer with that row's ``tlast``.

``ring_out`` must be low whenever ``ring_rst_n`` is low. The drop and refusal counts and the ``STATUS`` bits are read at quiet points and compared with the model.

Both resets together clear the committed sets on the ring side and the core's own, and the first status report after them leaves the core after its reset. From such a pair of resets until the next commit, every ``STATUS`` read must show both enable bits low. Every ``RST`` step with both resets and no follow-up read is followed by a ``STATUS`` read whose first byte is taken at the fifth ring edge after ``ring_rst_n`` rises. About then a report of the state before the reset, cut short by the core reset, would reach the ring side. The cut commands of the sweeps already poll ``STATUS`` from the sixth edge.

Each run has a watchdog of three times its expected length. A passing run ends with BENCH PASS, after a count of the rows checked.

Timing that the scenarios rely on
---------------------------------

The model orders events, not cycles. The threads meet at barriers, and the control thread anchors its steps to a numbered pixel transfer. The bench checks each timing assumption that the model makes and fails with "scenario timing" when one does not hold:

- the control thread must reach a pixel anchor before that transfer,
- a ring step must end before a named later transfer, or within a number of cycles,
- at a barrier marked early, the control thread must not arrive last.

The generator refuses a scenario in which an outcome would depend on timing that these checks do not fix, such as a set arriving within a few cycles of a ``tuser`` or of the end of a compare. The lower bounds it uses for ring steps hold for clock periods up to 7.25 ns.

A core reset may come within those few cycles of a ``tlast``, a ``tuser`` or a row's last pixel only where the scenario asks for it (``across`` in ``Scenario.reset``) and the reset's time follows exactly from a pixel anchor. The generator then takes every transfer from eight cycles before the anchor to eight cycles after the reset's first edge, splits them at each place into those taken before the reset and those after it, and refuses the scenario unless every split leaves each beamlet in the same state, counts and accepted rows included. ``model/test_forssa_model.py`` has both sides of that check: a reset across the ``tlast`` of a 40-pixel row is taken, and one across the ``tlast`` of a full row, which is accepted or not depending on the split, is refused.

Outcomes left open
------------------

Where the specification allows two outcomes, the bench accepts exactly those two:

- A set or map write cut by a reset has landed or not. For a set, each later row must match the model at the old or the new set, and every row of that outcome the same one. For a map entry, each 64-pixel segment follows its own entry, so each segment must match the old or the new entry, and the same in every row of the frame.
- A row whose output is under way when ``rst_n`` falls may be complete, cut, or missing. Its segments that did come out must match.

Each run that sweeps resets prints how many cut transfers landed. Every map written in a run keeps the pitch correction continuous to within a quarter pixel between segments, and the pitch ``P`` times the largest \|*k*\| stays below 2,048 pixels, because outside those ranges the specification leaves the output open. The generator refuses a row outside them.

Runs
----

Each run is one ``+test=`` plusarg. Times are for the RTL with Verilator on one thread, from the binary of ``make bench`` on 26 December 2026, 15.5 s for all twelve on a machine that was running layout jobs at the same time. ``core_reset`` was timed again on 27 December 2026, on an idle machine, after its drop sweep was added.

.. list-table::
   :header-rows: 1
   :widths: 14 50 20 16

   * - run
     - what it covers
     - finding or case
     - time
   * - ``workload``
     - Eight back-to-back rows on both beamlets at once. Prints ``FIGURE beamlet_pixels_per_kcycle`` (the slower beamlet's output transfers from the frame's first to its last, per 1,000 cycles, must be 1,000) and ``FIGURE row_latency_cycles``.
     - R10
     - 0.6 s
   * - ``rows``
     - Rows of 4,096, 100 and 4,096 pixels, a full row then 8,192 pixels with ``tlast`` only at the end, a 4,097-pixel row right after a full row, ``tuser`` in mid-row and on the last pixel, drops of a prefetched row followed by a row at a new pitch, one-pixel rows, input gaps of up to 15 cycles, the drop count and its saturation at 255, ``rst_n`` asserted and released in mid-row, short rows of 4,066 to 4,090 pixels right after a full row, each followed by two full rows (beamlet 1 takes one more full row before the fourth of them), and at a pitch of 43 pixels a 4,086-pixel row on beamlet 0 after two full rows, followed by two full rows.
     - R4, S1
     - 1.9 s
   * - ``frames``
     - The first frame straight after reset, then back-to-back frames of 4, 5, 4, 1, 1, 2, 3 and 6 rows at pitch 64 and of 5, 4, 5, 2 and 3 rows at pitch 100, with strongly different rows at each frame boundary.
     - R1, R2
     - 1.1 s
   * - ``settings``
     - A commit and a refused map write during the last row of a frame, a second commit while that row is compared and the next frame's first row is written, two commits in a row, a disable committed in mid-frame with map writes refused until the pipeline has drained, a pending disable when ``tuser`` cuts a row (the ``tuser`` transfer is discarded), a disable with the detector stopped, then a new pitch on beamlet 1, one command that disables both beamlets and writes the map, after which beamlet 1's enable must go into shadow set 0, and the refusal count saturating at 255.
     - R3, S2, S5
     - 1.4 s
   * - ``config``
     - Every address read back after reset and after writes of all ones, unlisted addresses, packets for other slices, packets already done, short runs and a four-byte run, ``STATUS`` enable and pending bits, and random weights on every reference.
     - register map
     - 0.7 s
   * - ``extremes``
     - Pitch 0, the largest pitch that keeps the farthest reference within 2,048 pixels (on beamlet 1 with an odd correction that puts pixel 0 of both references on a word edge), corrections from -512 to 511 at slopes -128 and 127, y offset 15 with y slopes -128 and 127, saturated averages, all-zero and all-255 images, a checkerboard at half-pixel pitch, no threshold and the largest threshold.
     - clamps, mirrors
     - 0.6 s
   * - ``core_reset``
     - ``rst_n`` alone in mid-frame with pixels in every cycle through it, a pitch written without a commit before a core reset, and ``rst_n`` at its minimum length at random phases. Each is followed by a frame at the committed sets and the counts are read back cleared. Then ``rst_n`` for 12 cycles swept across dropped rows (*Drop counts through a core reset*): 27 resets whose first edge comes 2 cycles before to 6 cycles after the transfer that drops a row on each beamlet, each followed by both drop counts, which must read zero.
     - R4, R5, S4
     - 1.3 s (27 December 2026)
   * - ``ring_reset``
     - ``ring_rst_n`` alone in mid-frame, a read in the first ring cycle after it ends, the registers read zero while the core images on, and ``ring_rst_n`` at its minimum length at random phases.
     - R5
     - 0.7 s
   * - ``both_resets``
     - Both resets together in mid-frame and at their minimum length from random traffic. The core gets disabled sets, images nothing until software commits again, then a frame against the model. ``STATUS`` is read right after each reset at minimum length and must show neither beamlet enabled.
     - R5, status transfer
     - 1.0 s
   * - ``reset_sweep``
     - Random traffic, both resets at their minimum length in mid-row, then 384 map writes each cut by a minimum-length reset (``rst_n``, ``ring_rst_n`` or both in turn) at 0 to 383 ns after the command's last byte, in 1-ns steps, with a frame against both outcomes of every entry after each 128 writes.
     - R5
     - 2.4 s
   * - ``commit_sweep``
     - As ``reset_sweep`` for 48 commits of one beamlet's set, at 6-ns steps over 288 ns, each followed by a one-row frame against both outcomes. After the eight cuts by both resets the busy polls must show neither beamlet enabled.
     - R5
     - 2.5 s
   * - ``map_reset``
     - 192 map writes with ``rst_n`` falling from 120 ps before to 120 ps after a ``clk`` edge at a random time in the transfer, then frames that check every entry written before each reset. The map wrapper's assertion checks its pins at both clock edges through every reset after the first, and the bank wrapper's checks them before each rising edge against the falling edge, so in the low phase only.
     - R6, S3
     - 1.3 s

Revision A1
-----------

Metal revision A1 (*Forssa-CCE specification*, section *Metal revision A1*) is tested by a patched copy of the model, the cases and the bench, built by ``make a1-design`` from the patches in ``eco/a1``. The bench already has the sign-off command's maximum of twelve runs, and none of them produced a difference of -512 on A0, so the new cases join three existing runs:

- ``extremes`` loads undistorted maps on both beamlets and images the alternating 0 and 255 pattern at a pitch of one pixel with weights of 255 and 255. Every black pixel then has an average of 4,095 (-512 on A0, -511 on A1) and every white one gives +510. Weights of 255 and 2 with noise put black pixels against averages of 4,092 to 4,095. A map entry with a y offset of 15 makes a row that ends on 64 pixels at -512, followed by idle cycles, a core reset of minimum length and a frame after it, and the bench checks that every output port stays zero while ``tvalid`` is low.
- ``ring_reset`` reads ``INFO`` and ``REVISION`` before the first ring reset and after each later one.
- ``config`` writes ``REVISION`` (it stays 1) and sends reads, writes, finished packets and four-byte runs with address 0x03 past the slice for other slices. Each is followed by a packet whose address byte has bit 0 clear, and the bench checks that every passing byte leaves unchanged.

The patched bench also fails on any difference of -512 and on ``ring_out_data`` that is not zero while ``ring_out_valid`` is low. ``make a1-bench`` runs all twelve runs on A1's RTL, and ``make a1-bench-a0-fails`` runs them on the frozen RTL, where exactly ``config``, ``extremes`` and ``ring_reset`` must fail, ``extremes`` at the -512 pixels and the other two on ``REVISION``. CI runs both. In scratch builds that were not kept, five wrong versions of the fix were each caught by the patched bench: the difference term at the register's D pin (outputs not zero while ``tvalid`` is low), and the revision term keyed on the address alone or missing one of its three conditions (passing packets changed). The ``extremes`` run takes 1.05 s on A1.

Six references
--------------

The slice is built with two references, but the RTL takes 4 and 6, and at 6 a fetch FIFO of three pairs ran dry at a row start. Run ``fetch_ref6`` checks the fetch streams on a model elaborated with six references. Its case file is always made for six, whatever ``REF_PERIODS`` the other cases are made for. The gate-level netlists have no parameters, so the bench passes ``REF_PERIODS`` to ``forssa_cce`` only in builds that define ``BENCH_REF_PERIODS``. ``make bench-ref6`` builds that model in ``build/bench_ref6`` and runs the case, and CI runs it after ``function``. It is not one of sign-off's twelve bench runs, so coverage and mutants do not see it.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - maps
     - frames, each on both beamlets
     - why
   * - flat
     - Pitch 225 (14.06 pixels) with ``M`` 54, ``F`` 19,400 and weights 38, 45, 43, 43, 45 and 42: a first row, a row right after it, then rows after gaps of 1, 100 and 1,000 cycles. Beamlet 1 takes pitch 0.
     - the row start that ran dry, in beamlet 0's stream 3 (*k* = -1) at pixel 15 of the second row
   * - flat
     - Pitches of 0 to 5 pixels, three rows back to back.
     - smallest pitches
   * - flat
     - The mirror switch of *k* = -1, -2 and -3 at pixel 7 or 15, with the pitch just past the pixel before or exactly at it (97, 112, 225, 240, 49, 56, 113, 120, 33, 37, 75 and 80 sixteenths), two rows back to back.
     - mirror switches near the row start
   * - correction about -500 sixteenths, slopes of +-16 (beamlet 0), slopes at the limit (beamlet 1)
     - Pitch 627 with gaps of 100, 0, 1 and 1,000 cycles, pitch 600 back to back. Beamlet 1 at 1 and 3 pixels.
     - the second row start that ran dry, at pitch 627 after a gap of 100 cycles
   * - slopes at the limit, ramps of 8 and 4 segments
     - 15 pixels and the largest pitch (10,922, so 3 x ``P`` is just below 2,048 pixels) with gaps of 0, 1, 100 and 1,500 cycles, then 10,822 and 4 pixels back to back.
     - steep maps at small and large pitch
   * - slopes of +-15 from -300 sixteenths, turning every 6 segments
     - A row at pitch 309, 351 or 393, where *k* = -3 pops last at pixel 4,095, then at once a new frame of two rows at pitch 342, committed during the first row.
     - *k* = -3 popping at pixels 0, 1, 8 and 9 of the new frame with the stream holding one pair less (*Forssa-CCE specification*, *FIFO depth*)

The slope limit is ``SLOPE_LIMIT`` in ``model/make_cases.py`` (44, in 1/1024 pixel per pixel). The run checks 57 rows on each beamlet in 10 s. On the frozen RTL, with three pairs at every ``REF_PERIODS``, it stops at the first row start with "fetch FIFO underflow at a pop" in beamlet 0's stream 3, and the differences of that row are wrong from pixel 8. In scratch builds that were not kept, the frozen RTL also failed without the first frame (at pitch 225 among the mirror switches), with the map frames alone (at pitch 627 after the gap of 100 cycles) and on the new-frame frames alone (stream 11, *k* = -3). On flat maps with two rows back to back at each pitch from 0 to 399 sixteenths, it failed only at 97 to 106, 118 to 120 and 225 to 234, so the frames at the smallest pitches and the switches of *k* = -3 do not see that fault.

``make fetch-search`` runs random cases at four and six references outside CI (``scripts/fetch_search.py``), and the script takes 2 as well. Each case loads a map on each beamlet and runs two or three frames of two or three rows on both. A map is flat, has every slope at one random \|``S``\| up to the limit in ramps of 1 to 8 segments, or has random slopes up to it. A pitch is small (0 to 8 pixels), places a mirror switch at pixel 1 to 64, lies between 8 and 187 pixels, or lies within 1,500 sixteenths of the largest. Gaps run from 0 to 4,000 cycles. ``--small`` keeps the pitches small and ``--back-to-back`` the gaps at 0. Every case follows from the seed and its number, and failing cases are kept with their logs in the work folder. The runs of 26 December 2026, two cases at a time each:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``REF_PERIODS``, draw
     - time
     - cases
     - rows
     - failed
   * - frozen (three pairs)
     - 4, small pitches back to back, seed 21
     - 6 min
     - 491
     - 6,187
     - 5 (streams 2, 3 and 5)
   * - four pairs at 4 and 6 (commit 62b0865)
     - 4, all draws, seed 1
     - 22 min
     - 2,192
     - 27,382
     - 0
   * - four pairs at 4 and 6 (commit 62b0865)
     - 6, all draws, seed 1
     - 22 min
     - 1,667
     - 20,747
     - 0
   * - five pairs at 6 (this RTL)
     - 6, all draws, seed 11
     - 12 min
     - 685
     - 8,615
     - 0
   * - three pairs at 2 (this RTL and the frozen one)
     - 2, every slope up to 127, small pitches back to back, seed 7
     - 15 min
     - 1,579
     - 19,896
     - 0
   * - three pairs at 2
     - 2, every slope up to 127, all draws, seed 8
     - 10 min
     - 1,132
     - 14,279
     - 0

The search at four references fails on the frozen RTL, so the fault was not limited to six. With ``--slope-scan`` the script raises \|``S``\| from a given value at small pitches with rows back to back. At six references with four pairs the first failure came at \|``S``\| = 60, in 2 of 32 cases, after 8 cases at each \|``S``\| from 1 to 44 and 32 at each from 45 to 59 had passed. It is a fetch FIFO underflow in beamlet 1's stream 11 (*k* = -3), with every slope at +-60 from a correction of 195 sixteenths, at pitch 52 (3.25 pixels), in the third of three rows back to back (``--slope 60 --small --back-to-back --first 60001 --cases 1``). The scan was not repeated with five pairs. Searches sample the ranges and do not replace the count in the specification.

Coverage
--------

The sign-off coverage check runs the twelve runs on the RTL with line and branch coverage and needs 90% of each. CI runs it through ``make function``, together with the bench and the mutant check (``signoff run signoff/forssa_cce.toml --only lock,design,bench,coverage,mutants``). On the current RTL and cases it reports:

.. list-table::
   :header-rows: 1

   * - measure
     - covered
     - figure
   * - lines
     - 908 of 912
     - 99.6%
   * - branches
     - 443 of 447
     - 99.1%

The same figures came from ``signoff run signoff/forssa_cce.toml --only design,bench,coverage,mutants --out build/signoff/func_check`` on 26 December 2026, after the ``STATUS`` check after both resets was added, and again from ``signoff run signoff/forssa_cce.toml --only design,bench,coverage,mutants -j 4 --out build/signoff/func_cases`` on the same day, with the cases of the scenarios for the seed-2 and seed-3 survivors (*Mutant survivors*). All twelve runs passed in both. On the RTL with the FIFO depth as a parameter and the map check kept on through resets, CI's ``make function`` on commit 3e6abaf gave the same counts, the same four lines and branches left, 29 of 30 and 18 of 20 mutants and the same three survivors. With ``core_reset``'s drop sweep (*Drop counts through a core reset*), ``make function`` on 27 December 2026 (``build/signoff/function``) passed all twelve runs in 13.8 s and gave the same counts, lines and branches left, mutant figures and survivors.

The drops of 4,084 and 4,090 pixels in ``rows`` were added for the one flush branch that no run reached before (905 lines and 442 branches). There the running job is flushed in the cycle in which a word list that holds only words of the dropped row passes its head to the request register, and the list must be emptied there, because the kept count less one would wrap below zero.

The rest cannot be reached from the ports within the specification:

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - place
     - not reached
     - reason
   * - ``cce_fetch_stream``, word list pointers, ``else if (flushed)``
     - an entry of an older job behind one of the lead's current job
     - Words enter the list in the lead's order, and the job tag changes only when the lead finishes a row, so the entries of the current job are always the newest. The flag set here (``flushed_after_kept``) feeds only the RTL's assertion. An older entry behind a current one would need words of three jobs in a list of three entries, so a whole row of the middle job, hundreds of words, would have to pass the list while the oldest entry waits at its head. A flushed job keeps its tag, so a new job never shares its tag with an entry still in the list.
   * - ``cce_position_generator``, stage 3, ``if (position < 0)``
     - a negative position after the mirror
     - At ``REF_PERIODS`` = 2 both references lie one pitch away. The local pitch *p* is at most 16,383 + 636 = 17,019 sixteenths (the largest ``P`` plus the largest correction, (64 x 511 + 127 x 63) >> 6). The forward reference is mirrored only where 16\ *x* + *p* exceeds 65,535, and there 16\ *x* - *p* is above 31,497. The backward reference mirrors to 16\ *x* + *p*, which is never negative. With 4 or 6 references the arm is reached where \|*k*\| x *p* exceeds 32,768 sixteenths, which the correction allows within the specified range of \|*k*\| x ``P`` below 2,048 pixels (``P`` = 10,922 and a correction of +32 pixels at *k* = 3 give 2,144 pixels). Both mirrors then lie outside the row and the clamp sets the position to 0, as the formulas of *Positions* give.
   * - ``cce_reset_sync``, both variants, ``test_mode ?``
     - the test-mode bypass of the synchronizer
     - The bypass serves scan test alone. The interface fixes ``test_mode`` low in functional operation, and the bench keeps it there. The scan shift simulation holds it high on the netlist.

Mutant survivors
----------------

In the run above the mutant check catches 29 of 30 mutants over all modules and 18 of 20 in control logic, against bars of 26 and 14. One more mutant of each draw was proved equivalent and replaced. The three survivors of this draw are the row writer's, the lag generator's ``loading_current`` and the slot arbiter's, and all three are in the table below. The run from a clean checkout (*Base rebuilt from a clean checkout* in the run records) and the runs of the ECO level drew the same three: the zero test of ``pixel_count[11:3]`` stuck at 1 (``cce_row_writer``, into ``pairs_now``), ``loading_current`` stuck at 0 after reset or reload (``cce_position_generator``), and ``!write_valid`` stuck at 1 in the read grant (``cce_slot_arbiter``). Each stands with its reason below, since no input within the specification shows it. The design and the bench are unchanged for them. The repeat of 26 December 2026 (``func_check``) and the run with the cases of the new scenarios below (``func_cases``, see *Coverage*) gave the same counts and the same three.

Two more draws were made on the frozen RTL on 26 December 2026, with ``signoff run signoff/forssa_cce.toml --only mutants --seed N``, each run in its own folder under ``build/signoff``:

.. list-table::
   :header-rows: 1

   * - draw
     - bench
     - all modules
     - control logic
     - survivors
   * - seed 2
     - before the ``STATUS`` check after both resets
     - 28 of 30
     - 20 of 20
     - the status sender's lost reset, ``head_job`` in one fetch stream
   * - seed 2
     - with that check
     - 29 of 30
     - 20 of 20
     - ``head_job`` in one fetch stream
   * - seed 3
     - with that check
     - 28 of 30
     - 16 of 20
     - six, all in the table below
   * - seed 2
     - with the new scenarios
     - 30 of 30
     - 20 of 20
     - none
   * - seed 3
     - with the new scenarios
     - 28 of 30
     - 18 of 20
     - four, all in the table below

Both draws stay above the bars. Three of their survivors could be seen at the ports, and each needed new inputs. Every run's inputs come from its case file, and the bench already has the sign-off command's maximum of twelve runs, so the scenarios were added to ``rows`` and ``settings`` in ``model/make_cases.py``. The last two rows are the draws repeated with those cases (``-j 4``, folders ``mut_seed2_cases`` and ``mut_seed3_cases``).

Each other mutant that survived the sign-off mutant check got a scenario, unless no input within the specification can show it. The table names the mutants by place and change, since the draw numbers move when the RTL changes.

.. list-table::
   :header-rows: 1
   :widths: 46 16 38

   * - mutant
     - verdict
     - caught by
   * - ``cce_fetch_stream``, word list: the flush takes the wrong entries of a full list as the ones to keep (job compare inverted, or a list position wrapped wrongly)
     - caught
     - ``rows``, drops at 4,066, 4,070 and 4,074 pixels
   * - ``cce_fetch_stream``, FIFO entry 0: its job tag loaded in every cycle except the one in which the entry loads
     - caught
     - ``rows``, the two drops at 4,087 pixels
   * - ``cce_position_generator``, lead generator: bit 0 of the current entry's correction stuck at 0 where a row's first segment sum is loaded
     - caught
     - ``extremes``, beamlet 1 at the largest pitch
   * - ``cce_position_generator``, lag generator: ``loading_current`` stuck at 0
     - equivalent
     - none
   * - ``cce_fetch_stream``: the grant term stuck at 0 where the request register is reloaded
     - not observable
     - none
   * - ``cce_slot_arbiter``: a read counted while the writer holds the slot
     - not observable
     - none at the ports, the row buffer's assertion on unwritten words fires
   * - ``cce_row_writer``: the zero test of the readable pair count stuck at 1
     - not observable
     - none
   * - ``cce_xfer_tx`` in ``cce_core_control``: the status sender's reset lost, so ``loaded`` and ``req`` run on through a core reset (seed 2)
     - caught
     - ``both_resets`` and ``commit_sweep``, "STATUS reads 19 after both resets, with a beamlet enabled before any commit"
   * - ``cce_fetch_stream``, beamlet 1, upper stream of reference 0: ``head_job`` stuck at 1 where the request register takes its job (seed 2)
     - caught
     - ``rows``, beamlet 1's drops after its extra full row, "beamlet 1 row 24 (input tlast 295): pixels 0 to 63 differ from the model"
   * - ``cce_row_sequencer``, beamlet 1: ``stage1_valid`` inverted in the in-use term of tag 0 (seed 3)
     - caught
     - ``settings``, "register 07 reads 00, expected ff under mask ff" and "beamlet 1: 20 of 22 expected rows came out"
   * - ``cce_fetch_stream``, beamlet 0, upper stream of reference 1: ``request_job`` inverted while the request register holds its word (seed 3)
     - caught
     - ``rows``, the 4,086-pixel drop at 43 pixels, "beamlet 0 row 32 (input tlast 46): pixels 0 to 63 differ from the model"
   * - ``cce_fetch_stream``, beamlet 0, lower stream of reference 1: the job tag of FIFO entry 2 loaded in every cycle (seed 3)
     - not shown
     - none
   * - ``cce_row_buffer``, beamlet 1: the queued job's lower slot loaded in every cycle except the one in which the job is queued (seed 3)
     - not observable
     - none
   * - ``cce_shift_generator``, beamlet 1: a lead map read in the first fetch stage kept through an abort (``lead_restart`` stuck at 0) (seed 3)
     - not observable
     - none
   * - ``cce_slot_arbiter``, beamlet 1, slot 0: the round-robin mask not reset (seed 3)
     - not observable
     - none

The three that are caught:

- A short row right after a full one is dropped while the lead already prefetches it, and the flush must clear the dropped row's words from the word list, the request register, the reads in flight and the FIFO while the compare still running keeps its own. A flush mutant shows only when the list is full and holds words of both rows at the drop. It then either removes a word of the running compare, which shows in that row's last pixels, or keeps a word of the dropped row, which enters the FIFO ahead of the next row's words. The upper stream then runs one word behind, and because the first row after a drop reads row *r* twice, the error shows in the second full row. The drops of 4,066 to 4,074 pixels, at pitches of 87.5 pixels on beamlet 0 and 37.5 pixels on beamlet 1, meet full lists at several positions of the circular list.
- The FIFO entry mutant gives entry 0, when it loaded in the cycle before a flush, the job of the word before it. The two differ only for the dropped row's first word, so the drop must come exactly one cycle after that word enters entry 0. The word is then kept and the stream slips a word as above. The 4,087-pixel drops on beamlet 1 hit that cycle. Because the catch depends on the exact cycle, a change to the fetch timing can lose it while the run still passes, so the drop lengths and pitches (``PREFETCH_DROPS`` and ``PREFETCH_PITCHES`` in ``model/make_cases.py``) must be checked against this mutant again after such a change.
- The lead generator takes its first segment sum from the current entry only when it starts a row from idle. A row that follows its predecessor directly enters at the crossing from segment 63 and takes the next entry. A correction one sixteenth too small moves every lead position of segment 0 by one sixteenth. Positions rise within a row except at the mirror switch, so this only moves the pixel at which the word changes, except at pixel 0 when *P* + *D* is a multiple of 128 with *D* odd. The lead then starts one word early and fetches a word that the compare never asks for, and every later word of the stream is read one place early. Entry 0 of beamlet 1's map in ``extremes`` has *D* = 128 + (-*P*) mod 128, which is 129 at the largest pitch (``P`` = 16,383).

Why the other four cannot be seen:

- ``loading_current`` feeds only the lag generator's ``ready`` and ``loading``. After a reset or an accepted map write the generator fetches the current entry before the next one, and map reads return in order, so ``loading_next`` is high in every cycle in which ``loading_current`` is, and ``loading`` is unchanged. ``ready`` (``lag_ready``) reaches only ``drained``, where it is combined with ``map_ready``, which is low in those same cycles, and an assertion. The compare starts on row acceptance without waiting for ``lag_ready``. The mutant is therefore equivalent.
- The request register is normally reloaded in the cycle of its grant. With the grant term stuck at 0 it is reloaded one cycle later, and only when the stream's previous read is granted in the very cycle in which the next word could enter. The words and their order do not change, only when they arrive. The words that a stream needs within a cycle or two of each other (the last word of a row and the first ones of the next) were each requested after an earlier pop, a word period or more apart, so they never meet a grant in this way. A later word of a refill burst is delayed by one cycle per word ahead of it and is needed at least one word period (six cycles or more) later per word.
- In a cycle in which the writer holds a slot and a stream requests it, the arbiter moves its round-robin mask past the stream it would have picked and reads the other bank at the write address. No stream is granted in that cycle either way. The extra read has no consumer, since a stream takes the bank register two cycles after its own grant, and the written bank's write-through leaves the stored word unchanged. What remains is the grant order, which the specification leaves free. The mask that is left behind is one that the round-robin itself produces, so each stream still waits for every other requester at most once per read. Only the row buffer's assertion on reads of unwritten words of the filling slot sees this mutant, and the mutant check runs without assertions.

- With its zero test stuck at 1, the writer's count of complete pairs reads zero in every cycle without a row pixel, and only there, because a row pixel takes the other count. In the cycle after each idle input cycle of an open row the streams therefore see no readable pair in the filling slot, and the lead stalls if a lower stream or the test stream needs a new pair there. Only the job of the filling row reads that slot, and its compare starts at a fixed time after the row's ``tlast``. Each idle input cycle inside the row moves that ``tlast``, and the compare with it, one cycle later, so the lead loses at most as many cycles as its deadline moves. Nothing else that holds the lead back comes later. Room in the lists and FIFOs is freed by the previous row's compare, which keeps its time, and no grant waits longer than the FIFO depth allows at any phase. The words and their order do not change, and once the row's ``tlast`` is taken the row no longer fills and the gate is open. The mutant can only make the lead fetch words of the filling row later, never after its compare needs them. We ran the mutant's own build on 32 more scenarios of back-to-back rows, each row split by an idle pause of 1 to 300 cycles after 1 to 4,095 pixels, some with random gaps as well, at ``P`` from 0 to 16,383 on smooth random maps. All of them passed, as ``rows`` does with its gaps of up to 15 cycles.

We traced the twelve runs, and back-to-back frames at every fifth ``P`` from 0 to 130 (up to about 8 pixels), with each of the request register and arbiter mutants placed in every stream or every arbiter. No word reached a FIFO after its pop and every row matched the model. The shortest time from a push to its pop stayed the same with and without the mutants, 4 cycles in the runs and 1 cycle at these small pitches, where the mirror switch of a sloped map falls in the last pixels of a row and one stream pops four words within six cycles. That last margin is thin, and a change to the fetch pipeline should be traced there again.

The survivors of the draws with seeds 2 and 3, starting with the four that are now caught:

- The status sender has a synchronous reset from the core reset. Without it, a pair of resets that falls together lets the sender see the ring side's acknowledge drop, load a report of the state before the reset and raise its request while the core is still in reset. The ring side captures that report once its own reset has ended, and ``STATUS`` shows it (enable and pending bits set) from about the sixth to the eleventh ring edge after ``ring_rst_n`` rises, until the first report from after the core reset replaces it. A correct slice reads zero or a report from after the core reset there, in which both sets are the cleared ones. The reads after both resets described under *Testbench* land in that window. In the mutant's own run of the seed-2 draw (``runs/17.log.cmd``, test ``both_resets``) the bench fails at three of the four pairs of resets, and ``commit_sweep`` fails at five of its nine. The first pair of ``both_resets`` is followed by a read of ``INFO`` in the first ring cycle instead, and its first ``STATUS`` read comes too late.
- ``head_job`` stuck at 1 gives every word of that stream job 1 in the request register, the reads in flight and the FIFO. A flush of job 1 then also clears the running compare's words, but they keep their data and are popped as before, so nothing changes at the ports. A flush of job 0 keeps the dropped row's words, and the stream runs a word behind in the rows that follow, as with the flush mutants above. The job tag toggles once per accepted row, and each drop in ``rows`` is followed by two full rows, so every flush on beamlet 1 that found words in that stream (nine in ``rows``, one in ``commit_sweep``) was of job 1. Beamlet 1 now takes one more full row before the fourth of its drops, which puts the last four on job 0. The mutant fails in the second full row after the first of them, the drop of 4,087 pixels.
- With ``stage1_valid`` inverted in the term of tag 0, tag 0 counts as in use whenever the compare pipeline is idle and the last row compared had tag 0. A pending set that must go into shadow 0 then cannot apply. That happens when two sets apply with no compare between them, for example a disable applied between rows after rows at tag 0 and then an enabling commit, and beamlet 1 then stays disabled. In the runs such a disable always followed rows at tag 1, or a core reset came between, which loads the awaited set straight into the current shadow. In ``settings`` beamlet 1 now takes a new pitch (set B) with the frame after the refused map writes, so the command that disables both beamlets applies after rows at tag 0, and the enable that follows must go into shadow 0. With the mutant, beamlet 1 stays disabled, accepts the map writes at the end of the run that must be refused, and misses its last two rows.
- With ``request_job`` inverted while the request register holds its word, a word granted one cycle late carries the other job's tag, so a late word of a dropped row is kept at the flush. In the runs that stream waited a cycle for a grant 30 to 779 times per run, but never for a word that was still in flight or in the FIFO at a flush. At a pitch of 43 pixels on beamlet 0, the first upper word of reference 1 of the prefetched row waits one cycle, because another stream is granted its slot, and a drop of 4,079 to 4,094 pixels after two full rows flushes it while it is in flight or in the FIFO. ``rows`` now ends with such a drop of 4,086 pixels (``LATE_GRANT_PITCH`` and ``LATE_GRANT_DROP`` in ``model/make_cases.py``), and the mutant fails in the second full row after it. Like the 4,087-pixel drops, this depends on the exact cycle, so both values must be checked against this mutant after a change to the fetch timing. The pitch was found with a probe that follows the mutant's tag beside the real one, over drops of every length from 4,030 to 4,095 pixels at every second pixel of pitch from 1 to 125 pixels. Only 39, 43, 45, 47 and 113 pixels gave a kept word in this stream.
- With the job tag of FIFO entry 2 loaded in every cycle, the entry holds the job that the request register held three cycles earlier. A word of the dropped row in entry 2 passed the request register no earlier than that, and the dropped row's job is the youngest, so the mutant never keeps such a word. It can only mark a word of the running compare as flushed, and only when a word of the dropped row has already passed the request register. That word needed room, so at most two words of the running compare are left, all in the FIFO. A marked word keeps its data and is popped as before unless a push lands in its entry first. The next push of that stream is a word of the row after the drop, which the lead starts only after its restart, and which a lower stream such as this one can only fetch once that row has written it. In all ten streams, over the twelve runs and drops of every length from 4,030 to 4,095 pixels at 69 pitches from 0 to 1,023 pixels, 4,860 flushes met this condition. The words left were popped at most 11 cycles after the flush, and the next push came at least 20 cycles after it. The margin of 9 cycles is measured, not proved.
- The queued job's lower slot is loaded in every cycle except the one in which the job is queued, so at the take-over it holds the writer's slot of the cycle before. The writer's slot changes only when a row opens. A dropped row's queued job is flushed and never takes over, so the queued row is accepted, and the row after it opens at least 4,096 cycles after the queued row's first pixel, which follows the running row's ``tlast``. The writer's slot therefore keeps the queued row's value until at least 4,097 cycles after the writer takes that ``tlast``. The take-over comes when the lead steps pixel 4,095 of the running row. The lead must step each new word at least five cycles before the compare pops it (staged word, request register, SRAM, bank register, FIFO), it steps the last pixels after the last new word without waiting, and the compare reaches pixel 0 four cycles after the writer takes the ``tlast``. The take-over thus comes at most 4,094 cycles after that ``tlast``, the slot is always the one taken at queueing, and the mutant cannot be seen. In the runs the lead finished at least 29 cycles before the compare's last pixel, and a queued job took over at most 4,066 cycles after it was queued.
- With ``lead_restart`` stuck at 0 in the second stage of the fetch tags, a lead map read issued in the cycle before an abort is not dropped and loads an entry register two cycles after the abort. An abort needs a running row, and a row starts only after its current entry has arrived, so the read is always one of a next entry. The restart's own read of entry 1 overwrites it a few cycles later, long before the first segment crossing. What remains is that the lead's loading flag clears earlier, so a map write reaching a disabled and drained beamlet in those few cycles after a drop is accepted instead of refused. The specification counts that beamlet as drained already, since no row is fetched or compared, and the bench cannot place a ring command at a given core cycle.
- The slot arbiter's round-robin mask keeps its value through a core reset. That value is one the round robin produces itself, so the first grants after the reset follow an order that the arbiter also gives in operation, and the order is free (*Forssa-CCE interface*, *Sharing and order*). At power-up the mask is unknown, which only decides which requester goes first. All twelve runs pass with this mutant from two more random start states (``+verilator+seed`` 2 and 3).

The probes named above were added to scratch copies of the RTL, which were not kept.

Drop counts through a core reset
--------------------------------

The row writer's drop pulse (``row_dropped``) is set in the second edge after the transfer that drops a row and counted by the core's drop count in the edge after that. Both are reset by the core reset. Without the pulse's reset (``tests/cases/row_dropped_lost_reset.patch``, one line of ``cce_row_writer``), a pulse that is high when the reset's first edge comes stays high through the reset and is counted in the first edge after it, so a drop count reads 1 where a correct slice reads 0. All twelve runs passed with that fault: no core reset came in the cycle after a drop, and the bench starts every register at zero, so the pulse's power-up value was never 1.

Two checks now see it:

- ``core_reset`` ends with 27 steps. In each, beamlet 0 takes a 40-pixel row whose ``tlast`` drops it, and beamlet 1 drops a row in the same cycle in one of three ways: ``tuser`` in mid-row (a partial row), a one-pixel row with both markers right after a partial row (two drops at once, so the pulse is high for two cycles), or the last pixel of a row without ``tlast`` (a long row). ``rst_n`` then falls for 12 cycles, at 0.7, 3.6 or 6.5 ns after a ``clk`` edge, so that the reset's first edge comes -2 to 6 cycles after the dropping transfer's edge. Each step reads both drop counts after the reset. Whichever side of the reset the drop lands on, the count reads zero after it (the generator's check above), so the reset's exact cycle needs no margin. With the fault, in the fault's own build (``make bench-drop-fault``, 27 December 2026), ``core_reset`` fails in the four steps whose pulse is high at the reset's first edge: at an offset of 2 on both beamlets for each kind ("register 04 reads 01, expected 00", "register 05 reads 01, expected 00"), and at 3 on beamlet 1 for the double drop. The other eleven runs pass with it.
- The four-state reset simulation (``make check-four-state``) reads the four count registers (``0x04`` to ``0x07``) after the reset and after its frame, and fails on an unknown or non-zero count. With the fault, the pulse's unknown power-up value reaches both drop counts in the first edge after the reset and they read unknown (``make check-four-state-bad-drop``, "count register 04 unknown after reset"). In silicon the pulse can power up at 1, and the first reset then leaves a drop count of 1.

CI runs ``make bench-drop-fault`` as a step of its own, and ``make checks`` runs the four-state check and both of its failing cases. None of the three sign-off mutant draws above (the default draw and seeds 2 and 3) lists this lost reset among its survivors, so none of them drew it.

Running
-------

``make cases`` regenerates ``tests/cases`` from the model, and ``make bench`` builds the bench with Verilator and runs every case outside sign-off. The bench with the scenarios above was also run by sign-off's gate-level check on all four final netlists on 26 December 2026 (``signoff run ... --only gatesim`` for the base, ``--only bench,gatesim`` for the ECO level and both A1 variants, each in its own folder): 24 of 24 items passed on each. With ``core_reset``'s drop sweep the same four checks ran again on 27 December 2026, on databases rebuilt on that day from the same flow (folders ``gatesim_base``, ``gatesim_eco``, ``gatesim_fix_base`` and ``gatesim_fix_eco``), 24 of 24 on each. This build uses the kit's SRAM models with ``FUNCTIONAL`` defined and ``tb/sg13g2_slgcp_1.v``, a behavioural clock gate. The kit's own model of that cell uses a primitive latch with delayed timing-check nets that Verilator does not drive, and sign-off brings its own cell models, so the stand-in is not part of the sign-off bench. ``+verbose`` prints every ring packet, every row as it starts and every open outcome as it is decided.

Not covered
-----------

- The bench cannot see inside the design, so the slot assertion of R1 and the FIFO assertion are the RTL's own. The bench sees their effect in the data.
- The wait bits of ``STATUS`` are only polled until they clear. A wait after a core reset can end before the next status report, so the bench never requires a wait bit to be seen set.
- After a core reset the bench does not check the pending and enable bits before the first ``tuser``, so it does not see that the set which arrives then becomes the current set.
- The commit sweep uses 6-ns steps, not 1 ns, to keep the run under 4 s.
- Apart from ``fetch_ref6``, the committed cases are for ``REF_PERIODS`` = 2 only, and no run checks four references in CI.
- The generator does not refuse a map steeper than the slope limit of six references.
- ``scan_en`` and ``test_mode`` stay low, and ``scan_out`` is not checked, because a netlist with its scan chains drives it.
- The status transfer is not seen at the ports, so no run places the resets at each of its cycles on purpose. The 142 pairs of resets in ``both_resets``, ``reset_sweep`` and ``commit_sweep`` fall at all 33 ``clk`` cycles of a transfer on the RTL (counted with probes in a scratch build), but only the 14 with a beamlet enabled before the reset can show a report from before it.
- The catches of the FIFO entry 0 mutant (the 4,087-pixel drops) and of the request register's job tag mutant (the 4,086-pixel drop at 43 pixels) depend on the exact fetch cycle. A change to the fetch timing can lose them while every run still passes.
- The margin that keeps the seed-3 mutant of FIFO entry 2's job tag from being seen is measured, not proved (*Mutant survivors*).
- The drop sweep in ``core_reset`` sees a lost reset of the drop pulse only in the steps where the pulse is high at the reset's first edge (offset 2, and 3 for the double drop). Its offsets of -2 to 6 leave room for the writer's pipeline to move that cycle by up to four cycles either way; a larger change would need the offsets moved. No run places a core reset in the cycle after a refused map write, so a lost reset of the refusal count's pulse (``map_refused`` in ``cce_beamlet_settings``) shows only in the four-state run, where counts 06 and 07 read unknown after the reset (a scratch build on 27 December 2026, not kept).
