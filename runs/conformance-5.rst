conformance-5: listed trunk nets rerouted on the routed database from their class guides
==========================================================================================

The fifth attempt at the clock-trunk rule of the conformance report. Run conformance-4 showed that the trunk step
leaves 45.0 um below M6 and that the full detailed route adds the rest, where it repairs violations next to trunk
wires. This attempt works after the full route instead: it takes the wires off every trunk net that the report lists
and routes only those nets again, in the detailed router's incremental mode, with every other net's wires in place.
The route stage leaves each trunk net with guides on M6 and M7 over the net and on M1 to M5 only in the global-routing
cell (0.57 um) of each pin, so a router that kept to its guides' layers would leave at most a via stack and a short
jog at each pin.

How it ran. On the routed database of run conformance-4 (``5_route.odb``, the flow of commit ``5cc42d2``), outside
make, from 01:40 UTC on 2026-12-24, beside the placement and clock tree of release run release-4. The wires of the 98
trunk nets listed in conformance-4's report were taken off, and ``detailed_route`` ran on M2 to M7. A first try (6
threads) was stopped during its second pass, because each pass took about 25 minutes and the run would have met the
release run's trunk step on this machine's memory. The second try (7 threads) ran the first pass only
(``-droute_end_iter 0``) and wrote the database: 17 min 30 s, 35.2 GB. It ran as a scratch script;
``scripts/trunk_reroute.tcl``, committed with this record, holds the same commands without that script's diagnostic
prints and has not been run itself. ``scripts/conformance.tcl`` then read the result with the same rules.

.. list-table:: Conformance report of the result, against the database it started from
   :header-rows: 1

   * - Rule
     - conformance-4 database
     - after the reroute (first pass, 275 router violations left)
   * - clock trunk: wire outside M6 and M7 and pin via stacks
     - 212.720 um on 98 of 194 nets
     - 251.425 um on 83 of 194 nets
   * - clock leaf: wire above M5
     - 56.832 um on 6 of 820 nets
     - 56.832 um on 6 of 820 nets (not rerouted)
   * - reserved tracks
     - 0 shapes
     - 38 shapes (10 segments, 20 vias, 8 patches); the ten that the report names are of three rerouted trunk nets

Findings. Some nets came back clean (``clk_fab``: 16.9 um on M5 before, 0.14 um after; 15 fewer nets listed), but
others came back with more wire below M6 than before, in connected groups of 3 to 6 um that run far outside the
0.57 um pin cells: ``clknet_0_g_bank[6].u_bank/gated_clock`` 17.2 um in 7 groups, ``clknet_0_g_bank[3].u_bank/gated_clock``
17.1 um. The first pass of the incremental route, like the full route, keeps to the guides' footprint but not to their
layers, and its 275 open violations, the reserved-track shorts among them, would be repaired in later passes that
reroute trunk nets again. The attempt does not close the rule, and every pass of it costs a fifth to a third of the
full detailed route's time, so it was not put into the flow. The conformance item stays in ``signoff/pending`` with
conformance-4's figure.
