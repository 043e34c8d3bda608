..
   ============================================================
   r020_release.rst
   Read bounds, mutants, hand-off and release 1.1
   ============================================================

=================================================
R020: Read Bounds, Mutants, Hand-off, Release 1.1
=================================================

1 Read bounds at the ports
==========================

The interface specification stated at most 32 beats (16 requests) in
flight at an engine's read port. The fetcher counts beats, from the grant
of a request until each beat leaves the staging buffer, and issues while
at most 30 are counted. When a controller answers the first beat of many
requests and holds the second, each open request holds one counted beat,
so more than 16 requests can be open. R016 saw the top bench's 16-request
check fail on the unchanged design with 90% of channel cycles stalled.

The specification now states the bound that the design keeps, and the
reason, rather than changing the released engine. At the engine's port at
most 32 beats are requested and not yet taken, and at most 31 requests
are open: when the last of a set of open requests was issued, the others
held at most 30 counted beats. A channel port holds only requests that are
open at their engines' ports, so the six engines' bounds add up to 186
requests and 192 beats, per channel and for both together. The engines
place no bound on write units that are not yet acknowledged. Holding a
request open until both beats are taken would stop issue whenever a
controller answers the two beats apart, which lowers the rate, and it
would need a functional ECO through both levels. Section 3.3 and 4.2 of
the interface specification and section 8 of the integration notes give
the bounds and a controller's queue sizes.

Both benches check the bounds after every edge in every run, and print
their peaks. The partition bench checks them at its read port. The top
bench checks the channel ports, and each engine's share of them, since
the sign-off command's design check forbids a bench to reach inside the
design (a trial failed with ``bench/inside: ... dut.u_engine0``). An own
probe (``tests/bench/top_engine_probe.sv``), which only
``tests/run_top_bench.sh`` compiles in, checks each engine's own port and
the crossbar's second-beat rule of section 4.3. ``make bench-checks`` runs
that script and both fault tests, and ``make ci`` runs it. The command
allows at most 12 bench runs a level and both lists were full, so the new
answer orders are phases of existing runs: the partition's ``formats``
pass moved into ``edge`` to free a slot for ``read_order``, and the top's
``contention`` run gained a phase with 90% of channel cycles stalled and
one with each request's second beat held 400 cycles.

The peaks were, as requests open and beats not yet taken:

============================== ========================= ===================
Run, level                     At an engine's port       At a channel port
============================== ========================= ===================
``read_order``, partition,     31 / 32                   --
second beats held
``read_order``, partition,     24 / 32                   --
90% of answers held back
other partition runs           16 to 18 / 32             --
``contention``, top            31 / 32                   74 / 114 (channel
                                                         0), 122 / 129 both
``sustained``, top             16 / 32                   57 / 112 (channel
                                                         0), 90 / 177 both
============================== ========================= ===================

The engine bound is reached and never passed. Each bench's check was seen
to fail on a copy of the RTL whose fetcher issues up to 32 counted beats:

.. code-block:: text

   ERROR read: read port bound exceeded: 33 beats requested and not taken, at most 32
   ERROR read: read port bound exceeded: 32 requests open, at most 31
   PASS: both read-port bounds fired with the issue limit raised
   ERROR read bound: engine 0 at the channel ports has 33 beats requested and not yet taken, above 32
   probe: ERROR engine 0: 34 beats requested and not yet taken at the engine port, above 32
   PASS: the read bound checks fail on the raised limit

2 Mutants
=========

The mutants group ran at both levels before the bench changes (R016), in
the clean run of section 6, and at the top once more after a later bench
commit (94044d0, a lane sequence phase for top mutant 109), on the
command's default draw. The table below gives the counts, as caught of
drawn.

============ ================= ================= ================= =================
Level, run   All               Control           Survivors, all    Survivors,
                                                                   control
