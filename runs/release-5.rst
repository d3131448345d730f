release-5: make signoff from a clean checkout of 742e776 with an empty build folder (not finished)
==================================================================================================

The run that the window-16 mend and the new clock and SLVT checks need: ``742e776`` changes the stream input's window
flag, makes ``scripts/clock_report.tcl`` return the limits it exceeds, and adds ``make clock-check``, ``make
clock-selftest`` and ``make check-place-selftest`` to ``make signoff``. The window-8 netlist should not change, so the
run should give release 1.1's layout again and pass the new checks. The reason for the RTL change is the failing window-16
stream test (``make window16``): with the window flag set by every step that carried a beat, as before ``742e776``,
the stream input inserted a bubble after every window once a stall had passed, and the test's copy with that flag
fails its throughput check in both streams.

How it ran. A clean clone of ``742e776`` beside the project's checkout, with ``build/`` a link to an empty folder under
``/var/cache``: ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8``, started at 21:04:49 UTC on 2026-12-24, on a new
machine of the same kind as release-4's. Beside it: two flow syntheses of ``1f318ff`` and of trial forms of the mend
(one core each, to 21:13), ``make function`` (4 jobs, 21:32 to 21:40), the window-16 test's Verilator builds (4
threads, to 21:30), the clock check on copies of this run's clock-tree database (2 x 2 threads, about 22:27 to 22:35),
and ``.ci/run`` from a clean clone of ``53646eb`` with an empty ``HOME`` (22:20 to 23:07, 8 threads in its flow).

Netlist. The run's ``1_2_yosys.v`` differs from a flow synthesis of ``1f318ff`` made on the same machine in one line,
a source-location attribute of ``rtl/stream_input.sv``, and in nothing else (``diff``; MD5 equal with the attributes
stripped). ``signoff run --only size`` on that netlist of ``1f318ff`` counted 99,352 cells, release-4's figure. A first
form of the mend, the new flag logic at every window, gave a different window-8 netlist (98,953 cells in the flow's
count against 99,361) although the flag is unread at window 8, and two other forms gave 99,466 and 99,175. The form
in ``742e776``, which keeps the plain register below a window of 16, gave the release netlist.

.. list-table:: Stage times (file times of the ORFS logs and the tools' ``Elapsed time`` lines)
   :header-rows: 1

   * - Stage
     - release-5
     - release-4
   * - synthesis, to 21:12:15
     - 7 min 26 s
     - 3 min 57 s
   * - floorplan with power grid, to 21:20:10
     - 7 min 55 s
     - 4 min 32 s
   * - placement (global placement 18 min 10 s), to 21:44:52
     - 24 min 42 s
     - 11 min 31 s
   * - clock tree with repair, to 22:24:47
     - 39 min 55 s
     - 17 min 2 s
   * - global routing with repair, to 22:57:38
     - 32 min 51 s
     - 14 min 4 s
   * - trunk step (194 of 194 trunk nets routed alone, 127 router violations left), to 23:43:14
     - 45 min 36 s
     - 19 min 54 s
   * - detailed routing, first pass (40,149 violations)
     - 48 min 24 s
     - not logged

This machine took about twice release-4's time in every stage, with the other work above on 4 to 8 of its 15 cores
for parts of the run.

Figures reached. Placed: 96,680 instances, SLVT 107 (0.1%). After global routing: 107,161 instances and 4,208 SLVT
(3.9%), the figures that release-4 reported for its SLVT share; clock report at global routing 69.7 ps of skew and 281.3 to 351.0 ps of insertion at SS,
with the flow's global-route parasitics (the new limit check is ``make clock-check`` on the routed database, not this
report).

Every compared figure so far equals release-4's or conformance-4's: the trunk step narrowed 496 of its 1,260 pin
windows and left 127 router violations (conformance-4, try 3: 496 and 127), and the detailed route had 40,149
violations after its first pass, as in release-4.

What did not run. The detailed route was in its second pass at 00:43 UTC, 3 h 38 min into the run, and at release-4's
pace this machine needed about another 2 h to finish it, then fill, the ECO stage, the final report and GDS, and the
sign-off run with the own checks. The session ended before that, which stops the run, so there is no routed database,
no ``make clock-check`` or ``make clock-selftest`` on one, no sign-off verdict and no recorded figure from this run.
The build folder keeps the stages through global routing (``5_1_grt_pre_trunk.odb`` with its stamps), so ``make
signoff`` in a clean checkout of the same commit, with ``build/`` linked to that folder, starts again at the route
stage.
