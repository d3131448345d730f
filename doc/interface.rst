Sampler-feedback counter unit: interface
========================================

This document specifies everything that you can see at the ports of ``sfb_counter``: the stream that feeds it, the
configuration packets, the words that it writes to memory, and what happens when requests meet on one line, bank or
resource. The block has no software-visible registers apart from the configuration state that the packets set. Every rule
that the testbench and the reference model check is stated here once.

Ports
-----

Field ``f`` of lane ``i`` sits at ``tex_f[i*W +: W]``, where ``W`` is the field's width.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - 
     - core clock, 1.0 GHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_fab``
     - in
     - 1
     - 
     - fabric clock, 750 MHz, asynchronous to ``clk_core``
   * - ``rst_fab_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``tex_valid``
     - in
     - 1
     - clk_core
     - the beat on the stream is valid
   * - ``tex_ready``
     - out
     - 1
     - clk_core
     - the block accepts a beat at the next rising edge
   * - ``tex_config``
     - in
     - 1
     - clk_core
     - the beat is a configuration packet
   * - ``tex_lane_valid``
     - in
     - 8
     - clk_core
     - lane ``i`` holds a sample
   * - ``tex_map``
     - in
     - 24
     - clk_core
     - feedback map ID, 3 bits a lane
   * - ``tex_u``, ``tex_v``
     - in
     - 104 each
     - clk_core
     - texel coordinates at the fine mip, 13 bits a lane
   * - ``tex_mip``
     - in
     - 32
     - clk_core
     - fine mip level, 4 bits a lane
   * - ``tex_lerp``
     - in
     - 64
     - clk_core
     - weight of the coarse level in 1/256, 8 bits a lane
   * - ``tex_area``
     - in
     - 64
     - clk_core
     - footprint weight, 8 bits a lane
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - clk_fab
     - AXI4 write address handshake
   * - ``axi_awaddr``
     - out
     - 40
     - clk_fab
     - line address
   * - ``axi_awlen``, ``axi_awsize``, ``axi_awburst``
     - out
     - 8, 3, 2
     - clk_fab
     - constant 0, 3 (8 bytes) and 1 (INCR)
   * - ``axi_awid``
     - out
     - 4
     - clk_fab
     - constant 0
   * - ``axi_awcache``, ``axi_awprot``
     - out
     - 4, 3
     - clk_fab
     - constant 4'b0011 and 3'b000
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - clk_fab
     - AXI4 write data handshake
   * - ``axi_wdata``
     - out
     - 64
     - clk_fab
     - the line's word
   * - ``axi_wstrb``, ``axi_wlast``
     - out
     - 8, 1
     - clk_fab
     - constant 8'hff and 1
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - clk_fab
     - AXI4 write response handshake
   * - ``axi_bresp``, ``axi_bid``
     - in
     - 2, 4
     - clk_fab
     - response code; ``axi_bid`` is not used
   * - ``axi_error``
     - out
     - 1
     - clk_fab
     - sticky error flag, set at the ``clk_fab`` edge that takes a response other than OKAY, and cleared by
       ``rst_fab_n`` (see *Reset timing*)
   * - ``scan_enable``
     - in
     - 1
     - both
     - scan shift; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - both
     - scan chains 0 to 14 on ``clk_core``, chain 15 on ``clk_fab``

``scan_out`` is driven low in the RTL. The chains are stitched after placement.

Stream handshake
----------------

A beat is transferred at a rising edge of ``clk_core`` where ``tex_valid`` and ``tex_ready`` are both high.
``tex_ready`` comes straight from a flop, so it is stable from the start of the cycle, and the filter stage can use it in
the same cycle. ``tex_valid`` may rise and fall freely, and the data need only be valid while ``tex_valid`` is high.

Because ``tex_ready`` is registered, it can stay high for one cycle after a configuration packet is transferred. A beat
taken in that cycle waits behind the packet and is counted after it.

