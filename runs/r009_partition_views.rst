..
   ============================================================
   r009_partition_views.rst
   Partition timing views without wires
   ============================================================

==========================================
R009: Partition Timing Views Without Wires
==========================================

1 Finding
=========

Flat timing of the R008 build put the partition registers 455 to 513 ps
after the clock port at SS and the top's own registers 359 to 414 ps after
it, 153.6 ps of skew across the hierarchy against 120 ps. The top's own
run saw none of it. A flat session traced one partition register's clock
path:

.. code-block:: text

   227.40 ^ clkbuf_leaf_2_clk/Y (BUFx12f_ASAP7_75t_R)
   258.54 ^ u_engine0/clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
   ...
   505.36 ^ u_engine0/clkbuf_leaf_133_clk/Y (BUFx3_ASAP7_75t_L)

That is about 280 ps from the partition's clock pin to its registers,
while the partition's slow view gave ``max_clock_tree_path`` of 138 to
157 ps. The view session extracted the layout and wrote the SPEF, but the
extraction reaches timing only once it is read back, so every arc of the
views was computed without wires. The top's tree builder balanced the
partitions against the 138 ps and clocked them about 100 ps late.

2 Fix
=====

The view session reads back the SPEF that it writes (commit 79b54ea). The
slow view now gives 253 to 273 ps of insertion delay. The flat check now
judges paths between registers, across the levels included, and leaves
the ports to the top's own run, whose budgets count from the top's
registers (commit 610c26b).

3 Figures
=========

The table below compares the build before and after the fix, with the
top's ECO stage figures from the flow's extraction and the rest from the
own checks.

============================== ================= =================
Figure                         Before (R008)     After
============================== ================= =================
Top setup WNS after ECO, SS    -29.3 ps          met
Flat setup, registers, SS      -111.9 ps         0.0 ps (latch)
Flat hold, registers, FF       -25.2 ps          +8.9 ps
Skew across hierarchy, SS      153.6 ps          81.0 ps
Skew across hierarchy, FF      136.5 ps          99.4 ps
Skew in a partition, SS        25.9 ps           25.9 ps
============================== ================= =================

With ports, the flat sessions read func SS setup -12.2 ps and FF hold
-33.9 ps on the channel ports, and shift FF hold -52.8 ps. Those budgets
count from the register nearest the mean arrival of all 149,392
registers, which moves 30 to 50 ps later than the top's own reference, so
they are printed and not judged.
