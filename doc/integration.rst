..
   ============================================================
   integration.rst
   Hand-off views and integration notes
   ============================================================

==========================================
Merge Engine Cluster: Integration Notes
==========================================

1 Design
========

The cluster is handed off as the top ``merge_top``, which holds six placed
copies of the hardened partition ``merge_engine``. Each level has its own
set of views. The top's GDS holds the partitions' layout, while its
netlist and SPEF only instantiate ``merge_engine``, whose netlist and SPEF
come with the partition's views. Ports,
formats and registers are given in the interface specification (Merge
Engine Cluster: Interface). Supply and IR drop are given in Merge Engine
Cluster: Power and IR Drop.

These notes describe release 1.2, commit 4d6066c. In its clean run (R025)
both levels pass the sign-off command in full under the release bars, and
the project's own layout and run checks pass. Section 11 lists what stays
open.

2 Views
=======

``make handoff`` writes the views of both levels into
``build/handoff/merge_engine`` and ``build/handoff/merge_top`` once the
level's sign-off run has ended, since the SDCs take their references from
that run. ``make signoff`` writes them after both runs. Each folder has a
``manifest.txt`` that gives every file's SHA-256 sum, its kind and the
flow stage that made it, and the commit that it was built from.
``make handoff-merge_engine`` and ``make handoff-merge_top`` write one
level, and ``make gds`` writes the GDS alone. The table below lists the
views of a level ``NAME``.

========== ============================ ================================ ============================================
View       Files                        Corners                          Left out
========== ============================ ================================ ============================================
Database   ``NAME.odb``, ``NAME.def``   --                               none, as they are the routed layout after
                                                                         the ECO stage that was signed off
GDS        ``NAME.gds``                 --                               SRAM layout, since the macros are black
                                                                         boxes with their LEF pins only
LEF        ``NAME.lef``                 --                               internal shapes, since the abstract holds
                                                                         pins, outline and a blockage over each
                                                                         occupied layer
Liberty    ``NAME_slow.lib``,           SS 0.63 V 100 C, TT 0.70 V       the shift mode and SI, and its SRAM arcs
           ``NAME_typical.lib``,        25 C, FF 0.77 V 0 C              come from the typical-only views at
           ``NAME_fast.lib``                                             every corner
Netlist    ``NAME.v``                   --                               supply ports (tap and fill cells are in)
SPEF       ``NAME_slow.spef``,          the three corners above          any spread between corners, as one set
           ``NAME_typical.spef``,                                        of RC rules serves all three, so the
           ``NAME_fast.spef``                                            files carry the same parasitics
SDC        ``NAME.MODE.CORNER.sdc``     one file a mode and corner, or   none, as they are the constraints as
                                        ``NAME.MODE.sdc`` where the      signed off, in plain SDC
                                        corners agree
========== ============================ ================================ ============================================

The timing models are written from the routed layout with its extracted
wires, in the func mode, without the driving cells of the SDC. The SRAM
views of the kit are typical-only fakes (``fakeregfile_128x64``,
``fakeregfile_64x64``, ``fakeregfile_32x46``, ``fakeram7_128x64``), so
the SRAM timing, power and layout are estimates and the integrator must
replace the macros. The partition's SDCs derate the SRAMs by 10% for this
reason, against 5% on the cells.

The project's SDCs set the reference of the port budgets with the
sign-off command's SDC procedures, which put it at the register nearest
the mean clock arrival of the level and mark every clock as propagated.
The hand-off SDCs are the same constraints with that register written out
as a ``-reference_pin`` for each corner, as the sign-off run chose it, and
with the clocks set propagated, so they need no procedure. At the slow
corner, for example, the top's core-clock ports count from
``u_core_status.done_data_stage[39]`` in release 1.0. ``make handoff-sdc``
times the ports of the final layout of each level in every mode and
corner, once with the constraints that the sign-off run timed (its
effective SDC, written in ns) and once with the hand-off SDC, on the
sign-off run's parasitics. It fails when a path's slack differs by more
than 0.1 ps, which covers the printed slack and the written delays, or when
a clock's reference register differs. It times with on-chip variation but
without the removal of common clock path pessimism, which would credit
both sessions' paths alike. The references that the procedure chooses in
the router's own sessions can differ from the sign-off run's choice by a
register of nearly the same arrival, so tools that time the project's SDCs
outside the command can read port slack up to about 1 ps apart from the
hand-off SDCs.

