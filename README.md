# sfb_counter

`sfb_counter` is the sampler-feedback counter unit of a GPU texture processor. It takes eight filter samples a cycle from
the texture stream, weights each sample between its two mip levels, coalesces the updates of a beat by region, and keeps
four 12-bit counters per counter line in eight SRAM banks that act as a direct-mapped write-back cache. Lines that are
evicted, saturated or flushed leave as single-beat AXI4 writes on the fabric clock. The block is flat, in ASAP7, with
`clk_core` at 1.0 GHz and `clk_fab` at 750 MHz at the SS corner (0.63 V, 100 C), about 100,000 cells plus nine SRAMs.

<img src="doc/images/routed.png" width="600" alt="Routed layout">

Key to the picture: eight bank SRAMs along the north edge and the queue SRAM below them (dark grey), stream input
(purple), weighting stage (orange), fine and coarse sort units (blue and light blue), crossbar (red), banks (green),
writeback queue (yellow), configuration (pink), and fill, clock tree and other cells (light grey). Pairs of bank SRAMs abut, so the row shows six blocks. Drawn by `make picture-routed`
from the routed database of run `release-6` (byte for byte the picture that release-3's and release-4's databases drew, since placement did not change).

The documents are in `doc/`: the specification (`specification.rst`), everything seen at the ports (`interface.rst`),
the review table (`design_review.rst`), verification (`verification.rst`) and integration notes (`integration.rst`).
Runs that decided something are recorded in `runs/`, with their table in `runs/runs.rst`.

## Targets and results

