..
   ============================================================
   r023_release.rst
   Hand-off SDC check, clean run and release 1.2
   ============================================================

=====================================================
R023: Hand-off SDC Check, Clean Run and Release 1.2
=====================================================

1 The hand-off SDC check
========================

R022's clean run failed ``make handoff-sdc`` on one output port of the
top: at the slow corner ``ch0_wr_req_data[99]`` read 172.5 ps of setup
slack with the project's SDC and 159.5 ps with the hand-off SDC (181.5
and 169.9 ps of hold), against a tolerance of 1 ps. Both slacks fell by
about the same amount, which no shift of a reference arrival gives: setup
and hold slack move in opposite directions when a reference moves.

A session with the project's SDC that wrote its own resolved constraints,
on R022's build and parasitics, showed why. The procedure that sets the
port budgets (``at_mean_arrival``) chose
``u_write_crossbar.gen_request[0].u_lane.gen_far.u_stage.skid_data[60]``
outside the command, and the sign-off run chose
``gen_request[1]...skid_data[64]``. Their clock arrivals at the slow
corner are 1,210.84 and 1,210.17 ps, 0.67 ps apart. The first hangs on
leaf buffer ``clkbuf_leaf_841_clk``, as the flop that drives
``ch0_wr_req_data[99]`` does, and the second on ``clkbuf_leaf_839_clk``.
The removal of common clock path pessimism credited that port's path with
74.44 ps against the first register and 62.09 ps against the second: the
12.35 ps of the shared leaf stage, plus the 0.67 ps of arrival, is the
gap. The other ports' flops share no leaf with either register, and
agreed within 1 ps.

The procedure outside the command measures the arrivals with the router's
public timing commands, and the command with the timer's inner ones, so
the two can rank two registers of the same arrival differently. The
hand-off SDC carries the sign-off run's choice, which is the one the
command timed, so the hand-off SDC was right and the check compared the
wrong quantity. Commit d9b9781 changes the check, not the SDCs:

- The port sessions time with on-chip variation but without the removal
  of common clock path pessimism, so a path's slack depends on the
  reference's arrival only, which is what the two SDCs must agree on.
- Each session writes its resolved constraints, and the comparison lists
  each clock whose reference register differs between the two sessions.

On R022's build (commit 909d636) with the check of d9b9781 (``make handoff-sdc-fault``,
00:50 to 00:53):

.. code-block:: text

   handoff-sdc: port path slack with the project SDC against the hand-off SDC, within 1.0 ps
     level         mode   corner     paths  missing  differ largest gap (ps)
     merge_engine  func   slow        2486        0       0             0.12
     merge_engine  func   fast        2486        0       0             0.34
     merge_engine  func   typical     2486        0       0             0.28
     merge_engine  shift  slow        2486        0       0             0.12
     merge_engine  shift  fast        2486        0       0             0.34
     merge_engine  shift  typical     2486        0       0             0.28
     merge_top     func   slow        5396        0       0             0.71
     merge_top     func   fast        5396        0       0             0.37
     merge_top     func   typical     5396        0       0             0.48
     merge_top     shift  slow        5398        0       0             0.71
     merge_top     shift  fast        5398        0       0             0.37
     merge_top     shift  typical     5398        0       0             0.48
   handoff-sdc: PASS, 12 sessions compared

The register chosen outside the command differed from the sign-off run's
in every session of both levels, for the core clock, and for the register
clock in the top's shift mode at FF. The fault test, the partition's
hand-off SDCs with their reference pins removed, failed as it must:

.. code-block:: text

   miss: merge_engine shift fast: max from fetch_rd_rsp_data[0]$_DFF_P_/D slack 5850.2 with the project SDC, 6025.7 with the hand-off SDC
   handoff-sdc: FAIL, 6 sessions compared

2 Clean runs
============

