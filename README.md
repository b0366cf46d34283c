# Portofino-PEX

Portofino-PEX is the host side of an NVDIMM-P exerciser for one DIMM slot of a memory validation instrument. Its traffic streams issue randomized XREAD, XWRITE and PWRITE commands to the PHY adapter, and every returned line is ECC-checked and compared against a shadow store of what was written, at one line each way every two cycles. It is a flat ASAP7 block at 1.125 GHz with 20 SRAM macros, built with OpenROAD-flow-scripts and the team's own Tcl hooks.

![Routed block, run r16](runs/routed.png)

The block is **not signed off**. The last whole sign-off run (`full2`, on the routed run r16 of commit bc81b08, with the RTL fixed after freeze) passed 23 checks, among them gatesim, drc, lvs, ir, goals and the port-register skew, and missed setup by 17 ps, hold by 44 ps at the scan inputs, the electrical slew limit on one buffer tree and the clock slew limit at one pin. Each miss stands in `signoff/pending` with its figure and cause.

The timing ECO stage (`make eco-repair`, plan section Timing ECO on the routed block) repairs these on r16's database, and its result is the database that `make signoff` now signs off. Its run r17 (commit 48edbaa) read, before the route of its 965 edited nets, setup +10.1 ps at SS, hold +11.1 ps at SS and +9.9 ps at FF and no slew violation, and it brought the three early shadow macro clocks of slice 3 within 19 ps of the flip-flop mean. Finding the scan-input miss took a fix in the constraints: the flow's functional mode had cut hold from `scan_in`, and shift mode cannot time the gated first flip-flop of 14 of the 16 chains, so no stage had ever repaired it (record r17_timing_eco). Its detailed route needs 39 to 44 GB and works over the whole die in every pass. It stopped twice on pins without an access point (DRT-1231) on untouched flip-flops of one chain, after 1 h 15 min and again 1 h later, and was then stopped, so r17 has no sign-off run yet. The retry now frees every net around a failing pin.

A device that sends a READY in every cycle holds the drain open, which `make drain-flood` fails on (listed in `signoff/pending`, RTL fix known but not applied to the frozen block). The byte-lane mask ECO passes its bench and its equivalence proof, and its physical stage reaches a clean incremental global route on r16 (run e02b, 1,178 cells added against the goal of 1,300, the mask read-back 5.9 ps short at placement). It has not been routed in detail or signed off, and release 1.0 is not made, because a clean `make signoff` now holds three whole-block detailed routes of one to two hours each.

| Target (block implementation specification) | Frozen block, measured | Run (commit) |
|---|---|---|
| Core clock 1.125 GHz at SS, 0.63 V, 100 C | worst setup slack -17.3 ps, 22 of 41,081 endpoints (estimate: typical-only SRAM views) | full2 (bc81b08) |
| Hold at every corner, both modes | -43.8 ps in shift mode (scan_in[5] to its chain), -0.7 ps in func at FF on 2 endpoints | full2 (bc81b08) |
| Clock slew at most 60 ps | 61.2 ps at 1 of 19,157 pins (TT) | full2 (bc81b08) |
| Port-register skew at most 44 ps | 27.2 ps at SS, 22.9 ps at TT | full2, clock report (bc81b08) |
| Electrical slew at most 320 ps | 391 ps on 139 to 216 pins of one buffer tree | full2 (bc81b08) |
| One return checked every two cycles | 2.000 cycles | full2 bench (bc81b08) |
| One write issued every two cycles | 2.000 cycles | full2 bench (bc81b08) |
| Pass/fail flag within 7 cycles | 6 cycles | full2 bench (bc81b08) |
| Outline aspect 1:1 to 1.5:1, long side south | 331 x 222 um, 1.491 | full2 goals (bc81b08) |
| Starting utilization 52% | 52.4% at the floorplan, 54.3% routed | r16 (bc81b08) |
| Every third M7 track empty | 1,724 tracks blocked, no shape on them | r16 (bc81b08) |
| SLVT at most 32% of cells | 3.4% | r16 (bc81b08) |
| Static IR drop at most 3% per rail | 1.63% (11.4 mV) on VDD | full2 (bc81b08) |
| About 50,000 cells | 89,303 cells synthesized (the plan's corrected estimate, section Size), 99,973 logic cells routed | full2, r16 (bc81b08) |
| Coverage at least 90% of lines and branches | 99.6% and 99.2% | full2 (bc81b08) |
| Mutants caught: 26 of 30, 14 of 20 in control | 28 of 30 (93%), 19 of 20 (95%) | full2 (bc81b08) |
| DRC with no class of error beyond a stock block's | no marker beyond a stock block's | full2 (bc81b08) |
| LVS, gate-level simulation, equivalence | passed | full2 (bc81b08) |

The size estimate of about 50,000 cells is corrected, not met: at four streams, the fewest allowed, synthesis gives 89,303 cells, and the plan (section Size) shows where they go unit by unit.

The RTL was frozen at commit 0919756, and the outline is fixed at 331 x 222 um (see the plan, sections Floorplan and RTL freeze). Four changes were made after freeze, each with its reason in the plan's section RTL freeze.

What is still open: the four sign-off misses above until the timing ECO's database is signed off; the review finding DR-11, on which the clock report fails (on run full2, three shadow macro clock pins of slice 3 up to 32 ps early at SS and slice 0's bank 2 21.2 ps late at FF, which no driver size improves); the drain flood case; the byte-lane ECO's detailed route, hand-off and sign-off; and release 1.0. The hand-off views were built and checked on r16 (`make handoff`), not yet on the signed database. In the drain flood case the drain time ends at edge 503 and the data of the drain's last SEND is due at edge 509, so the drain must end by edge 587 (64 SEND spacings and `send_latency` after the drain time). Status `draining` still reads set at edge 784 and clears at edge 796, only after the last READY at edge 790. The cause is the tracker's `send_idle` term, which counts every READY taken in the drain, also one that the closed drain discards. The RTL is frozen, so the case stands as a listed miss outside the sign-off bench.

