..
   ============================================================
   r025_release.rst
   Partition setup against release 1.1, and the clean run of release 1.2
   ============================================================

===============================================================
R025: Partition Setup and the Clean Run of Release 1.2
===============================================================

1 Starting point
================

The layout of commit 5d81049 (the mended RTL of commit 6384141, with the
ECO stage of 3b70f80) had passed the sign-off command's placement, slack
and electrical groups at both levels (R024, section 6), but the partition's
setup was +21.1 ps at SS against +28.5 ps in release 1.1, so timing was
lost at the partition. A rebuild of commit d2b5820 (the same layout as
5d81049, with the same SHA-256 of the partition's final DEF, 9e6191b42db2)
and a run of the slack group on it gave the same +21.1 ps SS and +9.2 ps FF.
A clean ``make signoff SIGNOFF_FLAGS=--release`` of d2b5820 was started at
the same time (22:27:45 to 01:52:12, exit status 0, beside the work below),
so that the layout was covered in case no repair was found. It passed:

.. code-block:: text

   SIGNOFF PASS merge_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS merge_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   layout-checks: PASS
   run-checks: PASS

with the partition at setup +21.1 ps SS and hold +9.2 ps FF, and the top at
setup +46.3 ps SS over flops and hold +3.5 ps. It does not meet release
1.1's partition setup (+28.5 ps).

2 Partition: hold buffers on the input port paths
=================================================

The partition's paths under 30 ps of setup were read in a session of the
router with the sign-off run's parasitics and constraints at SS (20
endpoints). Nineteen end in the control's descriptor pin stage and busy
count (``u_control``) and one in the result slice (``u_done_slice``). The
paths read in full were input port paths: ``ctl_done_ready`` into
``jobs_held``, ``desc_data`` into ``main_data`` and ``skid_data``, and
``desc_valid`` into ``ctl_busy`` and ``skid_data``. Each carried hold
buffers that the repairs before routing had placed:

- ``desc_data[15]`` to ``main_data[15]``: two RVT BUFx4 in series (83 ps
  at SS), setup +24.4 ps, hold +28.3 ps at FF. Taking one out leaves about
  12 ps of hold, under the recovery's 14 ps margin, so the recovery of
  R024 kept both.
- ``ctl_done_ready`` to ``jobs_held``: one RVT BUFx2 behind the input's
  inverter (29 ps at SS), setup +21.1 ps. Its removal left the loads 21.7
  ps of hold and gained them 28 ps of setup, but the inverter's other
  branch lost 0.35 ps at +21.8 ps, and the recovery refused any loss
  through the buffer's driver.

The input delay of these ports refers to the clock at the partition's mean
arrival, so each such path pays the 5% derates on the whole clock latency
at both corners, and the hold that the fast corner asks costs about 2.5
times as much setup at the slow corner.

Commits c5900dc and 273c3ba change the ECO stage's recovery:

- A hold buffer that stays on a path under 40 ps of setup tries each cell
  of a list (BUFx2, BUFx3 and BUFx4 in RVT, LVT and SLVT), each as one of
  the router's trials, and takes the one that gains the most setup where
  its loads keep the 14 ps hold margin and its driver loses no setup.
- A removal may cost a path through the buffer's driver 1 ps where the
  buffer's loads gain (``ECO_RECOVER_DRIVER_LOSS``, partition only).
- A cell that takes another master counts as a changed pin, so that its
  nets are rerouted.

The ECO stage then took out 601 of 1,678 hold buffers (594 before) and
changed 33 of the 35 left under 40 ps. Runs of the sign-off command's
slack and electrical groups on the partition (setup at SS, hold at FF):

=============================================== =========== ========== ============
Partition ECO                                   Setup, ps   Hold, ps   Utilization
=============================================== =========== ========== ============
layout of 5d81049 and d2b5820                   +21.1       +9.2       63.9%
faster cells for hold buffers under 40 ps       +28.1       +9.2       --
and a driver loss of 1 ps in the removal        +33.0       +9.2       63.9%
=============================================== =========== ========== ============

The second row's worst path still ran through the inverter's hold buffer
(then an LVT BUFx2, 22 ps) into ``jobs_held[5]``. On the third the worst
setup at SS is ``desc_valid`` into ``jobs_held[4]``, and the flow's own
reading after the stage was +30.1 ps, on a path inside the lane decoders.

3 Top: the AXI input delay cell
===============================

The top was laid out again on the partition's new views. Its slack group
failed hold in the shift mode at FF at four register block pins behind
the AXI4-Lite inputs, by 4.1 ps in all:

.. code-block:: text

   fail hold/shift/FF: -0.001875 ns (at least 0), axi_wvalid to u_reg_block.wvalid_q$_SDFF_PP0_/D; 4 of 37002 endpoints miss, by 0.004105 ns in all

The ECO stage puts a delay cell before every register data pin that these
inputs reach (66 pins), since the flow times the func mode only. Commit
4d6066c makes that cell HB3xp67 (about 25 ps at FF) instead of BUFx2
(about 12 ps); the func-mode setup slack of these pins is 150 ps or more at
SS. The top's slack group then passed with hold +10.1 ps, and its
electrical group passed.

