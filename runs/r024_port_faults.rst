..
   ============================================================
   r024_port_faults.rst
   Three port faults, the new layout and its sign-off
   ============================================================

===============================================================
R024: Three Port Faults, the New Layout and its Sign-off
===============================================================

1 Faults and their tests
========================

Three faults were found at the documented ports, two in the partition's
self-test start and one in the top's request bridge. Commit 6384141
mends them, and the plan's table of changes after the freeze names it.

- A descriptor beat taken in the cycle after a ``bist_start`` pulse waited
  in the pin stage for the self-test and went to the fetcher in the first
  cycle of ``bist_busy`` low. The macro wrappers take the self-test bus
  through the controller's bus register and one copy stage, so they kept
  the descriptor queue two cycles longer and dropped the fetcher's write.
  The job then read unit 0 of its lane. The pin stage now waits on
  ``held``, which covers the bus register and its copy, so ``desc_ready``
  rises three cycles after ``bist_done``.
- A pulse was judged one cycle after the pin register, against the busy
  outputs of that later cycle, so a pulse in the last cycle of
  ``bist_busy`` (the cycle before ``bist_done``) or of ``ctl_busy`` (the
  cycle in which the last result is taken) started a self-test. The
  partition now registers ``ctl_busy | bist_busy`` beside the pulse.
- After ``rst_n`` alone the top ignored every register request until
  ``axi_aresetn`` was asserted, because the bridge waited to see the
  register block's reset low and high. The register block keeps its state
  through ``rst_n``, since ``rst_n`` stops ``clk_reg``. The bridge now masks
  requests on the register block's registered reset alone, from the first
  ``clk_reg`` edge after ``rst_n``, and its edge detector follows the
  toggles through a core reset.

Each case is a test of the project's testbenches, written from the
interface specification. The partition bench may hold twelve runs, and
holds twelve, so its ``bist`` run also runs the two new tests
``bist_desc`` and ``bist_busy_start``. The top's ``rst_core`` run now
checks the repaired rule. The table below gives each test on the RTL
before (commit 7f59c08) and after the mend.

================================ =================================================== ==========
Test                             Before the mend                                     After
================================ =================================================== ==========
engine ``bist_desc``, beat one   lane 0 reads unit 0, outside its run                PASS
cycle after the pulse
engine ``bist_desc``, beat in    pulse ignored, no ``bist_done`` in 10,240 cycles    PASS
the pulse's cycle
engine ``bist_busy_start`` (a)   2 self-tests started and finished, expected one     PASS
engine ``bist_busy_start`` (b)   1 self-test started in a result transfer            PASS
top ``rst_core``                 job not sent to its engine, self-test start on an   PASS
                                 idle engine not taken
================================ =================================================== ==========

On the mended RTL both benches pass every run (12 of 12 each). A probe of
a submission whose write response came 0 to 12 ``clk_reg`` cycles before
``rst_n`` was sampled low found the job lost in every case, as section
4.10 of the interface specification states. From about ten cycles before,
the job reaches its engine and issues reads, which the reset then clears.
The clear and the pop after ``rst_n`` cannot fail on their own on the old
RTL, because no flag or result can be set there while every request is
ignored.

2 Layout of the mended RTL
==========================

Both levels were laid out again from the mended RTL. The first build
(flow of commit 6384141) closed the partition, but the top missed setup
at every stage after routing, by 127 ps after routing and 73 ps after
the ECO stage:

.. code-block:: text

   u_core_status.read_data[24]$_DFF_P_/D   1191.61 1318.68 -127.07 (VIOLATED)
   u_core_status.engine_word[34]$_DFF_P_/D 1191.59 1264.66  -73.07 (VIOLATED)

The wire-length placement of the new netlist put the read-select
registers (``group_core``, y 348 to 358 um) next to the register block at
the north end of the spine, 180 um from the read multiplexer and its
``read_data`` registers (y 148 to 184 um), and the path crossed that span
through a chain of inverters. The top's global placement had been run with
``-skip_io``, which also turns the placer's timing aim off. Commit 63cf50b
places the top timing driven, without ``-skip_io``, since the pins stand
from the floorplan and do not move (the pin section of the placed DEF is
unchanged). The worst setup slack at placement went from -424 ps to
-65 ps, and the flow closed at every stage after the repair.

The sign-off command's slack group on that build then read the table
below (first row of each level). The worst paths at both levels were input
port paths into the pin registers, and they carried hold buffers that the
repairs before routing had placed on estimated wires: six on
``ch1_rd_rsp_data[167]`` at the top (about 240 ps at SS), with 64 ps of hold
to spare at FF, and three on ``desc_data[12]`` at the partition, with
32 ps to spare. Commit 99c6922 adds a step to the ECO stage that takes out
such a buffer where its loads keep the hold margin (10 ps), their setup
gains, and the buffer's driver, which takes over its loads, loses no
setup; a first trial without the driver's test lost 35 ps on
``desc_ready``, whose input fans out to the whole pin stage. The
partition's ECO also aims setup at 30 ps. It took out 77 buffers at the
partition and 2 at the top.

