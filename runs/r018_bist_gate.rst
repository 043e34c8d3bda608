..
   ============================================================
   r018_bist_gate.rst
   March self-test on the final routed netlists
   ============================================================

===============================================
R018: Self-test on the Final Routed Netlists
===============================================

1 Partition
===========

The sign-off command's gate-level group (gatesim) runs the partition's
testbench on the partition's final routed netlist, as its layout check
writes it from ``build/merge_engine/6_final.def``. Two of those runs are
the self-test: ``test=bist``, in which every macro must pass, and
``test=bist_fault`` with ``+sram_fault=fakeregfile_128x64``, in which the
SRAM model corrupts its reads and the testbench requires ``bist_pass`` low
and ``bist_fail_macro`` at the first macro of that type (1, lane 0's
buffer). Each runs from four start states. In the clean run R017 the group
reported:

.. code-block:: text

   final/test=bist: passes from seed1, seed2, seed3, ones
   final/test=bist_fault,sram_fault=fakeregfile_128x64: passes from seed1, seed2, seed3, ones

The command line of one passing run, from its ``.log.cmd``:

.. code-block:: text

   gatesim/final/obj/bench +verilator+seed+1 +test=bist +period_ns=0.714
     +verilator+rand+reset+2 +verilator+seed+1

and the lines of its log:

.. code-block:: text

   test bist seed 1 period 0.714 ns
   case random1: 3 jobs, 3952 memory words
   self-test done in 1288 cycles
   BENCH PASS

The run with the fault injected differs only in ``+test=bist_fault
+sram_fault=fakeregfile_128x64``, and its log reads:

.. code-block:: text

   test bist_fault seed 1 period 0.714 ns
   self-test done in 1288 cycles
   BENCH PASS

The testbench prints no macro number; ``BENCH PASS`` there means that it
saw ``bist_pass`` low with ``bist_fail_macro`` equal to 1 when the test
ended, as it requires.

2 Top
=====

``make bist-gate`` (outside CI) simulates the top's final routed netlist
(``build/merge_top/6_final.v``) with the partitions' final routed netlist
(``build/merge_engine/6_final.v``) in all six places, with the cell models
and the SRAM models, no timing annotation and flops started at random
values. The top's testbench starts the self-test of every engine through
its ``BIST`` register over AXI4-Lite and reads the result back over
AXI4-Lite; a second module prints each result that is read. A checker
fails the target when an engine's line is missing or wrong. The two runs
are:

.. code-block:: text

   +test=bist                                        every engine must pass
   +test=bist_fault +sram_fault=fakeregfile_128x64   every engine must fail at macro 1

It ran in the clean checkout of R017 (commit 118bbcc) after that run's
build. The netlists' SHA-256 sums begin 99dfba5b (top) and e5e3fc07
(partition), as in R014 and R015. The passing run took 7 s and 5,763
core cycles, and printed:

.. code-block:: text

   bist: engine 0 pass, BIST(0) 000000f6
   bist: engine 1 pass, BIST(1) 000000f6
   bist: engine 2 pass, BIST(2) 000000f6
   bist: engine 3 pass, BIST(3) 000000f6
   bist: engine 4 pass, BIST(4) 000000f6
   bist: engine 5 pass, BIST(5) 000001f6
   bist-gate-pass: PASS, every engine pass

Engines 0 and 3 ran the self-test twice and read back the same value both
times. Engine 5's extra bit is the refused-start flag, which the test
provokes by first asking for a self-test while that engine still has a
job. The run with the fault took 3 s and
printed:

.. code-block:: text

   bist: engine 0 fail, macro 1 (lane 0 buffer), BIST(0) 00000012
   bist: engine 1 fail, macro 1 (lane 0 buffer), BIST(1) 00000012
   bist: engine 2 fail, macro 1 (lane 0 buffer), BIST(2) 00000012
   bist: engine 3 fail, macro 1 (lane 0 buffer), BIST(3) 00000012
   bist: engine 4 fail, macro 1 (lane 0 buffer), BIST(4) 00000012
   bist: engine 5 fail, macro 1 (lane 0 buffer), BIST(5) 00000012
   bist-gate-fault: PASS, every engine fail, macro 1

The model's fault applies to every instance of its type, so every engine
fails, at the first macro of that type. With the fault on the other three
SRAM types the engines failed at macro 0 (descriptor queue,
``fakeregfile_32x46``), 5 (block store 0, ``fakeram7_128x64``) and 7
(write buffer, ``fakeregfile_64x64``). The checker was seen to fail on a
fault injected into the passing run, on a log checked against the wrong
macro and on a log with one engine's lines removed.

The runs start the flops at random values rather than unknown ones,
because from unknown values the testbench's AXI4-Lite master counts the
first unknown edge of the register clock as an edge and fails its reset
check, although the self-test passes.
