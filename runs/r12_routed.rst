First routed block
==================

Run r12 is the first block taken to GDS: the r09 clock tree, global route without repair (r10), detailed route, fill and the final report. Its database went on to the first whole sign-off run, ``full1``. It comes from commit 5bd6fa4 of the flow, because the clock fixes of r11 arrived while it routed.

Detailed routing ended with no violation after 1 hour 50 minutes on 8 threads, at a peak of 44 GB::

   Total wire length = 854814 um.
   Total number of vias = 1045412.
   M2 163,331 um  M3 355,738 um  M4 172,803 um  M5 103,465 um  M6 58,815 um  M7 659 um

Global routing had no overflow, with 27% of M2, 36% of M3 and under 21% of each layer above in use. The 659 um of signal wire on M7 stay off the 1,724 reserved tracks (reserved M7 check).

=======================================  ===========================
Figure (extracted, final report)          r12
=======================================  ===========================
Worst setup, SS                           -131.0 ps (TNS -16.21 ns)
Worst hold, SS / FF                       -97.9 / -59.5 ps
Utilization (cells, taps, macros)         55%
Logic cells                               101,499 (3.5% SLVT)
=======================================  ===========================

The sign-off run read the same slack: setup -0.131 ns at the shadow macros' write data (``queue_head`` to ``wd_in``), and hold -0.098 ns on a scan input (``data_seed`` to ``wr_line[62]/SI``). Both follow from the r09 tree, whose gated branches were balanced on clock nets without wire parasitics (record r08_clock_tree). The hold misses are between registers of different gated branches, and the largest are on scan inputs, where the path is a single wire. The setup misses are the write data into the shadow macros and the snapshot gate's enable from the control link inputs.

.. image:: routed.png
   :width: 600

Not done on this run: repair on the routed database, and a route of the r11 tree.
