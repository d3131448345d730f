release-1: make signoff from a clean checkout with an empty build folder
========================================================================

The release run of the hand-off issue. It is not signed off: ``SIGNOFF FAIL``, 24 checks pass.

How it ran. A clean clone of ``57924c9`` in ``/var/cache`` with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record``, 8 threads, started at 01:32:42 UTC. Synthesis, floorplan, placement, the clock tree, global
routing and detailed routing ran to 0 router violations. The ECO stage (``ECO_REPAIR = 1`` at that commit) then
repaired the routed database, but its incremental detailed route counted 1,427,490 violations at 30% of its first pass
and 3,115,857 at 80%, with only 52 nets left to route (788 wires in track assignment), and was stopped at 03:37:45. The
ECO was set back to its report (``0c8fd1c``, which changes only the ``eco`` section of ``flow/config.mk`` and documents),
the clone was pulled to it, and ``make signoff SIGNOFF_FLAGS=--record`` ran again in the same build folder from
03:38:10 to 04:32:58 UTC. Every stage keys on the content of its inputs, so synthesis to detailed routing were taken as
built, and the ECO stage onwards ran at ``0c8fd1c``. ``make early`` (4 checks pass on the placed database) and ``make picture-routed`` ran after it.

.. list-table:: Stage times (ORFS logs)
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis (Yosys, scan swap)
     - 3 min 11 s
     - 1.0 GB
   * - floorplan with power grid
     - 4 min 9 s
     - 1.0 GB
   * - placement
     - 11 min 6 s
     - 2.0 GB
   * - clock tree with repair
     - 14 min 48 s
     - 2.3 GB
   * - global routing with clock guides moved
     - 13 min 51 s
     - 3.7 GB
   * - detailed routing
     - 60 min 36 s
     - 35.0 GB
   * - ECO (stopped, then report only), final, GDS
     - 17 min, then about 12 min
     - 
   * - own checks, hand-off views and their checks
     - about 24 min
     - 
   * - ``signoff run`` (25 checks, 8 jobs)
     - about 19 min
     - 

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - signoff-3
     - release-1
   * - clk_core setup at SS, func
     - -3.6 ps (4 endpoints, TNS -9.5 ps)
     - -4.0 ps (4 endpoints, TNS -8.5 ps)
   * - setup at SS, shift
     - +145.4 ps
     - +145.2 ps (tex_ready output), +332.0 ps internal
   * - hold at FF / SS
     - +5.2 / +26.6 ps
     - +5.5 / +28.5 ps
   * - slew over 0.32 ns
     - 20 pins at FF (0.3316 ns)
     - 28 pins at FF (0.3456 ns), 8 at TT (0.3229 ns)
   * - static IR drop
     - 1.17%
     - VDD 1.17% (8.22 mV), VSS 0.58%
   * - DRC, LVS, routing
     - pass
     - pass (0 violations, 0 shorts, 0 opens)
   * - rtl, equiv
     - pass
     - pass (rtl: 10,119 of 10,255 registers proved, the rest on 64 random runs of 20,000 cycles)
   * - gatesim
     - 22 of 24 (workload at one power-up state)
     - every run passes; only the two stale pending rows fail
   * - power, workload run, TT
     - 66.0 mW
     - 66.1 mW
   * - clk_core skew and insertion at SS (own report)
     - 64.4 ps, 252.1 to 316.5 ps
     - 64.8 ps, 251.8 to 316.5 ps
   * - SLVT share
     - 1.5%
     - 1.8% (1,964 of 106,754 instances)
   * - cells
     - 101,717, 51.8%
     - 99,352 at synthesis (signoff figure), 106,754 instances with fill and taps, 51.8%
   * - conformance
     - trunk 673.3 um, leaf 43.5 um
     - trunk 455.2 um on 150 nets, leaf 38.0 um on 4 nets; reserved tracks and padding pass

Own checks: ``xcheck``, ``check-place`` (0 failures, die equal to the frozen outline, 50.44% starting utilization),
``scan-check`` (16 chains, 636 or 637 flops on clk_core and 186 on clk_fab, in listed order), ``scan-selftest``,
``conformance-selftest``, ``handoff-check`` (LEF against the DEF and the reserved tracks; 14 Liberty arcs a corner
within 6 ps) and ``handoff-selftest`` passed. ``make conformance`` failed on the clock layers (``runs/conformance.txt``).
The sign-off run was recorded (``runs/signoff.csv``); its ``lock`` check is not applicable in a clone outside the
workspace, and passes in the checkout.

Release 1.0 is not declared: setup, slew and the clock layers are open without three attempts each
(``signoff/pending``).