``tex_ready`` is low while ``rst_core_n`` is low (it falls with the reset pin, without waiting for a clock edge), during the
bank walk after a core reset, while a configuration packet is being applied, and whenever the pipeline is full. It may also
fall for a cycle when the block stalls, and the beat offered in that cycle is then not taken.

Sample beats
------------

A beat with ``tex_config`` low is a sample beat. Lanes whose ``tex_lane_valid`` bit is low are ignored. A beat with no valid
lane is transferred and has no effect on the counts. At a window of 16 it takes its place in a window like any beat.

For a valid lane, let ``s`` be the region size of its map in log2 texels (4 to 7). The lane contributes to two regions:

.. list-table::
   :header-rows: 1

   * - Level
     - Mip
     - Region x
     - Region y
     - Weight
   * - fine
     - ``mip``
     - ``u >> s``
     - ``v >> s``
     - ``area - coarse``
   * - coarse
     - ``mip + 1``
     - ``u >> (s + 1)``
     - ``v >> (s + 1)``
     - ``coarse = (area * lerp + 128) >> 8``

At mip 15 there is no coarser level, so the lerp is ignored: the fine weight is ``area`` and the coarse level gets nothing.
A weight of zero produces no update.

Four regions that share a 2x2 quad form one counter line. For region ``(rx, ry)`` the line is ``lx = rx >> 1``,
``ly = ry >> 1`` (both 8 bits) and the quadrant is ``q = 2 * ry[0] + rx[0]``. The line key is ``{map, mip, ly, lx}``
(23 bits).

Counters
--------

Each line has four 12-bit counters, one per quadrant. An update adds its weight to the quadrant's counter and saturates at
4095. Counters are halved lazily by the decay epoch, as described under *Epoch*.

Configuration packets
---------------------

A beat with ``tex_config`` high is a configuration packet. Its operation and operands are taken from lane 0; the other
lanes and ``tex_lane_valid`` are ignored.

.. list-table::
   :header-rows: 1

   * - Opcode (lane 0 ``mip``)
     - Operation
     - Operands
   * - 0
     - set base address of map ``m``
     - ``m`` is lane 0 ``map``; the base is ``{v[10:0], u, lerp, area}`` of lane 0 (40 bits), with bits 2 to 0 taken as 0
   * - 1
     - set region size of map ``m``
     - ``m`` is lane 0 ``map``; lane 0 ``area[1:0]`` gives 16, 32, 64 or 128 texels square (``s`` = 4 + code)
   * - 2
     - advance the decay epoch
     - none
   * - 3
     - flush
     - none
   * - 4 to 15
     - no operation
     - none

Every configuration packet is a barrier. It takes effect after every sample beat ahead of it has updated its banks, and before
any sample beat behind it is counted. Setting a map's base address or region size first flushes every resident line of that
map (all mips) to memory at the old base address, and only then changes the setting. A flush writes every resident line that
holds counts not yet written, then empties the banks.

A flush is complete when its last write has received its response. ``tex_ready`` stays low until then, so once ``tex_ready``
is high again after a flush packet, memory holds every count taken before the flush. The other operations release
``tex_ready`` once their writes have been queued, and their writes may still be in flight.

After ``rst_core_n`` every map has base address 0 and region size 16 (code 0), and the epoch is 0.

Lines in the banks
------------------

The banks are a direct-mapped write-back cache of counter lines. The mapping is part of the interface, because software must
keep lines apart (see *Software rule*):

