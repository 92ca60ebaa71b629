Forssa-CCE interface
====================

This document gives what is seen at the ports of ``forssa_cce`` and through its register ring, fully enough to verify the block from. The arithmetic behind the output values is in the specification (*Forssa-CCE specification*, sections *Shift generator*, *Resampler* and *Compare*).

It covers both revisions of the block. A0 is the base, and A1 is the same block with a fix made in metal alone. They differ only in the difference range and in the ``REVISION`` register, as noted in those places.

Ports
-----

B is 0 or 1. All pixel and difference ports are synchronous to ``clk``, the ring ports to ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``pixB_tdata``
     - in
     - 8
     - pixel
   * - ``pixB_tvalid``
     - in
     - 1
     - transfer
   * - ``pixB_tlast``
     - in
     - 1
     - last pixel of a row
   * - ``pixB_tuser``
     - in
     - 1
     - first pixel of a frame
   * - ``difB_tdata``
     - out
     - 16
     - signed difference, 10 bits significant, sign-extended
   * - ``difB_tuser``
     - out
     - 2
     - bit 0 first pixel of a frame, bit 1 shot-noise flag
   * - ``difB_tvalid``
     - out
     - 1
     - transfer
   * - ``difB_tlast``
     - out
     - 1
     - last pixel of a row
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring from the previous slice
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring to the next slice
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock, core reset (active low)
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1 each
     - ring clock, ring reset (active low)
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable, test control of clock gates and resets
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``

In functional operation ``scan_en`` and ``test_mode`` are low. ``scan_out`` is low in the RTL.

Pixel input
-----------

A transfer is a ``clk`` cycle with ``pixB_tvalid`` high. The input has no ``tready`` and accepts a transfer in every cycle. ``tdata``, ``tlast`` and ``tuser`` are read only in transfer cycles. Rows are 4,096 pixels. The rules for accepting and dropping rows are in the specification (*Row writer*).

Difference output
-----------------

``difB_tvalid`` is high for each output pixel. An accepted row gives 4,096 transfers in consecutive cycles. Pixel *x* of the row is presented in the cycle ``L`` + *x* after the input transfer that carried the row's ``tlast``, with ``L`` = 16. ``difB_tlast`` is high with pixel 4095. ``difB_tuser[0]`` is high with pixel 0 of a first row. ``difB_tuser[1]`` is the flag. The output has no ``tready``. While ``difB_tvalid`` is low the other output ports are zero.

