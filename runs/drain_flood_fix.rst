Drain flood: the fix tried on a copy of the RTL
===============================================

``make drain-flood`` drives a READY in every cycle through the drain after a reset. The interface document (section Reset and drain) says that READYs after ``drain_cycles`` are discarded, so that a device that repeats READYs cannot hold the drain open. On the frozen RTL, and so on r28, the case fails::

   drain_flood: BENCH FAIL: 1 errors, first: drain flood: status draining still set at edge 784,
   281 cycles after the drain time ended at edge 503 and 197 cycles past the latest end at edge 587,
   while READY 9 came in every cycle

The cause is the ID tracker's ``send_idle``. It is low in any cycle with a READY beat in the drain (``rsp_ready_valid && rsp_drain``), also one that the closing drain discards, and the control unit ends the drain only when ``send_idle`` is high. The term was put there for model case M-1, so that a READY taken in the drain's last cycle is answered before the drain ends.

The fix keeps M-1's guard for a READY that the drain queues and drops it for one that it discards. In ``rtl/pex_id_tracker.sv``::

   -  assign send_idle = !(rsp_ready_valid && rsp_drain) && !ready_queued && ...
   +  assign send_idle = !ready_drain_push && !ready_queued && ...

``ready_drain_push`` is already the tracker's condition for queueing a drain READY, and it is low once ``drain_closing`` has been high for an edge.

On a copy of the repository at commit 129efae with that line changed:

==========================================  ==============  ==============
Check                                       Frozen RTL      With the fix
==========================================  ==============  ==============
``make drain-flood``                        FAIL            PASS
``make drain-end`` (model case M-1)         PASS            PASS
``make bench``: bench, 15 items             PASS            PASS
Coverage, lines and branches                99.6%, 99.2%    99.6%, 99.2%
Mutants caught, all and control             93.3%, 95.0%    93.3%, 95.0%
==========================================  ==============  ==============

The fix is not in the frozen block. With it, the signed database would have to be built again from synthesis, through the flow's own detailed route and the mend round's (about 5.5 hours of runs at 45 GB, one at a time), and the byte-lane ECO laid out and routed again on the new database. Gate-level simulation, equivalence and layout were not run with the fix. The case stays in ``signoff/pending``.
