# sfb_counter

`sfb_counter` is the sampler-feedback counter unit of a GPU texture processor. It takes eight filter samples a cycle from
the texture stream, weights each sample between its two mip levels, coalesces the updates by region, and keeps four
12-bit counters per counter line in eight SRAM banks that act as a direct-mapped write-back cache. Lines that are evicted,
saturated or flushed leave as single-beat AXI4 writes on the fabric clock. The block is flat, in ASAP7, with `clk_core` at
1.0 GHz and `clk_fab` at 750 MHz at the SS corner (0.63 V, 100 C), about 50,000 planned instances plus nine SRAMs.

![Placed layout](doc/images/placed.png)

The documents are in `doc/`: the specification (`specification.rst`), everything seen at the ports
(`interface.rst`), the review table (`design_review.rst`), verification (`verification.rst`) and integration notes
(`integration.rst`). Runs that decided
something are recorded in `runs/`.

## Targets and results

Figures after placement come from run `place-4` (commit `cd889a4`), function figures from `signoff run --only
lock,design,bench,coverage,mutants` on the same RTL. The table of runs is `runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, workload run | at least 8 samples a cycle | 8.0 (19,200 samples in 2,400 cycles) | bench `workload` |
| Setup at SS, `func`, placed, clk_core | within 5% of 1.0 ns (WNS at least -50 ps) | -45.9 ps (TNS -1,481 ps, 110 endpoints) | place-4 |
| Setup at SS, `func`, placed, clk_fab | within 5% of 1.333 ns (WNS at least -67 ps) | +428.5 ps | place-4 |
| Hold at FF, placed, before hold repair | not negative after repair | -12.8 ps clk_core, -6.1 ps clk_fab | place-4 (repair comes with the clock tree) |
| Cells at first synthesis | about 50,000 planned, at most 150,000 | 85,306 (flow synthesis), 92,378 placed instances | place-4 |
| Flops | at most 12,000 on clk_core, under 800 on clk_fab | 8,372 and 188 | place-4, `make check-place` |
| SLVT share | at most 25% of instances | 0.1% (90) | place-4 |
| Outline | 1.6:1 at 46% starting utilization | 246.240 x 153.900 um, 46.02% | place-4 |
| Reserved M7 tracks | every fourth track blocked, no shape on one | 962 tracks blocked, no supply shape within a spacing | place-4, `make check-place` |
| Padding | one site each side of every listed instance | 25,086 instances, none crowded | place-4, `make check-place` |
| Bench | every run passes | 12 of 12 | bench |
| Scan chains | 16 chains of at most 800, one clock each | 15 x 558 on clk_core, 186 on clk_fab, all shift | `make scan-check` (stitched copy of place-4) |
| Four-state reset check | no control output unknown after reset | passes, 4 runs of 2,000 cycles | `make xcheck` |
| Coverage | 90% of lines and of branches | 99.2% and 98.3% | coverage |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | mutants |
| clk_core skew and insertion at SS | at most 80 ps and 350 ps | 45.7 ps, 284.0 to 329.7 ps (after global route) | cts-1 |
| Setup and hold after clock tree and global route | not negative | setup +0.1 ps (SS), hold +15.0 ps (FF) | cts-1 |
| Global-route overflow | none | 0 | cts-1 |
| Routed setup and hold, extracted | not negative | setup -19.1 ps clk_core (SS), hold +8.4 ps (FF), router violations 0 | route-1 |
| Static IR drop | within 2% per rail | VDD 2.052% (miss) | signoff-2 |
| Whole sign-off, func and shift | SIGNOFF PASS | FAIL, 22 checks pass, misses in `signoff/pending` | signoff-2 |

## Status

The design is **not signed off**. **RTL freeze** is declared at this commit: later RTL changes need a reason from a
report, a review or a failing test. The outline is fixed in `flow/floorplan_size.tcl` at 246.240 x 153.900 um (1.6:1,
45.92% starting utilization), derived in the specification under *RTL freeze and outline*.

The whole `signoff run` in `func` and `shift` on the routed, stitched design (run `signoff-2`, commit `7ed09c8`) passed 22
checks and failed six: slack (-22.3 ps setup at SS in func, 176 endpoints), ir (VDD 2.052%), drc (13 V7.M7.EN.1
markers), rtl (register naming of flattened arrays, and an unreset valid bit), electrical (no buffer on `scan_out`), and
sdc, which a `func` entry for the scan ports has since fixed (`--only sdc` passes, 23 of 23). Every open miss is listed
in `signoff/pending` with its figure and cause. The conformance report fails on the routed database (clock wire off its
layers, patches counted on reserved tracks). Three mutants survive, for reasons given in `doc/verification.rst`. The
locked sign-off limits are copied unchanged into `signoff/sfb_counter.limits.toml`.

Routed figures of `signoff-2` at SS: clk_core skew 48.2 ps and insertion 264.6 to 312.8 ps (own script), hold +1.1 ps
at sign-off, 93,014 instances, 47.2% utilization, 0 global-route overflow, 0 router violations. The routed picture is
`doc/images/routed.png`.

The block is flat, so flat timing across a hierarchy does not apply.

Own checks: `make scan-check` and `make scan-selftest` (shift through every chain, and a cut chain caught),
`make xcheck` (four-state reset check), `make check-place` (utilization, SLVT share, floorplan and scan targets), the
clock report in every stage after the clock tree (skew and insertion), and `make conformance` with
`make conformance-selftest` (a strap laid on a reserved track is caught).

## Tools

The project needs the tools of the `chip` machine as installed: `signoff` (the project's sign-off command; only
SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` (platform `asap7`), Yosys with
`read_slang`, Verilator, Icarus Verilog and KLayout.

## Use

| Command | What it does |
|---|---|
| `make test` | The test command, run by CI: lock, design, bench, coverage and mutants through `signoff`, the four-state check, the flow through placement, the floorplan check, the scan check, and the early sign-off on the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | Flow stages; each is redone only when the content of its inputs changes |
| `make check-place` | Holds the placed design to the floorplan and scan targets |
| `make xcheck` | Four-state simulation in Icarus: no control output unknown after reset |
| `make scan-check` | Shifts through every chain that placement stitched |
| `make picture` | Redraws `doc/images/placed.png` from the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make conformance`, `make conformance-selftest` | Conformance report on the routed database, and its failing case |
| `make scan-selftest` | Cuts chain 3 in the stitched netlist and expects the shift to fail |
| `make handoff` | GDS, netlist, LEF abstract, SDC, and Liberty and SPEF for SS, TT and FF, one session a corner |
| `make signoff` | Rebuilds everything from a clean checkout to GDS, runs the whole `signoff run` and the own checks |

Builds go to `build/`. Make it a link to a cache folder if you want results to survive a fresh checkout.
