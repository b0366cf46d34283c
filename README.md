# Portofino-PEX

Portofino-PEX is the host side of an NVDIMM-P exerciser for one DIMM slot of a memory validation instrument. Its traffic streams issue randomized XREAD, XWRITE and PWRITE commands to the PHY adapter, and every returned line is ECC-checked and compared against a shadow store of what was written, at one line each way every two cycles. It is a flat ASAP7 block at 1.125 GHz with 20 SRAM macros, built with OpenROAD-flow-scripts and the team's own Tcl hooks.

![Routed block, run r20](runs/routed.png)

The block is **not signed off**. The last whole sign-off run is that of run r20, the timing ECO's mend round on r18's routed database, routed afresh from its guides (0 router violations in 151 minutes). It passed 26 checks, among them clocks (clock slew and port-register skew), rtl, drc, lvs, gatesim, equiv, ir and goals. It failed slack: setup -12.3 ps on 9 endpoints at SS and hold -7.1 ps on 13 shadow macro inputs at FF in both modes. Electrical is open on its listed row: 327.2 ps at FF on 4 clock buffer inputs of one gated branch, against 320. The mend session had read +7.4 ps of setup and +5.7 ps of hold on r18's wires. A route from the guides changes every wire, and here it moved these slacks by about 20 ps (record r20_mend_route). Each open miss stands in `signoff/pending` with its figure and cause.

The mend round (`flow/eco_mend.tcl`) closed r18's misses at their causes. The ten HB1xp67 repeaters are sized to BUFx2. A delay buffer on the slice 3 skid gate's clock pin meets its enable from `phy_wr_ready`. The feed of slice 0's bank 2 clock is taken out, and that bank is now within the DR-11 band. The clock report on r20 still fails DR-11 at other shadow macros (worst slice 0's bank 0, +27.7 ps at FF), and one flip-flop clock pin reads 61.9 ps at SS.

A device that sends a READY in every cycle holds the drain open, which `make drain-flood` fails on (listed in `signoff/pending`, RTL fix known but not applied to the frozen block). The byte-lane mask ECO passes its bench and its equivalence proof, and its physical stage reaches a clean incremental global route on r16 (run e02b, 1,178 cells added against the goal of 1,300, the mask read-back 5.9 ps short at placement). On r20's database its hold repair stops on RSZ-3009 (run e03, not yet diagnosed). It has not been routed in detail or signed off, and release 1.0 is not made.

| Target (block implementation specification) | Frozen block, measured | Run (commit) |
|---|---|---|
| Core clock 1.125 GHz at SS, 0.63 V, 100 C | worst setup slack -12.3 ps, 9 of 41,081 endpoints (estimate: typical-only SRAM views) | r20 sign-off (fcf4851) |
| Hold at every corner, both modes | -7.1 ps at FF on 13 shadow macro inputs, both modes | r20 sign-off (fcf4851) |
| Clock slew at most 60 ps | passes in sign-off; the clock report reads 61.9 ps at one flip-flop pin at SS | r20 sign-off, clock report (fcf4851) |
| Port-register skew at most 44 ps | 27.9 ps at SS, 23.5 ps at TT | r20 sign-off, clock report (fcf4851) |
| Electrical slew at most 320 ps | 327.2 ps at FF on 4 clock buffer inputs; no data pin over | r20 sign-off (fcf4851) |
| One return checked every two cycles | 2.000 cycles | full2 bench (bc81b08) |
| One write issued every two cycles | 2.000 cycles | full2 bench (bc81b08) |
| Pass/fail flag within 7 cycles | 6 cycles | full2 bench (bc81b08) |
| Outline aspect 1:1 to 1.5:1, long side south | 331 x 222 um, 1.491 | full2 goals (bc81b08) |
| Starting utilization 52% | 52.4% at the floorplan, 54.3% routed | r16 (bc81b08) |
| Every third M7 track empty | 1,724 tracks blocked, no shape on them | r16 (bc81b08) |
| SLVT at most 32% of cells | 3.4% | r16 (bc81b08) |
| Static IR drop at most 3% per rail | passes (ir) | r20 sign-off (fcf4851) |
| About 50,000 cells | 89,303 cells synthesized (the plan's corrected estimate, section Size), 99,973 logic cells routed | full2, r16 (bc81b08) |
| Coverage at least 90% of lines and branches | 99.6% and 99.2% | full2 (bc81b08) |
| Mutants caught: 26 of 30, 14 of 20 in control | 28 of 30 (93%), 19 of 20 (95%) | full2 (bc81b08) |
| DRC with no class of error beyond a stock block's | no marker beyond a stock block's | r20 sign-off (fcf4851) |
| LVS, gate-level simulation, equivalence, rtl | passed | r20 sign-off (fcf4851) |

The size estimate of about 50,000 cells is corrected, not met: at four streams, the fewest allowed, synthesis gives 89,303 cells, and the plan (section Size) shows where they go unit by unit.

The RTL was frozen at commit 0919756, and the outline is fixed at 331 x 222 um (see the plan, sections Floorplan and RTL freeze). Four changes were made after freeze, each with its reason in the plan's section RTL freeze.

What is still open: setup and hold (run r20), electrical slew at four FF clock pins, and DR-11 and one clock pin's slew in the clock report, each in `signoff/pending`; the drain flood case; the byte-lane ECO's hold repair on r20, its detailed route and its sign-off; and release 1.0. The hand-off views of r20 were built and checked (`make handoff`, run r20), but r20 is not signed off. In the drain flood case the drain time ends at edge 503 and the data of the drain's last SEND is due at edge 509, so the drain must end by edge 587 (64 SEND spacings and `send_latency` after the drain time). Status `draining` still reads set at edge 784 and clears at edge 796, only after the last READY at edge 790. The cause is the tracker's `send_idle` term, which counts every READY taken in the drain, also one that the closed drain discards. The RTL is frozen, so the case stands as a listed miss outside the sign-off bench.

Known weaknesses: mutants 21 and 23 of the ID tracker survive, and each only moves the timeout scan. Mutant 21 repeats the tracker read of a CLEAR_ID, which releases the ID and line again before anything can take them and holds the scan for two more cycles. Mutant 23 records a timeout that found the record register full one scan pass later, at most 149 cycles after `ready_max` in the bench's timeouts run (72 in the design). The interface document lets the scan decide anywhere in the 256 cycles after `ready_max`, so no test written from it tells either mutant from the design at the bench's loads. Mutant 95 changes no output, which `make mutant-proof` proves. A detailed route of the whole block needs about 45 GB and two hours, and a route that keeps the frozen route's wires is no faster and stops on pins without an access point (DRT-1231). A route from the guides alone moved setup and hold by about 20 ps against the mend session's estimate (run r20), so an ECO round's margins must cover that. In an ECO session, a pin that joins a net, or rejoins it after a buffer is taken out, has no parasitics until routed, so its estimate has no wire: the mend round's DR-11 feed trials and its hold step's refused buffers read early for that reason.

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
| `make eco-repair` | The timing ECO on the routed block: the repair round (shadow macro clock sizing, repair, hold mends, then a route from the guides in a session of its own, variant `eco`) and the mend round on its routed database (sizing on its own extraction, variant `mend`), whose database is the one signed off |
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
