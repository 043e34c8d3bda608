..
   ============================================================
   r017_release.rst
   Clean sign-off run and release runs of release 1.0
   ============================================================

=================================================
R017: Clean Sign-off Run and Release Runs
=================================================

1 Clean run
===========

``make signoff`` ran once on a fresh clone of commit 118bbcc, with
``build/`` a link to an empty folder and ``THREADS`` at its default of 8.
It synthesized, laid out and wrote the GDS and hand-off views of both
levels, ran the floorplan check, equivalence, scan-shift and four-state
reset simulations, then the sign-off command on both levels side by side,
then the project's own checks. It started at 00:37; the build before the
sign-off runs took 8 minutes, and the top's sign-off run ended at 03:42.
Every figure of both levels equals that of R014 and R015, and the record
group passed at both levels (15 figures each compared with
runs/signoff.csv).

The verdict lines were:

.. code-block:: text

   SIGNOFF PASS merge_engine: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF FAIL merge_top (not signed off): 28 passed; failed: routing;
   open: ir; not applicable: frozen, antenna, rebuilt, faults

The partition passed every check. At the top, the routing group's rule
check did not run to its end:

.. code-block:: text

   ERROR routing      5 of 6 items passed, 3214 s
           error rules: openroad exited with -9: SCRIPT FINISHED; see
           .../signoff/merge_top/routing/tile17-2.log

Exit code -9 is a kill. The kernel's log shows the out-of-memory handler
killing that process (15.4 GB resident) at the time. The two release runs
of section 3 had been started beside the clean run on the same machine,
and with the continuous-integration trial that ran then, the machine's 47
GB were exhausted. The failure is therefore one of this run's conditions,
not of the layout: the same check on the same layout passed in R015 (no
router marker, open or short), and its other five items passed here (0 of
78,942 signal nets open, 0 shorts, no net outside the die or above its
layer). It still counts as a failure, and the clean run has to be repeated
with nothing beside it. A run of the routing group alone
(``signoff run --only routing -j 8``) on this build, alone on the machine,
then passed in 21 minutes:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   SIGNOFF PARTIAL merge_top (not signed off): 1 passed; not run: ...

A partial run signs nothing off, so this shows only that the killed check
passes on this build.

The ir group stands open on its row in signoff/pending:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 10613 s
           fail drop/VDD: 5.7396 % (at most 1.8), 40.2 mV at u_engine4 (280.368, 119.088)
           fail drop/VSS: 6.4833 % (at most 1.8), 45.4 mV at u_engine1 (280.368, 358.512)

That row's reason starts with 'tool:', and R015 (section 3) gives the
lines of the command's own voltage and current files that show it: each
partition's 187.7 mA enters the top's grid only at the partition's centre
column, one point on each of its 17 M6 pins. The project's stand-in passes
on both rails (section 2).

The steps ahead of the sign-off runs reported:

.. code-block:: text

   equiv: merge_engine exit 0 after 13 s
   equiv: merge_top exit 0 after 11 s
   scan-shift: PASS          (partition, then the top with all six partitions)
   scan-shift: PASS
   xprop: PASS               (partition, then the top)
   xprop: PASS

2 Own checks
============

``make signoff-checks`` ran after the sign-off runs, on the same build.
The table below gives its result lines.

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

``make signoff`` exited with status 2, from the top's sign-off verdict, at
03:50, after 194 minutes.

3 Release runs
==============

``signoff run --release`` applies the release bars, under which an open
item fails. It was started at both levels on the clean run's build, each
with its own output folder, beside the clean run's own sign-off runs. The
partition's ended:

.. code-block:: text

   SIGNOFF PASS merge_engine: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The top's release run never finished. The out-of-memory handler killed it
twice (exit 137), after its macros group and after its gatesim group, and
a third start was stopped at 03:43 with 22 groups reported (19 passed, 3
not applicable, none failed), so that the clean run's own checks could
finish. Under the release bars
the top must fail while ``merge_top:ir`` stays open.

4 Figures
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
Mutants caught, all / control   28 of 30 / 19 of 20   27 of 30 / 18 of 20
=============================== ===================== =====================
