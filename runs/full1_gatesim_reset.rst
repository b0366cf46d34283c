Gate-level reset run of full1
=============================

Sign-off run ``full1`` failed its gate-level check in the bench run ``reset`` on both netlists (synthesized and final), from all four starts, while the RTL run passed::

   ERROR @9814: reset: ctl_in_ready=0 phy_rd_ready=0 phy_rsp_ready=0 in the first cycle after reset (edge 9814)
   ERROR @9815: phy_rd_ready=0 phy_rsp_ready=0 outside reset

The failure is in the testbench's drive of ``rst_n`` and ``scan_mode``, not in the netlist. Neither is a race in sampling or an unknown value.

Cause
-----

The test sequences set the reset and scan levels in package variables, and the testbench module passed them to the ports by continuous assignment. Verilator folds those assignments away, so the netlist's gates read the package variables directly. It evaluates a gate whose inputs are only such variables in its initial settle and never again, because the writes happen in class code between clock edges. Flip-flops that sample ``rst_n`` (the synchronizer) still see every change, which is why the functional resets passed. The scan-mode bypass is a gate, ``_081565_`` (AND2 of ``rst_n`` and ``scan_mode``), and its output stayed at its power-up value.

The netlist run was repeated with the signoff command's own Verilator settings and start values, and the nets were printed at each edge (synthesized netlist, all-ones start). ``scan_mode`` rose at 8705.95 ns, ``rst_n`` fell at 8706.11 ns (E1 = edge 9805) and rose at 8712.11 ns (R1 = edge 9812).

====  =====  =========  =================  =================  ================
Edge  rst_n  scan_mode  AND2 ``_081565_``  AO21 ``_081566_``  ``phy_rd_ready``
====  =====  =========  =================  =================  ================
9805  0      1          0                  1 (stale)          1
9806  0      1          0                  0                  1
9807  0      1          0                  0                  0
9812  1      1          0 (should be 1)    0                  0
9814  1      1          0                  0                  0
9829  1      1          0                  0                  0
====  =====  =========  =================  =================  ================

The gates agree with the RTL in scan mode: the flip-flop behind ``phy_rd_ready`` and ``phy_rsp_ready`` (merged into one by synthesis) takes ``rst_n`` directly. No design or flow fault was found.

Fix
---

The testbench module now copies both levels in a process of its own. Verilator then schedules the gates behind the ports on every change. The earlier allowance of one edge more on entry and on release in scan mode had absorbed the same fault on entry. It was removed, and the monitor now holds the scan-mode reset to the edges in the interface document's section Scan: outputs low at the first edge after E1 and the readies high at the first edge after R1.

Results
-------

Each netlist run below is the bench run ``reset`` from the four starts of the gate-level check (all ones and three random seeds), built from the ``full1`` netlists.

=========================  ======================  ===========================================
Run                        Before                  After
=========================  ======================  ===========================================
RTL at freeze              pass                    pass, bench without case M-1
RTL with the drain fix     not run                 pass, 56,810 edges, cases M-1 to M-10
Synthesized netlist        fail at edge 9814 (4)   pass (4 of 4), bench without case M-1
Final netlist              fail at edge 9814 (4)   scan-mode reset passes (4 of 4)
=========================  ======================  ===========================================

The final netlist was run with case M-1 already inside the reset run, so each of its runs fails on M-1 alone (4 errors, the first "M-1: no SEND for read ID 5"), because these netlists come from the RTL at freeze, before the drain fix. With the final testbench, all twelve bench runs were also repeated on the synthesized netlist from the all-ones start. Eleven pass, and the reset run fails on M-1 alone. The gate-level check itself was not repeated through the signoff command, the final netlist's other eleven runs were not redone, and the netlists of the RTL with the drain fix have not been built. The next whole sign-off run must confirm the gate-level reset run.
