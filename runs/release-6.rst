release-6: make signoff from a clean checkout of 9605867 with an empty build folder
===================================================================================

The run that the window-16 mend and the clock and SLVT checks need, carried to its end: ``9605867`` holds the stream
input's window flag of ``742e776``, ``make clock-check``, ``make clock-selftest`` and ``make check-place-selftest`` in
``make signoff``, and the later test, clock self-test and document commits. Run release-5 built ``742e776`` the same
way and stopped in detailed routing with its session. Between ``742e776`` and ``9605867`` no file under ``rtl/``,
``flow/``, ``constraints/``, ``scripts/`` or ``signoff/`` changed, and the Makefile changed only in the test target
and the new ``window16`` target.

How it ran. A clean clone of ``9605867`` beside the project's checkout, so that the ``lock`` check compares the locked
limits, with ``build/`` a link to an empty folder under ``/var/cache``: ``make signoff SIGNOFF_FLAGS=--record
NUM_CORES=8``, started at 02:01:53 UTC on 2026-12-25, on a new machine of the same kind as release-5's. Nothing in the
clone was changed during the run but the files that the run writes (``runs/signoff.csv``, ``runs/conformance.txt``).
Beside it: a flow synthesis of ``1f318ff`` (``make synth NUM_CORES=1`` in a clone of its own, 03:06 to 03:25), the
layout picture drawn from the final database (about 07:56), and the clock check of ``1cacc91`` on this run's database
(4 threads, 08:27 to 08:42, below).

Netlist. The run's ``1_2_yosys.v`` differs from the flow synthesis of ``1f318ff`` made beside it in one line, the
source-location attribute of ``rtl/stream_input.sv`` (line 187 against 173), and in nothing else (``diff``; MD5
``98027877baefd40599e9da2a4d63924f`` for both with the ``src`` attributes stripped).