3 Outline and pins
==================

The outlines, fixed at RTL freeze, are given in the table below. The
sign-off goals hold the die areas to at most 26,912 um2 for the partition
and 222,900 um2 for the top.

============== ======================= ======================= ========== ==============
Level          Die, um                 Core, um                Margin, um Die area, um2
============== ======================= ======================= ========== ==============
merge_engine   355.968 x 75.600        353.808 x 73.440        1.08       26,911
merge_top      464.832 x 479.520       460.512 x 475.200       2.16       222,896
============== ======================= ======================= ========== ==============

The partitions stand east of a spine 100 um wide, each with its west edge
on the spine and channels of 4.32 um between them. The table below gives
their placement in the top, all in orientation N.

========== ================= ========== =================
Instance   Origin, um        Instance   Origin, um
========== ================= ========== =================
u_engine0  102.384, 401.664  u_engine3  102.384, 161.856
u_engine1  102.384, 321.792  u_engine4  102.384, 81.984
u_engine2  102.384, 241.920  u_engine5  102.384, 2.304
========== ================= ========== =================

The table below gives the pin sides. No pin stands on the east or south
edge of either level, nor on the north edge of the partition.

============== ============ ========= ==============================================
Level          Edge         Layers    Pins, north to south or west to east
============== ============ ========= ==============================================
merge_engine   west         M4, M6    ``wr_*``, ``rd_*``, ``clk``, ``rst_n``,
                                      ``ctl_*``, ``bist_*``, ``desc_*``, ``scan_*``
merge_top      west         M4, M6    ``ch0_*`` on the northern half, ``clk`` and
                                      ``rst_n`` at mid-height, ``ch1_*`` on the
                                      southern half, ``scan_*`` in the southmost
                                      20 um
merge_top      north        M5, M7    ``axi_*`` and ``clk_reg_out``, above the
                                      spine (x 2.16 to 102.16 um)
============== ============ ========= ==============================================

4 Clocks
========

The table below gives the clocks of each mode.

======= ================ ========== ======================================================
Mode    Clock            Frequency  Source
======= ================ ========== ======================================================
func    ``clk``          1.4 GHz    port ``clk``, 714 ps at SS
func    ``clk_reg``      700 MHz    clock gate on ``clk``, divided by two
func    ``clk_reg_out``  700 MHz    ``clk_reg`` forwarded on its output port
shift   ``clk``          100 MHz    port ``clk``, 10 ns, ``clk_reg`` follows it through
                                    the gate's test enable
======= ================ ========== ======================================================

The partition has ``clk`` alone. Uncertainty is 25 ps for setup and 8 ps
for hold in both modes. The AXI4-Lite master must run on ``clk_reg_out``,
whose phase is given in the interface specification, section 4.9.

5 Resets
========

All resets are synchronous and active low. The table below gives each
reset's minimum length, and the interface specification gives the full
behaviour in the section named.

================ =========================== ===================================== ==========
Reset            Resets                      Minimum low                           Section
================ =========================== ===================================== ==========
``rst_n``        a partition                 16 cycles of ``clk``                  3.7
``rst_n``        the top's core domain and   16 cycles of ``clk``                  4.7, 4.10
                 all six engines, while
                 ``clk_reg`` stops and
                 ``axi_irq`` keeps its value
