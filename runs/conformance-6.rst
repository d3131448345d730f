conformance-6: trunk nets in two rounds of alternate tree levels, each round's clean wires fixed
=================================================================================================

The sixth attempt at the clock-trunk rule of the conformance report. Run conformance-4 left two causes: the trunk
step itself leaves wire below M6 where a buffer's or clock gate's input and output windows touch (45.0 um on 52
nets), and the full detailed route adds the rest (212.7 um in all), because where it repairs a violation next to a
trunk net it rips that net up and routes it again on any layer. This attempt takes each cause at its own step:

* ``flow/trunk_route.tcl`` routes the trunk nets in two rounds, first the nets at even depths of the tree (counted in
  cells from the clock pin), then those at odd depths, so that a buffer's input and output windows are never open
  together; a window now also stops short of every other pin of a cell on a trunk net, so that a trunk wire cannot
  take the output pin of a leaf net's driver;
* after each round ``flow/trunk_fix.py`` encodes the round's wires again with the FIXED wire type, which the
  detailed router keeps while it routes every other net round them (it reads a net as fixed from the wire type of
  its first path, and a fixed net switches its repair passes to incremental rip-up). A net that the round's router
  report names in a violation stays ROUTED, so that the full route can still repair it; violations between one net
  and the round's own blockages on M2 to M5 do not count, since the round takes them off. A net left ROUTED gets
  windows again in the next round. The script compares each net's shapes before and after the rewrite.

Before the block, on the platform's sample design ``gcd`` (outside the project, in a scratch folder, 4 threads): the
two rounds routed its two trunk nets with 0 violations, both were fixed, and the full detailed route converged to 0
violations with their wires unchanged shape for shape. The same full route with the wires of an older trunk route
fixed (no windows round the other pins) stopped with DRT-0255 on the leaf net whose driver's output pin lay under a
fixed trunk wire, which is why the windows now keep those pins clear. Reading the routes back from a DEF with
``+ FIXED`` (``read_def -incremental``) loaded no wires, so the script encodes the wires in the database itself.

How it ran. Commit ``993f02e`` (route stage in two rounds, global routing a stage of its own), in a copy of release
run release-4's build folder, ``make signoff NUM_CORES=8``. The copy's stage stamps were of the older format, so make
built floorplan, placement and clock tree again (06:13 to 06:50 UTC on 2026-12-24), bit for bit as release-4
(``2_floorplan.odb``, ``3_place.odb`` and ``4_cts.odb`` compared with ``cmp``). Global routing, whose inputs are
release-4's, was not run again: its stamp was written by hand and the route stage started from release-4's
``5_1_grt_pre_trunk.odb``. A first start at 06:51, whose fix step counted every violation of a round, was stopped
during round 1, when round 0 had left 42 of 70 nets unfixed for violations that were mostly with the round's own
blockages; the rule above, which commit ``993f02e`` holds, replaced it, and the route stage started again at
07:08:42.

