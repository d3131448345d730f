ci-1: where the test command's time goes
========================================

The closure issue asks for CI at about 20 minutes without dropping a check. CI reported 2,249 s at one landing and
2,715 s at the next, with the same test command and the same flow. This record times the parts of ``make test`` on
the development machine (15 cores), from a build with an empty build folder of commit ``737d2b1`` on 2026-12-23,
so that the figure CI reports can be read against them.

How it ran. ``make final NUM_CORES=8`` from 20:13:26 UTC, with nothing else running but the function checks below;
the stage times are the ``Elapsed time`` lines of the ORFS logs. ``make function xcheck`` ran beside the synthesis and
floorplan into a build folder of its own (``-j 2``, the function checks at ``-j 4``, as in ``make test``). The three
checks on the placed database (``check-place``, ``scan-check``, ``early``) ran side by side after placement, beside
the clock-tree step of the same build on 8 threads, so their times are upper bounds.

.. list-table:: Parts of ``make test`` on the development machine
   :header-rows: 1

   * - Part
     - Time
   * - synthesis (Yosys, of which ABC 131 s on one core)
     - 2 min 49 s
   * - floorplan: netlist read (18 s), scan swap and sizing, the flow's timing repair at floorplan (3 min 13 s), macros,
       taps and grid (41 s)
     - 4 min 27 s
   * - placement (global placement with timing-driven repair 8 min 20 s, repair 1 min 26 s, detailed 1 min 17 s)
     - 11 min 24 s
   * - flow through placement, 20:13:26 to 20:32:06 UTC
     - 18 min 40 s
   * - ``check-place``, ``scan-check``, ``early`` side by side (92 s, 143 s, 104 s)
     - 2 min 23 s
   * - ``function`` (lock, design, bench, coverage, mutants) and ``xcheck``, beside the flow
     - 3 min 32 s
   * - ``make test`` critical path (flow, then the placed checks)
     - about 21 min

Findings. On the development machine the test command takes about 21 minutes, of which the flow through placement is
18 min 40 s and cannot overlap the checks that read its result. CI's 2,249 to 2,715 s is 1.8 to 2.2 times that, on
the same commands, so CI's machine runs this flow about twice as slowly as the development machine. Global placement
is the longest step: its CPU time (1,271 s in 500 s) shows that it keeps about two and a half cores busy, because the
timing-driven repair between its iterations runs on one. The function checks are not on the critical path.

Check of the whole. ``.ci/run`` itself, from a clean clone of commit ``589062c`` with an empty HOME and nothing else
running, started at 00:49 UTC on 2026-12-24, passed in 1,280 s (21 min 20 s) on the development machine.

What would shorten it. Every remaining cut changes the flow's result before placement: the flow's timing repair at
floorplan (3 min 13 s, whose buffers global placement removes again), or fewer timing-driven iterations in global
placement. Either changes the release's netlist and placement, so it needs a new closure and release run, and none was
made here. No check was dropped.

CI's own figure since. CI's run at the landing of commit ``1f318ff``, the commit after this record's with the same
test command and flow, took 1,350 s (22 min 30 s), close to the 1,280 s of ``.ci/run`` on the development machine, and
about a half of the two figures before it. CI item 12 of the closure issue, about 20 minutes, is therefore met within
2.5 minutes on that run. The spread of CI's figures (1,350 to 2,715 s) is larger than any change of the test command
between them, so a later CI run may again take longer.

Again at ``c914b01``. ``.ci/run`` from a clean clone of commit ``c914b01`` (the bench's blocked-bank case and the stage
hashes without the checkout's path), with an empty HOME and nothing else running, started at 05:10:31 UTC on
2026-12-24 and passed in 1,487 s (24 min 47 s) on the development machine. The flow through placement took 22 min 21 s
of it (release-4, with no checks beside its placement, took 20 min 0 s for the same stages), global placement 9 min
48 s; the mutants check took 226 s beside it. Between this run and the first, the test command's flow is unchanged; the
207 s between them were not traced further, and the checks that run beside the flow on the same cores are one likely
cause.


Again at ``4191e2a``. ``.ci/run`` from a clean clone of commit ``4191e2a`` (route stage with ``TRUNK_ROUNDS``, which
the test command does not reach), with an empty HOME and nothing else running, started at 10:43:24 UTC on 2026-12-24
and passed in 1,285 s (21 min 25 s) on the development machine. CI itself reported 1,416 s at the landing of
``c683d26``.
