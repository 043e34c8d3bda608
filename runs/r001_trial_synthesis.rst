..
   ============================================================
   r001_trial_synthesis.rst
   First synthesis and the choice of fan-in
   ============================================================

====================================
R001: Trial Synthesis and Fan-In
====================================

1 Run
=====

The partition was synthesized flat at the slow corner with every threshold
voltage, at ``FAN_IN`` = 8, 6 and 4, on the RTL of commit 91886d8 with the
parameter changed. A second run kept the hierarchy to count cells by unit.

2 Result
========

The table below gives the cell count of the flat netlist and of each unit.

=================== ========== ========== ==========
Item                FAN_IN 8   FAN_IN 6   FAN_IN 4
=================== ========== ========== ==========
Flat netlist        114,066    99,504     84,713
Flat area, um2      19,636     17,036     14,419
run_fetcher         38,752     37,275     35,642
lane_decoder, all   49,552     37,404     24,264
block_encoder       16,813     16,928     16,957
merge_tree          4,883      3,509      2,104
Port skid buffers   4,833      4,839      4,835
=================== ========== ========== ==========

Every fan-in lies above the estimate of 47,000 cells. The fetcher does not
shrink with the fan-in because its 32-beat staging (8,192 bits) is sized by
the read latency and the rate, not by the lane count. ASAP7 has no flop with
an enable, so every held register bit also costs a multiplexer.

3 Decision
==========

``FAN_IN`` is set to 4, the value nearest 47,000 cells in the accepted range
of 4 to 10. The partition then holds 8 SRAM macros (4 lane buffers, the
descriptor queue, two block stores and the write buffer), 48 in the cluster.
The model, the cases and the specification were changed with it.

4 Open
======

The partition is still 1.8 times the estimate. Clock gating of the staging
entries and of the wide port registers would remove most hold multiplexers,
but it was not tried in this round.
