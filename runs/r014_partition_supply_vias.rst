..
   ============================================================
   r014_partition_supply_vias.rst
   Partition macro supply vias and third sign-off run
   ============================================================

=====================================================
R014: Partition Macro Supply Vias, Third Sign-off Run
=====================================================

1 Fault
=======

The top's run R013 failed DRC on 4,945 markers of one rule inside
``u_engine2``:

.. code-block:: text

   FAIL  drc         rule/M4.W.3: 4945 of 'M4 vertical width may not be an
                     even integer multiple of its minimum width'

The rule forbids an M4 shape whose height is an even multiple of 0.024 um
(0.048 to 0.480 um). The partition's power grid lands its M5 straps on the
SRAMs' M4 supply bars, which are 0.096 um tall, and the grid generator
fills each via's M4 to the height of the bar. The SRAM views have no
drawn layout, so in the GDS that M4 patch stands alone at 0.096 um, four
times the minimum. Where an M5 strap only partly covers the end of a bar,
the generator used a second via of the same height.

2 Fix
=====

The partition's grid script now replaces, after the grid is built, every
supply via whose M4 height is an even multiple of the minimum with a copy
that has one row of cuts and an M4 patch of 0.072 um (three times the
minimum), centred on the bar so that it stays inside it (commit 8428281).
The cut keeps the full 0.216 um width of the M5 strap, and the M4 enclosure
of the cut is 0.024 um on both long sides against the deck's 0.011 um. No
SRAM moved and no strap was dropped.

The table below lists every supply via master that either level uses, with
the width and height of its metal shapes in um, before and after the
change. Only the partition's two macro vias changed. Every other master
has an M4 height of 0.024 um, an M5 width of 0.120 or 0.216 um, an M6
height of 0.288 um and an M7 width of 0.544 um, none an even multiple of
its layer's minimum (0.024 um on M4 and M5, 0.032 um on M6 and M7).

============ ===================================== ======= ================================ ================================
Level        Master                                Uses    Before                           After
============ ===================================== ======= ================================ ================================
merge_engine via1_2_*_18_1_* (rails, 12 lengths)   982     M1, M2 0.018 high                unchanged
merge_engine VIA23_1_6_36_36                       38,175  M2 0.208 x 0.018,                unchanged
                                                           M3 0.198 x 0.028
merge_engine VIA34_1_4_58_52                       38,175  M3 0.184 x 0.034,                unchanged
                                                           M4 0.196 x 0.024
merge_engine via4_5_216_32_1_1_250_58              38,175  M4 0.216 x 0.024,                unchanged
                                                           M5 0.216 x 0.024
merge_engine via5_6_216_288_1_4_58_322             5,982   M5 0.216 x 0.288,                unchanged
                                                           M6 0.198 x 0.288
merge_engine via4_5_216_96_2_1_250_58 (macros)     4,708   M4 0.216 x **0.096**,            ``_row1``: M4 0.216 x 0.072,
                                                           M5 0.216 x 0.082, two cuts       M5 0.216 x 0.082, one cut
merge_engine VIA45_1_2_58_58 (bar ends)            11      M4 0.152 x **0.096**,            ``_row1``: M4 0.152 x 0.072,
                                                           M5 0.152 x 0.046                 M5 0.152 x 0.046
merge_top    via1_2_99144_18_1_2754_36_36          1,761   M1, M2 0.018 high                unchanged
merge_top    VIA23_1_3_36_36                       81,006  M2 0.100 x 0.018,                unchanged
                                                           M3 0.090 x 0.028
merge_top    VIA34_1_2_58_52                       81,006  M3 0.080 x 0.034,                unchanged
                                                           M4 0.092 x 0.024
merge_top    VIA45_1_2_58_58                       81,006  M4 0.104 x 0.024,                unchanged
                                                           M5 0.120 x 0.046
merge_top    via5_6_120_288_1_2_58_322             10,560  M5 0.120 x 0.288,                unchanged
                                                           M6 0.082 x 0.288
merge_top    via6_7_544_288_3_2_340_80             18,422  M6 0.394 x 0.288,                unchanged
                                                           M7 0.544 x 0.214
merge_top    via7_8_544_480_6_7_78_78              72,928  M7 0.544 x 0.422,                unchanged
                                                           M8 0.522 x 0.480
merge_top    via8_9_480_480_4_4_114_114            348,528 M8 0.382 x 0.480,                unchanged
                                                           M9 0.480 x 0.422
============ ===================================== ======= ================================ ================================

The list was read from each level's routed database (the special wires'
vias, counted by master).

The sign-off command runs its deck on a sample of windows. To see every
site, the deck's own four width rules of this kind (M4.W.3, M5.W.3, M6.W.3
and M7.W.3) were also run as a diagnosis, hierarchically, on each whole
GDS. On the partition's GDS of R012 they flagged the two via cells
``VIA_via4_5_216_96_2_1_250_58`` and ``VIA_VIA45_1_2_58_58``, and so every
one of their 4,719 placements. On the new GDS of both levels they flag
nothing.

3 Sign-off run
==============

``signoff run signoff/merge_engine.toml --record`` ran on the build of
commit 8428281 and ended:

.. code-block:: text

   SIGNOFF PASS merge_engine: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Its deck ran on 58 of the die's 288 windows. Four of them (windows 5, 31,
33 and 56, each about 11 by 11 um) covered 169 of the 4,719 macro via
sites, and showed no marker there. The routing, netlist and timing are
those of R012, since only the via shapes inside the SRAM outlines
changed: every recorded figure equals R012's, so runs/signoff.csv is
unchanged.

The table below gives the figures that moved.

============================== ====================== ======================
Figure                         R012                   R014
============================== ====================== ======================
Vias over the SRAM bars        two cuts, M4 0.096 um  one cut, M4 0.072 um
IR drop, VDD                   --                     0.323% (2.26 mV)
IR drop, VSS                   0.388% (2.72 mV)       0.420% (2.94 mV)
IR drop at clock cells         0.222% / 0.204%        0.222% / 0.204%
DRC, M4.W.3 on the whole GDS   2 via cells, 4,719     none
                               placements
============================== ====================== ======================

The worst node on both rails now sits at the descriptor queue's 32x46
macro (``u_fetcher.u_queue.g_32x46.u_macro``, at 24.37 um, 9.65 um on VDD
and 8.88 um on VSS), the smallest macro, whose supply bars now take half
the cuts. The drop stays inside the partition's share of 0.6%. The
clock-cell figures are the own check (``make ir-clock``) on this run's
voltages. R012 recorded only the worse rail.

Setup slack is +28.5 ps at SS and hold slack +8.8 ps at FF, as in R012.
