Sampler-feedback counter unit: integration notes
================================================

``sfb_counter`` is a flat hard block of 246.240 x 153.900 um that sits between the texture filter stage (south) and the
memory fabric (north) of one compute unit. It takes the sample stream on ``clk_core`` at 1.0 GHz and writes counter lines
to memory as AXI4 writes on ``clk_fab`` at 750 MHz. This note gives what you need to place, clock, power, route and test it
at the top. What is seen at the ports is specified in *Sampler-feedback counter unit: interface*.

Views
-----

``make handoff`` writes every view from the routed database into ``build/handoff``. ``make handoff-check`` then holds them
to the routed block, and ``make handoff-selftest`` shows that each of its rules fails on a spoiled view.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Checked by ``make handoff-check``
   * - GDS
     - ``6_final.gds``
     - no own check (DRC and LVS are part of sign-off)
   * - LEF abstract
     - ``sfb_counter.lef``
     - size, every pin's direction, layer and position against the routed DEF, pin sides, M9 supply pins, and no M7
       obstruction or pin within 0.048 um of a reserved track centre
   * - Liberty, SS, TT and FF
     - ``sfb_counter_ss.lib`` and so on
     - setup at ``tex_valid``, ``tex_area[63]``, ``axi_awready`` and ``axi_bvalid``, and clock to ``tex_ready``,
       ``axi_awvalid`` and ``axi_wdata[63]`` at 5 fF, against static timing of the routed block at the same corner, within
       6 ps
   * - netlist with scan
     - ``6_final.v``
     - shifted through every chain in Icarus
   * - SPEF
     - ``sfb_counter_ss.spef`` and so on
     - read by the Liberty check
   * - SDC, ``func``
     - ``sfb_counter.sdc``
     - no own check
   * - scan chain definition
     - ``sfb_counter_scan_chains.txt``
     - order, polarity and length of every chain, against a shift through the netlist

Each Liberty view is written in an OpenROAD session of its own with only that corner's libraries, from constraints
without a driving cell, so that the fast view does not get slow clock-to-output figures and no arc contains a driver that
your top adds again. The model leaves out on-chip variation, clock uncertainty and the 10% derate of the SRAMs, which you
apply at the top. Its setup constraints are scalars taken at a zero input transition. The SRAMs have typical views only,
so any arc whose path starts or ends at an SRAM is an estimate, and the Liberty check marks such arcs.

Note that the Liberty model lists ``VDD`` and ``VSS`` as plain input pins of zero capacitance, a simplification of the
tool that writes it. The LEF abstract declares ``clk_core`` and ``clk_fab`` with ``USE CLOCK`` and every other signal pin
with ``USE SIGNAL``, and ``make handoff-check`` holds it to that. The views of the release 1.1 build were written before
``make handoff`` did so, and declare the clock pins ``USE SIGNAL``; a LEF written by the same script from that build's
database differs from them only in those two lines.

Pins and keep-outs
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - south
     - texture stream, lanes 0 to 7 from west to east, ``tex_ready``, ``clk_core`` and ``rst_core_n`` at the centre
     - M5, ``clk_core`` on M7
   * - north
     - AXI4 write port, ``clk_fab`` and ``rst_fab_n`` at the centre
     - M5, ``clk_fab`` on M7
   * - west
     - ``scan_enable``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - M4 and M6
   * - east
     - none
     -

The core sits 2.16 um inside the outline on every side, and that margin holds no cells. Pins lie on the outline. The east
edge has no pins, so your placement can abut it. Each stream pin leaves only 350 ps inside the block (see *Clocks*), so
the filter stage's stream registers belong close to the south edge, below the lanes they serve.

Clocks
------

``clk_core`` enters at the centre of the south edge and ``clk_fab`` at the centre of the north edge, both on M7, so that
the clock trunk never drops below M6. The two clocks are asynchronous. They meet only in the queue SRAM and at
synchronizers. Either clock may run at any frequency up to its rated one, in any ratio and phase to the other.

