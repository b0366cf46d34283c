# Portofino-PEX

Portofino-PEX is the host side of an NVDIMM-P exerciser for one DIMM slot of a memory validation instrument. Its traffic streams issue randomized XREAD, XWRITE and PWRITE commands to the PHY adapter, and every returned line is ECC-checked and compared against a shadow store of what was written, at one line each way every two cycles. It is a flat ASAP7 block at 1.125 GHz with 20 SRAM macros, built with OpenROAD-flow-scripts and the team's own Tcl hooks.

![Placed block, run r05](runs/placed.png)

The block is **not signed off**. The design has been placed, and a first clock tree run (r06) missed setup by 395 ps, so nothing has been routed yet. The open items are in `signoff/pending`, and the figures below are from the runs named beside them.

| Target (block implementation specification) | Measured | Run |
|---|---|---|
| Core clock 1.125 GHz at SS, 0.63 V, 100 C | worst slack -33.3 ps at placement, ideal clocks (estimate) | r05 |
| Hold at FF with 8 ps uncertainty | -10.3 ps before hold repair | r05 |
| One return checked every two cycles | 2.000 cycles | bench, commit c6d3f8e |
| One write issued every two cycles | 2.000 cycles | bench, commit c6d3f8e |
| Pass/fail flag within 7 cycles | 6 cycles | bench, commit c6d3f8e |
| Outline aspect 1:1 to 1.5:1, long side south | 305 x 205 um, 1.49 | r05 |
| Starting utilization 52% | 61.3% at placement | r05 |
| Every third M7 track empty | 1,588 tracks removed and blocked | r05 |
| SLVT at most 32% of cells | 2.8% | r05 |
| Static IR drop at most 3% per rail | not measured yet | |
| About 50,000 cells | 78,165 logic cells at 4 streams | r02 |
| Coverage at least 90% of lines and branches | 99.6% and 99.2% | bench, commit 7ca92a3 |
| Mutants caught: 85% of all, 70% in control | 28 of 30, 19 of 20 | bench, commit 7ca92a3 |

The RTL is frozen at commit 0919756, and the outline is fixed at 331 x 222 um for 52% starting utilization (see the plan, sections Floorplan and RTL freeze). An RTL change from now on needs a reason from a report, a review finding or a failing test.

## Using it

You need the tools of this machine kind: `signoff` (the project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and, for `make model`, rumur.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by CI: design, bench, coverage and mutant checks, the flow through global placement with its gates, `signoff --early`, the floorplan check and its failing case, and the four-state reset check |
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make place` | Synthesis, floorplan and placement in `build/flow` |
| `make model` | The Murphi models of the protocol and the check pipeline (outside CI) |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run` and the project's own checks |

`build/` is a link to a folder under `/var/cache` on the development machines and an ordinary folder elsewhere.

## Documents

- `doc/plan.rst`: the plan, with units, pipeline, floorplan, clocking and the derivation of sizes and margins.
- `doc/interface.rst`: ports, beats, packets, registers and records, for verification.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/models.rst`: what the protocol models cover and found.
- `runs/`: the run table and a record of each run that decided something.