Known weaknesses: mutants 21 and 23 of the ID tracker survive, and each only moves the timeout scan. Mutant 21 repeats the tracker read of a CLEAR_ID, which releases the ID and line again before anything can take them and holds the scan for two more cycles. Mutant 23 records a timeout that found the record register full one scan pass later, at most 149 cycles after `ready_max` in the bench's timeouts run (72 in the design). The interface document lets the scan decide anywhere in the 256 cycles after `ready_max`, so no test written from it tells either mutant from the design at the bench's loads. Mutant 95 changes no output, which `make mutant-proof` proves. A detailed route of the whole block needs about 45 GB.

## Using it

You need the tools of this machine kind: `signoff` (the project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and, for `make model`, rumur.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by CI: design, bench, coverage and mutant checks, the flow through global placement with its gates, `signoff --early` on the floorplan, the floorplan check and its failing cases, the four-state reset check and the proof for mutant 95 |
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make place` | Synthesis, floorplan and placement in `build/flow` |
| `make model` | The Murphi models of the protocol and the check pipeline (outside CI) |
| `make signoff` | Everything from a clean checkout to GDS, the timing ECO and the boundary DEF, then `signoff run` and the project's own checks |
| `make drain-end` | The model case M-1 alone (it also runs in the bench's reset run) |
| `make drain-flood` | The drain under a READY in every cycle, which must end by its bound (fails on the frozen RTL) |
| `make mutant-proof` | The induction proof that mutant 95 changes no output, and its reversed invariant, which must fail |
| `make eco-repair` | The timing ECO stage on the routed block (shadow macro clock sizing, repair, hold mends and the route of the edited nets in a session of its own), written as the flow's eco variant, whose database is the one signed off |
| `make unit-size` | Cells and flip-flops per unit from a synthesis that keeps the unit boundaries |
| `make eco-bench` | The byte-lane mask ECO: applies `eco/bytelane.patch` to a copy in `build/eco/src`, then runs lock, design, bench, coverage and mutants on it with `signoff/portofino_pex_eco.toml` |
| `make eco-synth` | Synthesis of the patched copy in `build/eco/flow` |
| `make eco-edit`, `make eco-patch` | A copy of the patched sources to edit in `build/eco/edit`, and the patch regenerated from it |
| `make handoff` | The hand-off views (GDS, LEF abstract, boundary DEF, netlist, SPEF, slow and fast Liberty, resolved SDC per mode) in `build/handoff/NAME`, checked and listed |
| `make eco-final` | The physical ECO on the routed block named by `ECO_START`: cone match, placement, clock leaves, incremental routing, fill, the flow's final report, GDS and the boundary comparison, in `build/eco/flow` (`make eco-layout` stops before the detailed route) |
| `make eco-equiv`, `make eco-equiv-bad` | The proof that the ECO's plan, applied to the start netlist, equals the patched synthesis at every input it moves or adds, and a swapped plan that the proof must fail |
| `make eco-boundary-bad` | A boundary DEF with one pin moved, which the boundary comparison must fail |

`build/` is a link to a folder under `/var/cache` on the development machines and an ordinary folder elsewhere.

## Documents

- `doc/plan.rst`: the plan, with units, pipeline, floorplan, clocking and the derivation of sizes and margins.
- `doc/interface.rst`: ports, beats, packets, registers and records, for verification.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/models.rst`: what the protocol models cover and found.
- `doc/integration.rst`: the integration notes for the chip: pins, reserved tracks, supply, clock and reset, port budgets, scan and the hand-off views.
- `runs/`: the run table and a record of each run that decided something. `runs/signoff.csv` is written by `signoff run --record` (from `make signoff`).
