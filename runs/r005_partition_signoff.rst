..
   ============================================================
   r005_partition_signoff.rst
   Full sign-off run of the routed partition
   ============================================================

========================================
R005: Partition Sign-Off Run
========================================

1 Run
=====

The sign-off command ran every check on the partition routed after the
stitching fix and the 10 ps repair margins (commit 7e8ce5c), with the
virus run as the power workload. It took 24 minutes.

2 Result
========

Twenty-six checks passed, among them bench, coverage, mutants, gatesim,
size, structure, equiv, rtl, crossings, placement, macros, grid, routing,
power, drc, lvs, corners, parasitics, slack, clocks, sdc, constrained,
exceptions and goals. Two failed::

  FAIL electrical  fail port_buffers: 1 ports meet logic with no buffer or pad between: desc_valid
  FAIL ir          fail drop/VDD: 0.99471 % (at most 0.6), 6.96 mV at u_fetcher.u_queue.g_32x46.u_macro (24.37, 9.648)
                   fail drop/VSS: 0.86886 % (at most 0.6), 6.08 mV at u_fetcher.u_queue.g_32x46.u_macro (24.37, 8.88)

The table below gives the main figures of the run.

========================== ==================
Figure                     Value
========================== ==================
Setup slack, SS            +1.5 ps
Hold slack, FF             +4.7 ps
Clock skew                 19.5 ps
Clock latency, SS          243 ps
Clock-pin slew             41.3 ps
Power, virus workload      130.8 mW
Macro power                66.3 mW
Static IR drop, VDD        0.99% (6.96 mV)
Die                        355.97 x 75.60 um
Utilization                66.8% (cells, taps and macros over the core)
Router and DRC violations  0
Lines and branches covered 99.2%, 98.7%
Mutants caught             96.7%, control 90%
========================== ==================

3 Diagnosis and next step
=========================

Timing repair took out the buffer that ``buffer_ports`` had put on
``desc_valid``, whose path is short of time. Port buffers are now kept
through repair, and an input that still reaches logic gets one.

The drop peaks at the west end, at the descriptor-queue macro, where the
fetcher's staging and the port registers draw most of the virus current.
The grid is reworked there next; the 0.6% share is the partition's part of
the 3% limit at 1.25 times virus power (doc/plan.rst, section 5).
