..
   ============================================================
   r004_first_route.rst
   First routed database and first sign-off run of the partition
   ============================================================

========================================
R004: First Route and Sign-Off Run
========================================

1 Run
=====

Both levels were taken through the clock tree, repair at the slow and fast
corners, global and detailed routing, fill and GDS (RTL of commit
e2c9fe2). The sign-off command then ran in full on the partition.

2 Layout result
===============

The table below gives the flow's own figures at each stage of the
partition, in ps, with placement estimates before routing and extracted
parasitics after it.

========================== ========= ========= =========== ============
Stage                      Setup WNS Setup TNS Hold WNS    Cell area
                           slow      slow, ns  fast        um2
========================== ========= ========= =========== ============
Clock tree built           -184.6    -42.8     -48.9       14,930
After repair               met       met       met         15,067
Global route               -27.3     -0.06     met         15,067
Global route, repaired     -7.0      -0.05     met         15,131
Detailed route             -1.0      -0.001    -0.4        15,131
========================== ========= ========= =========== ============

Both levels routed with no global-route overflow and no router markers.
The top ended at -86.7 ps setup on spine-long response wires.

3 Sign-off result
=================

The run gave these failures, among checks that otherwise passed (lock,
design, bench, coverage, mutants, placement, size, grid, crossings, macros,
parasitics, corners, lvs, drc, routing)::

  FAIL structure  fail drivers: 8 nets with drivers that can fight ...: scan_out[0] ...
  FAIL equiv      fail registers: 10 of 21979 registers' next states differ ...
  FAIL gatesim    12 of 24 items passed (every run fails on the final netlist)
  FAIL electrical fail port_buffers: 25 ports meet logic with no buffer or pad between
  FAIL slack      fail hold/func/FF: -0.00018 ns ... rd_rsp_data[182]

4 Diagnosis and fix
===================

The RTL ties ``scan_out`` low through port buffers. Stitching took each
port off its net but left the buffer driving a net named like the port. The
DEF's readers joined that net to the port, so the last flop of each chain
fought a tie, and the hold path of every register that reads its own port
back flipped. The flow's own equivalence check had removed ``scan_out`` and
did not see it. Stitching now removes dead ties and buffers up the chain
(commit d1c7f35), and a placed DEF has no net named like a port.

The ports without a buffer get one from ``buffer_ports`` after placement,
and both levels now repair with 10 ps of setup and hold margin.
