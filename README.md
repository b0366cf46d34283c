# Portofino-PEX

Portofino-PEX is the host side of an NVDIMM-P exerciser for one DIMM slot of a memory validation instrument. Its traffic streams issue randomized XREAD, XWRITE and PWRITE commands to the PHY adapter, and every returned line is ECC-checked and compared against a shadow store of what was written, at one line each way every two cycles. It is a flat ASAP7 block at 1.125 GHz with 20 SRAM macros, built with OpenROAD-flow-scripts and the team's own Tcl hooks.

![Routed block, runs r27 and r28](runs/routed.png)

![Byte-lane mask ECO routed on r28 (run e15 after its threshold voltage round), added cells in magenta](runs/eco_routed.png)

The frozen block is **signed off**: its whole sign-off run `full6` on run r28 gave `SIGNOFF PASS portofino_pex: 28 passed` in both modes at every corner, with setup +8.6 ps at SS, hold +2.5 ps at FF, +8.2 ps at TT and +8.4 ps at SS, clock slew 45.5 ps, port-register skew 27.5 ps, IR drop 1.63%, and no drc marker beyond a stock block's (record r26_mend_route_passes). Of the project's own checks on r28, the floorplan, four-state reset, scan flush, cell mix, reserved M7 and drain end checks pass; two fail and stand in `signoff/pending` with their figures and causes: the clock report on DR-11 (2 to 3 of the 16 shadow macro clock pins more than 20 ps from the flip-flop mean, worst +29.1 ps at SS) and the drain flood case. So `make signoff` ends with a failure status on those two own checks although the sign-off command passes.

