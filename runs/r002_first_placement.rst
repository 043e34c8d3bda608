..
   ============================================================
   r002_first_placement.rst
   First placement of both levels
   ============================================================

====================================
R002: First Placement
====================================

1 Run
=====

Both levels were taken through synthesis, floorplan, power grid, scan swap,
global placement, chain stitching and detailed placement with repair of
slew and capacitance only, at ``FAN_IN`` = 4 (commit 4bb24a3).

2 Result
========

The table below gives the placed figures.

======================== ================== ==================
Item                     merge_engine       merge_top
======================== ================== ==================
Die, um                  355.54 x 73.44     424.22 x 466.56
Flat cells, registers    83,782 / 21,259    73,359 / 21,714
Utilization              62.4%              spine about 51%
WNS, ps                  -327               -860
TNS, ns                  -198               -740
SLVT share               4.1%               3.7%
Early sign-off           PARTIAL, no fail   PARTIAL, no fail
======================== ================== ==================

The partition's worst paths all lie in the run fetcher's lane bookkeeping::

  u_fetcher.free_slots[3]$_DFFE_PP_/D          656.91  983.77 -326.86
  u_fetcher.u_staging.buf_wdata[164]$_DFF_P_/D 649.37  964.68 -315.32
  u_fetcher.lane_has_free[0]$_DFFE_PP_/D       647.88  950.30 -302.42

The path from ``lane_active`` to ``free_slots`` is 22 cells deep. The top's
worst paths run from the register block's read address, on ``clk_reg``, to
the core-domain read multiplexer::

  u_core_status.read_data[20]$_DFF_P_/D        634.87 1494.56 -859.69
  u_core_status.read_data[21]$_DFF_P_/D        624.07 1461.00 -836.93

3 Diagnosis and next step
=========================

Both misses come from the RTL's structure and not from the placement. The
fetcher computes its free-slot counts and the staging drain select in one
cycle from the round-robin grant, and the top selects among every result
entry and status word in one core cycle. Both are pipelined in the next
round. The partition outline came out 355 x 73 um, longer than the plan's
first estimate of 266 x 53 um, because the cell area is twice the
estimate.
