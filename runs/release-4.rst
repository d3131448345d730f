release-4: make signoff from a clean checkout of 1f318ff with an empty build folder, the release of 1.1
======================================================================================================

The release run of the flow that routes the clock trunk nets first (``flow/trunk_route.tcl``, since ``5cc42d2``).
Release 1.0 (run release-3, ``cecd21e``) was made before that step; run conformance-4 showed the step with SIGNOFF PASS
but was built partly by hand and not recorded. This run builds commit ``1f318ff`` from an empty build folder with
``make`` alone. Its recorded sign-off run gave ``SIGNOFF PASS`` (28 checks passed, the rest not applicable), and
``signoff run --release`` on the same build gave ``SIGNOFF PASS`` as well (below). The conformance report fails on the
clock layers with conformance-4's figures, and stays in ``signoff/pending`` after five attempts.

How it ran. A clean clone of ``1f318ff`` beside the project's checkout, so that the ``lock`` check compares the locked
limits, with ``build/`` a link to an empty folder under ``/var/cache``: ``make signoff SIGNOFF_FLAGS=--record
NUM_CORES=8``, started at 01:34:34 UTC on 2026-12-24. Nothing in the clone was changed during the run but the files
that the run writes (``runs/signoff.csv``, ``runs/conformance.txt``). Beside it on the same machine: the router trials
of run conformance-5 (6, then 7 threads, 01:40 to 02:21, during synthesis to global routing), and ``make function``, a
gate-level ``signoff run --only gatesim`` and a conformance report of conformance-4's database (4 jobs or one thread,
02:33 to 03:00, during detailed routing).

``1f318ff`` builds the same design as conformance-4, whose build was ``737d2b1``'s flow to global routing and then
this route stage by hand. Every compared result came out bit for bit as conformance-4's (``1_2_yosys.v``,
``4_cts.odb`` and ``6_final.def`` by MD5), the detailed router took the same course (40,149 violations after its first
pass, 0 at the end), and the final timing summary is the same. The layout picture that ``make picture-routed`` drew from
this database is byte for byte the committed one, which release-3's database drew too: the picture shows cells, and
placement did not change.

.. list-table:: Stage times (file times of the ORFS logs and the tools' ``Elapsed time`` lines)
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis (Yosys, scan swap), to 01:38:31
     - 3 min 57 s
     - 0.5 GB
   * - floorplan with power grid, to 01:43:03
     - 4 min 32 s
     - 1.0 GB
   * - placement (global placement 8 min 45 s), to 01:54:34
     - 11 min 31 s
     - 2.0 GB
   * - clock tree with repair, to 02:11:36
     - 17 min 2 s
     - 2.3 GB
   * - global routing with repair and clock guides moved, to 02:25:40
     - 14 min 4 s
     - 3.9 GB
   * - trunk step (194 of 194 trunk nets routed alone), to 02:45:34
     - 19 min 54 s
     - not logged (23.1 GB in conformance-4)
   * - detailed routing (40,149 violations after the first pass, 0 at the end), to 04:05:54
     - 1 h 20 min 15 s
     - 35.3 GB
   * - fill cells, ECO stage (report only: setup +8.8 ps, hold +6.7 ps), to 04:08:33
     - 2 min 39 s
     - 
   * - final report and GDS, to 04:15:51
     - 7 min 18 s
     - 4.7 GB
   * - ``signoff run --record`` (8 jobs) and the own checks beside it
     - about 28 min (to 04:43:11)
     - 

Flow from an empty folder to GDS: 2 h 41 min 17 s at 8 threads.

.. list-table:: Figures (the whole ``signoff run`` in ``func`` and ``shift``, the flow's reports and the own checks)
   :header-rows: 1

   * - Figure
     - release-4
     - release-3
   * - clk_core setup at SS, func / shift
     - +8.8 ps / +153.5 ps
     - +4.6 ps / +151.9 ps
   * - hold at FF / SS
     - +6.7 / +26.6 ps
     - +5.6 / +25.7 ps
   * - slew and load
     - 0 pins over; worst slew 0.2969 ns at SS (limit 0.32), worst load 19.61 fF at FF (limit 23.04)
     - 0 pins over
   * - flow's own timing, final
     - +8.8 ps (clk_core setup at SS), hold +6.7 ps at the fast corner
     - +4.6 ps
   * - static IR drop
     - VDD 1.17% (8.22 mV), VSS 0.58%
     - VDD 1.17% (8.22 mV)
   * - DRC, LVS, routing
     - 0 DRC violations (43,843 markers of stock classes), LVS pass, 0 router violations
     - 0 (44,986 markers of stock classes), pass, 0
   * - rtl, equiv, gatesim
     - pass (gatesim 24 of 24)
     - pass (24 of 24)
   * - power, workload run, TT
     - 66.1 mW
     - 66.2 mW
   * - wire length
     - 661,803 um
     - 664,494 um
   * - clk_core skew and insertion at SS (own report, ``6_final_clock.rpt``)
     - 59.4 ps, 255.5 to 315.0 ps; sign-off's mean arrival at the port registers 267.4 ps
     - 61.5 ps, 254.0 to 315.6 ps
   * - SLVT share
     - 3.9% (4,208 of 107,161 instances, flow report)
     - the same
   * - cells
     - 99,352 at synthesis, 102,139 placed, 51.9% utilization
     - the same
   * - conformance
     - trunk 212.7 um on 98 of 194 nets, leaf 56.8 um on 6 of 820 nets; reserved tracks and padding pass
     - trunk 436.5 um on 156 nets, leaf 52.7 um on 3 nets

Verdicts. The recorded ``signoff run`` gave ``SIGNOFF PASS sfb_counter: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``; its ``lock`` check passed (2 of 2 items). It wrote four changed figures to
``runs/signoff.csv`` (setup 0.008839 ns, hold 0.006705 ns, power 66.1351 mW, wire length 661,803 um). ``make signoff``
itself ended with exit status 2, because ``make conformance`` fails (``CONFORMANCE FAIL``, ``runs/conformance.txt``,
written by this run); every other own check passed: ``xcheck``, ``check-place``, ``scan-check`` (16 chains, 636 or
637 flops on clk_core and 186 on clk_fab, in listed order), ``scan-selftest``, ``conformance-selftest``, ``handoff``,
``handoff-check`` (LEF against the DEF and the 962 reserved tracks; 14 Liberty arcs a corner within 6 ps, none of them
an estimate) and ``handoff-selftest``.

After it, ``signoff run signoff/sfb_counter.toml -j 8 --out build/signoff-release --release`` ran on the same build
(04:44 to 05:05:56 UTC) and gave ``SIGNOFF PASS sfb_counter: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``: under the release bars its ``record`` check compared the 18 recorded figures with the
``runs/signoff.csv`` that the recorded run wrote, and passed them. Sign-off judges its own checks; the conformance
report is the project's, and its row in ``signoff/pending`` is not one of sign-off's keys.

What it decided. Release 1.1 is declared at ``1f318ff``: the same checks pass as at release 1.0, with more setup and
hold slack, and the conformance report's miss on the clock layers is half of release 1.0's on the trunk nets (212.7
against 436.5 um) and 4.1 um more on the leaf nets. The miss stays stated in the README and in ``signoff/pending``.
The bench's blocked-bank case (commit ``bfe2fb9``) came after ``1f318ff``, so this run's mutant figure is 27 of 30.
