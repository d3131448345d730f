conformance-3: trunk clock nets routed first and alone, with M2 to M5 blocked outside their pins
================================================================================================

The third attempt at the clock-layer rules of the conformance report. The first two kept the trunk nets' guides on
M6 and M7 (the global router's clock layer range, then moving guides after global routing, run guides-1); the detailed
router keeps to a guide's footprint but not its layer, and left 436.5 um of trunk wire below M6 on 156 of 194 nets in
release-2. This attempt takes the layers away instead of steering: the trunk nets are routed first, alone, with every
track of M2 to M5 blocked except in a window round each of their pins, and their wires would then be held while the
other nets route.

Only the first half was run. The second half, holding those wires during the full detailed route, needs a detailed
route of the whole block (35.4 GB and 2 h 37 min in release-2), which could not run beside the release run release-3
on this machine, and it is not scripted.

How it ran. ``scripts/trunk_first.tcl`` (committed with this record) on release-2's global-routed database
(``5_1_grt.odb``, commit ``8457dfd``), outside make, 6 threads, 14:05 to 14:55 UTC on 2026-12-23, beside the release run's placement and clock tree. The script
takes every signal net other than the 194 trunk nets out of the database (102,241 nets), puts an obstruction on M2, M3,
M4 and M5 over the whole die less a window of 0.3 um round the box of each of the trunk nets' 1,260 pins (2,535
rectangles a layer), and runs ``detailed_route`` on M2 to M7 with ``-droute_end_iter 1``. ``scripts/conformance.tcl``
then read the result with release-2's rules. A first try of the same set-up with 30 iterations on 4 threads was
stopped during its second pass: the first pass alone took 32 minutes and 21.9 GB, because the router's cost follows
the die's area and its obstructions, not the number of nets.

.. list-table:: Run (``/usr/bin/time`` and the router's log)
   :header-rows: 1

   * - Item
     - Figure
   * - wall time, peak memory
     - 49 min 41 s, 23.0 GB (6 threads)
   * - router violations after its first and second pass
     - 374 and 90 (the run ends there; they are not repaired)

.. list-table:: Clock-trunk rule (``scripts/conformance.tcl``)
   :header-rows: 1

   * - Database
     - Trunk wire outside M6 and M7 and pin via stacks
     - Nets whose largest group below M6 holds over 2 um
   * - release-2, routed block
     - 436.5 um on 156 of 194 nets
     - 53
   * - conformance-3, trunk nets alone
     - 111.6 um on 103 of 194 nets
     - 9

The leaf rule was not measured here: leaf nets were taken out with the rest. In the same report, 1,016 via stacks to
cell pins hold 178.5 um of trunk wire below M6 within the rule's 0.5 um a stack.

What is left, read from the routed DEF of this run: the tree builder puts the sinks of one trunk net side by side, so
that the windows of neighbouring pins merge, and the router joins those pins on M2 and M3 inside the merged window
before it goes up. ``clknet_4_8__leaf_u_coarse_sort/stage_clk`` has three buffer inputs within 1.2 um of each other
(x = 169.28 to 170.40 um, y = 30.2 to 31.1 um), joined by 2.44 um of M2 and M3; its other pins rise straight to M6.
With the window at 0.3 um the attempt therefore stops at about a quarter of release-2's miss even before the other nets
are routed beside it, and it cannot close the rule. A smaller window (pins rising alone) or a rule that lets a
group joining two pins of the net count as their stack are the next steps; neither is tried.

Verdict: the attempt does not close the clock-trunk rule, and the conformance row stays in ``signoff/pending`` with
release-3's figures. The flow is unchanged by this run.
