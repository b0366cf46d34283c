# Portofino-PEX

Portofino-PEX is the host side of an NVDIMM-P exerciser for one DIMM slot of a memory validation instrument. Its traffic streams issue randomized XREAD, XWRITE and PWRITE commands to the PHY adapter, and every returned line is ECC-checked and compared against a shadow store of what was written, at one line each way every two cycles. It is a flat ASAP7 block at 1.125 GHz with 20 SRAM macros, built with OpenROAD-flow-scripts and the team's own Tcl hooks.

![Routed block, run r37](runs/routed.png)

![Byte-lane mask ECO routed on r37 (run e18v after its threshold voltage round), added cells in magenta](runs/eco_routed.png)

## Status

The frozen block is **signed off** at this commit's RTL and constraints: run r37, sign-off run `full9`, `SIGNOFF PASS portofino_pex: 27 passed` (record r33_timeout_edge_rebuild). It carries two changes made after the previous sign-off:

- A READY or completion on the edge that a timeout record named lost to the timeout. The read and write scans now stamp their records with the edge whose READY or completion the decision looks at, so such a READY or completion wins, as the interface document's section Held IDs requires (the plan's section RTL freeze lists it as the sixth change after freeze). The bench's timeouts run sweeps a READY and a completion across the decision and fails on the tracker before the change, and so does the reference model.
- The shift mode held `scan_en` at 1, so no signed mode timed it. It is now free in shift with the scan budget of 0 to 5.0 ns, like `scan_in`, and the hand-off models and shift SDC carry it (see the integration notes, section Scan and test modes). With `scan_en` free, the shift mode covers capture too, where the flip-flops take the PHY adapter and control link inputs. Those inputs have no budget in that mode, so the sign-off configurations list them as static in shift: the tester changes them only while `scan_en` is high. Sign-off prints that entry as listed and not verified.

The block was laid out by one `make signoff` in a fresh clone with an empty build folder, from commit 7213a3c. The later commits change the testbench, the reference model, documents, the hand-off scripts and the sign-off configurations, which no layout stage reads, and only comments in the flow scripts and the shift constraints. The threshold voltage script that round two shares with the ECO (`eco/eco_vt_setup.tcl`) gained two options after r37, both off in round two, and its setup leaf step moved into a procedure that the new hold leaf step shares. Round two's search is meant to be the one that r37 was signed with, but round two has not been run again with the new script. Global route had no overflow (r33). The flow's route (r34) and the mend round's route from its guides (r36) took 2 h 14 min and 2 h 19 min at about 45 GB. Round two (r37) then swapped four cells. The first sign-off run on r37 (`full8`) failed only on the shift mode's crossings, and `full9` on the same database, with the crossing entry, passed. The project's own checks on r37 pass, except the clock report on DR-11, which stays in `signoff/pending` with r37's figures. The hand-off views were built from r37 and pass their check, with `scan_en`'s arcs in both models.

The byte-lane mask ECO is **signed off** on r37: run e18v, sign-off run `eco9`, `SIGNOFF PASS portofino_pex_eco: 28 passed` (record e18_eco_r37). Its layout added 1,195 cells and removed 31, which `signoff/portofino_pex_eco.toml` lists under `[frozen] except`, and its route from the guides took 2 h 31 min at 44.9 GB and read -78.3 ps of setup at SS. Its threshold voltage round now tries each cell again for each endpoint and voltage, and gives the capturing leaf of a port hold miss with no slower data path cell a faster voltage. Without that leaf step, the first sign-off run (`eco8`) failed hold at SS by 1.7 ps on `ctl_in_data[4]`. The project's checks on the ECO pass except the clock report on DR-11, and its hand-off views pass their check. Its patch applies to this commit's RTL, and its bench, coverage and mutant checks pass on the patched copy (30 of 30, 19 of 20 in control).

Release 1.0 is not tagged. It asks for one `make signoff` from a clean checkout that runs to the end, which has not happened.

