# Portofino-PEX

Portofino-PEX is the host side of an NVDIMM-P exerciser for one DIMM slot of a memory validation instrument. Its traffic streams issue randomized XREAD, XWRITE and PWRITE commands to the PHY adapter, and every returned line is ECC-checked and compared against a shadow store of what was written, at one line each way every two cycles. It is a flat ASAP7 block at 1.125 GHz with 20 SRAM macros, built with OpenROAD-flow-scripts and the team's own Tcl hooks.

![Routed block, run r12](runs/routed.png)

The block is **not signed off**. The first whole sign-off run (`full1`, on the routed run r12 of commit 5bd6fa4) passed 22 of its checks, found 6 not applicable, and failed slack, clocks, electrical, gatesim, drc and goals (the last because the locked limits name figures that the command does not measure). Each miss stands in `signoff/pending` with its figure and cause. The figures below are from that run unless another run is named.

| Target (block implementation specification) | Measured | Run |
|---|---|---|
| Core clock 1.125 GHz at SS, 0.63 V, 100 C | worst setup slack -131 ps, 487 endpoints (estimate: typical-only SRAM views) | full1 |
| Hold at every corner | -98 ps at SS, -60 ps at FF | full1 |
| Clock slew at most 60 ps, port-register skew at most 44 ps | 146 ps at 59 pins, 51 ps | full1 |
| One return checked every two cycles | 2.000 cycles | full1 bench |
| One write issued every two cycles | 2.000 cycles | full1 bench |
| Pass/fail flag within 7 cycles | 6 cycles | full1 bench |
| Outline aspect 1:1 to 1.5:1, long side south | 331 x 222 um, 1.49 | r07 |
| Starting utilization 52% | 52.0% at the floorplan, 55% routed | r07, r12 |
| Every third M7 track empty | 1,724 tracks blocked, no shape on them | r12 |
| SLVT at most 32% of cells | 3.5% | r12 |
| Static IR drop at most 3% per rail | 1.87% (13.1 mV), worst rail | full1 |
| About 50,000 cells | 78,165 logic cells synthesized, 101,499 routed | r07, r12 |
| Coverage at least 90% of lines and branches | 99.6% and 99.2% | full1 |
| Mutants caught: 26 of 30, 14 of 20 in control | 28 of 30 (93%), 19 of 20 (95%) | full1 |
| DRC with no class of error beyond a stock block's | 560 M6.W.2 and 133 V7.M7.EN.1 markers at the grid's via stacks | full1 |
| LVS | passed | full1 |

The RTL is frozen at commit 0919756, and the outline is fixed at 331 x 222 um for 52% starting utilization (see the plan, sections Floorplan and RTL freeze). An RTL change from now on needs a reason from a report, a review finding or a failing test.

## Using it

You need the tools of this machine kind: `signoff` (the project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and, for `make model`, rumur.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by CI: design, bench, coverage and mutant checks, the flow through global placement with its gates, `signoff --early`, the floorplan check and its failing case, and the four-state reset check |
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make place` | Synthesis, floorplan and placement in `build/flow` |
| `make model` | The Murphi models of the protocol and the check pipeline (outside CI) |
| `make signoff` | Everything from a clean checkout to GDS and the boundary DEF, then `signoff run` and the project's own checks |
| `make drain-end` | The model case M-1 alone |
| `make eco-bench` | The byte-lane mask ECO: applies `eco/bytelane.patch` to a copy in `build/eco/src`, then runs lock, design, bench, coverage and mutants on it with `signoff/portofino_pex_eco.toml` |
| `make eco-synth` | Synthesis of the patched copy in `build/eco/flow` |
| `make eco-edit`, `make eco-patch` | A copy of the patched sources to edit in `build/eco/edit`, and the patch regenerated from it |
| `make handoff` | The hand-off views (GDS, LEF abstract, boundary DEF, netlist, SPEF, slow and fast Liberty, resolved SDC per mode) in `build/handoff/NAME`, checked and listed |
| `make eco-final` | The physical ECO on the routed block named by `ECO_START`: cone match, placement, clock leaves, incremental routing, fill, the flow's final report, GDS and the boundary comparison, in `build/eco/flow` (`make eco-layout` stops before the detailed route) |
| `make eco-boundary-bad` | A boundary DEF with one pin moved, which the boundary comparison must fail |

`build/` is a link to a folder under `/var/cache` on the development machines and an ordinary folder elsewhere.

## Documents

- `doc/plan.rst`: the plan, with units, pipeline, floorplan, clocking and the derivation of sizes and margins.
- `doc/interface.rst`: ports, beats, packets, registers and records, for verification.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/models.rst`: what the protocol models cover and found.
- `doc/integration.rst`: the integration notes for the chip: pins, reserved tracks, supply, clock and reset, port budgets, scan and the hand-off views.
- `runs/`: the run table and a record of each run that decided something. `runs/signoff.csv` is written by `signoff run --record` (from `make signoff`).