On A1 the difference ranges from -511 to +510. A0 gives -512 where the test pixel is 0 and the average is 4,093 to 4,095. References reach only 4,080, so this needs dose weights summing to 257 or more. The defect clusterer forms a ten-bit magnitude, in which -512 is lost, so A1 gives -511 (``10'b10_0000_0001``) there instead. Every other difference, the flag and the sign extension of bits 15:10 are the same on both revisions.

Register ring
-------------

The ring is a daisy chain of slices on ``ring_clk``. Every slice forwards what it receives to ``ring_out_*`` one cycle later. A packet is three bytes on three consecutive cycles with ``ring_in_valid`` high, and ``ring_in_valid`` is low for at least one cycle between packets.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - content
   * - 0
     - 7
     - 1 write, 0 read
   * - 0
     - 6
     - done: set by the target slice
   * - 0
     - 5:4
     - zero
   * - 0
     - 3:0
     - hop count
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - data: written value, or the read value once the target has passed it

A slice that receives a packet with done clear and hop count zero is its target. It performs the access at the third byte, sets done in byte 0 and, for a read, replaces byte 2 by the register's value. A slice that receives done clear and a hop count above zero forwards the packet with the hop count less one. A packet with done set passes unchanged. Byte 0 leaves before the length of the run is known, so a run of valid bytes shorter than three is forwarded with its done bit or hop count changed as above, but accesses nothing. Bytes after the third of a run are forwarded unchanged. ``ring_out_data`` is zero while ``ring_out_valid`` is low.

Registers
---------

Registers are 8 bits. Unlisted addresses and bits read zero and ignore writes. Working registers read back what was written. All registers are cleared by the ring reset, except the read-only ``INFO`` and ``REVISION``, which are constants.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x00
     - ``INFO``
     - R
     - [3:0] ``REF_PERIODS``
   * - 0x01
     - ``COMMAND``
     - W
     - [0] commit beamlet 0, [1] commit beamlet 1, [2] map write; reads zero
   * - 0x02
     - ``STATUS``
     - R
     - [0] command busy, [1] core waits for beamlet 0's set, [2] for beamlet 1's set, [3] beamlet 0 enabled, [4] beamlet 1 enabled, [5] beamlet 0 set pending in the core, [6] beamlet 1 set pending in the core
   * - 0x03
     - ``REVISION``
     - R
     - [3:0] metal revision: 1 on A1
   * - 0x04, 0x05
     - ``DROPS0``, ``DROPS1``
     - R
     - rows dropped, saturating at 255
   * - 0x06, 0x07
     - ``REFUSED0``, ``REFUSED1``
     - R
     - map writes refused, saturating at 255
   * - 0x08
     - ``MAP_ENTRY``
     - RW
     - [5:0] entry, [7] beamlet
   * - 0x09 to 0x0C
     - ``MAP_DATA0`` to ``MAP_DATA3``
     - RW
     - entry bits 7:0, 15:8, 23:16 and 29:24 (bits 5:0 of ``MAP_DATA3``)
   * - 0x10 + 0x10 x B
     - ``ENABLE``
     - RW
     - [0] enable beamlet B
   * - 0x11 + 0x10 x B
     - ``PITCH_LO``
     - RW
     - ``P`` bits 7:0
   * - 0x12 + 0x10 x B
     - ``PITCH_HI``
     - RW
     - ``P`` bits 13:8 in [5:0]
   * - 0x13 + 0x10 x B
     - ``MULT``
     - RW
     - ``M``
   * - 0x14 + 0x10 x B
     - ``FLOOR_LO``
     - RW
     - ``F`` bits 7:0
   * - 0x15 + 0x10 x B
     - ``FLOOR_HI``
     - RW
     - ``F`` bits 15:8
   * - 0x18 + 0x10 x B + j
     - ``WEIGHTj``
     - RW
     - ``W[j]``, for j below ``REF_PERIODS``

``INFO`` is the same on both revisions, since software compares its whole byte with ``REF_PERIODS``. ``REVISION`` is new on A1. On A0 address 0x03 is unlisted and reads 0, so software tells the revisions apart by reading it.

``STATUS`` bits 1 to 6 and the counts are the core's values as last reported by the status transfer. A change in the core shows in ``STATUS`` and the counts within 12 ``ring_clk`` cycles. They read zero after a ring reset until the first report. While the core is in reset they keep the last report from before it, and the first report after a core reset comes 31 ``clk`` cycles after the core leaves reset. Command busy is the ring side's own. It reads 1 from a write of ``COMMAND`` until the core has taken every transfer queued, and from a core reset until the core has the sets it waits for.

Commands
--------

Writing ``COMMAND`` queues commands. A commit copies the beamlet's working registers into its committed set and queues a set transfer. A map write queues a map-write transfer. One transfer runs at a time, in the order beamlet 0 set, beamlet 1 set, map write. A command that is already queued stays queued once. The data of a transfer is loaded from the committed set, or from ``MAP_ENTRY`` and ``MAP_DATA``, one ``ring_clk`` cycle before its request rises, so a later register write changes what a queued transfer carries. Software waits for command busy to clear before it changes the map registers.

When the core waits for a beamlet's set after a core reset, the ring side queues that set's transfer by itself.

Sharing and order
-----------------

.. list-table::
   :header-rows: 1

   * - where requests meet
     - outcome
   * - a slot's banks: the writer and the fetch streams
     - the writer goes first. Streams are served round-robin; the order is free and not visible at the ports.
   * - map SRAM: generator reads and map writes
     - never meet: a write is done only while the beamlet is disabled and drained, and refused otherwise.
   * - a committed set and a frame start in the same cycles
     - the order is free: the set applies at that frame's first row or at the next frame's.
   * - a frame start within 16 cycles before the last output transfer of a row that holds the other shadow set
     - the order is free: a pending set applies at that frame or at the next.
   * - a commit while a set is pending in the core
     - the later set replaces the pending one. A set in use by a row is never replaced.
   * - two commits of one beamlet while its transfer is queued
     - one transfer, with the committed copy at load time.
   * - a map write while its transfer is queued
     - one transfer, with the register values at load time.
   * - a counted event in the cycle a count saturates
     - the count stays at 255.
   * - a ring access and a status report to the same register
     - the read returns the value before or after the report; the order is free.

Resets seen at the ports
------------------------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - seen at the ports
   * - ``rst_n``
     - 4 ``clk`` cycles
     - from the third ``clk`` edge after ``rst_n`` falls, ``difB_*`` are low. The core leaves reset at the third ``clk`` edge after ``rst_n`` rises. Pixels are discarded from the start of the reset until the beamlet's set has arrived from the ring side and a ``tuser`` follows. That set becomes the current set when it arrives, not a pending set. ``STATUS`` shows the wait. The ring keeps working. A commit made during a core reset may reach the core as the set it waits for or, if the ring side had already sent the committed copy, as a pending set.
   * - ``ring_rst_n``
     - 2 ``ring_clk`` cycles
     - ``ring_out_*`` are low while it is low. The ring side leaves reset at the second ``ring_clk`` edge after ``ring_rst_n`` rises, and a packet whose first byte is sampled at the third edge or later is handled. Registers other than ``INFO`` and ``REVISION``, and the committed sets, read zero afterwards. Output pixels go on at the core's last sets.