``axi_aresetn``  the register block          8 cycles of ``clk_reg`` while it      4.10
                                             runs, counted after ``rst_n`` is
                                             released when both are low
================ =========================== ===================================== ==========

At power-up both resets are asserted, ``rst_n`` is released first and
``axi_aresetn`` follows. The channel controllers must be reset with
``rst_n`` and hold no outstanding response at its release (interface
specification, section 4.2).

6 Port budgets
==============

Each budget below is the share of the period taken outside the level, for
inputs and outputs alike, with a minimum of 0. Every input, ``clk``
included, is driven by a ``BUFx4_ASAP7_75t_R``, and every output,
``clk_reg_out`` included, is loaded with 4 fF.

============== ========================= ====== ========================= =================
Level          Ports                     Mode   Budget outside            Reference
============== ========================= ====== ========================= =================
merge_engine   every port                func   400 ps of 714 ps          ``clk``
merge_engine   every port                shift  4 ns of 10 ns             ``clk``
merge_top      ``ch0_*``, ``ch1_*``      func   290 ps of 714 ps          ``clk``
merge_top      ``rst_n``, ``scan_in``,   func   290 ps of 714 ps          ``clk``
               ``scan_out``
merge_top      ``axi_*``                 func   780 ps of 1,428 ps        ``clk_reg_out``
merge_top      ``axi_*``                 shift  4 ns of 10 ns             ``clk_reg``
merge_top      every other port          shift  4 ns of 10 ns             ``clk``
============== ========================= ====== ========================= =================

A partition's ports are registered at the pin on both sides of the
boundary, so the 400 ps leave 314 ps inside for the wire to the pin
register and its setup. The channel budget assumes the controllers stand
next to the west edge, and the AXI4-Lite budget a master across the die.
``scan_en`` is held by case analysis in each mode and has no budget.

7 Supply
========

The top takes VDD and VSS from 90 bumps, 9 columns by 10 rows on a 50 um
pitch with 16 um pads, centred on the die in y. The first bump is at x
53.000 um, y 14.760 um, so that the columns stand 25 um either side of the
partitions' west-end macros, and the nets alternate along rows and columns
(VDD where column plus row is even). Each bump lands on the M9 straps of
its net under its pad. M8 and M9 carry power only, and no signal of the
top runs above M7.

The partitions take their supply through their M6 straps, 17 a net, each
0.288 um wide across the core width (x 1.08 to 354.888 um) on a 4.32 um
pitch of VDD and VSS pairs. The top's M7 straps (0.544 um on a 2.70 um
pitch) cross them and land on them through via arrays with a cut pitch of
0.34 x 0.08 um. The partition's abstract blocks M1 to M6 over its whole
outline, so nothing of the top is routed across a partition below M7.

Each M6 strap is given as pins in segments, one for each crossing of the
top's M7 straps of its net, cut at the midpoints between crossings. The
table below gives them in the partition's frame. A partition placed with
its origin on another phase of the top's M7 straps gets vias off its
segments' centres, and the top's grid stage stops on that.

====== ======================== ============ =============== =========================
Net    Crossings at x, um       Segments a   Segments a      Segment length, um
                                strap        partition
====== ======================== ============ =============== =========================
VDD    1.844 + 2.7 k            131          2,227           2.7, and 2.114 (west) and
                                                             3.394 (east) at the ends
VSS    3.456 + 2.7 k            131          2,227           2.7, and 3.726 (west) and
                                                             1.782 (east) at the ends
====== ======================== ============ =============== =========================

The segments join without a gap and cover the strap exactly, so the metal
is the same as one pin a strap. The supply analysis of a partition's user
takes each segment's current at its centre, which is where the top's via
stands.

8 Channel controllers
=====================

The engines bound the reads that a channel controller must hold, as the
interface specification states in sections 3.3 and 4.2. An engine keeps at
most 32 beats requested and not yet taken, and at most 31 requests open,
since it counts beats and a controller may answer the two beats of a
request apart. The table below gives the sizes that let a controller take
every request of the six engines without holding ``chN_rd_req_ready`` low.
A smaller controller is legal, and then lowers the rate while its ready is
low.