============ ================= ================= ================= =================
merge_engine 28 of 30          19 of 20          4, 19             100
R016
merge_engine 29 of 30          19 of 20          4                 100
clean run
merge_top    27 of 30          18 of 20          2, 10, 27         104, 109
R016
merge_top    28 of 30          18 of 20          2, 27             104, 109
clean run
merge_top    28 of 30          19 of 20          2, 27             104
94044d0
============ ================= ================= ================= =================

- Partition 19 (``read_staging.sv:70``, bank 3 entry 7 written every
  cycle) is caught. The last pass of ``read_order`` starts the lanes of
  the ``multijob`` case in order and answers every request after a fixed
  latency, at 3 cycles and then 2. That order keeps bank 3's head lane
  busy draining other banks, so bank 3 fills. A probe in a copy of the
  bench saw bank 3 hold all eight beats with its write pointer on entry 7
  for 21 cycles; earlier runs peaked at six beats a bank. Each of the nine
  write-enable parts of that entry, forced in a copy of the RTL, fails the
  run. Holding back one lane's head beat does not fill a bank, because the
  banks drain into the lane buffers whatever the decoders do.
- Top 10 (``skid_buffer.sv:57``, engine 0's read-request slice resetting
  its ready to 1), which R016 argued equivalent, is caught by the held
  phase of ``contention``: engine 0 stays at 16 open requests and the run
  reaches its watchdog. R016's argument does not hold.
- Top 109 (the same read-staging entry, in engine 2 at the top) survived
  the clean run. The crossbar's delay and the alternation of two channels
  change the arrival pattern at the engine's port, and the partition's
  lane orders reached six or seven beats in bank 3 there. Commit 94044d0,
  after the clean run, ends ``contention`` with a phase in which engine 2
  runs the ``multijob`` case alone and the bench picks every read answer
  of both channels: answers wait until a pool of due beats builds up and
  then go out one a cycle in a set lane order, in two passes (latency 6,
  pool 24, lanes 2,2,3,3,1,1,1,1,0,2,2,1; latency 1, pool 8, lanes
  3,2,2,1,1,1,1,1,2,2,2,1). The settings came from a search of about
  1,000 short runs, since no rule derived by hand filled the bank. A
  probe in a copy of the bench saw bank 3 of engine 2 hold all eight
  beats with its write pointer on entry 7 for 19 cycles, and the mutant,
  put into a copy of the RTL, fails the run on output data. The mutants
  group on that commit (``--only mutants``, its own output folder) caught
  it. The phase drives engine 2 only, where the command's draw puts the
  mutant, and its settings are tuned to the present timing, so a change
  of timing can lose the full-bank state without any check failing.
