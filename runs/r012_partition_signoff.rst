..
   ============================================================
   r012_partition_signoff.rst
   Second full sign-off run of the partition
   ============================================================

============================================
R012: Second Full Sign-off Run, Partition
============================================

1 Run
=====

``signoff run signoff/merge_engine.toml --record`` ran on the build of
commit c12c757 (the refill loop of R011 and the SRAM clock buffers stood
back from their macros), with the timing views of R009. It ended:

.. code-block:: text

   SIGNOFF PASS merge_engine: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The run was repeated on the same database after the GDS writer stopped
stamping the write time (commit c0d7920), so that the top's levels check
finds the partition's run on the GDS that it reads. It ended the same way,
with the same figures. Every check of every group passed. Antenna is not applicable because
ASAP7 has no antenna rules. A first run on the ECO build of R009, before
the two changes, had passed every check too, but failed on three pending
rows (ir, electrical, record) that no longer had a miss under them; the
rows were removed.

2 Figures
=========

The table below gives the main figures of the run.

=============================== ====================================
Figure                          Value
=============================== ====================================
Setup slack, SS / TT / FF       +28.5 / +103.6 / +143.4 ps
Hold slack, SS / TT / FF        +22.5 / +16.1 / +8.8 ps
Clock latency, skew             245.5 ps, 21.8 ps
Port skew                       12.0 ps
Power, virus workload           131.4 mW (macros 66.3 mW)
Static IR drop                  0.388% (2.72 mV), against 0.6%
Cells, synthesized / placed     87,051 / 97,213
Cell area, core area            15,104 um2, 25,984 um2
Wire length                     616,492 um
Router violations               0
Mutants caught                  90% (control logic 95%)
Rate, sustained / lowest run    1000 / 996 keys per 1,000 cycles
=============================== ====================================

The own clock-cell IR check on this run's voltages reads 0.222% on VDD
(``clkbuf_5_7__f_clk``) and 0.204% on VSS against 0.3%. Before the SRAM
clock buffers were stood back, one of them read 0.386% and 0.358%.

The macro power comes from the SRAMs' Liberty and, added to it, the
specification's estimates (``power.macro_mw``), so the power and IR figures
are estimates and count the SRAMs about 54 mW higher than the estimates
alone.
