..
   ============================================================
   r011_one_lane_rate.rst
   Refill loop of one lane
   ============================================================

===============================
R011: Refill Loop of One Lane
===============================

1 Finding
=========

The partition testbench run ``one_lane`` (one lane wins every comparison,
47.5 bits a key, 140 cycles of read latency) gave 980 keys per 1,000
cycles against the specification's 995. A probe compiled into a scratch
build followed lane 3 over 430 slot refills in the steady window.

========================================== ============ ============
Step                                       Before       After
========================================== ============ ============
Slot released to read request              6 cycles     4 cycles
Read latency at the ports                  140 cycles   140 cycles
Last beat at the port to arrival bit       9.6 (24)     9.3 (16)
Slot released to slot arrived, mean        155.6        153.3
First header pick to block size known      14 (27)      9 (23)
Key stalls in 4,912 cycles                 112          25
========================================== ============ ============

Values in parentheses are the largest seen. Most stalls (82 of 112) were
at the first key of a block, waiting for its size. Staging drained lowest
bank first, which held old beats behind newer ones for up to 24 cycles.

2 Fix
=====

Commit 7b18643 (after the RTL freeze, for this failing run):

- the fetcher counts a released slot as room from the cycle that the
  decoder reports it, two cycles earlier than before;
- staging drains each lane's beats in fill order;
- the decoder reads a block's header words ahead of its field words.

3 Figures
=========

The table below gives the rate before and after, from the testbenches.

====================================== ========== ==========
Run                                    Before     After
====================================== ========== ==========
``one_lane``                           980        996
``one_lane``, seeds 1 to 12            979-983    996-997
``sustained`` (partition)              1000       1000
``sustained`` (top, lowest engine)     996        996
====================================== ========== ==========

All 12 partition runs and all 12 top runs pass. The margin over 995 is one
to two keys. On the routed partition the new paths kept positive slack at
SS (decoder field address 65.6 to 32.5 ps, staging copies 89.8 to 57.0 ps,
the new drain select 43.9 ps). The unit tests of the decoder, fetcher and
staging pass, and none of them checks the new drain order on its own.
