conformance-4: clock trunk nets routed first, alone, in the flow, and held through the full detailed route
========================================================================================================

The fourth attempt at the clock-trunk rule of the conformance report, and the first that runs end to end in the flow.
Attempt 3 (run conformance-3) routed the trunk nets alone with M2 to M5 blocked outside a 0.3 um window round each
pin, but left 111.6 um below M6 where the windows of neighbouring pins merged, and it never held those wires through
a full route. This attempt adds both halves to the route stage as ``flow/trunk_route.tcl``, run between global and
detailed routing (``make route``):

* the guides of every other signal net are taken off for the step, so that the detailed router routes the trunk nets
  alone but in the real database (the other nets stay, unrouted; attempt 3 deleted them);
* M2 to M5 are blocked outside a window round each trunk pin; a window is at most 0.3 um on each side of its pin and
  stops 0.05 um short of the window of any other trunk pin, down to 0.1 um, which pin access needs;
* the step ends by taking the blockages off and giving the guides back, and the flow's own detailed route
  (``do-5_2_route``) then routes every other net around the trunk wires, which it keeps unless it repairs a
  violation there.

How it ran. On the global-routed database of this session's rebuild of commit ``737d2b1`` (``make final
NUM_CORES=8`` from an empty build folder, 20:13 UTC on 2026-12-23; stopped by hand when its detailed route began at
21:03), with the script and Makefile of this record's commit, 8 threads throughout, each step by hand with the
commands of the new route recipe: the trunk step (``WINDOW=0.3``, ``ITERS=3``), then the flow's ``do-5_2_route
do-5_3_fillcell do-5_route do-5_route.sdc``, then ``make final``.

Tries of the trunk step, each measured by ``scripts/conformance.tcl`` on its output (trunk nets routed, other nets
not yet):

.. list-table:: Trunk step alone (``flow/trunk_route.tcl``, 8 threads)
   :header-rows: 1

   * - Try
     - Set-up
     - Result
   * - 1
     - M2 for vias only (lowest routing layer M3), M3 to M5 blocked, windows narrowed between pins of one net down
       to 0.02 um
     - stopped in the first pass: two nets found no path (DRT-0255), one at a bank SRAM's delay buffer
   * - 2
     - M2 to M5 blocked, windows of 0.3 um narrowed between pins of one net down to 0.1 um (244 of 1,260 narrowed)
     - 86.952 um below M6 on 91 of 194 nets; 81 router violations left after 4 passes; 21 min 56 s, 23.1 GB
   * - 3
     - as 2, windows narrowed between any two trunk pins (496 narrowed)
     - 44.980 um below M6 on 52 of 194 nets; 127 router violations left (79 spacing, 37 shorts with the power
       straps or the blockages, 11 line-end); 22 min 0 s, 23.1 GB

What try 3 leaves, read from its wires: a buffer's input and output pins, and a clock gate's CLK and GCLK pins, lie
about 0.1 um apart, so their windows (each at the 0.1 um that pin access needs) still touch, and a chain of windows
of different nets lets the router join two pins of one net on M2 and M3. In ``u_coarse_sort/stage_clk`` the M2 wire
runs 1.2 um from ``clkbuf_0_u_coarse_sort/stage_clk/A`` over that buffer's own output window and the clock gate's
input window to the gate's GCLK pin.

The full route. With try 3's trunk wires in the database, the flow's detailed route ran 1 h 17 min 22 s at 8 threads
(34.97 GB peak), from 40,149 violations after its first pass to 0; fill, the ECO stage (report only) and ``make final``
followed. Global routing had taken 14 min 43 s and the trunk step 22 min 0 s before it.

.. list-table:: Conformance report (``scripts/conformance.tcl``) and sign-off timing
   :header-rows: 1

   * - Database
     - Trunk wire outside M6, M7 and pin via stacks
     - Leaf wire above M5
     - Reserved tracks, padding
     - Sign-off setup at SS / hold at FF, ``func`` (ps)
   * - release-3 (release 1.0), for comparison
     - 436.529 um on 156 of 194 nets
     - 52.704 um on 3 of 820 nets
     - pass, pass
     - +4.6 / +5.6
   * - this run, trunk step only (try 3)
     - 44.980 um on 52 nets
     - not routed
     - pass, pass
     - 
   * - this run, routed (``6_final.odb``, ``make conformance``; its summary is ``runs/conformance-4.txt``)
     - 212.720 um on 98 nets
     - 56.832 um on 6 nets
     - pass, pass
     - +8.8 / +6.7

What the full route does to the trunk wires. The detailed router keeps a pre-routed net while it routes the others,
but where it repairs a violation that touches one it rips that net up and routes it again on any layer: the trunk step
left 127 violations of its own (79 spacing, 37 shorts with the power straps or the blockages, 11 line-end), and the
full route's repairs touched more. ``clk_fab``, whose pin is on M7 at the north edge, came back with a 16.8 um M5 wire
from the edge down to its first buffer; the bank clock-gate nets came back with 3 to 4 um groups on M3 and M5. So the
full route put 167.7 um back on top of the trunk step's 45.0 um, and the trunk rule still fails, at half of release
1.0's figure. The leaf rule is unchanged in kind: the leaf nets that cross an SRAM's row horizontally are routed on
M6.

What was tried towards the next step, on the platform's sample design ``gcd`` (outside the project, in a scratch
folder, after its own trunk step): copying each trunk net's wires into special wiring and marking the net special
before the full route. The detailed router then keeps those shapes as fixed obstacles, routes the other nets around
them and converged to 0 violations, but it drops the nets' regular wiring. Writing that back, by appending each net's
wire from the trunk step's database and removing the special wiring, gave the trunk step's wires exactly; but a
detailed route of the restored design found 9 spacing violations between the trunk wires and other nets on M1 and M3,
and repaired them by routing ``clknet_0_clk`` again on M2 to M4. The router did not hold the other nets to the spacing
of regular wiring from the special shapes, so this way of holding the trunk wires is not ready either. The lowest
routing layer alone cannot hold a net to via stacks either: with M6 as the lowest layer, or M4, ``gcd``'s clock net
found no path (DRT-0255), because, as its grid graph is built (read in the router's source), a layer below the lowest
routing layer gets via edges only where tracks of both layers cross, and ASAP7's M2 to M6 tracks seldom cross over one
access point.

Verdict. The attempt halves the trunk miss (436.5 to 212.7 um, 156 to 98 nets) and does not close either clock-layer
rule. The step stays in the route stage, since it costs 22 minutes and the routed block meets the same limits (the
whole ``signoff run`` in ``func`` and ``shift`` on this build, started by ``make signoff`` at 00:12 UTC on 2026-12-24:
SIGNOFF PASS, 29 passed; setup at SS +8.8 ps in ``func`` and +153.5 ps in ``shift``, hold +6.7 ps at FF and +26.6 ps
at SS, IR drop 1.17%, DRC 0 beyond the 43,843 markers of stock classes, power 66.1 mW; own checks: clk_core skew 59.4
ps and insertion 255.5 to 315.0 ps at SS, SLVT 3.9%, every own check but the conformance report passing; this is not a
recorded run and not a release run). Next steps: hold the trunk wires through the full route in a way that keeps
regular spacing to them (special wiring did not, on ``gcd``), and keep windows of different trunk nets apart where a
buffer's or clock gate's pins lie 0.1 um apart, by routing the trunk nets in two rounds of alternate tree levels.
