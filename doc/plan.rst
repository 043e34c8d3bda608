..
   ============================================================
   plan.rst
   Specification, floorplan and clocking of the cluster
   ============================================================

==========================================
Merge Engine Cluster: Design Specification
==========================================

1 Design
========

The cluster is the merge stage of a database sort accelerator. It reads
sorted runs of compressed 64-bit keys from two DDR5-5600 channels, merges
them in six engines, and writes each merged run back compressed. It is built
in ASAP7 in two levels. The partition ``merge_engine`` is hardened once and
placed six times. The top ``merge_top`` holds the job dispatcher, the read
and write crossbar, the AXI4-Lite register block, and the clock and reset
logic.

Every engine, the dispatcher and the crossbar run on the core clock
``clk``, the channel controllers' half-rate clock at 1.4 GHz. The register
block runs on ``clk_reg`` at 700 MHz, divided from ``clk`` at the top and
synchronous to it. All resets are synchronous, so the design has no
asynchronous crossing. Ports, formats and registers are specified in the
interface specification (Merge Engine Cluster: Interface), which this
document does not repeat.

The specification sets the targets in the table below, which are the ones
that shape the design.

=============================== ===========================================
Item                            Target
=============================== ===========================================
Core clock                      1.4 GHz (714 ps) at SS, 0.63 V, 100 C
Register clock                  700 MHz, divided from the core clock
Scan shift clock                100 MHz
Uncertainty                     25 ps setup, 8 ps hold
Channel port budget             290 ps
AXI4-Lite port budget           780 ps, from ``clk_reg_out``
Partition utilization           62%
Channels between partitions     12 um at most
SLVT share                      28% of cells at most
Skew                            60 ps in a partition, 120 ps across levels
Layers                          partition M1 to M6, top to M7, M8 and M9 power
Static IR drop                  3% per rail, 2% at clock cells, at 1.25 times
                                virus power
Rate                            one key per cycle per engine at 48 bits a key
=============================== ===========================================

2 Rate and bandwidth
====================

2.1 Compressed size
-------------------

A block of 128 keys at a uniform width ``w`` takes ``192 + 127w`` bits.
The table below gives the sizes that the design and the testbenches use.

======== ================ ================ ===============================
Width    Bits per block   Bits per key     Use
======== ================ ================ ===============================
30       4,002            31.3             top sustained workload
46       6,034            47.1             partition sustained workload
64       8,320            65.0             power virus
======== ================ ================ ===============================

2.2 Bandwidth
-------------

An engine merges one key per cycle, 1.4 Gkey/s. At 48 bits a key it reads
and writes 8.4 GB/s each way, so six engines need 100.8 GB/s against the
89.6 GB/s of the two channels (44.8 GB/s each at 256 bits per core cycle).
The cluster is then bound by memory bandwidth and only the pass count of
the sort changes. At 32 bits a key the six engines need 67.2 GB/s, and all
of them run at full rate.

A lane buffer is written 64 bits a cycle and the write buffer is read 64
bits a cycle, which is 11.2 GB/s against a need of 8.4 GB/s, or 1.33 times
the rate at 48 bits a key.

2.3 Read latency and beats in flight
------------------------------------

A lane's 1 KB buffer holds 32 beats. A lane that wins every comparison at
48 bits a key consumes 0.1875 beats a cycle, so 30 beats cover 160 cycles.
The partition's own stages take about 20 of these (port registers, staging,
the bus east, the macro write and the read), which leaves a read latency of
140 cycles at the partition's ports. The interface specification states
this figure and the testbenches use it.

In the RTL a released slot is requested again 4 cycles later, and the last
beat of a response sets the slot's arrival bit at least 8 cycles after it
reaches the port (9.3 on average in the ``one_lane`` run). Staging drains
each lane's beats in the order they were filled, and the decoder reads a
block's header words ahead of its field words. One lane that wins every
comparison then merges 996 keys per 1,000 cycles against the 995 asked,
so the margin on this figure is small.