=================================== ============= ============= ==========
Build                               Setup SS, ps  Hold FF, ps   Run
=================================== ============= ============= ==========
partition, release 1.1              +28.5         +8.8          R020
partition, timing-driven top        +13.8         +9.2          slack group
partition, hold buffers taken out   +17.8         +10.3         record run
top, release 1.1 (flops)            +8.8          +1.8          R020
top, timing-driven placement        +6.3          +14.0         slack group
top, hold buffers taken out         +41.2         +5.5          slack group
=================================== ============= ============= ==========

The top's run on the second build failed hold in the shift mode at six
register block pins (-2.1 to -0.8 ps), the same kind of path as the six
pins that the top's ECO already buffers: the AXI inputs, which the flow
times in the func mode only.

.. code-block:: text

   fail hold/shift/SS: -0.001141 ns (at least 0), axi_wdata[27] to u_reg_block.wdata_q[27]$_DFF_P_/D; 2 of 37002 endpoints miss
   fail hold/shift/FF: -0.002139 ns (at least 0), axi_aresetn to u_reg_block.axi_arready$_SDFFE_PP0P_/D; 4 of 37002 endpoints miss

Commit 6028807 adds a delay buffer before those six pins and three more
within 4.2 ps (``ECO_HOLD_PINS``).

On that build the top's slack group passed, with setup +41.2 ps SS over
flops (+94.4 ps at partition pins, +123.0 ps at output ports) and hold
+5.5 ps in the shift mode at FF.

3 Hand-off SDC check
====================

