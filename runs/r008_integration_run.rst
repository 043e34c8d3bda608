..
   ============================================================
   r008_integration_run.rst
   First clean run of the integration test command
   ============================================================

========================================
R008: Integration Test Command
========================================

1 Run
=====

The integration test command (``make ci`` through ``.ci/run``) ran on a
clean clone with an empty home folder and a fresh build folder, first at
commit 672ca1c and then, after each fix below, on the same build.

2 Result
========

The flow took both levels from RTL through the ECO stage in 7 minutes at 8
threads. The partition met every corner after routing and the ECO stage
passed its database through; the top ended at -29.3 ps setup at the slow
corner, which signoff/pending lists. Equivalence of both routed netlists
with their RTL, the scan-shift and four-state simulations, the floorplan
check, the early sign-off runs and the function checks (bench, coverage,
mutants) passed at both levels. The function checks of the top took 12
minutes, most of it the mutant runs.

3 Failures and fixes
====================

The table below lists what failed on the way and the fix of each.

================================ =================================================
Failure                          Fix
================================ =================================================
Makefile named an include that   the own checks' include was committed with it
the commit lacked
Gate's seen-failure test damaged the test damages the last stage's log, which is
the route log, which the gate    the ECO stage's once that stage exists
no longer reads
Floorplan check lost every top   the chain trace passes through the scan gate
chain at the new scan gates      in front of each partition
Equivalence seen-failure test    the test swaps an inverter or a buffer in
found no inverter at an output   front of an output port for the other kind
port, since ports are buffered
================================ =================================================