The same 0.1875 beats a cycle over a round trip of about 160 cycles needs
30 beats in flight, so the engine allows 32 beats, which is 16 requests of
64 bytes when both beats of each are answered together. The engine counts a
beat from its request until it is written into the lane buffer, and its
staging buffer holds 32 beats. Because it counts beats, a controller that
answers the first beat of many requests and holds the second can see up to
31 requests open at an engine's port, as the interface specification
states in section 3.3. Staging therefore never
fills, ``rd_rsp_ready`` never falls outside reset, and a bunched return of
every outstanding beat, for example after a DRAM refresh, cannot hold a
channel. Staging drains one 64-bit word a cycle, which is the 1.33 times
margin of section 2.2 for the whole engine.

3 Partition
===========

3.1 Pipeline
------------

Data flows from the read port through ``FAN_IN`` lanes into the merge tree,
then through the block encoder to the write port. The table below lists the
units.

=================== ================================================ =======
Unit                Function                                         Macros
=================== ================================================ =======
``run_fetcher``     descriptor queue by lane, read requests,         1 + 0
                    staging, lane buffer refill, slot arrival bits
lane buffers        1 KB a lane, 128x64 1R1W                         ``FAN_IN``
``lane_decoder``    header parse, bit unpack, group delta, sum        none
``merge_tree``      ``FAN_IN`` - 1 compare-select nodes               none
``block_encoder``   delta, minimum, widths, block stores, packer,    3
                    write buffer, write port
``sram_bist``       march C- over every SRAM                         none
``merge_engine``    port registers, busy, self-test gating           none
=================== ================================================ =======

The macros map to the platform's views as follows: 128x64 1R1W is
``fakeregfile_128x64``, 64x64 1R1W is ``fakeregfile_64x64``, 32x46 is
``fakeregfile_32x46`` and 128x64 single-port is ``fakeram7_128x64``. Each
sits behind a wrapper (``sram_1r1w``, ``sram_1rw``) that registers its read
data at the macro's pins and holds the self-test multiplexers.

3.2 Timing budget
-----------------

The period at the slow corner is 714 ps. Two loops must close in one cycle
by their RTL structure: the decoder's running sum (a 64-bit add of the
precomputed group delta with the block-restart select) and each tree node's
64-bit compare, select and pop. The table below gives their budget by
threshold voltage, from the platform's SS Liberty for a scan flop at 4 fF.

================================== ========= ========
Item                               SLVT, ps  LVT, ps
================================== ========= ========
Period                             714       714
Setup uncertainty                  25        25
Scan flop clock-to-Q and setup     90        110
Skew allowance in a partition      30        30
Logic and wire before 5% derate    569       549
Logic and wire after 5% derate     542       523
================================== ========= ========

An RVT scan flop takes about 150 ps, so RVT serves only paths with slack.
No loop hop is longer than about 46 um, which is about 50 ps of wire there
and back. A macro's read data is registered at its pins because its
clock-to-output is 218 ps, or 240 ps with the 10% derate of its
typical-only view.

3.3 Floorplan
-------------

The partition is a 5:1 strip whose long edges face the neighbouring engines
and carry no pins. Every port, scan included, is on the west edge on M4 and
M6. Utilization is standard-cell area (taps included, fill and decap not)
over the core area less the macro footprints, and its target is 62%.

The table below gives the macro area at ``FAN_IN`` = 4.

===================== ====== =============== ==========
Macro                 Count  Size, um        Area, um2
===================== ====== =============== ==========
fakeregfile_128x64    4      8.36 x 33.60    1,124
fakeram7_128x64       2      16.72 x 21.60   722
fakeregfile_64x64     1      8.36 x 28.00    234
fakeregfile_32x46     1      6.08 x 16.80    102
Total                 8                      2,182
===================== ====== =============== ==========

Synthesis gives about 14,700 um2 of cells. At 62% the core needs
14,700 / 0.62 + 2,182 = 25,900 um2, which a 5:1 strip holds at about
360 x 72 um. The floorplan rounds this to the row and track grids and
adds the margins for the pins and the power ring, giving a die of
355.97 x 75.60 um (4.7:1). The table below compares the outline with the
plan's first estimate at ``FAN_IN`` = 8.