4 Clean run
===========

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
4d6066c with an empty build folder, from 00:45:55, so that both levels'
runs were release runs. Its final DEFs equal those of the trial build of
sections 2 and 3 (SHA-256 51a867935699... for the partition and
da2af3e4b1ba... for the top).

The partition passed every group under the release bars:

.. code-block:: text

   SIGNOFF PASS merge_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_keys_per_kcycle=1000 synth_cells=87043 die_area_um2=26911 core_area_um2=25984 cell_area_um2=15119
     wire_length_um=6.1185e+05 power_mw=131.85 period_ns=0.714 setup_slack_ns=0.033 hold_slack_ns=0.009248
     timed_endpoints=90052 exceptions=2 excepted_endpoints=0

with setup +33.0 ps at SS (``desc_valid`` to ``u_control.jobs_held[4]``),
hold +9.2 ps at FF, drop 0.323% VDD and 0.420% VSS at the descriptor
queue's macro, port skew 11.2 ps at SS against 35.7 ps, mutants with the
survivors 4 and 101 as before, and rates of 1000 (``sustained``) and 996
(``one_lane``) keys per 1,000 cycles.

The layout checks passed: utilization 63.9%, channels of 4.08 to 4.46 um,
SLVT 6.6% and 5.0%, flat timing between flops setup +30.1 ps SS and hold
+9.8 ps FF with the lockup latches borrowing at most 238.1 ps (106.2 ps
before they close), and skew across the hierarchy of 96.1 ps SS and
100.1 ps FF against 120 ps (28.7 ps and 14.8 ps in each partition, against
60 ps).

The top passed every group under the release bars, the record group
among them (15 of 15 figures within 2% of the record):

.. code-block:: text

   SIGNOFF PASS merge_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: bench_min_engine_keys_per_kcycle=997 synth_cells=56640 die_area_um2=2.229e+05 core_area_um2=47113
     cell_area_um2=11654 wire_length_um=1.1637e+06 power_mw=846.46 period_ns=0.714 setup_slack_ns=0
     hold_slack_ns=0.010125 timed_endpoints=75421 exceptions=2 excepted_endpoints=0
   drop/VDD 0.854 % (at most 1.8), 5.98 mV at clkbuf_6_13__f_clk (11.124, 257.85)
   drop/VSS 0.80586 % (at most 1.8), 5.64 mV at clkbuf_6_13__f_clk (11.124, 257.58)

Its setup at SS is +30.8 ps over flops, +73.8 ps at partition pins and
+128.9 ps at output ports; the lockup latches read 0.0 ps and borrow at
most 231.8 ps. Hold is +10.1 ps at FF in both modes. Mutants left the
survivors 2, 27 and 104, as before. The top's synthesis reads the
partition's timing views, so its netlist follows them: 56,640 cells
against 57,178 on the views of d2b5820.

The run ended at 04:49:20 with exit status 0 (243 minutes, beside the
trials of sections 2 and 6):

.. code-block:: text

   SIGNOFF PASS merge_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS merge_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   layout-checks: PASS
   run-checks: PASS

The checks that read both runs passed: the IR stand-in on each partition's
current map read 1.134% VDD at the partition pins and 1.233% VSS at the
partitions' loads, and 0.883% VDD and 0.830% VSS at the top's clock cells
(limit 1.3%); the partition's clock cells read 0.231% and 0.254% (limit
0.3%); and the hand-off SDC check passed in all 12 sessions within 0.1 ps.

Against release 1.1 (R020) no timing is lost:

=============================== ============== ==============
Figure                          release 1.1    release 1.2
=============================== ============== ==============
partition setup, SS             +28.5 ps       +33.0 ps
partition hold, FF              +8.8 ps        +9.2 ps
top setup over flops, SS        +8.8 ps        +30.8 ps
top hold                        +1.8 ps        +10.1 ps
=============================== ============== ==============

The rates are those of R024, since the RTL is the same: 1000 keys per
1,000 cycles on the partition's sustained workload, 996 with one lane
winning, and 997 at the top's lowest engine, against 995.

After the run the record's partition figures (size, placement, routing,
power, slack) and the top's size, placement and slack figures were
renewed with ``--record`` on the trial build, whose final DEFs equal the
clean run's (commit 79d2b4e). The top's wire length and power stand from
the runs of 4541ce0 (1.17025e6 um and 845.589 mW against 1.1637e6 um and
846.46 mW here), since a top run without the partition's levels check
counts the top's own power only.

5 Self-test on the final netlists
=================================

``make bist-gate`` on the trial build of 4d6066c, whose final netlists are
those of the clean run, passed: every engine's self-test passed on the
final netlists, and every engine failed on macro 1 with a fault in
``fakeregfile_128x64``.

6 Continuous integration
========================

A trial of ``.ci/run`` with an empty home on a fresh clone of 4d6066c,
beside the clean run, stopped in 34 minutes on an error of the sign-off
command's mutants group at the partition:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 38 s
           error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/test=edge.sh: Text file busy

The command had written the bench's script and started it in the same
moment. ``make ci-function`` alone on the same clone then passed (mutant
survivors 4 and 101 at the partition, 2, 27 and 104 at the top, as
before), and a second whole trial of 4d6066c passed in 55 minutes (exit
status 0), beside the top's sign-off run. The error was seen once, under
load, and is listed as a weakness of the command's runs.
