..
   ============================================================
   r019_release.rst
   Clean sign-off run and release runs of release 1.0
   ============================================================

=================================================
R019: Clean Sign-off Run and Release Runs
=================================================

1 Clean run
===========

``make signoff`` ran once on a fresh clone of commit 771d9b8, with
``build/`` a link to an empty folder and ``THREADS`` at its default of 8.
The release runs of section 4 were started only after each level's own
sign-off run had passed its memory-heavy groups, and the clean run's
processes were marked as the last that the kernel's out-of-memory handler
may kill, so that no check of the clean run could be killed as in R017. It
started at 04:33. Synthesis, layout, GDS and hand-off
views of both levels, the floorplan check, equivalence, and the
scan-shift and four-state reset simulations took 8 minutes. The sign-off
command then ran on both levels side by side (partition at ``-j 5``, top at
``-j 8``), followed by the project's own checks. ``make signoff`` exited
with status 0 at 06:55, after 142 minutes. The machine's used memory
peaked at 39.1 GB of 47 GB, with both levels' runs in their first groups.

The verdict lines were:

.. code-block:: text

   SIGNOFF PASS merge_engine: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF OPEN merge_top (not signed off): 29 passed; open: ir; not
   applicable: frozen, antenna, rebuilt, faults

Every check of the partition passed. At the top every group passed except
ir, which stands open on its row in signoff/pending. The routing group,
whose rule check the kernel killed in R017, passed (6 of 6 items, 5,618 s
into the run). The record group passed at both levels (15 figures each
compared with runs/signoff.csv), so every figure equals that of R014, R015
and R017.

The ir group was run again with the command as installed (version 1.6d)
and read exactly what R015 and R017 read:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 7521 s
           fail drop/VDD: 5.7396 % (at most 1.8), 40.2 mV at u_engine4 (280.368, 119.088)
           fail drop/VSS: 6.4833 % (at most 1.8), 45.4 mV at u_engine1 (280.368, 358.512)
           note: static, with ideal supplies: VDD at the 10965 points of power.sources; VSS at the 10880 points of power.sources

The worst nodes lie on each partition's centre column (x 280.368 um, the
partition's origin at x 102.384 um plus half its 355.968 um width), where
the command injects each partition's whole current, one point on each of
its 17 M6 pins (R015, section 3). The row's reason therefore stays, and
the stand-in below passes.

The steps ahead of the sign-off runs reported:

.. code-block:: text

   equiv: merge_engine exit 0 after 12 s
   equiv: merge_top exit 0 after 10 s
   scan-shift: 8 chains, 96 bits each, 2848 cycles      (partition)
   scan-shift: PASS
   scan-shift: 8 chains, 96 bits each, 18788 cycles     (top with six partitions)
   scan-shift: PASS
   xprop: PASS                                          (partition, then the top)
   xprop: PASS

2 Own checks
============

``make signoff-checks`` ran after the sign-off runs, on the same build. The
table below gives its result lines.

=============================== ======================================== ========
Check                           Result                                   Verdict
=============================== ======================================== ========
SLVT share                      7.0% partition, 13.2% top (at most 28%)  PASS
Utilization, channels           63.9%, widest channel 4.46 um            PASS
Flat timing, between registers  setup 0.0 ps SS (latch), hold +8.8 ps FF PASS
Skew, hierarchy / partition     93.8 / 26.1 ps SS, 73.8 / 16.7 ps FF     PASS
IR at clock cells, partition    0.222% VDD, 0.204% VSS (0.3%)            PASS
IR stand-in, top, every cell    1.076% VDD, 1.078% VSS (1.8%)            PASS
IR stand-in, partition pins     1.076% VDD, 1.078% VSS (1.3%)            PASS
IR stand-in, top clock cells    0.609% VDD, 0.599% VSS (1.3%)            PASS
Clock slew                      no SDC limits clock-path slew            PASS
=============================== ======================================== ========

.. code-block:: text

   signoff-checks: PASS

The flat sessions also print their slack with ports, for information:
hold -7.4 ps func FF, -19.4 ps shift SS and -29.0 ps shift FF. Those
budgets count from a clock reference that moves with the mean arrival of
all 149,488 registers, not from the top's own reference, so they are not
judged (R009). The sign-off command judges the port budgets at the top and
passed them.

3 Timing views
==============

Each partition view is written in a session of its own with one corner
loaded, from an SDC without driving cells, so that the fast view gets
fast delays and the clock port's driver enters no arc. The first
clock-to-output arc of each view written in this run reads:

========= ===========================
Corner    Clock to output, ps
========= ===========================
SS        366.9, 376.1, 436.4, 505.1
TT        278.7, 285.0, 326.3, 373.4
FF        230.3, 235.0, 265.4, 300.1
========= ===========================

4 Release runs
==============

``signoff run --release`` applies the release bars, under which an open
item fails. It ran at both levels on the clean run's build, each with its
own output folder. The partition's ran at ``-j 5`` from 05:13, once the
partition's clean run had ended, beside the top's clean run, and ended at
05:40:

.. code-block:: text

   SIGNOFF PASS merge_engine: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The top's ran at ``-j 8`` from 06:32, once the top's clean run had reached
its ir group, and ended at 08:33 with exit status 1:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 7285 s
           fail drop/VDD: 5.7396 % (at most 1.8), 40.2 mV at u_engine4 (280.368, 119.088)
           fail drop/VSS: 6.4833 % (at most 1.8), 45.4 mV at u_engine1 (280.368, 358.512)
   SIGNOFF FAIL merge_top (not signed off): 29 passed; failed: ir; not
   applicable: frozen, antenna, rebuilt, faults

Under the release bars an open row counts as a failure, so the top's
release run fails on ``merge_top:ir`` alone, with the figures of the clean
run. Every other group passed in it, the routing group included. Both
release runs read the same figures as the clean run, and their record
groups passed.

A continuous-integration trial (``.ci/run`` with an empty home, on a fresh
clone of commit 771d9b8, at the lowest scheduling priority beside the top's
release run) passed in 24 minutes.

5 Figures
=========

The table below gives the main figures of the clean run.

=============================== ===================== =====================
Figure                          merge_engine          merge_top
=============================== ===================== =====================
Setup slack, SS                 +28.5 ps              0.0 ps (latches
                                                      borrow)
Hold slack, FF                  +8.8 ps               +1.8 ps (shift)
Power, virus workload, TT       131.4 mW              845.6 mW
IR drop, command                0.323% VDD,           5.74% VDD, 6.48% VSS
                                0.420% VSS            (open, tool)
IR drop, stand-in               --                    1.08% VDD, 1.08% VSS
Cells, synthesized              87,051                56,541
Die area                        26,911 um2            222,896 um2
Router violations, DRC markers  0, 0                  0, 0
Timed endpoints                 90,044                75,421
=============================== ===================== =====================

The sign-off command's slack items give, by mode and corner (ps):

============ ========== ========== ========== ==========
Level, mode  Setup SS   Hold SS    Setup FF   Hold FF
============ ========== ========== ========== ==========
engine func  +28.5      +22.5      +143.4     +8.8
engine shift +5,714.5   +22.5      +5,829.4   +8.8
top func     0.0        +29.5      0.0        +15.8
top shift    +4,363.9   +17.2      +4,638.6   +1.8
============ ========== ========== ========== ==========

The top's setup slack of 0.0 ps is at a scan lockup latch, which borrows
time from its open phase.
