..
   ============================================================
   r003_rtl_timing.rst
   Placed timing after pipelining both levels
   ============================================================

====================================
R003: RTL Pipelining for Timing
====================================

1 Cause
=======

R002 left the partition 327 ps and the top 860 ps short at placement, on
paths that no placement could mend: the fetcher's free-slot counts and
staging select (22 cells deep) and the top's register read, which selected
among every result entry and status word in one core cycle.

2 Fix
=====

In the partition, the issue grant, fill enables and load pick became
registered one-hot signals, the encoder's bounds got a split difference
adder, high-fanout controls got flop copies, and the response port a plain
register (commit e2c9fe2). In the top, the register read is decoded in the
register block and picked over three core cycles, the response path became
a pin queue and one register per engine, and requests queue along the spine
with credit stages beside the far engines (commit fc8e158). The fetcher now
issues at most one request every two cycles, and an AXI4-Lite read takes
one more register cycle.

3 Result
========

The table below compares placed timing on one flow, before repair of
setup.

================= =========== =========== ============ ============
Item              Engine      Engine      Top          Top
                  before      after       before       after
================= =========== =========== ============ ============
WNS, ps           -340.5      -152.2      -859.7       -197.4
TNS, ns           -226.3      -23.8       -740.0       -58.1
Cells, synthesis  83,782      86,995      73,359       56,532
================= =========== =========== ============ ============

The ``one_lane`` testbench figure fell from 997 to 980 keys per 1,000
cycles with the added latency in the fetcher. It is listed as open.
Placement results moved by up to 70 ps between nearly equal netlists, so
single rounds were not judged alone.