========================== ============== ==============
Item                       First estimate This build
========================== ============== ==============
Fan-in                     8              4
Cell area, um2             6,700          14,700
Macro area, um2            3,306          2,182
Die, um                    266 x 53       355.97 x 75.60
========================== ============== ==============

The west end holds the port registers, the fetcher with its staging buffer,
the descriptor queue, and the encoder with its two block stores and the
write buffer. The lane buffers stand east of it, alternating against
the north and south edges with their pins facing west, each with its
decoder's logic in the rows beside it. The floorplan script places the
macros and pins only; the decoders and the tree are left to the placer,
with no guide, and are not checked against the plan's positions. The
root's output reaches the encoder through three register stages, and each
lane buffer's write data leaves the staging through a register of its own.

The west end therefore carries the densest wiring, and the decoders and
buffers next to it carry most of the virus current.

4 Top
=====

4.1 Floorplan
-------------

The die is a rectangle. The spine runs along the west edge and holds the
top's logic: the register block at its north end, the dispatcher at
mid-spine and the crossbar stages along it. The six partitions stand east
of the spine, stacked north to south with channels of at most 12 um between
them, each with its west edge on the spine. The channel ports are on the
west edge, ``ch0_`` on the northern half and ``ch1_`` on the southern, with
``clk`` and ``rst_n`` between them. AXI4-Lite and ``clk_reg_out`` are on the
north edge above the register block. Scan ports are at the south end of the
west edge.

The spine crosses up to 400 um, so the crossbar has a register stage at
each channel port, at each engine port, and one between them.

4.2 Clocks
----------

The table below gives the clocks of each mode.

======= ================ ========= ========================================
Mode    Clock            Period    Source
======= ================ ========= ========================================
func    ``clk``          714 ps    port ``clk``
func    ``clk_reg``      1428 ps   clock gate on ``clk``, enable toggled
                                   every cycle
func    ``clk_reg_out``  1428 ps   ``clk_reg`` forwarded on its output port
shift   ``clk``          10 ns     port ``clk``; ``clk_reg`` follows it
                                   through the gate's test enable
======= ================ ========= ========================================

The divider is an integrated clock gate whose enable flop toggles every
core cycle, so its test enable ``scan_en`` lets the register domain shift at
the scan clock with no clock multiplexer. Paths between ``clk`` and
``clk_reg`` are synchronous and are timed at the core period. A
core-to-register signal is a level, and a register-to-core request is taken
once.

5 Power
=======

The partition grid uses M1 rails and straps up to M6, with its supply pins
on M6 and straps over every macro. The top adds a mesh on M7, M8 and M9,
with M8 and M9 for power only, fed from bumps on a 50 um pitch, VDD and VSS
alternating, over the whole die.

The table below gives the top's straps. M8 and M9 are covered nearly whole
with straps kept under 0.5 um, where the spacing rule is 0.04 um. M7 is
also a signal layer of the top, and the widest strap it allows is 0.544 um.

===== ============ ========== =========== ===================
Layer Direction    Width, um  Pair pitch  Share of the layer
===== ============ ========== =========== ===================
M7    vertical     0.544      2.70 um     20% a net
M8    horizontal   0.48       1.12 um     43% a net
M9    vertical     0.48       1.12 um     43% a net
===== ============ ========== =========== ===================

The bump array holds as many bumps as fit with their 16 um pads inside the
die (9 columns by 10 rows). It is centred on the die in y, and in x its
columns stand 25 um either side of the partitions' west-end macros, the
strip's densest spot. Each bump feeds every M9 strap of its net under its
pad, over the pad's height.

A partition's M6 supply pins are given in segments, one for each crossing
of the top's M7 straps of its net. Sign-off's IR analysis takes a block's
current at the centre of each pin shape but joins all shapes of the block
in one node. The top's own check solves the same network again with each
partition's current on its pin segments where the partition draws it,
mapped from the partition's own run, and judges the partition pins and
the top's clock cells on that solve.