Release 1.2 is commit d9b9781: the layout of 095ccd7 (the candidate of
R022 with the top's hold ECO) and the changed hand-off SDC check. Its
first clean run (00:42 to 02:45) is not counted. The partition passed
(same figures as R022), as did its release run (00:52 to 01:24), and the
top passed every group that ended, slack with 36 of 36 items among them.
But the file system filled while both levels' runs and the top's release
run wrote their DRC windows beside earlier builds: the top's drc group
stopped on a window whose deck gave no output, and the top's release run
on a write error (``errno=28``) in its drc group and errors in the sdc,
exceptions, clocks and constrained groups. The clean run then stopped
with the shell that had started it, before the top's ir group ended.
The earlier builds were removed, leaving 90 GB free.

The second clean run, on a fresh clone of d9b9781 with an empty build
folder, is the one counted:

``make signoff`` ran on a fresh clone of d9b9781 with an empty build
folder, from 02:52:03 to 07:30:46 (279 minutes, beside the release runs),
exit status 0:

.. code-block:: text

   SIGNOFF PASS merge_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS merge_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   layout-checks: PASS
   run-checks: PASS

   merge_top figures: bench_min_engine_keys_per_kcycle=997 synth_cells=56541 cell_area_um2=12088
     wire_length_um=1.2832e+06 power_mw=846.1 setup_slack_ns=0 hold_slack_ns=0.010585 timed_endpoints=75421
   hold/shift/FF 0.010585 ns, axi_rready to u_reg_block.state[0]$_SDFFE_PP0P_/D
   drop/VDD: 0.737 % (at most 1.8), 5.16 mV at input156 (2.43, 264.33)
   drop/VSS: 0.68014 % (at most 1.8), 4.76 mV at clkbuf_leaf_569_clk (10.989, 291.6)

This is the first clean run in which every level gives SIGNOFF PASS and
the project's checks pass. The partition's figures equal R022's: setup
+28.5 ps SS, hold +8.8 ps FF, cell area 15,104 um2, 90,044 timed
endpoints. The layout checks read SLVT 7.0% and 13.8%, utilization 63.9%
with channels of at most 4.46 um, and in flat timing setup +23.6 ps SS
and hold +8.8 ps FF between flops, the lockup latches borrowing at most
332.3 ps at SS with 9.8 ps left (331.2 and 10.9 ps in R022, before the
ECO's buffers), and skew across the hierarchy of 101.9 ps SS and 99.9 ps
FF (limit 120 ps).

The top's timing by endpoint kind (``flow/slack_split.py``):

.. code-block:: text

   mode   corner      flops partition pins output ports  latches  most borrow
   func   SS           31.7           42.8        115.5      0.0        324.3
   func   TT          135.3          268.0        206.8      0.0        134.0
   func   FF          187.3          387.6        234.6      0.0         29.1
   shift  SS         5561.2         4760.1        893.3   4318.7          0.0
   shift  FF         5742.5         4865.3        901.5   4613.9          0.0

The run checks: the IR stand-in on each partition's current map read
1.134% VDD and 1.226% VSS at the partition pins and 0.737% and 0.708% at
the top's clock cells (limit 1.3%), as in R022; on the command's voltage
files the clock cells read 0.710% and 0.680%. The map's highest bin is
140 to 160 um, 2.61 times the mean of 7.383 mW. ``handoff-sdc`` passed,
12 sessions, with largest gaps of 0.12 to 0.34 ps at the partition and
0.40 to 0.99 ps at the top; the top's func and shift modes at the slow
corner came within 0.01 ps of the 1 ps tolerance.

3 Release runs
==============

``signoff run --release`` on the second clean run's build:

- Partition: PASS (03:29 to 04:31, ``-j 3``, beside both top runs).

  .. code-block:: text

     SIGNOFF PASS merge_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- Top: the first start (03:04, beside the partition's release run, the
  clean run's partition run and its layout checks' flat timing) and the
  second (03:17, beside the clean run's top and the partition's release
  run) were killed for memory, the second with 17.8 GB resident; used
  memory reached 45.8 GB of 48 GB. The third start, at 04:31 with
  ``-j 4`` and only the clean run beside it, had passed every group that
  had ended by 07:30 (slack, corners, sdc, constrained among them) and
  had not ended at the time of this record: its ir group, the longest,
  took 13,754 s in the clean run.

At most two sign-off runs of the top's size fit in this machine's memory
at once, and none beside the flat timing of the layout checks.

4 Continuous integration
========================

A trial of ``.ci/run`` with an empty home, on a fresh clone of commit
0abb8a7 (d9b9781 with records only), passed in 45 minutes (exit status
0), at the lowest scheduling priority beside the clean run's last groups
and the top's release run.

5 Not done
==========

- The top's release run had not ended, so release 1.2 is not named.
- The hand-off SDC comparison's 1 ps tolerance was met at the top's slow
  corner with 0.01 ps to spare (0.99 ps). The tolerance rests on the
  observed spread between the two choices of reference register (0.83,
  0.67 and now up to 0.99 ps); it is not derived.
- The stand-in leaves out the partition's mesh below its pins, so it
  reads high (R021, section 7).