The hand-off SDC check compared the port slack of the project's SDC, whose
reference registers the procedure chose in the router's own session, with
that of the hand-off SDC, which carries the sign-off run's choice, within
1 ps; R023 passed it with 0.99 ps. Commit f430a14 compares the hand-off SDC
with the constraints that the sign-off run timed instead (its effective
SDC of each mode and corner, written in ns and read so), and fails when a
clock's reference register differs. The two sessions of a pair then time
the same constraints, so the tolerance is 0.1 ps, the precision of the
printed slack and the written delays. On the top's func session at SS of
the build above the largest gap was 0.00 ps over 5,396 port paths, and the
hand-off SDC with its reference pins taken out (the fault test's damage)
failed by 505 ps.

4 Sign-off record
=================

The main figures moved with the new layout, so they were renewed before
the clean run in runs of the figures' checks with ``--record``: bench,
size, placement, routing, power, slack, constrained, exceptions and goals
at each level, and placement and slack once more at the top after its
last ECO (commit 6028807). The top's power stays at the recorded
845.6 mW. A run without the levels check counts the top's own cells only
(56.1 mW), and the whole run adds each partition's power to it.

========================= ============== ============== ============= =============
Figure                    partition, old partition, new top, old      top, new
========================= ============== ============== ============= =============
cell area, um2            15,103.6       15,249.8       11,947.6      11,918.5
wire length, um           616,492        613,904        1.28292e6     1.17025e6
setup slack, ns           0.028469       0.017778       0             0
hold slack, ns            0.008831       0.010347       0.001775      0.00554
power, mW                 131.407        132.054        845.589       845.589
synthesized cells         87,051         87,043         56,541        57,169
timed endpoints           90,044         90,052         75,421        75,421
========================= ============== ============== ============= =============

5 Clean run
===========

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
4541ce0 with an empty build folder, from 18:03:13, so that both levels'
runs were release runs. Its build equals the trial build above (the same
SHA-256 of both levels' final DEF). The partition passed:

.. code-block:: text

   SIGNOFF PASS merge_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +17.8 ps SS, hold +10.3 ps FF, drop 0.323% VDD and 0.420% VSS at
the descriptor queue's macro, port skew 11.3 ps at SS against 35.7 ps,
mutants 29 of 30 and 19 of 20 in control logic (survivors 4 and 101, the
latter the one numbered 100 in R016), and rates of 1000 (``sustained``)
and 996 (``one_lane``) keys per 1,000 cycles. At the top the electrical
group failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 958 s
           fail slew/func/SS: 2 pins over; worst u_engine1/scan_en 0.3054 ns (at most 0.2932), u_engine5/scan_en 0.3033 ns (at most 0.2932)
           fail slew/shift/SS: 2 pins over; worst u_engine1/scan_en 0.3054 ns (at most 0.2932), u_engine5/scan_en 0.3033 ns (at most 0.2932)

The scan enable is held by case analysis in both modes, and the router's
timer skips the slew of a constant net, so the ECO stage's slew count did
not see the two pins. The top's slack group passed, with setup +41.2 ps
SS over flops and hold +5.5 ps in the shift mode at FF.

The layout checks, beside the partition's run, failed the floorplan check:

.. code-block:: text

   final-floorplan: partition build/merge_engine/6_final.def
     standard cells and taps                 15349.7 um2 (102087 cells, 3425 taps)
     utilization                                64.5 %   (target 62%, within 2 points)
     miss: utilization 64.5% is more than 2 points from 62%

The new netlist routed at 64.1% (15,265 um2 against 15,104 um2 for
release 1.1's layout), and the ECO stage, which now always ran for its
buffer recovery, repaired hold again on its incremental routes: it took out
77 hold buffers and put in 1,230. The other layout checks passed: SLVT
6.4% and 5.7%, channels of 4.08 to 4.46 um, flat timing between flops
setup +28.9 ps SS and hold +10.5 ps FF with the lockup latches borrowing
at most 257.4 ps (91.4 ps before they close), and skew across the
hierarchy of 58.6 ps SS and 88.8 ps FF against 120 ps.

The run ended at 20:25:40 with exit status 2 (143 minutes):

.. code-block:: text

   SIGNOFF PASS merge_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL merge_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults
   layout-checks: FAIL: final-floorplan
   run-checks: PASS

   merge_top figures: bench_min_engine_keys_per_kcycle=997 synth_cells=57169 cell_area_um2=11919
     wire_length_um=1.1703e+06 power_mw=848.45 setup_slack_ns=0 hold_slack_ns=0.00554 timed_endpoints=75421
   drop/VDD 0.87614 % (at most 1.8), 6.13 mV at output8131 (2.754, 234.09)
   drop/VSS 0.86243 % (at most 1.8), 6.04 mV at output8191 (2.754, 233.82)

Every other group of the top passed with the release bars, the record
group among them (15 of 15 figures within 2%), and mutants with 28 of 30
and 19 of 20 in control logic (survivors 2, 27 and 104, as in R020). The
checks that read both runs passed: the IR stand-in on each partition's
current map read 1.135% VDD and 1.235% VSS at the partition pins and
0.902% and 0.890% at the top's clock cells (limit 1.3%), the partition's
clock cells read 0.231% and 0.254% (limit 0.3%), and the hand-off SDC
check read gaps of 0.00 ps in all 12 sessions.

6 The ECO stage after the clean run
===================================

Commit 3b70f80 changes the ECO stage for the two misses, and for the
shift-mode hold pins, whose list had to change with every layout:

- The slews are counted and repaired with the scan enable's case analysis
  lifted, as the placement stage already repairs it. The stage then found
  the two pins (one on the next build) and repaired them.
- The hold pass of the timing repairs runs only where a corner misses.
- At the partition every hold buffer is a candidate for removal, with a
  hold margin of 14 ps: at 10 ps the sign-off command read 6.8 ps at FF
  after the recovery, 3.2 ps under the stage's own reading.
- The top's ECO puts a delay buffer before every register data pin that an
  AXI4-Lite input reaches (66 pins), instead of fifteen named pins. On the
  build after the recovery the named list left hold at -3.2 ps at
  ``u_reg_block.araddr_q[7]`` in the shift mode at SS.

The trials on the way, on the partition's build of 4541ce0, are given in
the table below (sign-off command's slack group, setup at SS and hold at
FF; utilization from the project's floorplan check).

=============================================== =========== ========== ============
Partition ECO                                   Setup, ps   Hold, ps   Utilization
=============================================== =========== ========== ============
candidate 4541ce0 (77 buffers out, 1,230 in)    +17.8       +10.3      64.5%
every buffer a candidate, hold margin 10 ps     +20.5       +6.8       63.8%
every buffer a candidate, hold margin 14 ps     +21.1       +9.2       63.9%
=============================================== =========== ========== ============

On the build of commit 3b70f80 the sign-off command's placement, slack and
electrical groups passed at both levels, in runs of those groups alone:
the partition at setup +21.1 ps SS and hold +9.2 ps FF, the top at setup
+46.3 ps SS over flops and hold +3.5 ps (SS, both modes), and the floorplan
check at 63.9% utilization. The record's placement and slack figures were
renewed on that build with ``--record``. Its wire length and power stand
from the runs of section 4. No whole run has been made on that build.

Commit 5d81049 moves the recovery loop into the tool's hook, since it uses
the router's own trial commands, and the layout script keeps to OpenROAD's.
A rebuild gave the same final DEF at both levels (SHA-256 9e6191b42db2...
and fcedadc58b16...).

7 Not done
==========

- A whole clean run of commit 5d81049 (the layout of 3b70f80) and the
  release bars at the top.
- The partition's setup is 21.1 ps against 28.5 ps in release 1.1. Its
  worst paths are the input port paths of ``desc_valid`` and
  ``ctl_done_ready`` into the pin stage and the busy count.
- The utilization of 63.9% leaves 13 um2 before the floorplan check's
  bound.

8 Continuous integration
========================

A trial of ``.ci/run`` with an empty home, on a fresh clone of commit
3b70f80, passed in 37 minutes (exit status 0), at a low scheduling
priority beside the clean run's last groups. An earlier trial, of commit
6028807, passed in 27 minutes, and a last one, of commit 5d81049, in 42
minutes beside a rebuild of both levels.
