Byte-lane mask ECO on r37: runs e18 to e18v
=============================================

The byte-lane mask ECO was laid out again on r37, the frozen block signed off with the timeout record change and ``scan_en`` timed (record r33_timeout_edge_rebuild). Synthesis and layout ran beside r37's sign-off (run e18), and the route, the threshold voltage round and the sign-off ran in the same clone. That clone was laid out from commit 7213a3c, and the ECO stages ran with the ECO scripts of this landing.

Layout and route (runs e18 and e18r)
------------------------------------

The layout added 1,195 cells and removed 31. Two start nets were split by the slew watch (``net14280`` with 31 far loads, ``net17459`` with 18), and 188 held start nets got a buffer for their new loads. Its worst path into the changed registers read -15.9 ps on placement estimates (``response_value``)::

   eco: 2 slew watch nets split
   eco: 100971 start nets held, 188 of them given a buffer for their new loads
   eco: repair added 316 cells
   eco: 1195 cells added, 31 removed, 20563 fill cells cleared, 212 s in all

The detailed route routed every signal net from its guide at 8 threads. It reached 0 violations in 2 h 31 min (9,055 s) at a peak of 44.9 GB. The first iteration took 34 min 19 s and left 36,793 violations. The wire is 903,417 um, 4.0% more than r37's 868,805 um. The flow's final report on its extraction read setup -78.3 ps at SS, TNS -0.76 ns, on the read-back paths into ``u_control.response_value``. One of them runs through a start buffer with 40 loads, whose far pin now reads 227 ps of slew and 68 ps of wire delay.

Threshold voltage round (run e18v)
----------------------------------

The round's first pass brought setup from -78.3 to -3.6 ps at SS with 65 faster cells and stopped with two mask clock gate enables short (``u_control.g_mask[3]`` and ``g_mask[1]``, -3.6 and -3.4 ps). Four RVT cells were still on their paths. The search tried each cell once in the whole round, so a cell that one endpoint had not gained from was never tried for another, and a cell made LVT never went on to SLVT. With ``ECO_VT_RETRY=1`` each cell is tried once for each endpoint and voltage, and the round reached +3.8 ps::

   ECO vt setup: eco__123794_ AO22x1_ASAP7_75t_L -> AO22x1_ASAP7_75t_SL, u_control.g_mask[1].u_gate_mask.u_icg/ENA -16.7 -> -7.4 ps
   ECO vt setup: u_control.g_mask\[1\].u_gate_mask.u_icg ICGx1_ASAP7_75t_R -> ICGx1_ASAP7_75t_L, u_control.g_mask[1].u_gate_mask.u_icg/ENA -7.4 -> 5.8 ps
   ECO vt setup: u_control.g_mask\[3\].u_gate_mask.u_icg ICGx1_ASAP7_75t_L -> ICGx1_ASAP7_75t_SL, u_control.g_mask[3].u_gate_mask.u_icg/ENA 0.9 -> 7.5 ps
   vt setup after func_slow: setup worst 3.8 ps total 0.0 ps, hold worst 1.7 ps total 0.0 ps

The frozen block's round two uses the same script and keeps the search that r37 was signed with.

The first sign-off run on that database, ``eco8``, failed only hold at SS::

   FAIL  slack        35 of 36 items passed, 425 s
           fail hold/func/SS: -0.001738 ns (at least 0), ctl_in_data[4] to u_control.in_beat[4]$_DFF_P_/D; 1 of 41592 endpoints miss, by 0.001738 ns in all
   SIGNOFF FAIL portofino_pex_eco (not signed off): 27 passed; failed: slack

The round's session had read that path at +1.6 ps. Its one data path cell, ``wire13385``, is already RVT, so the port hold step had no slower cell to take. A probe session on ``eco8``'s own extraction read the same +1.6 ps, so the difference from sign-off lies in the clock arrivals that the port budget is taken from, not in the parasitics. Setup shows the same offset: ``eco8`` read +0.4 ps at SS on ``ctl_in_data[55]`` to ``u_control.request_tag[3]``, where the session read +3.8 ps. In the probe, the capturing leaf ``clkbuf_port_delay_134`` at SLVT clocked ``in_beat[4]`` 3.9 ps earlier with the worst setup at SS and the worst hold at FF unchanged. With ``ECO_VT_HOLD_LEAF=1`` the round now gives such a leaf the next faster voltage, under the same rule as every swap::

   ECO vt port hold leaf: clkbuf_port_delay_134 BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL, u_control.in_beat[4]$_DFF_P_/D 1.7 -> 5.5 ps
   vt after func_slow: setup worst 3.8 ps total 0.0 ps, hold worst 5.4 ps total 0.0 ps
   vt after func_fast: setup worst 158.2 ps total 0.0 ps, hold worst 2.4 ps total 0.0 ps