- Top 27 (``write_crossbar.sv:95``) survives. The command prints it as
  channel 1's next-entry match for engine 1 stuck at 1, but in the
  mutated netlist synthesis builds channel 0's match as the inverse of
  channel 1's and the forced bit sits only on channel 0's branch, so the
  mutant forces channel 0's next-entry match for engine 1 to 0. Its only
  effect is one idle cycle before channel 0 takes engine 1's next beat.
  Section 4.3 now states when the second beat of a unit is offered, and
  the own probe checks it in every run. Put into a copy of the RTL, the
  mutant fails the probe alone ("unit 300e00b59 given in consecutive
  cycles, channel 0 took its first beat and does not offer the second in
  the next cycle"); every sign-off bench run passes. The condition is
  visible only at the engine's port, which the sign-off bench may not
  reach, and at the channel ports alone the unchanged design leaves a
  cycle between the two beats of a unit often (658 times on channel 0 in
  ``basic``, 663 with the mutant), so no check there can tell the two
  apart. A crossing phase added to ``basic`` after the release (engine 1
  alone, channel 1 refusing writes 12 cycles in 19) catches the opposite
  fault, channel 1's match forced to 1, which sends a channel-0 unit to
  channel 1 ("write of unit 300e00b38 on the wrong channel"), but not
  this one.
- Top 2 and 104 and partition 4 and 100 survive as in R016, argued
  equivalent there.

3 The top's setup margin
========================

The top's func setup slack read 0.0 ps in every record, because its
worst endpoints are the 48 scan lockup latches, which are open in the
clock's low phase and borrow. ``flow/slack_split.py`` now splits the
sign-off run's own endpoint tables (``timing/MODE/CORNER/sta.tsv``) by
endpoint kind, and reads the borrowed time of the latch paths that the
run's path report lists. On the final build of the clean run it read
(ps):

====== ====== ======= ========= ======= ============ ======== ============
Mode   Corner Flops   Partition Output  All but      Latches  Most
                      pins      ports   the latches           borrowed
====== ====== ======= ========= ======= ============ ======== ============
func   SS     +8.8    +28.1     +130.3  +8.8         0.0      279.1
func   TT     +118.8  +271.7    +211.7  +118.8       0.0      101.7
func   FF     +173.8  +383.3    +242.3  +173.8       0.0      4.4
shift  SS     +5573.0 +4791.4   +909.4  +909.4       +4363.9  0.0
shift  TT     +5694.8 +4864.4   +912.3  +912.3       +4541.3  0.0
shift  FF     +5749.8 +4905.7   +917.4  +917.4       +4638.6  0.0
====== ====== ======= ========= ======= ============ ======== ============

The worst func path apart from the latches runs from the input
``ch1_wr_req_ready`` to the write crossbar's channel-1 pin register
(``u_write_crossbar.gen_channel_request[1].u_arbiter.u_pin.out_data[155]``),
+8.8 ps at SS within its 290 ps budget. The worst partition pin is
``u_engine5/desc_data[2]`` (+28.1 ps), and the worst output
``ch1_wr_req_data[158]`` (+130.3 ps).

The latch that borrows most is ``scan_lockup_0_0``, where chain 0 enters
``u_engine0``. Its data comes from the top's last flop of that chain,
``u_core_status.result_entry[1439]``, through six buffers, and arrives
888 ps after the launch edge against the latch's opening at 622 ps. It
borrows 279.1 ps of the 337.2 ps that the latch allows, leaving 58.1 ps
before it closes. The path that such borrowing would shorten, from the
latch to the partition's scan input, is not timed in the func mode, since
``scan_en`` holds every scan multiplexer on its functional input. In the
shift mode, the only mode in which the latches carry data, the same paths
borrow nothing and have +4,363.9 ps. The borrowing therefore takes no time
from any path that the function uses, and no fix or timing exception was
made.

The flat check between registers (``make flat-timing``) splits the same
way, over both levels' netlists and parasitics:

============ =========== ========== =========== ======== ============ ===========
Session      Setup,      Hold,      Hold,       Latch    Most         Left to
             flops and   flops and  latches     setup    borrowed     closing
             SRAM pins   SRAM pins
============ =========== ========== =========== ======== ============ ===========
func, SS     +13.4       +23.2      +313.0      0.0      286.0        56.1
func, FF     +275.0      +8.8       +166.7      0.0      3.9          336.7
shift, SS    +4783.7     +23.2      +313.0      +4357.0  0.0          --
shift, FF    +4901.3     +8.8       +166.7      +4639.1  0.0          --
============ =========== ========== =========== ======== ============ ===========

It agrees with the top's own run: the same latch borrows most, and the
latches' outputs are untimed in the func mode.

4 Hand-off
==========

``make handoff`` now also writes each level's routed database and DEF
after the ECO stage (``NAME.odb``, ``NAME.def``), and its manifest gives
each file's SHA-256 sum, kind and flow stage, and the commit that it was
built from.

The project's SDCs take the reference of the port budgets from the
sign-off command's procedure ``at_mean_arrival``, which an integrator's
timer does not have. The hand-off SDCs are the same files with that
procedure's result written out for each corner: the register that the
sign-off run chose (from the constraints that the run writes for each mode
and corner) as a ``-reference_pin``, and the clocks set propagated, which
the procedures also do once the tree is built. The chosen register
differs between corners, so each level has one SDC a mode and corner.
Without the propagated clocks, a first trial gave the AXI4-Lite inputs
55 ps more setup slack than the project's SDC.

``make handoff-sdc`` times every port path of each level's final layout
in every mode and corner twice, once with the project's SDC and once with
the hand-off SDC, with the sign-off run's parasitics, and compares the
worst path of each endpoint. Run on the build of release 1.0 (R019), it
read:

.. code-block:: text

   handoff-sdc: port path slack with the project SDC against the hand-off SDC, within 1.0 ps
     level         mode   corner     paths  missing  differ largest gap (ps)
     merge_engine  func   slow        2486        0       0             0.12
     merge_engine  func   fast        2486        0       0             0.34
     merge_engine  func   typical     2486        0       0             0.28
     merge_top     func   slow        5396        0       0             0.83
     merge_top     func   fast        5396        0       0             0.44
     merge_top     func   typical     5396        0       0             0.63
     (shift mode alike)
   handoff-sdc: PASS, 12 sessions compared

The gaps come from the procedure itself. Run in the router's timer, it
picks a register next to the sign-off run's choice (at the top's slow
corner ``u_read_crossbar.gen_response[5].u_merge.out_data[120]`` against
``u_core_status.done_data_stage[39]``), whose clock arrives within a
picosecond of it, so the check allows 1 ps. The router's timer removes no
common-path pessimism, which the sign-off command does, so its port slack
itself is not the sign-off's (the top's AXI4-Lite input hold in the shift
mode reads -27.7 ps there against +17.2 ps in the command) and is not
judged; only the two SDCs are compared. With the reference pins taken out
of the partition's hand-off SDCs the check fails
(``make handoff-sdc-fault``), every path moving by the clock's insertion
delay.