=========================== ========== ==================================================
Resource of one controller  Entries    Reason
=========================== ========== ==================================================
Read tags                   186        six engines with 31 open requests each, all of
                                       which may fall on one channel
Read data, in beats         192        six engines with 32 beats each requested and not
                                       yet taken
Write units                 any        the engines do not bound them, so the controller
                                       sets its own bound with ``chN_wr_req_ready``
=========================== ========== ==================================================

The tag of a read is 11 bits (engine and engine tag) and is returned as
given. A write acknowledgement carries only the engine number, in any
order.

9 Scan
======

Every flop is a scan flop. The top has eight chains from ``scan_in[7:0]``
to ``scan_out[7:0]``, shifted with ``scan_en`` high at 100 MHz. Each
chain runs through the top's own flops and then through the chain of the
same number in each engine, ``u_engine0`` first, with a lockup latch
(``scan_lockup_N_E``) where it enters a partition. An AND gate opened by
``scan_en`` feeds each partition's chain, so that its scan input stays at
0 in the func mode.

Every scan flop of the kit drives QN, so a chain inverts once per flop and
a bit leaves it inverted when its flop count is odd. The table below gives
the chains from the flow's chain records (``scan_chains.txt``) of the
build of R025.

====== ========== ================ ============ ======== ==============
Chain  Top flops  Flops in each    Total flops  Lockup   Output
                  partition                     latches  inverted
====== ========== ================ ============ ======== ==============
0      2,189      2,749            18,683       6        yes
1      2,190      2,750            18,690       6        no
2      2,190      2,749            18,684       6        no
3      2,190      2,750            18,690       6        no
4      2,189      2,750            18,689       6        yes
5      2,190      2,749            18,684       6        no
6      2,190      2,750            18,690       6        no
7      2,190      2,750            18,690       6        no
====== ========== ================ ============ ======== ==============

A full load takes 18,690 shift cycles, 186.9 us at 100 MHz. The tester
drives ``scan_in`` and samples ``scan_out`` with 4 ns on each side of the
chains, and the other ports hold still while the chains shift.

10 Self-test
============

Each engine runs a march C- over its eight SRAMs, about 1,300 cycles for
a 128-word macro. At the top, software starts it and reads the result
through the registers in the table below. The fields and the conditions
under which a start is taken or refused are given in the interface
specification, sections 4.4 and 4.6.

======================= ============ ================================================
Register                Offset       Use
======================= ============ ================================================
``BIST(e)``             0x11C+32e    write [0]=1 to start, and read [0] running,
                                     [1] finished, [2] passed, [7:4] failing
                                     macro, [8] last start refused
``STATUS``              0x008        [21:16] self-test running, per engine
``IRQ_STATUS``          0x00C        [13:8] self-test finished, per engine (W1C),
                                     [17] self-test start refused (W1C)
``IRQ_ENABLE``          0x010        the same bits, to raise ``axi_irq``
======================= ============ ================================================

A partition alone is started by a one-cycle pulse on ``bist_start`` and
reports on ``bist_busy``, ``bist_done``, ``bist_pass`` and
``bist_fail_macro`` (interface specification, section 3.6, which also
numbers the macros).

11 Open items
=============

No row of the sign-off command's pending list stands open, and no check
of either level is waived. The top's ECO stage puts a delay cell before
every register data pin that the AXI4-Lite inputs reach, because their
shift-mode hold is not timed by the flow. The top's IR check passes with
the partitions' pins in segments, but it joins all segments of a partition
in one node and so draws the current where the top's grid is stiffest,
not where the partition draws it. The top's drop is judged on the
project's stand-in with each partition's current map (Merge Engine
Cluster: Power and IR Drop, section 8), which passes in R025.