Sign-off of e18v (run eco9)
---------------------------

The second sign-off run, ``eco9``, on the round with the leaf step, passed::

   PASS  slack        36 of 36 items passed, 473 s
   PASS  drc          3 of 3 items passed, 2100 s
   PASS  mutants      2 of 2 items passed, 2119 s
   SIGNOFF PASS portofino_pex_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

==============================  =============  =============
Figure                          eco8 (e18u)    eco9 (e18v)
==============================  =============  =============
Setup at SS                     +0.4 ps        +0.5 ps
Hold at SS                      -1.7 ps        +2.2 ps
Hold at TT                      not kept       +8.7 ps
Hold at FF                      +2.4 ps        +2.4 ps
Shift hold at FF                not kept       +2.4 ps
Electrical slew, worst          not kept       281.5 ps at SS
Clock slew                      not kept       31.9 ps at TT
Port-register skew at SS        not kept       37.4 ps
IR drop                         not kept       1.63%
Start cells resized             not kept       57 (threshold voltage only)
==============================  =============  =============

``eco8``'s other figures were not kept, since ``eco9`` wrote its reports over them. The worst setup path is ``ctl_in_data[55]`` to ``u_control.request_tag[3]`` (+6.3 ps in r37's ``full9``), and the worst hold path at SS is the mended ``in_beat[4]``. The frozen check finds no change of outline, pins, pin order or placement beyond the 31 listed cells, and equivalence proves every output, register and macro input against the ECO's netlist. ``runs/signoff.csv`` holds ``eco9``'s figures for ``portofino_pex_eco``.

The project's checks on e18v
----------------------------

``make eco-checks`` ran on e18v with ``eco9``'s parasitics:

- Scan flush: passes, 16 chains, 19,417 flip-flops.
- Cell mix: passes, SLVT 3.4% of 100,717 logic cells, utilization 54.7% of the core.
- Reserved M7: passes, none of the 1,573 signal shapes on M7 on a reserved track.
- Clock report: fails on DR-11 only::

     clock_report: flip-flop clock slew at SS mean 18.2 ps, worst 36.8 ps (u_arbiter.wr_data[240]$_DFF_P_/CLK), 0 of 19420 pins over 60 ps
     clock_report: port-register skew at SS 37.4 ps (u_response.credit_return$_SDFF_PP0_/CLK), 0 of 1489 over 44.4 ps (figure only)
     FAIL shadow macro clocks: 8 of 16 more than 20.0 ps from the flip-flop mean or over 60.0 ps slew: g_slice[1].u_slice.g_bank[0].u_shadow.u_macro +22.8/+25.5 ps ...

  Six pins are out at TT and five at FF. The worst is slice 3's bank 1 at +26.1/+30.1 ps at SS, against +28.9 ps on r37 itself, where 6, 5 and 5 pins were out. The ECO's clock gates and leaves moved slice 1's banks by a few ps.

``make handoff-one`` and ``make handoff-check-bad`` built and checked the ECO's views from e18v with ``eco9``'s parasitics::

   PASS liberty slow scan_en: setup 368.5 ps, hold 333.9 ps
   PASS liberty fast scan_en: setup 271.3 ps, hold 218.8 ps
   HANDOFF CHECK PASSED
   handoff-check-bad: the check failed every bad case as expected

Weaknesses and what was not run
-------------------------------

- The round's session reads the control link's input paths about 3.4 ps better than sign-off at SS, in setup and hold alike, with the same extraction. Its margins (3 ps for setup, 2 ps for hold) are smaller than that, so ``eco9`` passes with +0.5 ps of setup and +2.2 ps of hold at SS. The cause of the offset in the port budget's clock arrivals was not traced.
- The leaf step clocks the 14 registers on ``clkbuf_port_delay_134`` 3.9 ps earlier. Their incoming setup lost as much, and the round's rule checked only that no scene's worst slack fell.
- The ECO's own route, like every route from the guides here, takes about 2.5 hours at 45 GB, so ``eco8`` and ``eco9`` ran on databases made by the round alone, with no wire changed.
- DR-11 stays open on the ECO, in ``signoff/pending``.