| Target (block implementation specification) | Frozen block r37, measured (sign-off full9 and the project's checks; layout from commit 7213a3c, sign-off configuration of commit 0bf9927) | Byte-lane mask ECO on r37, measured (run e18v, sign-off eco9 and make eco-checks; ECO scripts of commit 82dd2ef) |
|---|---|---|
| Core clock 1.125 GHz at SS, 0.63 V, 100 C | worst setup slack +6.3 ps, `ctl_in_data[55]` to `u_control.request_tag[3]` (estimate: typical-only SRAM views) | worst setup slack +0.5 ps (`ctl_in_data[55]` to `u_control.request_tag[3]`) |
| Hold at every corner, both modes | +0.2 ps at FF (`phy_cmd_ready` to `u_arbiter.cmd_skid[1]`), +10.3 ps at TT, +3.3 ps at SS; shift +2.7 ps at FF, +11.5 ps at TT, +10.5 ps at SS | +2.4 ps at FF, +8.7 ps at TT, +2.2 ps at SS (`ctl_in_data[4]` to `u_control.in_beat[4]`); shift +2.4 ps at FF |
| Clock slew at most 60 ps | passes, 32.8 ps at TT | passes, 31.9 ps at TT |
| Port-register skew at most 44 ps | 35.3 ps at SS, 29.5 ps at TT, 26.7 ps at FF | 37.4 ps at SS, 30.6 ps at TT, 27.5 ps at FF |
| Shadow macro clocks within 20 ps of the flip-flop mean (DR-11) | fails: 6 of 16 pins out at SS, 5 at TT, 5 at FF, worst +28.9 ps at SS, slice 3's bank 1 (in `signoff/pending`) | fails: 8 of 16 pins out at SS, 6 at TT, 5 at FF, worst +30.1 ps at SS, slice 3's bank 1 (in `signoff/pending`) |
| Electrical slew at most 320 ps | passes: worst 303.9 ps at SS, 304.7 ps at TT, 318.3 ps at FF | passes: worst 281.5 ps at SS, 266.4 ps at TT, 277.8 ps at FF |
| One return checked every two cycles | 2.000 cycles | 2.000 cycles (masks set) |
| One write issued every two cycles | 2.000 cycles | 2.000 cycles (masks set) |
| Pass/fail flag within 7 cycles | 6 cycles | 6 cycles |
| Outline aspect 1:1 to 1.5:1, long side south | 331 x 222 um, 1.491 | unchanged (boundary comparison passes) |
| Starting utilization 52% | 52.7% at the floorplan, 54.8% routed | 55.1% routed (54.7% by the cell mix check) |
| Every third M7 track empty | 1,724 tracks blocked, no shape on them | 1,724 tracks, no shape on them |
| SLVT at most 32% of cells | 3.4% of 99,553 logic cells | 3.4% of 100,717 |
| Static IR drop at most 3% per rail | 1.63% | 1.63% |
| About 50,000 cells | 89,595 cells synthesized as sign-off counts them (the plan's corrected estimate, section Size), 99,553 placed and routed | 1,195 cells added (ECO goal at most 1,300), 31 removed, 57 start cells swapped in threshold voltage |
| Coverage at least 90% of lines and branches | 99.6% and 99.2% | 99.6% and 99.2% |
| Mutants caught: 26 of 30, 14 of 20 in control | 30 of 30 (100%), 19 of 20 (95%), survivor 95 | 30 of 30 (100%), 19 of 20 (95%), survivor 95 |
| DRC with no class of error beyond a stock block's | no marker beyond a stock block's; routing check 0 markers | passes; routing check 0 markers |
| LVS, gate-level simulation, equivalence, rtl | passed | passed (equivalence against the ECO's netlist) |
| Scan chains flush, 16 chains | 19,154 flip-flops flushed | 19,417 flip-flops flushed |

The size estimate of about 50,000 cells is corrected, not met: at four streams, the fewest allowed, synthesis gives about 89,600 cells, and the plan (section Size) shows where they go unit by unit.

The RTL was frozen at commit 0919756, and the outline is fixed at 331 x 222 um (see the plan, sections Floorplan and RTL freeze). Six changes were made after freeze, each with its reason in the plan's section RTL freeze.

## Open items

- DR-11 on the frozen block and on the ECO, in `signoff/pending` with their figures and the three attempts (the project's clock report; the sign-off command's clock checks pass).
- Release 1.0: the clean-checkout `make signoff` with both halves in one run. On this machine the frozen half alone takes about 7 hours, so the chain must become shorter first (the router's memory and time are in record r33_timeout_edge_rebuild).

## Known weaknesses

- Mutants 21 and 23 of the ID tracker are caught only by two directed cases at the end of the bench's timeouts run, and each depends on the block's own timing. Mutant 21 repeats the tracker read of a CLEAR_ID, which releases the ID a second time in the cycle after its first release. The case holds the command link while two held read IDs are released and lets it go one edge later at each of eight steps, so that one step takes the second ID in that cycle, and the mutant then issues read ID 36 twice. Mutant 23 leaves a read whose timeout decision found the port 2 record register full until the scan's next pass. With every other read ID held, the scan visits each ID once in 64 cycles, so the case places a missing return on the leading neighbour's decision in six passes in a row, and the mutant records the following read 419 cycles after `ready_max`, past the 256 that the interface document allows (the design: 40). If the scan's pass or the delay from a READY to its SEND changed, the cases would still pass but might no longer reach these cycles, and nothing in them reports that. Mutant 95 changes no output, which `make mutant-proof` proves.
- Each whole-block detailed route needs about 45 GB with the system allocator and 1.5 to 2.5 hours at 8 threads (the ECO's on r37: 2 h 31 min at 44.9 GB). Most of it is taken in the first fifth of the first iteration. jemalloc gives it back between bursts but peaks as high (record r33_timeout_edge_rebuild). A route that keeps the untouched wires as ordinary wires stopped on pins without an access point (DRT-1231, runs r17 and r24), and on the ECO's layout on r37 it passed over the whole die no faster than a route from the guides (a probe, record r33_timeout_edge_rebuild), and the held route leaves corner spacing and end-of-line markers against held wires, which the router does not check (runs r24 and r26). So every round and the ECO route every net from its guides, which moves setup and hold by 10 to 20 ps against the session's estimate: r31 read setup 12.5 ps below its session, which round two now mends.
- In an ECO session, a pin that joins a net has no parasitics until routed, so the mend round's DR-11 feed trials and its refused hold buffers read early. In run r35 the session read hold at -45.4 ps at SS after its buffers, from -8.9 ps before them, while a fresh session on the database that it saved reads -1.0 ps, so the round's own figures after it takes buffers out again are not to be trusted. The worst of these paths are the control link inputs into `u_control.in_beat[*]`, clocked 82 ps after the budget's reference register, with both setup and hold within a few ps.
- The bench's sweep of a READY and a completion across the timeout decision relies on the scan visiting an ID every 64 cycles with every other ID held, and on the measured delay from CLEAR_ID to the next issue. It fails if fewer than four events land on the decision edge, so it reports when it stops reaching the case. The timeouts run now ends at 51,672 cycles, against its watchdog of 60,000.
- The reference model rejects a timeout record on the edge of a READY or completion that lost to it, but it accepts a timeout without a READY anywhere in its window, so a record stamped one edge off is caught only by the bench's own sweep.
- The shadow macros' clocks come late against their own launching registers, and the clock stage's macro feed placement is quantized to tree levels, so no level puts every macro within 20 ps of the mean even on placement estimates.
- The ECO's round reads the control link's input paths about 3.4 ps better than sign-off at SS, with the same extraction, and its margins are 3 ps for setup and 2 ps for hold, so e18v signs off with +0.5 ps of setup and +2.2 ps of hold at SS (record e18_eco_r37). Its leaf step clocked 14 control link registers 3.9 ps earlier, at a cost to their incoming setup that the round checked only through each scene's worst slack. The slew watch covers start nets only and leaves a net with a single far load as it is, and the new gates' feed buffer has a tap, one clock stage more than planned.
- `runs/signoff.csv` holds full9's figures (r37) for `portofino_pex` and eco9's (e18v on r37) for `portofino_pex_eco`.
- r37 signs off with little margin: hold +0.2 ps at FF on `phy_cmd_ready` into the arbiter's skid register, setup +6.3 ps at SS on a control link input, and electrical slew 318.3 ps at FF against 320 ps at one pin (`_114343_/A2`). The mend route moved setup by 20 ps from its session's reading (record r33_timeout_edge_rebuild), so the next build may come out on either side of zero, and round two's swaps are what closed it here.
- The shift mode's crossing entry for the functional inputs is taken on its reason: no check in the project or in sign-off shows that the tester holds those inputs through capture. The early sign-off run on the global placement has no crossings check, so a change of the shift constraints shows there only at the full sign-off.
- A clean clone at commit 0a01e90 with an empty HOME ran `.ci/run` in 1,258 s here, rc 0, with no other job running (850 s alone at commit e215fa5), so CI is over its 20-minute aim.

## Using it

You need the tools of this machine kind: `signoff` (the project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and, for `make model`, rumur.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by CI: design, bench, coverage and mutant checks, the flow through global placement with its gates, `signoff --early` on the floorplan, the floorplan check and its failing cases, the four-state reset check and the proof for mutant 95 |
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make place` | Synthesis, floorplan and placement in `build/flow` |
| `make model` | The Murphi models of the protocol and the check pipeline (outside CI) |
| `make signoff` | Everything from a clean checkout to the signed GDS and the boundary DEF (two detailed routes: the flow's and the mend round's, about 2 h each at 45 GB), then `signoff run` and the project's own checks, which run beside the byte-lane mask ECO's synthesis and layout on the signed database (their log is `build/signoff/frozen_signoff.log`); then the ECO's detailed route of about 2 h on this machine, its threshold voltage round, `signoff run` on its own configuration and its checks |
| `make drain-end` | The model case M-1 alone (it also runs in the bench's reset run) |
| `make drain-flood` | The drain under a READY in every cycle, which must end by its bound (fails on r28, which predates the fix) |
| `make mutant-proof` | The induction proof that mutant 95 changes no output, and its reversed invariant, which must fail |
| `make eco-repair` | The timing ECO's mend rounds on the flow's routed database (variants `mend` and `mend2`): round one sizes cells, moves clock pins, sizes feeds and adds hold buffers on the routed block's own extraction at SS, FF and TT, then routes every net from its guide; round two swaps the threshold voltage of the registers that launch the last hold misses, with no wire changed; `make signoff` builds them as the signed database |
| `make held-route-bad` | The held route's put-back comparison on the signed database, with one wire put back from another net, which it must name |
| `make unit-size` | Cells and flip-flops per unit from a synthesis that keeps the unit boundaries |
| `make eco-bench` | The byte-lane mask ECO: applies `eco/bytelane.patch` to a copy in `build/eco/src`, then runs lock, design, bench, coverage and mutants on it with `signoff/portofino_pex_eco.toml` |
| `make eco-synth` | Synthesis of the patched copy in `build/eco/flow` |
| `make eco-edit`, `make eco-patch` | A copy of the patched sources to edit in `build/eco/edit`, and the patch regenerated from it |
| `make handoff` | The hand-off views (GDS, LEF abstract, boundary DEF, netlist, SPEF, slow and fast Liberty, resolved SDC per mode) of the frozen block in `build/handoff/frozen` and of the byte-lane mask ECO in `build/handoff/eco`, each checked and listed (`make handoff-one` builds one, named by `HANDOFF_NAME` and `HANDOFF_RESULTS`) |
| `make eco-final` | The physical ECO on the routed block named by `ECO_START`: cone match, the slew watch on the start's route, placement, clock leaves, incremental routing, fill, the detailed route (every net from its guide; `ECO_ROUTE_HELD=1` holds the untouched wires instead), the flow's final report, then the threshold voltage round on the routed ECO (variant `vt`, no wire changed), its final report and GDS, the ECO's netlist and the boundary comparison, in `build/eco/flow` (`make eco-layout` stops before the detailed route) |
| `make eco-slew-watch` | The start nets with a load pin within 20 ps of the slew limit on the start's own route and extraction, at every scene, with each load's place and slew (`eco_slew_watch.txt`), whose far loads the ECO layout gives a buffer of their own |
| `make eco-layout-probe` | A probe outside `make signoff`: the ECO layout with the settings given (`ECO_FEED_TAP`, `ECO_REPAIR_SLEW_MARGIN`) up to the incremental global route, in `build/eco/probe/ECO_PROBE_NAME` |
| `make eco-netlist` | The ECO's netlist: the start's synthesized netlist with the plan applied and the cells that drive nothing swept out, which the ECO's sign-off reads as its synthesized netlist |
| `make eco-checks` | The project's own checks (scan flush, cell mix, clock report on the ECO's sign-off parasitics, reserved M7) on the ECO's signed database, in `build/eco/checks` |
| `make eco-picture` | The ECO's routed layout by unit, with the cells that the ECO added in magenta |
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