Every figure below comes from run `release-6` (`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
`9605867` with an empty build folder, `runs/release-6.rst`), its whole `signoff run` in `func` and `shift` and its own
checks, unless the row names another source. That run built release 1.1's netlist and layout again (see Status).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, workload run | eight samples a cycle under the no-stall condition | 8.0 (19,200 samples in 2,400 cycles), bench 16 of 16 | signoff `bench` |
| Setup at SS, `func` | not negative | +8.8 ps | signoff `slack` |
| Setup at SS, `shift` | not negative | +153.5 ps | signoff `slack` |
| Hold at FF and SS, both modes | not negative with 10 ps uncertainty | +6.7 ps (FF), +26.6 ps (SS) | signoff `slack` |
| Slew, capacitance | within Liberty and SDC limits | 0 pins over; worst slew 0.2969 ns at SS (limit 0.32), worst load 19.61 fF at FF (limit 23.04) | signoff `electrical` |
| Static IR drop | within 2% per rail | VDD 1.17% (8.22 mV), VSS 0.58% | signoff `ir` |
| DRC | no class beyond a stock block's | 0 | signoff `drc` |
| LVS, equivalence, RTL match | pass | pass | signoff `lvs`, `equiv`, `rtl` |
| Gate-level simulation | every run passes | 24 of 24 | signoff `gatesim` |
| clk_core skew and insertion at SS | at most 80 ps and 350 ps | 59.4 ps, 255.5 to 315.0 ps | `make clock-check` (fails over either limit) |
| SLVT share | at most 25% of instances | 3.9% (4,208 of 107,161) | `make clock-check` on the routed design, `make check-place` (107 of 96,680 placed, 0.1%); both fail over 25% |
| Cells | about 100,000 planned (window 8), at most 150,000 | 99,352 after flow synthesis, 107,161 instances with taps and repair buffers, fill cells left out | signoff `size`, flow |
| Outline | frozen at RTL freeze: 246.240 x 153.900 um | 246.240 x 153.900 um, 50.44% starting utilization | `make check-place` |
| Power, workload run | recorded | 66.1 mW at TT | signoff `power` |
| Global-route overflow, router violations | none | 0 and 0 | flow |
| Scan chains | 16 chains of at most 800, one clock each | 15 of 636 or 637 on clk_core, 186 on clk_fab, all shift in order | `make scan-check` |
| Coverage | 90% of lines and of branches | 99.2% and 98.4% | signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | signoff `mutants` |
| Conformance | clean | reserved tracks and padding pass; 212.7 um of trunk (98 of 194 nets) and 56.8 um of leaf (6 of 820 nets) clock wire off their layers (**miss**, after six attempts; see Status) | `make conformance` |
| Hand-off views | built and checked | GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC, scan chains; own checks pass | `make handoff`, `handoff-check` |

## Status

**Release 1.1 is declared at commit `1f318ff`.** Its `make signoff SIGNOFF_FLAGS=--record` from a clean checkout with an
empty build folder (release run `release-4`, 2026-12-24) gave SIGNOFF PASS: 28 checks passed, `lock` among them, and
the rest were not applicable (`frozen`, `antenna`, `rebuilt`, `levels`, `faults`, `record`). The hand-off views of
that build are made by `make handoff` and pass `make handoff-check` and `make handoff-selftest`. After it, `signoff run --release` on the same build gave SIGNOFF PASS
with 29 checks passed, the recorded figures among them (`runs/release-4.rst`).
Release 1.0 (`cecd21e`, run `release-3`) was the same design without the trunk step in the route stage; release 1.1
changes no RTL, constraint or outline, only how the clock trunk nets are routed.

Release 1.1 is not clean against the GPU's manufacturability rules: `make conformance` fails on the clock-net layers, so
`make signoff` itself ends with an error after the sign-off verdict. In the release 1.1 build, 212.7 um of trunk clock
wire lies below M6 outside pin via stacks (98 of 194 trunk nets; release 1.0: 436.5 um on 156 nets) and 56.8 um of leaf
clock wire above M5 (6 of 820 leaf nets; release 1.0: 52.7 um on 3 nets); reserved tracks and padding pass. The item
stands in `signoff/pending` with its figures and causes after six attempts: the clock layer range in global routing
(runs signoff-2, signoff-3), clock guides moved onto each class's layers after global routing (guides-1, release-1 to
release-3), the trunk nets routed first and alone with M2 to M5 blocked outside their pins (conformance-3, that step
alone), that step in the route stage, held through the full detailed route (conformance-4, release-4), and the listed
trunk nets rerouted alone on the routed database (conformance-5, first pass only: 251.4 um on 83 nets, so not put into
the flow), and, after release 1.1, the trunk nets routed in two rounds of alternate tree levels with each round's clean
wires fixed (conformance-6: the fixed wires held through the full route, but the nets that a round left with a violation
were routed again, 266.9 um on 101 nets, so the flow keeps one round by default and offers two as `TRUNK_ROUNDS="0 1"`).
The detailed router has no layer range for one net; where it repairs a violation that touches a trunk net it routes
that net again on any layer, also in an incremental route, and a net that keeps a violation in its trunk round cannot be
fixed; a buffer's or clock gate's pins lie so close that their windows touch; and leaf nets that cross an SRAM's row
horizontally have only M6.

Since release 1.1 (commits after `1f318ff`, not in a release run): the bench's `reset_fab` run has a blocked-bank case
that catches mutant 23, so `make function` and run release-6 give 28 of 30 mutants (27 of 30 in release-4); stage input hashes no
longer depend on the checkout's path; the conformance summary names its database relative to the checkout; `make
handoff` declares the clock pins `USE CLOCK` in the LEF abstract, which `make handoff-check` checks (the release 1.1
views have `USE SIGNAL` there); global routing is a stage of its own (`make grt`); the ECO stage's checksum of the
routed database holds its content only (with the path, a copy of a build folder took an older build's database,
`runs/conformance-6.rst`); at `COALESCE_WINDOW` 16 the stream input's window flag follows the open window, so a stall no
longer leaves a bubble after every window (`make window16`; `742e776`); `make clock-check` and `make check-place` fail
over the clock and SLVT limits, with self-tests; the interface and integration notes state the fabric reset as the AXI
port's reset and the rules that were left open.

Run `release-6` (`runs/release-6.rst`) is `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `9605867`,
which holds the window-16 mend and the clock and SLVT checks, with an empty build folder. Its netlist is release 1.1's
line for line but for one source-location attribute of the stream input (against a flow synthesis of `1f318ff` made
beside it), and every figure that the flow, the sign-off run and the own checks report equals release-4's but the
mutant count, the routed database's size and the layout picture too. The sign-off run gave SIGNOFF PASS (28 checks passed, `lock` among them; not applicable: `frozen`, `antenna`,
`rebuilt`, `levels`, `faults`, `record`) and wrote no changed figure to `runs/signoff.csv`. `make clock-check` passed on the
routed database (59.4 ps of skew, 255.5 to 315.0 ps of insertion at SS), and `make clock-selftest` failed the late leaf
(134.2 ps of skew) and the slow root (536.9 ps of insertion) there. The SLVT share counts every standard cell but
filler and spacer cells and leaves macros out: on release-6's routed database, `make clock-check` and `make
clock-selftest` of `1cacc91` counted 4,208 SLVT of 107,161 instances (3.9%) and failed the SLVT copy at 32,149 of
107,161 (30.0%). `make signoff` ended with an error because `make conformance` fails, with release 1.1's figures;
every other own check passed. `9605867` is not declared a release: `signoff run --release` was not run on its build,
so release 1.1 stays the delivered release at `1f318ff`, with the same layout. No ECO or metal change was made for the window-16 mend or the new checks, so none is kept for them.

CI ran the test command in 1,284 s at the landing of `b3c1b3c` and 1,350 s at that of `1f318ff`, against the closure
issue's goal of about 20 minutes; two earlier landings took 2,249 and 2,715 s. On the development machine `.ci/run` from a clean clone took 1,280 s
(`589062c`) and 1,487 s (`c914b01`), most of it the flow through placement (`runs/ci-1.rst`), and 2,833 s for
`53646eb` with the window-16 test and the placed SLVT self-test, on a machine that took about twice release-4's stage
times and ran run release-5's flow on 8 threads beside it; what would cut more changes
the release's netlist and placement, and no check was dropped.

Closed before release 1.0, without the ECO: setup at SS in `func` (+4.6 ps in release 1.0, +8.8 ps in release 1.1;
release-1 -4.0 ps), by a 40 ps repair margin, and slew (0 pins over; release-1 had a 112-pin net at 0.3456 ns), by a
flow-only fanout limit of 64 pins (`flow/fanout.tcl`; the hand-off constraints carry none). Release-3 reproduced
release-2's netlist, placement, clock tree and final DEF bit for bit at 8 threads, and release-4 reproduced
conformance-4's netlist, clock tree and final DEF.

The ECO stage stays a report (`ECO_REPAIR = 0`): its route, which now keeps every untouched net's guides and runs in a
process of its own, has not been run to its end (`runs/eco-3.rst`).

**RTL freeze** holds. Changes after it, each with its reason in `runs/`: `COALESCE_WINDOW` 8, so that the two quads of a
beat coalesce in one window (`runs/window-8.rst`); resets on three valid bits that synthesis tied (same record); and,
at `COALESCE_WINDOW` 16, the stream input's window flag following the open window, so that a stall no longer leaves a
bubble after every window, with the window-8 netlist unchanged but for a source-location attribute (`742e776`; its
reason, the failing window-16 stream test, in `runs/release-5.rst`).
The outline stays as frozen.

The block is flat, so flat timing across a hierarchy does not apply.

## Tools

The project needs the tools of the `chip` machine as installed: `signoff` (the project's sign-off command; only
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` (platform `asap7`), Yosys with
`read_slang`, Verilator, Icarus Verilog and KLayout.