The port budgets count from the mean clock arrival at the block's registers, not from the clock pin. The texture stream has
650 ps of input and output delay outside the block and the AXI port 600 ps, both measured from that mean arrival. Your
clock tree must therefore reach the filter stage's stream registers at the block's ``clk_core`` pin arrival plus the
block's mean ``clk_core`` insertion delay, and the fabric's AXI registers at the ``clk_fab`` pin arrival plus the mean
``clk_fab`` insertion delay. Any difference comes out of the 350 ps (stream) or 733 ps (AXI) that the block has inside.

The Liberty arcs count from the clock pin, so they already contain the insertion delay. Timing your top with them gives
the same answer as the budgets only if your tree is balanced as above.

Resets
------

Each domain has its own active-low reset pin, asserted asynchronously and released through a synchronizer in the block.
Both clocks must run while either reset is released. No port accepts or offers a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Stream side
     - AXI side
   * - ``rst_core_n`` alone
     - ``tex_ready`` falls at once. Counts, map settings and the epoch are lost. After release the banks are walked
       invalid and ``tex_ready`` rises 256 to 272 ``clk_core`` cycles later.
     - A write already offered on AXI completes with its response. Queued lines are discarded, and no new write starts
       later than 8 ``clk_fab`` cycles after the fall while ``clk_core`` runs at a quarter of the ``clk_fab`` frequency
       or faster.
   * - ``rst_fab_n`` alone
     - Counts and settings are kept. A bank that must evict waits until the queue leaves reset, so ``tex_ready`` can fall.
     - ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` fall at once, outstanding writes are dropped, and ``axi_error``
       clears. Your fabric's side of the port must be reset with ``rst_fab_n``.
   * - both together
     - as for ``rst_core_n`` alone
     - as for ``rst_fab_n`` alone. The queue stays in reset until both sides have left reset.

A line is either written in full (address and data) or not at all.

AXI4 write port
---------------

The block only writes. Every write is one beat of 8 bytes: ``axi_awlen`` 0, ``axi_awsize`` 3, ``axi_awburst`` INCR,
``axi_wstrb`` 8'hff and ``axi_wlast`` 1, with ``axi_awcache`` 4'b0011 and ``axi_awprot`` 3'b000. Every write uses
``axi_awid`` 0, so your fabric keeps writes to one address in the order in which the block made them, as AXI requires for
one ID. Up to 32 writes can be outstanding, and ``axi_bid`` is ignored.

A response other than OKAY sets ``axi_error``, which stays high until a fabric reset clears it at a ``clk_fab`` edge. The
write counts as complete and the block carries on. The flag does not say which write failed.

The writer drains at most one line per two ``clk_fab`` cycles (0.375 lines a nanosecond). With 100 ns from a write's last
handshake to its response, 32 outstanding writes sustain about 0.31 lines a nanosecond.

Filter stage
------------

``tex_ready`` comes straight from a flop, so your stall tree can use it in the same cycle. A beat is transferred at a rising
edge of ``clk_core`` where ``tex_valid`` and ``tex_ready`` are both high.

The block accepts eight samples every cycle without a stall while coalescing leaves at most four distinct counter lines a
beat, spread across banks so that no two share one, each bank takes a line other than the one in its write register at
most every second cycle, and no update evicts a line or saturates a counter. The block is built with ``COALESCE_WINDOW``
at 8, where a coalescing window is one whole beat, so a line named by both halves of a beat (two neighbouring quads)
counts once. Repeated updates to the line that a bank holds merge at one a cycle. Eviction traffic is limited by the AXI
drain rate above, so the figure holds for a resident working set of at most 2,048 lines.

Scan
----

Full scan uses 16 chains of at most 800 flops. Chains 0 to 14 hold ``clk_core`` flops and chain 15 holds every ``clk_fab``
flop, so no chain mixes clocks and no lock-up latch is needed. Shift both clocks at 100 MHz. Every scan flop drives the
chain from its inverting output, so a chain inverts once per flop.

To shift, hold ``rst_core_n`` and ``rst_fab_n`` high, because in shift mode the block's internal resets follow the pins
directly instead of the unscanned reset synchronizers. The clock gates are forced open. Change ``scan_enable`` only
between shift and capture, and leave at least ten clock cycles on each side of each change, because the block times
``scan_enable`` over ten cycles. The scan ports are constrained with 40% of the shift period outside the block (4 ns of
10 ns).

The chain definition gives every chain in this plain text format. Lines that begin with ``#`` are comments.

.. code-block:: text

   chain NUMBER CLOCK SCAN_IN SCAN_OUT LENGTH OUTPUT_POLARITY
   POSITION INSTANCE POLARITY
   ...
   end

The header names the chain (0 to 15), its clock port, its ports and its length. ``LENGTH`` lines follow, one per flop,
from position 0 next to ``scan_in`` to the flop that drives ``scan_out``. ``INSTANCE`` is the flop's name in the netlist,
without the escape character. A polarity is ``true`` when the flop holds the bit that entered at ``scan_in``, and
``inverted`` when it holds its complement. ``OUTPUT_POLARITY`` gives the same for ``scan_out``. The definition is traced
from the routed database through the buffers and inverters between flops.

Power and routing
-----------------

The supply pins are the block's M9 straps: vertical ``VDD`` and ``VSS`` straps 1.6 um wide at a pitch of 10.8 um for each
net, spanning the core height. M8 and M9 carry power only, and the abstract obstructs them over the whole block,
so your only M8 and M9 shapes over the block are the straps that land on those pins.

Static IR drop within the block must stay within 2% of the supply on each rail, measured from the M9 pins with 3 mW for each
bank SRAM and 1.5 mW for the queue SRAM. The drops of the block and of your grid add, so your grid must deliver the supply
at the M9 pins within the chip's IR-drop budget less the block's share.

Every fourth M7 track across the block is reserved for your top-level nets. M7 is vertical with a pitch of 0.064 um and its
first track at 0.016 um, so the reserved tracks lie at 0.016 + 0.256 k um (962 tracks over the width). The block draws no
shape of any net on them, and the abstract leaves a slot of the track's half width and one spacing (0.048 um) free on each
side of every reserved centre. The rest of M1 to M7 is obstructed over the block. Route your nets across the block on
those tracks only, and vertically.

Figures from the release run
----------------------------

These figures come from the release run ``release-4`` (``runs/release-4.rst``), on which release 1.1 is declared; its
routed database is the same as run conformance-4's. Its conformance report fails on the clock layers. Insertion delays are the sign-off run's mean clock arrival at the port registers. The arcs are those of the Liberty views that
``make handoff`` wrote from that database, each within 6 ps of static timing at its corner (``make handoff-check``). No
arc in the table passes through an SRAM, so none rests on the typical-only SRAM views.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - mean ``clk_core`` insertion delay (ps)
     - 267.4
     - 200.0
     - 161.6
   * - mean ``clk_fab`` insertion delay (ps)
     - 144.9
     - 106.8
     - 85.5
   * - setup at ``tex_valid``, rise and fall (ps)
     - -117.5, -117.6
     - -93.1, -95.9
     - -78.3, -80.9
   * - clock to ``tex_ready``, rise and fall at 5 fF (ps)
     - 474.1, 483.2
     - 344.0, 353.7
     - 270.2, 279.1
   * - setup at ``axi_awready``, rise and fall (ps)
     - 149.6, 154.8
     - 98.4, 99.2
     - 71.1, 70.4
   * - clock to ``axi_awvalid``, rise and fall at 5 fF (ps)
     - 371.8, 384.0
     - 261.8, 273.5
     - 199.5, 211.1
   * - chain lengths, chains 0 to 14 and chain 15
     - 636 or 637, and 186
     -
     -
   * - static IR drop, worse rail (% of supply)
     - 1.17
     -
     -

Software
--------

Software sets a map's base address and region size before it samples that map, and flushes before it reads totals. A flush
completes only when every write has its response, so once ``tex_ready`` is high after a flush packet, memory holds every
count taken before it. Between flushes, the lines in use must differ in bank or index (interface, section *Software
rule*). The block has no read channel, so a line replaced by another starts from zero when it returns.