The flat timing check no longer prints slack with the ports. Its
sessions use the top's SDC, whose port budgets count from the mean
arrival of every register that the flat session sees, not the top's own,
so those figures were not the ports' slack. The ports are judged by the
sign-off command's port budgets at each level.

5 Order of the sign-off runs
============================

The top's levels group reads the partition's verdict on the same GDS.
``make signoff`` now runs the partition's sign-off run first, with the
own checks that read only the layouts beside it, then the top's run, and
then the hand-off and the checks that read the runs (IR stand-in and
hand-off SDCs). The partition's run now uses 10 cores, since it no longer
shares the machine with the top's.

6 Clean run
===========

``make signoff`` ran once on a fresh clone of commit 5e55d9e, with
``build/`` a link to an empty folder and ``THREADS`` at its default of 8,
its processes marked as the last that the kernel's out-of-memory handler
may kill. It started at 14:04 and exited with status 0 at 16:55, after
172 minutes. Synthesis, layout, GDS and timing views of both levels, the
floorplan check, equivalence, and the scan-shift and four-state reset
simulations took 10 minutes. The partition's sign-off run (``-j 10``)
then took 19 minutes with the layout checks beside it, and the top's
(``-j 8``) 134 minutes, of which its IR check took 8,000 s. The hand-off
and the checks that read the runs took the last 8 minutes. Other runs
shared the machine: the partition's release run, then the top's, a
continuous-integration trial that was stopped at 41 GB of used memory,
and the bench work of section 2 on two threads.

.. code-block:: text

   SIGNOFF PASS merge_engine: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF OPEN merge_top (not signed off): 29 passed; open: ir; not
   applicable: frozen, antenna, rebuilt, faults
   layout-checks: PASS
   run-checks: PASS

The top's run began at 14:33, when the partition's had ended, and its
levels group passed on that verdict. The record groups
passed at both levels (15 figures each), so runs/signoff.csv stands as it
was. The layout, and every figure of the command, equal those of R019.
The ir group, run again with the installed command (1.6d), read the same
figures at the same nodes:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 8000 s
           fail drop/VDD: 5.7396 % (at most 1.8), 40.2 mV at u_engine4 (280.368, 119.088)
           fail drop/VSS: 6.4833 % (at most 1.8), 45.4 mV at u_engine1 (280.368, 358.512)