## Use

| Command | What it does |
|---|---|
| `make test` | The test command, run by CI: lock, design, bench, coverage and mutants through `signoff`, the four-state check and the window-16 stream test, beside the flow through placement, the floorplan check and its SLVT self-test, the scan check and the early sign-off |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | Flow stages; each is redone only when the content of its inputs changes |
| `make signoff` | Everything from a clean checkout to GDS, every own check and the whole `signoff run` (`SIGNOFF_FLAGS=--record` to record) |
| `make check-place`, `make check-place-selftest` | Holds the placed design to the floorplan and scan targets and the SLVT share; a copy with 30% SLVT cells must fail |
| `make clock-check`, `make clock-selftest` | Holds the routed design to the clk_core skew and insertion limits at SS and the SLVT share; a late leaf buffer, a slow clock root and 30% SLVT cells, each planted in a copy, must fail |
| `make window16` | Builds a copy at `COALESCE_WINDOW` 16: a stream with two evictions must take its last beats one a cycle, and a copy with the earlier window flag must fail |
| `make xcheck` | Four-state simulation in Icarus: no control output unknown after reset |
| `make scan-check`, `make scan-selftest` | Shifts through every chain and compares each flop with the chain definition; a cut chain and two swapped flops must fail |
| `make bench-selftest` | The no-stall watch must fail at a window of 4 and on a plan outside the condition |
| `make conformance`, `make conformance-selftest` | Conformance report on the routed database (summary in `runs/conformance.txt`), and four planted faults that must each fail |
| `make handoff`, `make handoff-check`, `make handoff-selftest` | GDS, netlist with scan, LEF, SDC, Liberty and SPEF for SS, TT and FF, and the scan chain definition; the LEF and Liberty checks and their failing cases |
| `make size-count` | Area-mapped cell count of the RTL, for comparison with the flow's synthesis |
| `make picture`, `make picture-routed` | Layout pictures of the placed and the routed database |
| `make early` | `signoff run --early` on the placed database |

Builds go to `build/`. Make it a link to a cache folder if you want results to survive a fresh checkout.
