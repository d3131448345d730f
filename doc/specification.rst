Sampler-feedback counter unit: specification
============================================

``sfb_counter`` counts how often the texture filter touches each region of a feedback map, at both mip levels of a
trilinear sample. It keeps the counts in eight SRAM banks that act as a direct-mapped write-back cache of counter lines, and
writes lines that are evicted, saturated or flushed to memory as AXI4 writes on the fabric clock. One unit sits in each of the
48 compute units of the GPU. The block is implemented flat as one level in ASAP7, closed at the SS corner (0.63 V, 100 C)
with ``clk_core`` at 1.0 GHz and ``clk_fab`` at 750 MHz.

This document is the plan: data formats, pipeline, clocking, floorplan and budgets, with the main sizes and margins derived.
Everything that you can see at the ports, and the outcome wherever requests meet, is specified in *Sampler-feedback counter
unit: interface*. That document is binding for the testbench and the reference model.

Data formats
------------

A stream beat carries eight lanes. Each lane holds ``lane_valid``, ``map`` (3 bits), ``u`` and ``v`` (13 bits each, fine-mip
texel coordinates), ``mip`` (4 bits), ``lerp`` (8 bits, the coarse weight in 1/256) and ``area`` (8 bits). A beat with
``tex_config`` set carries a configuration packet in lane 0, encoded as the interface document states.

Each lane gives two region updates, a fine one at ``mip`` and a coarse one at ``mip + 1``. The coarse weight is
``(area * lerp + 128) >> 8`` and the fine weight is the rest of ``area``, so the two always add up to ``area`` and each fits in
8 bits. At mip 15 the whole area goes to the fine level.

.. list-table:: Keys and words
   :header-rows: 1

   * - Item
     - Bits
     - Layout
   * - line key
     - 23
     - ``{map[2:0], mip[3:0], ly[7:0], lx[7:0]}``
   * - region key
     - 25
     - ``{line key, qy, qx}``
   * - line update
     - 72
     - valid, line key, four 12-bit increments
   * - bank word
     - 64
     - ``{epoch[1:0], dirty, valid, tag[11:0], count3, count2, count1, count0}``
   * - eviction
     - 72
     - index (8 bits) and the word, halved to the current epoch and clean
   * - queue entries
     - 2 x 64
     - entry ``2k`` holds the line's 40-bit address, entry ``2k+1`` its word