The own checks read:

=============================== ======================================== ========
Check                           Result                                   Verdict
=============================== ======================================== ========
SLVT share                      7.0% partition, 13.2% top (at most 28%)  PASS
Utilization, channels           63.9%, widest channel 4.46 um            PASS
Flat timing, between registers  setup +13.4 ps SS, hold +8.8 ps FF,      PASS
                                latches 56.1 ps before closing
Skew, hierarchy / partition     93.8 / 26.1 ps SS, 73.8 / 16.7 ps FF     PASS
Clock slew                      no SDC limits clock-path slew            PASS
IR at clock cells, partition    0.222% VDD, 0.204% VSS (0.3%)            PASS
IR stand-in, top, every cell    1.076% VDD, 1.078% VSS (1.8%)            PASS
IR stand-in, partition pins     1.076% VDD, 1.078% VSS (1.3%)            PASS
IR stand-in, top clock cells    0.609% VDD, 0.599% VSS (1.3%)            PASS
Hand-off SDCs                   12 sessions, largest gap 0.83 ps (1 ps)  PASS
=============================== ======================================== ========

The partition's timing views, each written in a session of its own with
one corner loaded, give the same first clock-to-output arc as in R019:
366.9 ps SS, 278.7 ps TT and 230.3 ps FF.

The sign-off command's slack items give, by mode and corner (ps), with
the top's setup apart from the lockup latches as in section 3:

============ ========== ========== ========== ==========
Level, mode  Setup SS   Hold SS    Setup FF   Hold FF
============ ========== ========== ========== ==========
engine func  +28.5      +22.5      +143.4     +8.8
engine shift +5,714.5   +22.5      +5,829.4   +8.8
top func     +8.8       +29.5      +173.8     +15.8
top shift    +909.4     +17.2      +917.4     +1.8
============ ========== ========== ========== ==========

7 Release runs
==============

``signoff run --release`` applies the release bars, under which an open
item fails. It ran at both levels on the clean run's build, each with its
own output folder. The partition's ran at ``-j 5`` from 14:34, once the
partition's clean run had ended, beside the top's clean run, and ended at
15:05:

.. code-block:: text

   SIGNOFF PASS merge_engine: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The top's ran at ``-j 6`` from 15:06, beside the top's clean run, and
ended at 17:31 with exit status 1:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 8698 s
           fail drop/VDD: 5.7396 % (at most 1.8), 40.2 mV at u_engine4 (280.368, 119.088)
           fail drop/VSS: 6.4833 % (at most 1.8), 45.4 mV at u_engine1 (280.368, 358.512)
   SIGNOFF FAIL merge_top (not signed off): 29 passed; failed: ir; not
   applicable: frozen, antenna, rebuilt, faults

Under the release bars an open row counts as a failure, so the top's
release run fails on ``merge_top:ir`` alone, with the figures of the clean
run. Every other group passed, and both record groups passed.

8 Continuous integration
========================

A trial of ``.ci/run`` with an empty home, on a fresh clone of commit
5b65b64 (the release with both later bench phases), at the lowest
scheduling priority beside the top's release run, passed in 33 minutes.
Its function groups confirm the mutant counts of section 2 for that
commit: survivors 4 and 100 at the partition, 2, 27 and 104 at the top.
A first trial beside both clean runs was stopped at 41 GB of used memory
and is not counted.

9 Not done
==========

- No ECO was made, since no point showed a defect of the RTL or the
  layout, so no ECO configuration or [frozen] table exists.
- Top mutant 27 has no test in the sign-off bench (section 2).
- The mutant 109 phase has no committed check that its full-bank state
  is reached, since that state is visible only inside the design.
- The engine-port bound check at the top runs only in the own probe.
