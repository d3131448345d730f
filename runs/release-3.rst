release-3: make signoff from a clean checkout of cecd21e with an empty build folder, the release of 1.0
======================================================================================================

The third release run of the hand-off issue, and the first whose commit ran unchanged from an empty build folder to
the end of ``make signoff``. Its recorded sign-off run gave ``SIGNOFF PASS`` (28 checks passed, the rest not applicable). The conformance report fails on the clock
layers, as in release-2, and stays in ``signoff/pending`` after its third attempt (run conformance-3).

How it ran. A clean clone of ``cecd21e`` beside the project's checkout, so that the ``lock`` check compares the locked
limits, with ``build/`` a link to an empty folder under ``/var/cache``: ``make signoff SIGNOFF_FLAGS=--record
NUM_CORES=8``, started at 13:29:13 UTC on 2026-12-23. Nothing in the clone was changed during the run. Beside its
placement and clock tree, 13:44 to 14:55 UTC, the router trials of run conformance-3 ran on 4 and then 6 threads on release-2's
database; it had stopped before this run's detailed routing began.

``cecd21e`` builds the same design as release-2: it differs from ``8457dfd`` in the ECO stage, which only reports
(``ECO_REPAIR = 0``), in the ``signoff`` recipe and in records. Every stage's database came out bit for bit as
release-2's up to the clock tree (``1_2_yosys.v``, ``3_place.odb``, ``4_cts.odb`` by MD5), the detailed router took the
same course (39,801 violations after its first pass, 0 at the end), and the final DEF is identical to release-2's
(MD5 ``0f9733db...``), as is the final timing summary. Every figure below therefore equals release-2's, and
comes from this run's own reports.

.. list-table:: Stage times (ORFS logs; detailed routing took 27 minutes less than in release-2, on the same course)
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis (Yosys, scan swap), to 13:35:39
     - 7 min 5 s
     - 1.0 GB
   * - floorplan with power grid, to 13:45:08
     - 8 min 23 s
     - 1.0 GB
   * - placement, to 14:04:08
     - 18 min 55 s
     - 2.0 GB
   * - clock tree with repair, to 14:38:34
     - 34 min 23 s
     - 2.3 GB
   * - global routing with repair and clock guides moved
     - 26 min 28 s
     - 3.9 GB
   * - detailed routing (39,801 violations after the first pass, 0 at the end), to 17:15:32
     - 2 h 10 min 27 s
     - 34.7 GB
   * - fill cells
     - 18 s
     - 1.0 GB
   * - ECO stage, report only, to 17:19:08
     - 3 min
     - 
   * - final report and GDS, to 17:30:13
     - 11 min
     - 4.7 GB
   * - ``signoff run --record`` (8 jobs)
     - 36 min 10 s (17:30:22 to 18:06:32)
     - 
   * - own checks, hand-off views and their checks, beside it
     - 42 min (17:30 to 18:12:44)
     - 
   * - ``signoff run --release`` (8 jobs, its own output folder), after both
     - 35 min 51 s (18:12:49 to 18:48:40)
     - 

.. list-table:: Figures (the whole ``signoff run`` in ``func`` and ``shift``, the flow's reports and the own checks)
   :header-rows: 1

   * - Figure
     - release-3
   * - clk_core setup at SS, func / shift
     - +4.6 ps / +151.9 ps
   * - hold at FF / SS
     - +5.6 / +25.7 ps
   * - slew and load
     - 0 pins over (``electrical``, 13 of 13 items)
   * - flow's own timing: clock tree / global route / final
     - +15.8 / +27.2 / +4.6 ps (clk_core setup at SS)
   * - static IR drop
     - VDD 1.17% (8.22 mV)
   * - DRC, LVS, routing
     - 0 DRC violations (44,986 markers of stock classes), LVS pass, 0 router violations
   * - rtl, equiv, gatesim
     - pass (gatesim 24 of 24)
   * - power, workload run, TT
     - 66.2 mW
   * - clk_core skew and insertion at SS (own report, ``6_final_clock.rpt``)
     - 61.5 ps, 254.0 to 315.6 ps; sign-off's clock skew 56.3 ps and mean arrival 266.6 ps
   * - SLVT share
     - 3.9% (4,208 of 107,161 instances, flow report)
   * - cells
     - 99,352 at synthesis, 102,139 placed, 51.9% utilization
   * - conformance
     - trunk 436.5 um on 156 of 194 nets, leaf 52.7 um on 3 of 820 nets; reserved tracks and padding pass

Verdicts. The recorded ``signoff run`` (17:30:22 to 18:06:32 UTC) gave ``SIGNOFF PASS sfb_counter: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``; its ``lock`` check passed (2 of 2 items). It wrote the
same 16 figures to ``runs/signoff.csv`` as release-2's record, so that file is unchanged. ``make signoff`` itself ended
with exit status 1, because ``make conformance`` fails (``CONFORMANCE FAIL``, ``runs/conformance.txt``, written by this
run); every other own check passed: ``xcheck``, ``check-place``, ``scan-check`` (16 chains, 636 or 637 flops on
clk_core and 186 on clk_fab, in listed order), ``scan-selftest``, ``conformance-selftest``, ``handoff``,
``handoff-check`` (LEF against the DEF and the reserved tracks; 14 Liberty arcs a corner within 6 ps, none of them an
estimate) and ``handoff-selftest``. The own checks ran 17:30 to 18:12:44 UTC. The layout picture that ``make
picture-routed`` drew from this database is byte for byte the committed one.

After both, ``signoff run signoff/sfb_counter.toml -j 8 --out build/signoff-release --release`` ran on the same build
(18:12:49 to 18:48:40 UTC) and gave ``SIGNOFF PASS sfb_counter: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``: under the release bars its ``record`` check compared the 18 recorded figures with ``runs/signoff.csv``
and passed them. Sign-off judges its own checks; the conformance report is the project's, and its row in
``signoff/pending`` is not one of sign-off's keys.

What it decided. Release 1.0 is declared at ``cecd21e``, with the conformance report's miss on the clock layers stated
in the README and standing in ``signoff/pending`` after its three attempts (signoff-2 and signoff-3, guides-1 to
release-2, conformance-3).