.. list-table:: The route stage, 8 threads
   :header-rows: 1

   * - Step
     - Result
     - Time, peak memory
   * - round 0: 70 nets at even depths; 379 windows, 377 narrowed, 1,722 other pins kept clear
     - violations after each of 4 passes 328, 269, 262, 202 (135 of them with the round's blockages only); 41 nets
       fixed, 29 left ROUTED
     - 13 min 28 s (router 11 min 55 s), 17.7 GB
   * - round 1: 124 nets at odd depths and the 29 left ROUTED; 1,121 windows, 1,120 narrowed, 980 other pins kept
       clear
     - violations 1,046, 995, 862, 684 (443 with the round's blockages only, most of the rest spacing and shorts to the
       M5 and M6 power straps); 70 of 153 nets fixed, 83 left ROUTED
     - 27 min 29 s (router 25 min 31 s), 23.0 GB
   * - full detailed route (``do-5_2_route``), 111 trunk nets fixed
     - violations after each pass 40,141, 5,067, 3,373, 109, 6, 1, 1, 0
     - 1 h 10 min 28 s, 35.1 GB

.. list-table:: Conformance report (``scripts/conformance.tcl``), trunk rule; reserved tracks and padding passed on each
   :header-rows: 1

   * - Database
     - Trunk wire outside M6, M7 and pin via stacks
   * - conformance-4, trunk step in one round (for comparison)
     - 45.0 um on 52 nets after the step, 212.7 um on 98 nets routed
   * - after round 0 (round 1's nets not routed)
     - 7.1 um on 10 nets, every group 0.50 to 1.11 um next to a pin
   * - after round 1
     - 33.8 um on 46 nets, every group under 1.5 um and next to a pin
   * - routed (``5_3_fillcell.odb``, the route stage's result)
     - 266.9 um on 101 of 194 nets; leaf wire above M5 58.0 um on 7 of 820 nets

What the full route did, by the nets' wire type after round 1 (read from the same reports): the 111 fixed nets held
their wires exactly, 20.1 um below M6 on 27 of them before and after; the 83 nets left ROUTED went from 13.8 um on 19
nets to 246.8 um on 74. So fixing holds a trunk wire through the full route, and the rounds cut the step's own
residue, but every net that a round leaves with a violation is routed again by the full route as in conformance-4,
and here more of them: round 1 ended with 241 violations that were not the round's blockages, mostly spacing and
shorts to the power straps on M5 and M6 next to the windows, after four passes that fell slowly. The leaf rule is
unchanged in kind: the same three leaf nets cross an SRAM's row on M6.

A flow fault found on the way. The ECO stage tells a rerouted ``5_route.odb`` from the one its last round wrote by a
checksum file, which named the database by its absolute path. In this copy of release-4's build folder, that path
(release-4's checkout) still held release-4's routed database, so the check passed and the ECO stage took release-4's
kept database: the first ``make final`` and the start of the sign-off run read release-4's route. Both were stopped at
09:19, the checksum now holds the content only (``Makefile``), ``5_route.odb`` was written again from the route stage's
``5_3_fillcell.odb`` as the flow does, and ``make signoff`` ran again from the ECO stage at 09:23:58. A clean build
never meets the fault, since no older database lies on another path.

Sign-off of this build. The ``signoff run`` that ``make signoff`` started at 09:32:44 on the final database (to 09:54:24)
(``6_final.odb`` of 09:26, the route stage's result through the ECO stage, report only) gave ``SIGNOFF PASS``, 29
checks passed (``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` not applicable; not recorded): setup at SS
+6.2 ps in ``func`` and +152.9 ps in ``shift``, hold +4.4 ps at FF and +24.5 ps at SS, IR drop 1.17% (8.2 mV), DRC 0
beyond 43,942 markers of stock classes, power 66.1 mW, clock skew 54.5 ps; the flow's own clock report gave clk_core
skew 58.5 ps and insertion 255.6 to 314.1 ps at SS, SLVT 3.9%. So the fixed trunk wires cost no check. The
conformance report of that database is ``runs/conformance-6.txt`` (written by ``scripts/conformance.tcl`` by hand on
the same database; the figures above).

What else ran. The own checks that ``make signoff`` starts beside the sign-off run are a second make, which read the
Makefile as edited after the run began (the ``TRUNK_ROUNDS`` switch below): the four-state, floorplan, scan and scan
self-test checks passed, and then that make found the route stage's inputs changed and started it again with one
round. Its trunk step wrote ``5_1_trunk_all.odb`` and its router report bit for bit as release-4's ``5_1_grt.odb``
and report (``cmp``), which checks the default path below; its detailed route was stopped by hand at 10:35, so the
conformance self-test and the hand-off views and checks were not run on this build. A scratch run of the same
one-round step (``/var/cache``, 8 threads) started at 09:24 was killed by the kernel for lack of memory at 09:41, when the
second make's step (23 GB) started beside it, and was not run again.

Verdict. The attempt does not close the rule, and the routed figure is worse than release 1.1's (266.9 against 212.7
um). The flow keeps the two-round step behind ``TRUNK_ROUNDS`` (``make route TRUNK_ROUNDS="0 1"``) and routes in one
round by default, as release 1.1 did; with ``ROUND=all`` the step's code takes release 1.1's path (windows narrowed by
trunk pins only, nothing fixed), and it wrote release-4's database bit for bit (above). Next steps that the figures point to: run each round to convergence against the power
straps before fixing (more passes, or M6 straps kept out of the windows' reach), so that no trunk net is left to the
full route; and windows small enough that a pin's wire below M6 stays within the 0.5 um of a via stack.
