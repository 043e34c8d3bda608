..
   ============================================================
   index.rst
   Table of layout and sign-off runs
   ============================================================

==============================
Merge Engine Cluster: Runs
==============================

1 Table
=======

Every run that decided something is listed below with its record. Timing
is setup at the slow corner (SS, 0.63 V, 100 C) with scan flops, 5% derates
and 25 ps uncertainty. Placement figures use ideal clocks and wires
estimated from placement. A dash means the stage was not reached. From
R020 on, the top's WNS sets the scan lockup latches aside, which borrow and
read 0.0 ps.

===== ================ ============ ========= ========== ======== ========= ===== =========== =========================
Run   Level            Stage        WNS, ps   TNS, ns    Hold, ps Overflow  DRC   Area, um2   Record
===== ================ ============ ========= ========== ======== ========= ===== =========== =========================
R001  merge_engine     synthesis    -208      -343       --       --        --    19,636      r001_trial_synthesis.rst
R002  merge_engine     placement    -327      -198       --       --        --    16,534      r002_first_placement.rst
R002  merge_top        placement    -860      -740       --       --        --    --          r002_first_placement.rst
R003  merge_engine     placement    -152      -24        --       --        --    --          r003_rtl_timing.rst
R003  merge_top        placement    -197      -58        --       --        --    --          r003_rtl_timing.rst
R004  merge_engine     route        -1        -0.001     -0.4     0         0     15,131      r004_first_route.rst
R004  merge_top        route        -87       -0.41      0        0         0     11,873      r004_first_route.rst
R005  merge_engine     sign-off     +1.5      0          +4.7     0         0     15,065      r005_partition_signoff.rst
R006  merge_top        sign-off     -29       --         -35      0         0     --          r006_top_signoff.rst
R007  merge_engine     eco          0         0          0        0         0     15,206      r007_grid_and_eco.rst
R007  merge_top        eco          -29.3     --         0        0         0     --          r007_grid_and_eco.rst
R008  both             eco          -29.3     --         0        0         0     --          r008_integration_run.rst
R009  merge_top        eco          0         0          0        0         0     --          r009_partition_views.rst
R010  merge_top        route        -111.0    -18.2      -87.4    0         0     13,206      r010_top_grid_and_spine.rst
R010  merge_top        eco          0         0          0        0         0     12,127      r010_top_grid_and_spine.rst
R011  merge_engine     eco          0         0          0        0         0     15,203      r011_one_lane_rate.rst
R012  merge_engine     sign-off     +28.5     0          +8.8     0         0     15,104      r012_partition_signoff.rst
R013  merge_top        sign-off     met       0          met      0         0     12,127      r013_top_signoff.rst
R014  merge_engine     sign-off     +28.5     0          +8.8     0         0     15,104      r014_partition_supply_vias.rst
R015  merge_top        sign-off     0.0       0          +1.8     0         0     11,948      r015_top_signoff.rst
R016  both             function     --        --         --       --        --    --          r016_mutants.rst
R017  both             sign-off     0.0       0          +1.8     0         0     --          r017_release.rst
R018  both             gate BIST    --        --         --       --        --    --          r018_bist_gate.rst
R019  both             sign-off     0.0       0          +1.8     0         0     --          r019_release.rst
R020  both             sign-off     +8.8      0          +1.8     0         0     --          r020_release.rst
R021  both             IR trials    --        --         --       --        --    --          r021_pin_segments.rst
R022  both             sign-off     +32.0     0          -0.8     0         0     --          r022_candidate.rst
R023  both             sign-off     +31.7     0          +10.6    0         0     --          r023_release.rst
R024  both             sign-off     +41.2     0          +5.5     0         0     --          r024_port_faults.rst
R025  merge_engine     sign-off     +33.0     0          +9.2     0         0     15,119      r025_release.rst
R025  both             sign-off     +30.8     0          +10.1    0         0     --          r025_release.rst
===== ================ ============ ========= ========== ======== ========= ===== =========== =========================
