Sampler-feedback counter unit: verification
===========================================

The top-level testbench (``tb/sfb_counter_tb.sv``) drives the stream and an AXI slave memory, and checks every AXI write and
the final memory image against the reference model (``model/sfb_model.sv``). The model was written from the interface
document alone. It takes the sequence of transferred beats and predicts every write, per address and in order, with the
words' counters, tag, valid, dirty and epoch bits. Writes to different addresses may leave in any order, so the scoreboard
matches them per address.

You run the bench through the sign-off command:

.. code-block:: sh

   signoff run signoff/sfb_counter.toml --only lock,design,bench,coverage,mutants --out build/signoff-function

Runs
----

Each run is selected by ``+test=NAME`` and takes an optional ``+seed=N``. All twelve together take about 2.2 s of
simulation in Verilator. The bench check takes about 80 s, nearly all of it in building the bench.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives and checks
   * - ``workload``
     - eight lanes every cycle as the filter stage sends them, 600 beats of warm-up and 2,400 measured: two neighbouring
       quads of one primitive at mip 0, walked in raster order over its tile, so that both halves name one line at each
       level in about two thirds of the measured beats; beats that straddle a line in either direction; and about one
       beat in five with a second primitive at mip 2 of another map in lanes 4 to 7. The plan keeps the no-stall
       condition, every beat must be under it in the model and taken in one cycle, and nothing may be evicted or
       saturated. Prints ``FIGURE samples`` and ``FIGURE cycles`` and gives the activity for power
   * - ``workload_split``
     - the earlier workload plan: lanes 0 to 3 in one line of map 0 at mip 0 and lanes 4 to 7 in one line of map 1 at
       mip 2, four lines in four banks held for two to four beats, 2,400 measured beats that must be taken in one cycle
       each
   * - ``random``
     - mixed traffic with random backpressure on AW, W and B and random response latency, up to 32 writes outstanding
   * - ``conflicts``
     - one index of a bank with another tag, a line from both levels in one window, beats spanning two mips, the same line in
       consecutive beats, re-allocation after eviction
   * - ``saturation``
     - counters stepped through 3964, 3966, 4094 and 4095 in every bank, saturation again after decay and replacement
   * - ``epoch``
     - five and more advances with lines of every age
   * - ``flush``
     - flushes during traffic and with evictions pending, a full queue, memory checked in the first cycle that ``tex_ready``
       is high after the flush, with slow responses
   * - ``reconfig``
     - SET_BASE and SET_SIZE with resident lines
   * - ``mip15``
     - mip 15, region sizes 16 and 128, coordinates at the top of the range
   * - ``reset_core``
     - core resets in mid-traffic, during a stall, while a full queue drains and on an idle core with dirty lines; an access
       in the first cycle after each reset walk
   * - ``reset_fab``
     - SLVERR and DECERR responses, with ``axi_error`` held through a flush and more traffic, then a third error and a
       fabric reset in mid-traffic; an AXI transfer in the first cycle after the release. Then a blocked bank: after a
       flush, the fabric is held in reset, bank 6 gets four lines of one index (the second evicts the first, which the
       queue can't take, and the last two fill its FIFO), and 40 beats of two lines in bank 0 must be taken within 400
       cycles while bank 6 waits (123 cycles at seed 1)
   * - ``review``
     - the cases of the second review: maps 0 and 1 at line (0,0), mips 0 and 2, a line written twice while its first
       write is outstanding; and three cases that must be taken without a stall: one line a beat, lanes at mips 2 and 3
       naming one mip-3 line, and two neighbouring quads of one line at both levels with a new line every second beat
       over all eight banks

Every run also checks the ports: valid held until ready, AWID 0, at most 32 outstanding, ``tex_ready`` low at once when
``rst_core_n`` falls and high again 256 to 272 cycles after release, no new write more than 8 ``clk_fab`` cycles into a
core reset, and the AXI handshake outputs low at once when ``rst_fab_n`` falls. Each of these checks was seen failing on a
deliberately broken copy of the RTL.

Every transfer must also be of a beat that the stream driver was given. Until commit 89ae0d6 the driver ran once at
time zero and put its unset offer on ``tex_valid``: at a zero start the two beats that the core took carried no lane,
but at a random power-up state (Verilator's ``+verilator+rand+reset+2``, seed 1) they carried lanes that the core
counted, and ``workload`` met an eviction in its measured section (gate-level simulation of run signoff-3, and the RTL
bench at that state). The check fails the old driver at 270.5 ns, on the first cycle of ``tex_ready``. In run
release-1 every gate-level run passes on both netlists at all four power-up states, and in runs release-2,
release-3 and release-4 the sign-off run's 24 gate-level items pass.

No-stall watch
--------------

Every run also holds the block to the no-stall condition of the interface. The watch reads the line updates that the model
applies to each bank in each cycle. A section opens with a beat taken after 32 cycles in which ``tex_ready`` was high, no
beat was offered, both resets were released and every predicted write had been seen on AXI, so that no bank holds work.
It stays open while every cycle meets the condition:

- at most four line updates, and at most one in each bank, counting a line that both levels name once;
- a line other than the bank's previous one at most once in two cycles, where the first line of a section counts as new;
- no eviction, saturation copy or configuration packet.

While a section is open, ``tex_ready`` must be high in every cycle that offers a beat, so each beat is taken in the cycle
after the one before it. A case that expects no stall also fails when the model finds any of its beats outside the
condition, so that a plan that strays from it can't pass unchecked. The workload ends with 3,000 beats in one section.

``bash tests/cases/no_stall/no_stall_selftest.sh`` builds two broken copies and expects each to fail (about 1 minute). A
copy of the RTL with ``COALESCE_WINDOW`` at 4 fails ``workload`` when a beat is refused nine beats into its section,
because the halves of a beat reach their bank as two updates. A copy of the bench with 800 beats in the review's mip-3
case fails because a counter saturates and the model finds only 409 of them under the condition.

Window of 16
------------

``make window16`` (``tests/cases/window16/window16.sh``, about 3 minutes) builds a copy of the RTL and the bench with
``COALESCE_WINDOW`` at 16 and runs ``stream16``, which the window-8 runs leave out. With AXI always ready it makes lines
resident and then holds ``tex_valid`` high through two evictions. One stream names one line of bank 0 in every even beat,
with two evictions in two windows. The other names four lines a beat, in banks 0 to 3 and 4 to 7 in turn, with evictions
in two consecutive beats. The last 300 and the last 600 beats must each be taken one a cycle, after the stall that the
evictions cause. The script also builds a copy whose stream input sets its window flag after every step with a beat.
That copy inserts a bubble after every window once the evictions have stalled the stream, so it must fail, and it takes
450 and 900 cycles. Both copies agree with the model at every flush. No line appears twice
in a window, so the test shows that no sample is lost or counted twice, not that beats are paired as the model pairs
them.

Mutants and coverage
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Result (``make function`` with the bench of the blocked-bank case, RTL unchanged since ``372ec78``, window 8)
   * - mutants caught over all modules
     - 26 of 30
     - 28 of 30 (27 of 30 before the blocked-bank case)
   * - mutants caught in control logic
     - 14 of 20
     - 20 of 20
   * - lines covered
     - 90%
     - 99.2% (516 of 520)
   * - branches covered
     - 90%
     - 98.4% (241 of 245)

Two mutants survive, of the three that survived at a window of 4 and before the blocked-bank case. No input that the
interface allows exposes them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it is not seen
   * - 12, ``sort_unit.sv``, reset term of the stage clock enable stuck at 1
     - The internal core reset lasts at least two ``clk_core`` edges. At the first the crossbar clears its hold registers,
       so ``advance`` is high at the second and the stage clears anyway.
   * - 18, ``weighting_stage.sv``, reset of ``second_valid`` lost
     - The same: the first stage's cleared valid bit reaches the second stage at the second reset edge.

Mutant 23 (``crossbar.sv``, bit 1 of bank 6's step count inverted in ``hold_busy``) survived until ``reset_fab`` gained the
blocked-bank case. It keeps a held window waiting for bank 6 whenever bank 6 is not ready, even with no line of the
window in bank 6, so a bank that waits to evict stalls windows that name only other banks. The interface rules that out
(*Throughput*), and the case checks it: with the mutant, the 40 beats of bank 0 are never taken and the run fails on the
stream time-out. The case rests on the bank FIFO's depth of two: with a deeper FIFO, bank 6 would stay ready and the
case would not test a waiting bank.

Uncovered points: the default of the writer's load state (an unused code), the flush-walk branch that no packet starts
(``WALK_CLEAR`` outside reset), the saturation of a merged sum (at most 2,040, the weight of one beat), and the scan bypass of the
reset synchronizers (the bench holds ``scan_enable`` low).

Known weaknesses
----------------

- Losing ``modify_valid`` from a bank's clock enable delays an eviction until the bank's next activity. A flush hides it,
  and the interface states no bound on how soon an eviction reaches AXI, so the bench can't catch it.
- Losing the queue-open term of ``eviction_ready`` drops a line only in the cycle in which a fabric reset arrives, where the
  bench can't tell whether the line was still in its bank.
- Clearing the write pointer at a core reset is hidden by the drop of a partly loaded line; no seed caught it.
- The bench runs window 8 only, since it may not override the design's parameter. The no-stall self-test builds a copy
  at 4, and ``make window16`` a copy at 16 that runs one test. At 16 the watch counts a window's updates in the cycle of
  its second beat, so it does not judge the eight-bank stream of that test.
- The watch opens only after 32 quiet cycles and takes every write register as unknown, so it does not judge the cycles
  right after a stall or a configuration packet, or traffic that is never idle. It opens only in ``workload``,
  ``workload_split`` and ``review``, and every other run ends with no section.
- The workload keeps both weights of every lane above zero (lerp 64 to 191, area 2 to 4), so that each lane names a
  line at both levels. Its measured window has one seed, one region size (16 texels), and mips 0 to 3 only.
- The warm-up of ``workload_split`` starts while its two base settings are still being applied, so the watch does not
  judge it.
- The RTL's immediate assertions are disabled by the bank's synchronised reset only. At a random power-up state
  (``+verilator+rand+reset+2 +verilator+seed+2``) that reset starts high, and the assertion on the walk index in
  ``bank_controller`` fails at 1 ns, before the reset arrives, in ``workload`` and ``workload_split``. Seeds 1 and 3
  pass. Only RTL simulation at random power-up meets this; the gate-level runs of the sign-off command carry no
  assertions.

Own checks
----------

``make check-place`` holds the placed design to the floorplan and scan targets. It was seen failing on a copy of the
database with bank 2 rotated to R0 (orientation, channel and halo failures) and on the database of run ``place-2``, whose
repair cells had their supply pins on no net (``runs/place-3.rst``). Its check of the die against the frozen outline
failed on a copy of run signoff-3's placed database whose die was widened to 248.400 x 155.250 um, the same 1.6:1
aspect, which the aspect check passed.

``make check-place`` also fails when SLVT cells make up more than 25% of the instances, and ``make clock-check``
(``scripts/clock_check.tcl``) fails on the routed database when the ``clk_core`` skew at SS exceeds 80 ps, the latest
insertion delay at SS exceeds 350 ps or the SLVT share exceeds 25%. Both count every standard cell but filler and
spacer cells (``scripts/slvt_share.tcl``), as the flow's stage report does, and leave macros out. The clock check
times the routed database with its SPEF at both corners, as the final report does. ``make check-place-selftest`` swaps
LVT cells for their SLVT twins in a copy of the placed database until 30% are SLVT, and ``make clock-selftest`` plants
three faults in copies of the routed database: a ``clk_core`` leaf buffer, traced up to the port, swapped for the
weakest delay cell (``HB1xp67``), every buffer that the ``clk_core`` port drives swapped for it, and 30% SLVT cells.
Each copy must fail its limit. On run release-6's databases the placed SLVT copy failed (29,005 of 96,680 instances,
30.0%), the unchanged routed database passed the clock check (59.4 ps of skew, 255.5 to 315.0 ps of insertion), and
the late leaf failed with 134.2 ps of skew and the slow root with 536.9 ps of insertion. On the same routed database,
``make clock-check`` and ``make clock-selftest`` of ``1cacc91`` counted 4,208 SLVT of 107,161 instances (3.9%) and
failed the SLVT copy at 32,149 of 107,161 (30.0%).

``make xcheck`` (``scripts/xcheck.sh`` with ``tests/xcheck_tb.sv``) simulates the RTL in Icarus with four-state values:
both resets low for 16 cycles and released up to 11 ns apart in either order, SRAM contents unknown, inputs idle or random,
and a small AXI slave. For 2,000 cycles after release it checks that ``tex_ready``, ``axi_awvalid``, ``axi_wvalid``,
``axi_bready`` and ``axi_error`` are never unknown, and that the AW and W payloads are known while their valid is high. It
was seen failing on copies of the RTL without the reset of ``skid_full`` or of the writer's ``address_pending``. A copy
without the reset of the ready flop passes, correctly: the flop's next value is 0 while the banks walk, whatever its own
state. The check covers power-up only, not a reset of one domain in mid-traffic.

Icarus 13 drives only the low bits of a continuous assignment to an indexed member of a packed struct, so the crossbar
assigns its increments as a whole member, and the script stops on any such assignment.

``make scan-check`` reads the chains that placement stitched (``scripts/scan_stitch.tcl``), writes the chain definition
(``scripts/scan_chains.tcl``) and the netlist, and shifts a random pattern through every chain in Icarus with
``scan_enable`` high and both clocks at 10 ns (``scripts/scan_shift.py``). Every flop's output is compared with its listed
place in the definition, so a swap of two flops in the listing fails (``make scan-selftest`` cuts chain 3 and swaps two
flops of chain 5, and both are caught). Each chain must give its pattern back after exactly its listed length, inverted when the length
is odd, because every scan flop has only an inverted output. It failed on a netlist copy with one SI moved nine flops back
(the output fitted a delay of 549 cycles instead of 558) and on one with an SI tied low. The simulation has no delays apart
from 50 ps of clock-to-output, so it shows connectivity, length and polarity, not shift timing.

Own checks of the hand-off views
--------------------------------

``make handoff-check`` holds the LEF abstract to the routed DEF (size, every pin with its edge, layer and place,
``USE CLOCK`` on the two clock pins and ``USE SIGNAL`` on the other signal pins, M9 supply pins, no obstruction within
0.048 um of a reserved M7 track) and the Liberty arcs of each corner to static timing
of the routed block at that corner (``tex_*`` input setup, clock to ``tex_ready``, ``axi_*`` input setup, clock to an
``axi_*`` output), within 6 ps. In run signoff-3 a tolerance of 5 ps or 3% let the 12 ps slow arc of the self-test pass at SS (3% of 485 ps), so the share was dropped. Arcs through an SRAM rest on its typical-only view and are
marked as estimates. ``make handoff-selftest`` feeds a LEF with a wrong size, a moved pin, ``clk_core`` as ``USE SIGNAL``,
supply straps on M8 and an obstruction over a reserved track, and a Liberty view with one arc 12 ps slow, and expects each to fail (the clock-pin case, and the
whole LEF check, were run by hand on a LEF written by the same script from release-4's database: the good LEF passes,
each of the five bad ones fails its rule, and release-4's own LEF fails on its two clock pins). The Liberty check
uses the same timer as the views, so it finds faults of the views (corner, loads, driving cell, parasitics), not of the
timer.

The conformance report (``make conformance``) and its self-test (``make conformance-selftest``, four bad databases: a
strap on a reserved track, a patch that reaches one, a trunk segment on M4 and a padding site taken) are described in the
specification under the manufacturability rules.