.. list-table::
   :header-rows: 1

   * - Item
     - Bits of the line key
   * - bank (0 to 7)
     - ``{mip[0], ly[0], lx[0]}``
   * - index (0 to 255)
     - ``{ly[4:1], lx[4:1]} ^ {mip[3:1], map, 2'b00}``
   * - tag (12 bits)
     - ``{map, mip[3:1], ly[7:5], lx[7:5]}``

A line is resident from its first update until it is written out by a flush or replaced by another line of the same bank and
index. An update to a line whose bank and index hold another line replaces that line. If the replaced line holds counts not
yet written, it is written to memory first (an eviction). The new line starts from zero.

A line that reaches 4095 in any counter from below is also written to memory (a saturation copy), and stays resident.
Its counts are then taken as written until the next update.

Words written to memory
-----------------------

Each write is one 8-byte beat: the line's 64-bit word at the line's address.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``axi_awaddr``
     - ``base[map] + ({mip, ly, lx} << 3)``, modulo 2\ :sup:`40`, with the base in force when the line's counts were taken
   * - ``axi_wdata[47:0]``
     - the four counters, quadrant ``q`` at bits ``[12q+11:12q]``, halved to the current epoch
   * - ``axi_wdata[59:48]``
     - the line's tag
   * - ``axi_wdata[60]``
     - 1 (valid)
   * - ``axi_wdata[61]``
     - 0 (clean)
   * - ``axi_wdata[63:62]``
     - the current epoch

Memory holds the word last written for each line. The block has no read channel, so a line that is written out and then
updated again starts from zero, and its next write replaces the earlier one in memory. Software that needs totals must add
the words it reads after each flush to its own running totals.

Software rule
-------------

Counts are lost when two lines in use share a bank and index, because the second replaces the first and the first starts from
zero when it returns. Between flushes, software must keep the lines that it uses apart in bank and index. The hashed index
spreads maps and mip pairs over different words, so the lines of one map at mips ``m`` and ``m + 2`` do not share an index
unless their coordinates differ. With lines at most 2,048 and a working set of distinct ``(bank, index)`` pairs, nothing is
lost.

Epoch
-----

The epoch ``E`` is a 2-bit counter. Every line carries the epoch at which it was last brought up to date. When a line is
touched (updated, evicted, copied or flushed), its counters are first shifted right by ``(E - epoch) mod 4`` and its epoch
becomes ``E``. An epoch advance rewrites every resident line whose age ``(E - epoch) mod 4`` is 3 with its counters shifted
right by 4 and its epoch set to ``E + 1``, and then increments ``E``. No line is written to memory by an advance.

Order
-----

Per address, writes reach AXI in the order in which the block made them, because every write uses AXI ID 0. Writes to
different addresses leave in any order.

A coalescing window is the group of samples whose updates are sorted and merged together. The block is built with
``COALESCE_WINDOW`` at 8, so a window is one beat. The parameter also takes 4, where lanes 0 to 3 of a beat form one window
and lanes 4 to 7 the next, and 16, where two beats transferred in consecutive cycles form a window and an idle cycle or a
configuration packet closes a window early. Windows are applied in order: every update of a window reaches its bank before
any update of the next one.

Within a window, the distinct lines of each level are numbered in ascending line-key order, and the updates to one bank are
applied in this order. In every step the bank takes its lowest-numbered fine line and its lowest-numbered coarse line not yet
taken. If they are the same line, they are applied together as one update, with each sum saturating at 4095. Otherwise the
fine line is applied, and the coarse line waits for the next step.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - The same line in consecutive beats
     - Both updates are counted. The second merges with the first in the bank's write register without a stall.
   * - The same index of one bank with another tag
     - The resident line is replaced; if it holds unwritten counts it is evicted first. The new line starts from zero.
   * - One line from both sort networks in one beat
     - The fine and the coarse update are added and applied as one update (see *Order*).
   * - A configuration packet behind updates in flight
     - The packet waits until every update ahead of it has reached its bank and every eviction has entered the queue. It
       then applies, and no sample behind it is counted before that.
   * - A flush while evictions are pending
     - Pending evictions are written first. Each line is written once with its final counts, and ``tex_ready`` rises only
       after every write has its response.
   * - A full writeback queue
     - Banks with an eviction to make wait, and so does a window that names a line in one of them: the pipeline then
       stalls and ``tex_ready`` falls. A window that names only other banks goes on. No line is lost or written twice.
   * - An AXI error response
     - ``axi_error`` rises and stays high until a fabric reset clears it. The write counts as complete, and the block
       goes on.
   * - Saturation of a line that saturated before
     - The counter stays at 4095. A further copy is written only when a counter of the line reaches 4095 from below:
       another counter, or one that rose again after a decay or a replacement.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously. Assertion of one reset reaches the other domain
through a synchronizer, so the running domain sees it at a clock edge. Both clocks must run while a reset is released.

.. list-table::
   :header-rows: 1

   * - Event
     - clk_core side
     - Queue
     - clk_fab side
   * - ``rst_core_n`` alone
     - ``tex_ready`` falls at once. Counts and configuration are lost. After release the banks are walked invalid
       (256 cycles), and ``tex_ready`` then rises.
     - Lines not yet read by the writer are discarded.
     - A write whose address or data has been offered on AXI completes, with its response. A line partly loaded into the
       writer is dropped. Nothing new is issued until the queue leaves reset.
   * - ``rst_fab_n`` alone
     - Counts and configuration are kept. Banks that need to evict wait until the queue leaves reset, so ``tex_ready`` may
       fall.
     - Lines not yet written are discarded.
     - ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` fall at once, and ``axi_error`` clears. ``rst_fab_n`` is the
       AXI port's reset (ARESETn). Reset the fabric's side of the port with it, so that no response to a write offered
       before the reset arrives after its release.

A line counts as discarded only if its write had not been offered on AXI. A line that the writer had loaded completely but
not yet offered is discarded. Each line is either written in full (address and data together) or not at all.

.. list-table:: Reset timing
   :header-rows: 1

   * - Event
     - Bound
   * - ``tex_ready`` after ``rst_core_n`` falls
     - low at once, without a clock edge
   * - ``tex_ready`` after ``rst_core_n`` rises
     - high again 256 to 272 ``clk_core`` cycles later (release, bank walk, pipeline refill)
   * - new AXI writes after ``rst_core_n`` falls
     - none starts later than 8 ``clk_fab`` cycles after the fall, or than one ``clk_core`` cycle plus 4 ``clk_fab``
       cycles if that is longer. A write starts in the first ``clk_fab`` cycle in which its ``axi_awvalid`` or
       ``axi_wvalid`` is high.
   * - ``axi_awvalid``, ``axi_wvalid``, ``axi_bready`` after ``rst_fab_n`` falls
     - low at once, without a clock edge
   * - ``axi_error`` after ``rst_fab_n`` falls
     - cleared at the first ``clk_fab`` edge after the fall. Note that it stays high while ``clk_fab`` is stopped.

Throughput
----------

The block accepts eight samples a cycle without a stall while coalescing leaves at most four distinct counter lines a beat,
no two of them in one bank, each bank receives a line other than the one in its write register at most once in two cycles,
and no update evicts a line or makes a saturation copy. With ``COALESCE_WINDOW`` at 8, as built, a window is a whole beat,
so a line named by lanes 0 to 3 and by lanes 4 to 7, as two neighbouring quads usually are, counts once. A line named at
the fine level by some lanes and at the coarse level by others also counts once, because the crossbar merges the two
updates. At a window of 4 a line named by both halves of a beat reaches its bank twice, and counts as two lines in that
bank. At a window of 16 the condition on new lines applies to what each bank receives, in the order given under *Order*.
A window of two beats can then give a bank the second beat's new line before the first beat's resident line, which is
then new again.

Each bank completes one read-modify-write of a new word every two cycles and merges repeated updates to its current word at
one a cycle. An update that evicts a line or makes a saturation copy holds its bank for two or three cycles more, and
``tex_ready`` can then fall for as long. Evictions drain at one line per two ``clk_fab`` cycles (0.375 lines a nanosecond)
at most. With 100 ns from a write's last handshake to its response, 32 outstanding writes sustain about 0.31 lines a
nanosecond, and a working set that keeps evicting is limited to that rate. The no-stall figure holds for a resident
working set whose counters stay below 4095. A window waits only for the banks that it names: a bank that waits to evict,
because the queue is full or in reset, stalls no window that names only other banks.

Scan
----

In shift mode (``scan_enable`` high) both clocks run at 100 MHz, and the 16 chains shift from ``scan_in`` to ``scan_out``.
The reset synchronizers are bypassed so that shifting never resets the block, and the clock gates are forced open.