.. list-table:: Stage times (file times of the ORFS logs and the tools' ``Elapsed time`` lines)
   :header-rows: 1

   * - Stage
     - release-6
     - release-4
   * - synthesis with the scan swap, to 02:09:46
     - 7 min 53 s
     - 3 min 57 s
   * - floorplan with power grid, to 02:20:11
     - 10 min 25 s
     - 4 min 32 s
   * - placement (global placement 16 min 20 s), to 02:42:45
     - 22 min 34 s
     - 11 min 31 s
   * - clock tree with repair, to 03:17:31
     - 34 min 46 s
     - 17 min 2 s
   * - global routing with repair, to 03:48:14
     - 30 min 43 s
     - 14 min 4 s
   * - trunk step (194 of 194 trunk nets routed alone, 127 router violations left), to 04:28:58
     - 40 min 44 s
     - 19 min 54 s
   * - detailed routing (40,149 violations after the first pass, 0 at the end), to 07:27:52
     - 2 h 58 min 48 s (peak 34.9 GB)
     - 1 h 20 min 15 s (35.3 GB)
   * - fill cells, ECO stage (report only: setup +8.8 ps, hold +6.7 ps), to 07:34:54
     - 7 min 2 s
     - 2 min 39 s
   * - final report and GDS, to 07:50:42
     - 15 min 48 s
     - 7 min 18 s
   * - ``signoff run --record`` (8 jobs) and the own checks beside it
     - 37 min for the sign-off run (07:51 to 08:27:53); own checks to 08:59:07
     - about 28 min

Flow from an empty folder to GDS: 5 h 48 min 49 s at 8 threads, against release-4's 2 h 41 min 17 s: this machine took
between 2.0 and 2.7 times release-4's time in each stage.

Every figure that the flow logs from stage to stage equals release-4's: 96,680 instances placed with 107 SLVT cells
(0.1%); after global routing 107,161 instances, 16,836 buffers and 4,208 SLVT cells (3.9%), with overflow 0; the trunk
step narrowed 496 of 1,260 pin windows and routed 194 of 194 trunk nets, leaving 127 router violations; the detailed
route had 40,149 violations after its first pass and 0 at the end, with 661,802 um of wire; and the ECO stage's report
and the final report read setup +8.8 ps (clk_core) and +396.3 ps (clk_fab) at SS and hold +6.7 ps (clk_core) and +7.1
ps (clk_fab) at FF. The layout picture that ``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py`` (the
commands of ``make picture-routed``) drew from this run's ``6_final.odb`` is byte for byte the committed one (``cmp``).

Sign-off. The recorded ``signoff run`` gave ``SIGNOFF PASS sfb_counter: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, with ``lock`` passed (2 of 2 items), and wrote no changed figure to
``runs/signoff.csv``. Its figures are release-4's: setup at SS +8.839 ps in ``func`` and +153.5 ps in ``shift``, hold
+6.705 ps at FF and +26.577 ps at SS, 661,802.9 um of wire, 0 router violations, 0 DRC violations beside 43,843
markers of stock classes, IR drop 1.174% (8.219 mV), 66.135 mW at TT, lines 99.2% and branches 98.4%, bench 16 of 16
and gatesim 24 of 24. The mutant figure is 28 of 30 (93.3%; release-4 27 of 30), from the bench's blocked-bank case
after ``1f318ff``, with 20 of 20 in control.

Own checks. ``make conformance`` failed with release-4's figures (``runs/conformance.txt``, written by this run: 212.720
um of trunk wire on 98 of 194 nets, 56.832 um of leaf wire on 6 of 820 nets; reserved tracks and padding pass), of a
database of 198,352,335 bytes, release-4's size, so ``make signoff`` ends with an error. ``make clock-check`` passed:
59.4 ps of skew and 255.5 to 315.0 ps of insertion at SS (36.6 ps and 130.0 to 166.6 ps at FF). ``make
clock-selftest`` failed each planted copy: the late leaf (``clkbuf_leaf_150_clknet_core_free25072`` to ``HB1xp67``)
with 134.2 ps of skew, the slow root (``clkbuf_core_root25070`` to ``HB1xp67``) with 536.9 ps of insertion, and the
SLVT copy with 78,003 of 260,007 instances (30.0%). ``make check-place`` passed with 107 SLVT of 96,680 instances and
``make check-place-selftest`` failed its copy at 29,005 of 96,680 (30.0%). ``xcheck``,
``scan-check`` (16 chains, 636 or 637 flops on clk_core and 186 on clk_fab, in listed order), ``scan-selftest``,
``conformance-selftest``, ``handoff``, ``handoff-check`` (LEF against the DEF and the 962 reserved tracks; 14 Liberty
arcs a corner within 6 ps, none of them an estimate; the scan shift) and ``handoff-selftest`` passed. ``make signoff``
ended with exit status 2, from ``make conformance`` alone.

The SLVT count. The clock check of ``9605867`` counted 9,782 SLVT cells of 260,007 instances (3.8%): the fill cells that
the flow adds after routing were in both numbers, while the stage report counts 4,208 of 107,161 without them. A
routed block whose logic was over 25% SLVT could then have passed, and the self-test's copy reached 30% partly by
swapping fill cells. ``1cacc91`` leaves filler and spacer cells out of the count and of the copy's swaps. ``make -k
clock-check clock-selftest NUM_CORES=4`` from a clean clone of ``1cacc91`` with ``build/`` linked to this run's folder
(every stage up to date, 08:27 to 08:42) gave: clock check passed with 59.4 ps, 315.0 ps and 4,208 SLVT of 107,161
instances (3.9%); the late leaf and the slow root failed as above (134.2 ps, 536.9 ps), and the SLVT copy, with
27,941 cells swapped, failed at 32,149 of 107,161 (30.0%). Counted the earlier way, that copy would hold 37,723 SLVT
cells of 260,007 (14.5%, from the two counts above: its 32,149 and the 5,574 SLVT fill cells) and pass the earlier
check; this is arithmetic on the counts, not a run.

What it decided. ``9605867`` builds release 1.1's layout, passes sign-off and the own checks but conformance, whose
miss stands as in release 1.1; the window-16 mend and the new checks need no ECO or metal change. ``9605867`` is not
declared a release, since ``signoff run --release`` was not run on this build.