A 13-bit coordinate shifted by the smallest region size (16 texels, ``s = 4``) gives a 9-bit region coordinate, so the line
coordinate fits in 8 bits at every region size. The bank is ``{mip[0], ly[0], lx[0]}``, so a sample's fine line (mip ``m``) and
coarse line (mip ``m + 1``) always lie in different banks, and a 2x2 patch of lines at one mip covers four banks. The index is
``{ly[4:1], lx[4:1]}`` hashed with ``{mip[3:1], map, 2'b00}``, and the tag keeps the remaining 12 bits, so a line key can be
rebuilt from bank, index and tag. The hash keeps the same coordinates of different maps, and of mips ``m`` and ``m + 2``, in
different words.

Sums stay in range without wide adders. One beat carries at most 8 x 255 = 2,040 of weight in each level, and a window of
two beats 4,080, so every increment fits in 12 bits before the counter's saturating add.

Pipeline
--------

.. list-table:: Units in pipeline order
   :header-rows: 1

   * - Unit
     - Function
     - Cycles
   * - Stream input
     - input flops behind the south pins, a one-entry skid buffer behind the registered ``tex_ready``, configuration decode,
       the map table and the epoch
     - 1
   * - Weighting stage
     - eight lanes, each giving a fine and a coarse region update from one 8x8 multiply and the map's region size
     - 2
   * - Sort units (2)
     - one per level: a bitonic network ordering the window by region key with invalid entries last, a segmented add that
       merges equal regions, and a fold of the four regions of a line into one line update
     - 6 at the window built (three sort stages, three add stages)
   * - Crossbar
     - the 16 line updates of a window onto the eight bank inputs, merging a bank's fine and coarse candidates when they name
       the same line
     - 1
   * - Bank controllers (8)
     - a two-entry FIFO, the write register, tag check, lazy halving, 12-bit saturating add, eviction register and walks
     - 3
   * - Writeback queue
     - round-robin arbiter, two queue entries per line in the two-clock SRAM, Gray line pointers, AXI writer
     - 2 + crossing

The skid buffer, weighting stage and sort units advance together on one signal, ``advance``, which is low when the crossbar
still holds part of a window. The same signal enables the sort stages' clock gates. ``tex_ready`` is a flop whose next value is
computed from the skid buffer's occupancy and the stall, so the stream sees it at the start of the cycle. A beat that is already
on its way when the pipeline stalls lands in the skid buffer.

The crossbar takes, for each bank, the lowest pending fine slot and the lowest pending coarse slot. It applies them together
when they name the same line, which happens when a beat spans two mip levels. Otherwise it sends the fine one, and the coarse one
waits a cycle. A window whose updates collide on a bank is dispatched over several cycles while the stages above it hold.

Bank controller
---------------

Each bank is one ``fakeram_256x64`` behind the ``bank_sram`` wrapper, clocked through the bank's own clock gate. The write
register holds the newest copy of one word. An update whose index equals that of the write register merges into it in one
cycle with no SRAM access, whatever its tag, because forwarding is by index: tag, valid, dirty and epoch come from the
forwarded word. This is the one-cycle bank loop, and it lets a repeated line stream through a bank at one update a cycle.

Any other update reads the SRAM. In the next cycle the old write register is written back to its own index while the read
word is modified into the new write register, so a bank completes one read-modify-write of a new word every two cycles. The
modify step checks the tag, shifts the counters right by the epoch difference modulo 4, adds the increments with saturation at
4095 and sets the dirty bit. A valid, dirty word of another tag is halved to the current epoch and moved to the eviction
register, and the new line starts from zero. An update that takes a counter to 4095 from below copies the line to the
eviction register and clears its dirty bit. A fresh line can't saturate, because an update carries at most 4,080, so one update
never needs more than one eviction. A bank does not start an update that may need the eviction register while that register
can still be full when the update needs it.

A configuration packet is applied through a drain of every bank. The bank empties its FIFO, writes the write register back,
walks its 256 words as the packet needs, and waits for its eviction register to empty.

.. list-table:: Walks
   :header-rows: 1

   * - Walk
     - Started by
     - Per word
   * - clear
     - core reset
     - write invalid, one word a cycle
   * - flush
     - flush packet
     - read; queue it if valid and dirty; write invalid
   * - flush map
     - set base, set size
     - read; for a valid word of that map, queue it if dirty and write it invalid
   * - epoch
     - advance epoch
     - read; for a valid word of age 3, write it back shifted right by 4 with the next epoch

Writeback queue and clock crossing
----------------------------------

The arbiter takes the eight eviction registers in round-robin order. It computes the line's AXI address from the base in
force, which equals the base at eviction time because a change of base first flushes the map and waits for the eviction
registers to empty. Each line becomes two queue entries, written in consecutive ``clk_core`` cycles. The queue pointers count
whole lines (32 lines in 64 entries) and cross as 6-bit Gray codes through two-flop synchronizers, so the ``clk_fab`` side only
ever sees complete lines.

The AXI writer reads both entries of a line into its own registers before it raises ``axi_awvalid`` and ``axi_wvalid``, and
keeps up to 32 single-beat writes outstanding. Every write uses AWID 0, so the fabric keeps writes to one address in order.
The writer drains one line per two ``clk_fab`` cycles, 0.375 lines a nanosecond. A response frees a place among the 32, and
the next write takes it two ``clk_fab`` cycles later, one cycle to issue the write and one for its handshake when
``axi_awready`` and ``axi_wready`` are high. With 100 ns from a write's last handshake to its response, each place
therefore carries one line every 102.7 ns, and 32 outstanding writes sustain about 0.31 lines a nanosecond.

A flush is complete only when memory holds its lines. After the flush walk has emptied every eviction register, the core side
waits until its write pointer equals the synchronized read pointer, which means the writer has taken every line. It then sends
a request to ``clk_fab`` through a synchronizer. The read pointer moved before the request left, so the fabric side needs only
to wait until the writer is empty and no write is outstanding, and it returns an acknowledge through another synchronizer.
``tex_ready`` rises after the acknowledge.

Resets
------

Each domain has an active-low reset pin and its own reset synchronizer, which asserts at once and releases after two edges of
its clock. Every other flop has a synchronous reset, because no scan flop of the kit has an asynchronous one. ``tex_ready``,
``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are ANDed with their domain's synchronizer output, so no port accepts or
offers a transfer from the moment its reset asserts.

A reset of one domain reaches the other only through synchronizers, so the running domain sees it at one of its own clock
edges. An asynchronous assertion would reach the writer's flops at different times, and could raise ``axi_awvalid`` without
``axi_wvalid``. The queue is cleared by a handshake:

1. The resetting domain's request crosses to the other domain, which puts its side of the queue into reset at a clock edge.
   The writer finishes a write already offered on AXI and drops a line that it had loaded, partly or completely, but not
   yet offered.
2. Each side's "queue in reset" state crosses back as an acknowledge.
3. A pointer is cleared only when the acknowledge from the other side has arrived, and neither side moves its pointer again
   until both sides have left reset. The pointers therefore never differ while either side is running.

While the queue is in reset, the arbiter takes no line, so banks keep their lines and stall when they need to evict. Both clocks
must run while a reset is released.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Pin
     - Serves
   * - ``clk_core``
     - 1.000 ns
     - 10 ns
     - south edge, centre, M7
     - everything but the AXI side
   * - ``clk_fab``
     - 1.333 ns
     - 10 ns
     - north edge, centre, M7
     - queue read side and AXI writer

The clocks are asynchronous. They meet only in the queue SRAM (written on ``clk_core``, read on ``clk_fab``) and at the
synchronizers, whose paths are bounded by ``set_max_delay -ignore_clock_latency`` of 1.0 ns with the hold check removed.

Two modes are signed off. In ``func``, ``scan_enable`` is 0. In ``shift``, ``scan_enable`` is 1 and both clocks run at
100 MHz. Full scan uses 16 chains of at most 800 flops: chains 0 to 14 on ``clk_core`` and chain 15 on ``clk_fab``, so no chain
mixes clocks. The reset synchronizers' flops are the only unscanned flops, and their outputs are bypassed to the reset pins by
``scan_enable``, so shifting never resets the block. The clock gates' test enables are driven by ``scan_enable``.

The flow's own constraints, used for placement and repair, leave ``scan_enable`` free so that repair sees shift paths too,
and time paths from ``scan_enable`` over ten cycles. That holds because ``scan_enable`` changes only between shift and
capture, and the tester leaves at least ten cycles around each change. Sign-off holds ``scan_enable`` constant in each mode,
so no signed-off path rests on that exception.

Clock gates sit on each bank (logic and SRAM), on the sort stages, and on the input, skid and weighting registers. The bank
gate opens while the bank has work. The sort and weighting gates are enabled by ``advance``. The input register holds its beat
through a stall by stopping its clock, which keeps its flops fed straight from the pins and saves a second skid entry.
Because that gate sits in front of the 402 input flops, the clock tree must balance them with the ungated registers, since the
port budgets count from the mean arrival.

Floorplan
---------

The outline is a 1.6:1 rectangle, wider than tall, so that the stream takes the long south edge. Data flows from south to
north in bands.

.. list-table:: Bands from the south edge
   :header-rows: 1

   * - Band
     - Contents
   * - 0 to 8 um
     - stream input flops and the ready flop behind their pins, lanes 0 to 7 from west to east, skid buffer
   * - 8 to 20 um
     - weighting stage, each lane above its pins
   * - 20 to 55 um
     - fine-level sort unit west of centre, coarse-level east
   * - 55 um to the bank band
     - crossbar and bank FIFOs under their banks, queue SRAM and writeback arbiter at the centre
   * - bank band
     - four facing pairs of bank SRAMs, flush with the north edge

In each pair the west SRAM is mirrored (MY) and the east one unmirrored (R0), so both pin edges face a shared channel that
holds the two controllers' SRAM interfaces and hold buffers. The slot between banks 3 and 4 holds the AXI writer and the
``clk_fab`` root below the AXI pins.

The bank row sets the smallest core width. Eight SRAMs of 16.72 um, four channels of 14.5 um, a slot of 10 um and 2 um at
each side edge need

    8 x 16.72 + 4 x 14.5 + 10 + 2 x 2 = 205.76 um.

A 1.6:1 core of width ``W`` has area ``W^2 / 1.6``, so 205.76 um needs a core of at least 26,460 um^2. At 46% utilization that
is 12,172 um^2 of cells and macros, and the nine SRAMs take 5,852 um^2 of it, so the row keeps its margin as long as synthesis
gives at least 6,320 um^2 of standard cells. The figure from the first synthesis and the resulting outline are given under
*Size*.

.. list-table:: Pins
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
   * - texture stream (402 inputs, ``tex_ready``)
     - south, lanes west to east
     - M5
   * - ``clk_core``, ``rst_core_n``
     - south, centre
     - M7, M5
   * - AXI4 write (137 inputs and outputs)
     - north, centre
     - M5
   * - ``clk_fab``, ``rst_fab_n``
     - north, centre
     - M7, M5
   * - scan
     - west
     - M4, M6

Signals route on M2 to M7 less the reserved tracks. The power grid uses M1 and M2 rails, M5 and M6 straps, narrow M7 straps
between the reserved tracks, and M8 and M9 straps for power alone. The block's supply pins are its M9 straps.

Manufacturability rules
-----------------------

Three rules restrict routing and placement. A script reads the installed kit at build time and derives the reserved tracks,
the padded cells and the clock layers from it. ``make conformance`` reads the routed database and reports each rule, and the
block conforms only when each rule below counts zero shapes, zero wire and zero crowded cells.

Every fourth M7 track across the block, starting with the first track at x = 0.016 um, is a routing blockage reserved for the
GPU's top-level nets. A top-level wire of M7 width will run on the track's centre line, so no shape of the block may come
closer to it than the M7 minimum spacing. A shape is on a reserved track when it overlaps the band that reaches half the M7
wire width plus the M7 minimum spacing (0.016 + 0.032 = 0.048 um) to each side of the centre line. A shape that only touches the
band's edge, such as a wire on the neighbouring track, is not on it. The rule covers signal wire, min-area patches, via
enclosures, supply straps and vias, and pins, each with its exact extent in the database.

The clock nets are traced from the clock pins through buffers, inverters and clock gates, and each traced net is in one of two
classes:

.. list-table:: Clock net classes
   :header-rows: 1

   * - Class
     - Definition
     - Layers
   * - trunk
     - drives only buffers, inverters and clock gates
     - M6 and M7, apart from via stacks to cell pins
   * - leaf
     - reaches a register or SRAM clock pin
     - M2 to M5

Wire is the centreline length of routed segments, and vias and min-area patches have no length. A trunk net's vias and wire
below M6 are joined into connected groups. A group is a via stack to a cell pin when it touches a pin of the net and holds at
most 0.5 um of wire, which leaves room for the landing and track jogs on M2 to M5 that one stack needs. All the wire of every
other group below M6 counts against the trunk, as does any trunk wire above M7. A leaf net may have no wire and no via above
M5.

The flow holds the classes in three steps, and none is enough on its own (runs ``signoff-3``, ``guides-1``,
``conformance-4`` and ``conformance-6``). Global routing gives M6 and M7 to the clock nets that it takes for trunk nets, but it takes a net
that drives clock gates for a leaf and one that drives SRAM clock pins for a trunk. After global routing,
``flow/clock_guides.tcl`` sorts the clock nets into the classes above and moves every guide that carries wire off its
class's layers to the layer of the same direction inside them, with square guides at both ends on the layers between.
The detailed router keeps to a guide's footprint but not to its layer, and this OpenROAD has no layer range for one
net in detailed routing, so ``flow/trunk_route.tcl`` then routes the trunk nets alone, before every other net, with
M2 to M5 blocked outside a window of at most 0.3 um round each trunk pin; the windows stop short of each other, down
to the 0.1 um that pin access needs. The flow's detailed route keeps those wires while it routes the rest, except
where it repairs a violation that touches one: it then routes that trunk net again on any layer. Trunk wire therefore
still runs on M2 to M5 where the full route repaired a trunk net, and where a buffer's or clock gate's pins lie so
close that their windows touch. Leaf nets that cross an SRAM horizontally, where M1 to M4 are blocked and M5 runs
north-south, are routed on M6.

With ``TRUNK_ROUNDS="0 1"`` the step runs in two rounds instead, first the trunk nets at even depths of the tree
(counted in cells from the clock pin), then those at odd depths, so that a buffer's input and output windows are never
open together, and its windows also stop short of every other pin of a cell on a trunk net. After each round
``flow/trunk_fix.py`` marks the round's wires FIXED, except on nets that the round's router report names in a violation
other than one with the round's own blockages; the next round and the full route keep fixed wires. Run
``conformance-6`` showed the fixed wires held exactly, but the nets left with a violation in their round went to the
full route and came back worse than in one round, so the default stays one round.

Every flop, clock gate and combinational cell with four or more inputs gets one site (0.054 um) of padding on each side. No
other cell, tap cells included, may overlap the site next to either side of such a cell in its row. Fill and decap cells are
exempt, because they go into every free site after routing.

Power grid
----------

The grid is built by ``flow/pdn.tcl`` on the floorplan and checked against the reserved tracks by ``flow/pdn_check.tcl``.
Both supplies run on every layer below, and the block's supply pins are its M9 straps.

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch per net (um)
     - Direction and role
   * - M1, M2
     - 0.018
     - 0.54
     - row rails under the cells' supply pins
   * - M5
     - 0.12
     - 5.4 (1.08 over the queue SRAM)
     - vertical, reaches the SRAMs' M4 supply pins
   * - M6
     - 0.288
     - 5.4
     - horizontal
   * - M7
     - 0.032
     - 3.584 (14 reserved-track periods)
     - vertical, one strap on the middle track between two reserved tracks
   * - M8
     - 1.6
     - 5.4
     - horizontal, power only
   * - M9
     - 1.6
     - 5.4
     - vertical, power only, supply pins

M7 allows only the widths 0.032, 0.16, 0.288, 0.416 and 0.544 um, and a strap wider than 0.032 um needs 0.072 um to the
next shape, which the 0.224 um gap between two reserved tracks cannot give. The M7 straps therefore stay narrow, and they are
the most resistive part of the path from M9 to the rails. The M8 straps of each net come every 5.4 um so that an M7 strap
carries current about 2.7 um at most. VDD and VSS M7 straps sit one reserved period apart.

Vias above M6 use fixed cut pitches: 0.078 um on V6, 0.08 um on V7 and 0.114 um on V8. The V7 pitch puts 20 cuts in a
1.6 um M8 strap and leaves 24 nm between the outer cuts and the strap's edges. An M7 strap that ends on an M8 strap
therefore keeps more than the 11 nm of line-end enclosure that the DRC deck requires (rule V7.M7.EN.1).

The queue SRAM has its own macro grid of M5 straps at 1.08 um, tied to M6, because the core straps meet its supply pins
with only two M5 straps of each net. The bank SRAMs connect their M4 pins to the core M5 straps.

Static IR drop must stay within 2% of the supply on each rail (14 mV at 0.7 V), with 3 mW added for each bank SRAM and
1.5 mW for the queue SRAM. The worst point of the earlier grid (M8 and M9 at 10.8 um, V7 at 0.078 um) was the queue SRAM,
at 2.052% in the sign-off run ``signoff-2``. The table gives the drop estimated with OpenROAD's ``analyze_power_grid`` on
the placed database of the window-8 netlist, before the clock tree, with both grids built on the same placement. Every
M9 strap is a source, as in sign-off. Cell and SRAM power comes from static timing at TT with a switching activity of 0.1
(53.5 mW in all, 27.5 mW of it in the SRAMs' Liberty models), without the sign-off's SRAM additions. These figures
compare the two grids and are estimates, not sign-off figures. The table's grid has an M7 strap every 20 reserved
periods. The same estimate gave 8.9 mV (1.27%) with one every 14 periods, which the block uses for margin, since the
estimate leaves out the sign-off's SRAM additions.

.. list-table:: Static drop estimate on the placed database
   :header-rows: 1

   * - Point
     - Earlier grid
     - This grid
   * - VDD at the queue SRAM
     - 15.9 mV (2.27%)
     - 10.6 mV (1.52%)
   * - VSS at the queue SRAM
     - 10.8 mV (1.54%)
     - 4.8 mV (0.69%)
   * - VDD, worst bank SRAM
     - 9.3 mV
     - 7.2 mV
   * - VDD, mean over all cells
     - 4.5 mV
     - 3.3 mV

The same estimate put the earlier grid at 15.9 mV where sign-off read 14.4 mV on a netlist with about 15% fewer cells.
Note that before the clock tree each sort-stage clock gate drives its whole gated clock net, so the estimate shows up to
34 mV at those gates on both grids. The clock tree spreads that load over its buffers, and only sign-off on the routed
database gives the final figure.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - stream input to its flop
     - 1000 - 650 = 350 ps after the mean clock arrival, less 30 ps of uncertainty. The input flop lies within about 15 um of
       its pin.
   * - ready flop to ``tex_ready``
     - 350 ps, the same
   * - bank loop
     - 1000 ps less 240 ps SRAM clock-to-output (218 ps typical plus the 10% derate), 30 ps uncertainty, setup and the 5% derate:
       about 650 ps for the tag check, halving, saturating add, forwarding mux and wire
   * - AXI ports
     - 1333 - 600 = 733 ps inside the block
   * - scan ports
     - 6 ns of the 10 ns shift period
   * - flops
     - at most 12,000 on ``clk_core`` and 800 on ``clk_fab``
   * - threshold voltage
     - LVT for flops, clock buffers and most logic, SLVT at most 25% of instances

Port budgets count from the mean clock arrival at the block's registers, so the clock tree's insertion delay is not charged to
the 350 ps. The filter stage must be clocked in step with that mean arrival, and the port registers must lie within 30 ps of
it, which the sign-off clock check holds.

Size
----

The coalescing window (``COALESCE_WINDOW``) moves the size most. It takes 4, 8 or 16 updates per level.
The first count was made with Yosys on the whole RTL, mapped by ABC to the kit's LVT cells at SS, for each allowed window
(run ``size-2026-12-22`` in ``runs/``):

.. list-table::
   :header-rows: 1

   * - ``COALESCE_WINDOW``
     - Cells
     - Flops
   * - 4
     - 52,716
     - 8,207
   * - 8
     - 62,494
     - 9,491
   * - 16
     - 119,603
     - 17,837

At 16 the flops exceed the scan budget of 12,000 on ``clk_core``, so 16 is out. The block is built with
``COALESCE_WINDOW`` at 8, so that each level sorts and merges a whole beat in one network of eight. The filter stage sends
two neighbouring 2x2 quads a beat, so in most beats all eight lanes name one line at each level. At 4 the two halves of a
beat are coalesced apart, such a line reaches its bank twice, and the beat takes two cycles, so such beats give four
samples a cycle. Window 8 costs two more pipeline stages in each sort unit and keeps the flops within the scan
budget.

The planned size is the flow's own count at window 8: 100,889 cells after synthesis (run ``route-2``), under the size
limit of 150,000. The flow also maps with ABC, with its speed script at the 1,000 ps target, where the table above used
ABC's area mapping on every cell of the kit. ``-noabc`` only skips the generic ABC pass inside Yosys's ``synth``. An area
mapping of the same RTL at window 8 gives 62,579 cells, and two settings of the flow make up the difference:

- The flow bars the kit's weakest cells (``*xp*`` and ``*x1p*``), which carry most of the area mapping's inverting gates
  (8,544 ``NAND2xp33``, 7,397 ``OAI21xp33``, 4,723 ``AOI21xp33`` and 4,705 ``NOR2xp33``). Without them the logic maps to
  non-inverting ``AND``, ``AO`` and ``OA`` gates and 10,220 ``INVx1`` cells (5,654 in the area mapping).
- The speed script buffers fanout and adds 11,782 ``BUFx2`` cells, which the area mapping does not have.

No logic was added or removed to reach a count.

RTL freeze and outline
----------------------

The RTL is frozen at the commit that declares it in the README. Any later RTL change needs a reason from a report, a
review or a failing test, and is listed in ``runs/`` with that reason.

The outline is derived from the frozen netlist and then fixed in the floorplan script. After the scan flops are swapped
in, the standard cells take 10,766.2 um^2 and the nine SRAMs 5,852.0 um^2, so a core at 46% utilization needs about
36,126 um^2. These areas come from the netlist at ``COALESCE_WINDOW`` 4, and the outline stays as fixed now that the
window is 8. A 1.6:1 die with a 2.16 um margin on every side, rounded to whole rows of 0.27 um and whole sites of
0.054 um, gives

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 246.240 x 153.900 um (1.6000:1)
   * - Core
     - 241.920 x 149.580 um, 554 rows of 4,480 sites
   * - Starting utilization
     - 45.92% at freeze (window 4), 50.44% at window 8 (run ``signoff-3``)

The core is 36.3 um wider than the 205.76 um that the bank row needs, so the row keeps its channels.