r28 is r23 (the frozen block built again and routed by the flow's own stages) with two rounds of the timing ECO on it. Round one (run r27, `flow/eco_mend.tcl`) sizes cells, moves register clock pins to nearer leaves, sizes the macro clock feeds and adds hold buffers on r23's own extraction at SS, FF and TT, and is then routed again from its guides (104 minutes at 45 GB). Round two (run r28, `flow/eco_vt_hold.tcl`) gives the two registers that launched the last FF hold misses (-0.4 ps at slice 0's bank 0, `wd_in[123]`, on r27) the RVT cell of the same outline and pins, which changes no wire. On the way, the flow gained three fixes, each at its cause: a clock net that the leaf split had spread over a whole gated branch is split in turn (420 ps of slew at the clock stage); a clock gate whose enable comes from a port gets up to two delay buffers on its clock pin after the repair (the slice skid gates); and the repair on the global routes reads the constraints again, because the port budgets' reference register had drifted 24.5 ps from the mean. A route that holds every untouched wire (runs r24 and r26) left markers of corner spacing and end-of-line rules between new and held wires, which the router does not check against special wires, and it did not converge, so every round and the byte-lane ECO route from their guides.

In r28, a device that sends a READY in every cycle holds the drain open, which `make drain-flood` fails on. The RTL now has the one-line fix in the ID tracker (commit 2432e28, the plan's section RTL freeze), with which that case, model case M-1 and the bench pass on the RTL (record drain_flood_fix). r28 and its sign-off predate the fix, so the block is being built again from synthesis with it (run r29), and the drain flood row stays in `signoff/pending` until that build is signed off.

The byte-lane mask ECO is **signed off by the sign-off command**: its run `eco6` on run e15 gave `SIGNOFF PASS portofino_pex_eco: 29 passed`. Run e15 was routed from its guides (0 violations, 97 minutes), then put through one threshold voltage round with no wire changed. Setup (+3.4 ps at SS), hold (+2.9 ps at FF, +5.4 ps at TT, +9.1 ps at SS), electrical (worst slew 319.4 ps at SS), clocks, equivalence, the frozen outline, pins and placement, routing, drc and lvs pass (record e15_eco_slew_watch). Of the project's own checks on the ECO, scan flush, cell mix and reserved M7 pass. The clock report fails on DR-11 as the frozen block's does (3 of 16 shadow macro pins at SS, worst +31.4 ps), and it stands in `signoff/pending`. Release 1.0 is not made.

Run e15 fixed the one item that sign-off `eco5` on run e14 left open: the slew of one start net at FF (31 pins up to 333.8 ps against 320 ps). The ECO does not change that net (132 loads, one BUFx10 driver), but its route from the guides gave the far loads a more resistive path than the frozen route, where they read 311.1 ps. No driver cell of the same outline and pins could mend it, and a buffer routed among the held wires left markers that the router does not check against them (probe e14s). So the ECO layout now gives the far loads of every start net that comes within 20 ps of the slew limit on the start's own route a BUFx12f of their own (`make eco-slew-watch`). On r28 that splits three nets, and on e15's route no pin is over the limit at any scene.

Run e14 fixed the hold misses of e13's sign-off `eco3` (-8.5 ps at SS on a control link input) at their cause. The four new mask clock gates now take a feed buffer of their own, so the trunk net of the register tree that they had loaded keeps its two loads. The round's new step fixed a setup miss of 0.95 ps at a new register on a control input path: with no faster cell left on the path, it gives the register's clock leaf buffer the slower RVT cell. On the way there, run e11's route converged (0 violations) and its sign-off (`eco1`) found five classes of misses, each fixed at its cause: taps on raw port nets and a cell placed at the die's corner (slew), one buffer for 64 mask registers (clock slew), tap buffers at the new loads' mean that put long wires on start registers (setup), a fill entry that matched nothing (frozen), and the patched synthesis' reordered ECC trees that the equivalence check could not decide, which the ECO's own netlist (the start netlist with the plan applied) settles (record e11_eco_route_signoff).

| Target (block implementation specification) | Frozen block, measured | Run (commit) | Byte-lane mask ECO, measured (run e15, sign-off eco6 and make eco-checks, commit 4daac05) |
|---|---|---|---|
| Core clock 1.125 GHz at SS, 0.63 V, 100 C | worst setup slack +8.6 ps (estimate: typical-only SRAM views) | r28, sign-off full6 (dd86b23) | worst setup slack +3.4 ps (`address[14]` to `response_value[8]`) |
| Hold at every corner, both modes | +2.5 ps at FF, +8.2 ps at TT, +8.4 ps at SS (shift +10.5 ps at SS) | r28, full6 (dd86b23) | +2.9 ps at FF, +5.4 ps at TT, +9.1 ps at SS (shift +2.9 ps at FF) |
| Clock slew at most 60 ps | passes, 45.5 ps | r28, full6 (dd86b23) | passes, 44.4 ps |
| Port-register skew at most 44 ps | 27.5 ps (sign-off); the clock report reads 26.4 ps at SS | r28, full6 and clock report (dd86b23) | 27.9 ps (sign-off); the clock report reads -18.6 to +27.2 ps against the mean at SS |
| Shadow macro clocks within 20 ps of the flip-flop mean (DR-11) | fails: 2 of 16 pins out at SS, 2 at TT, 3 at FF, worst +29.1 ps at SS (in `signoff/pending`) | r28, clock report on full6's SPEF (dd86b23) | fails: 3 of 16 pins out at SS and FF, 2 at TT, worst +31.4 ps at SS (in `signoff/pending`) |
| Electrical slew at most 320 ps | passes, no pin over | r28, full6 (dd86b23) | passes: worst 319.4 ps at SS, 299.2 ps at TT, 291.6 ps at FF |
| One return checked every two cycles | 2.000 cycles | full6 bench (dd86b23) | 2.000 cycles (masks set) |
| One write issued every two cycles | 2.000 cycles | full6 bench (dd86b23) | 2.000 cycles (masks set) |
| Pass/fail flag within 7 cycles | 6 cycles | full6 bench (dd86b23) | 6 cycles |
| Outline aspect 1:1 to 1.5:1, long side south | 331 x 222 um, 1.491 | full6 goals (dd86b23) | unchanged (boundary comparison passes) |
| Starting utilization 52% | 52.6% at the floorplan, 54.8% routed | r28 floorplan check, full6 (dd86b23) | 55.1% routed |
| Every third M7 track empty | 1,724 tracks blocked, no shape on them | r28 reserved M7 check (dd86b23) | 1,724 tracks, no shape on them |
| SLVT at most 32% of cells | 3.5% of 100,236 logic cells | r28 cell mix (dd86b23) | 3.5% of 101,342 |
| Static IR drop at most 3% per rail | 1.63% | r28, full6 (dd86b23) | 1.63% |
| About 50,000 cells | 89,303 cells synthesized (the plan's corrected estimate, section Size), 100,236 cells placed and routed | full6 (dd86b23) | 1,138 cells added (ECO goal at most 1,300), 32 removed, 30 swapped in threshold voltage |
| Coverage at least 90% of lines and branches | 99.6% and 99.2% | full6 (dd86b23) | 99.6% and 99.2% |
| Mutants caught: 26 of 30, 14 of 20 in control | 28 of 30 (93%), 19 of 20 (95%), survivors 21, 23 and 95 | full6 (dd86b23) | 28 of 30, 19 of 20 |
| DRC with no class of error beyond a stock block's | no marker beyond a stock block's; routing check passes | r28, full6 (dd86b23) | passes; routing check 0 markers |
| LVS, gate-level simulation, equivalence, rtl | passed | r28, full6 (dd86b23) | passed (equivalence against the ECO's netlist) |
| Scan chains flush, 16 chains | 19,154 flip-flops flushed | r28 scan flush (dd86b23) | 19,417 flip-flops flushed |

The size estimate of about 50,000 cells is corrected, not met: at four streams, the fewest allowed, synthesis gives 89,303 cells, and the plan (section Size) shows where they go unit by unit.

The RTL was frozen at commit 0919756, and the outline is fixed at 331 x 222 um (see the plan, sections Floorplan and RTL freeze). Five changes were made after freeze, each with its reason in the plan's section RTL freeze.

What is still open: DR-11 (the clock report) and the drain flood case on the frozen block, each in `signoff/pending`; on the byte-lane mask ECO, DR-11 in the project's clock report, in `signoff/pending` with its cause (the sign-off command passes the ECO, run `eco6`); and release 1.0. The hand-off views were built and checked for both layouts (r28 in `build/handoff/frozen`, e15 after its round in `build/handoff/eco`, HANDOFF CHECK PASSED each). Release 1.0 asks for `make signoff` from a clean checkout, which runs three whole-block detailed routes one after another (the flow's, about 110 minutes in run r12; the mend round's, 104 minutes in run r27; the ECO's, 91 and 97 minutes in runs e14 and e15) besides synthesis, placement, the clock tree, the rounds and the sign-off runs, more than a session holds, so it has not been run, and no release is tagged. In the drain flood case the drain time ends at edge 503 and the data of the drain's last SEND is due at edge 509, so the drain must end by edge 587 (64 SEND spacings and `send_latency` after the drain time). Status `draining` still reads set at edge 784 and clears at edge 796, only after the last READY at edge 790. The cause is the tracker's `send_idle` term, which counts every READY taken in the drain, also one that the closed drain discards. The case stands as a listed miss outside the sign-off bench.

Known weaknesses: mutants 21 and 23 of the ID tracker are caught only by two directed cases at the end of the bench's timeouts run, each of which depends on the block's own timing. Mutant 21 repeats the tracker read of a CLEAR_ID, which releases the ID a second time in the cycle after its first release. The case holds the command link while two held read IDs are released and lets it go one edge later at each of eight steps, so that consecutive reads take both IDs and one step takes the second ID in that cycle. The mutant then issues read ID 36 twice. Mutant 23 leaves a read whose timeout decision found the port 2 record register full until the scan's next pass. With every other read ID held, the scan visits each ID once in 64 cycles, so the case measures the scan's phase from one timeout record and places a missing return on the leading neighbour's decision in six passes in a row. The design records the following read 40 cycles after `ready_max`, and the mutant 419 cycles after it, past the 256 that the interface document allows. If the scan's pass or the delay from a READY to its SEND changed, the cases would still pass but might no longer reach these cycles, and nothing in them reports that. Mutant 95 changes no output, which `make mutant-proof` proves. A detailed route of the whole block needs about 45 GB and two hours, and a route that keeps the frozen route's wires as ordinary wires is no faster and stops on pins without an access point (DRT-1231, runs r17 and r24). A route from the guides alone moved setup and hold by about 20 ps against the mend session's estimate (run r20). The held route keeps every other wire, but the router does not check its new wires against the held ones for corner spacing and end-of-line rules (run r24); checked and routed again pass by pass, r24's edits still left 24 markers after six passes (run r26), and on the byte-lane ECO's 1,624 nets the router's own violations did not converge. In r24 the hold buffers' split nets still moved 8 macro pins by about 10 ps once routed. The held route's put-back comparison was seen to fail on a wire put back from another net (`make held-route-bad`), and its check found the same markers as sign-off on r24's held route. `runs/signoff.csv` holds the figures of full6 (r28) and of the ECO's eco6 (e15). In an ECO session, a pin that joins a net, or rejoins it after a buffer is taken out, has no parasitics until routed, so its estimate has no wire: the mend round's DR-11 feed trials and its hold step's refused buffers read early for that reason. The flow repairs hold at SS and FF only, so r23's three TT misses went unseen until sign-off; the mend round times TT. The shadow macros' clocks come late against their own launching registers (71 ps at FF at slice 0's bank 1), which the flow's hold repair did not cover with margin once routed. The clock stage's macro feed placement is quantized to tree levels, and no level put slice 3's pins within 20 ps even on placement estimates. The last landing's CI took 899 s. A clean clone at commit 54fe9c0 with an empty HOME ran `.ci/run` in 808 s here, rc 0. The ECO layout's held-net rule counts a start net as a clock net only when a clock pin loads it, so the net above the new gates' trunk, which has only buffer inputs, also gave the gates' feed buffer a tap buffer (`eco_tap_70`, BUFx4f RVT). The gates' clock path thus has one stage more than planned; sign-off's clock checks pass with it (runs e14 and e15). The layout setting `ECO_FEED_TAP=0` leaves that tap out. Run e16 routed it with a 30% repair slew margin and signed off too (`eco7`, SIGNOFF PASS, worst slew 314.1 ps), but its worst hold fell to +2.4 ps at SS and DR-11 read worse at every corner (worst +35.8 ps), so e15 stays the signed ECO (record e16_eco_feed_margin). The ECO's route from the guides re-routes every start net, so a start net near a limit can land on either side of it: run e13's route put one tap net over the slew limit at SS, which the round mended, and e14's put one start net over it at FF, which no cell swap can mend. The layout's slew watch (run e15) covers start nets within 20 ps of the limit on the start's route, but not the ECO's own new nets, which the layout's repair sizes on placement estimates: on e15 the tap net `eco_tap_net_8` (64 loads) reads 319.4 ps at SS, 0.6 ps inside the limit, the narrowest margin that `eco6` passes with. Its estimate was 254.3 ps, 26% lower, under the repair's 15% slew margin; at 30% (`ECO_REPAIR_SLEW_MARGIN=30`, probe e16p) the estimate falls to 209.8 ps; that margin alone, with the tap kept, is not routed yet. The watch leaves a net with a single load over its level, such as `net15720` (a 137 um two-pin wire, 313.6 ps on the frozen route and 299.2 ps on e15's).

## Using it

You need the tools of this machine kind: `signoff` (the project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and, for `make model`, rumur.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by CI: design, bench, coverage and mutant checks, the flow through global placement with its gates, `signoff --early` on the floorplan, the floorplan check and its failing cases, the four-state reset check and the proof for mutant 95 |
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make place` | Synthesis, floorplan and placement in `build/flow` |
| `make model` | The Murphi models of the protocol and the check pipeline (outside CI) |
| `make signoff` | Everything from a clean checkout to the signed GDS and the boundary DEF (two detailed routes: the flow's and the mend round's, about 2 h each at 45 GB), then `signoff run` and the project's own checks, which run beside the byte-lane mask ECO's synthesis and layout on the signed database (their log is `build/signoff/frozen_signoff.log`); then the ECO's detailed route of about 1.5 h, its threshold voltage round, `signoff run` on its own configuration and its checks |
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