The specification estimates macro power at full activity as 2.0 mW per
128x64 1R1W, 1.5 mW per 64x64 1R1W, 1.2 mW per 128x64 single-port and
0.4 mW per 32x46, which is 12.3 mW per engine at ``FAN_IN`` = 4 (20.3 mW
at 8). The SRAM views are typical only, so these figures are estimates,
and the power analysis adds them to the power of the macros' Liberty.

Static drop scales with current, so the 3% limit at 1.25 times virus power
is 2.4% at the virus power that sign-off computes, and the 2% limit at clock
cells is 1.6%. The table below shares both between the levels.

============================================== ========== ====== ====== =========
Limit at virus power                           Partition  Top    Total  At 1.25x
============================================== ========== ====== ====== =========
Every cell, each rail                          0.6%       1.8%   2.4%   3.0%
Every clock buffer and clock gate, each rail   0.3%       1.3%   1.6%   2.0%
============================================== ========== ====== ====== =========

6 Test
======

Every flop is a scan flop. A partition has eight chains stitched by
location, ``scan_in[7:0]`` to ``scan_out[7:0]``, and the top has eight,
each running through the top's own flops and then the chain of the same
number in each engine, with a lockup latch where a chain crosses between
levels. Behind each lockup latch an AND gate opened by ``scan_en`` feeds
the partition's scan input, so that in functional mode the input stays at
0 as the RTL ties it and the chain does not toggle into the partition. The
scan flops of ASAP7 drive QN only, so each flop inverts along its chain;
the chain record that the flow writes gives the inversions.

The self-test of each engine runs a march C- over its ``4 + FAN_IN`` SRAMs
in parallel. The march has ten operations per word, and the single-port
block stores take a read and a write in separate cycles, so a test of 128
words takes about 1,300 cycles.

7 Sizing
========

``FAN_IN`` sets the lane count and the macro count (``4 + FAN_IN`` per
engine). The first synthesis counted 114,066 cells at 8, 99,504 at 6 and
84,713 at 4, against an estimate of 47,000. ``FAN_IN`` is therefore 4, the
value in the accepted range of 4 to 10 that comes nearest the estimate. The
fetcher's 32-beat staging (section 2.3) does not shrink with the fan-in,
and ASAP7's flops have no enable, so every held register bit also costs a
multiplexer. The top's own logic is about 56,500 cells against an estimate
of 32,000, most of it 256-bit beat storage in the crossbar.

The top's die is 464.83 x 479.52 um, with a spine 100 um wide and channels
of 4.32 um between the partitions. At 90 um, 4.3% of the die was over
routing capacity along the spine's east edge, where the clock nets then
detoured. A trial at 110 um left 453 router violations at the partitions'
pin faces, and was not pursued.

8 RTL freeze
============

The RTL of both levels is frozen at commit fc8e158, the last commit that
changed rtl/. At that commit both testbenches pass in the sign-off
command's bench check, coverage and mutant checks pass at both levels, and
the partition's routed netlist passes the command's equivalence, RTL and
gate-level checks. A later change to rtl/ needs a reason from a report, a
review or a failing test, and its commit message names it.

The table below lists the changes made after the freeze.

======== ============================================ ==========================================
Commit   Change                                       Reason
======== ============================================ ==========================================
7b18643  Earlier refill request, in-order staging     Testbench run ``one_lane`` gave 980 keys
         drain, header words read first               per 1,000 cycles against 995
6384141  Self-test start judged on the busy flags of  A descriptor beat taken in the cycle after
         the pulse's cycle, descriptor path held      a start was lost, and a pulse in the last
         until the wrappers leave the self-test bus   cycle of ``bist_busy`` or ``ctl_busy``
                                                      started a self-test (partition runs
                                                      ``bist_desc``, ``bist_busy_start``)
6384141  Register requests masked on the register     After ``rst_n`` alone every register
         block's registered reset alone, toggles      request was ignored until ``axi_aresetn``
         followed through a core reset                (top run ``rst_core``)
======== ============================================ ==========================================
