..
   ============================================================
   r007_grid_and_eco.rst
   Partition grid rework and the post-route ECO stage
   ============================================================

==========================================
R007: Partition Grid and Post-Route ECO
==========================================

1 Grid
======

R005 left the partition at 0.99% drop on VDD and 0.87% on VSS against its
0.6% share. Replaying the command's own analysis on that layout put the
drop in the M5 straps and their vias over the SRAMs, not in the M6 pins.
Each macro draws about 7.7 mW by its Liberty whatever its size, and the
solver feeds it near its centre, where the 6 um wide descriptor queue was
crossed by three 0.12 um straps with two cuts each. Rows that end against a
macro were next, at 0.49% on VSS, because their rails are fed from one
side only.

The M5 straps became 0.216 um wide everywhere, which doubles the cuts from
M2 to M6, and twice as dense over the macros (commit bacaf67). The table
below gives the drop before and after, from the command's power and ir
checks on a build of that grid.

========= ================= =================
Rail      Before            After
========= ================= =================
VDD       6.96 mV, 0.99%    1.92 mV, 0.27%
VSS       6.08 mV, 0.87%    2.72 mV, 0.39%
========= ================= =================

Routing stayed clean (no overflow, no router violations), and setup slack
at SS rose from +1.5 ps to +24.3 ps on that build. The kit's stock DRC
markers, which the command does not judge, rose from 46,277 to 58,115,
mostly V2.M3.AUX.2 from the wider via arrays.

2 ECO stage
===========

A scripted stage now follows routing at both levels (commit 79c2076). It
reads the routed database with its extracted SPEF at each corner, passes
the database through when every corner meets, and otherwise repairs setup
and hold with 10 ps of margin, legalizes only new and resized cells,
reroutes the touched nets and extracts again. On the first build it took
the partition's hold from -0.3 ps to +10.4 ps at FF and the top's setup
from -29.0 ps to met; in the build of commit 672ca1c the partition met at
every corner before it, and the top stayed at -29.3 ps, where the repair
found no further gain on the write channels' ready.

3 Open
======

The partition's clock cells were measured at 0.40% (VDD) and 0.49% (VSS)
against their 0.3% share before the grid rework; the own check has not
run on the new grid yet.
