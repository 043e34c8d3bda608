..
   ============================================================
   r010_top_grid_and_spine.rst
   Top IR stand-in, grid, bumps and spine
   ============================================================

==============================================
R010: Top IR Stand-in, Grid, Bumps and Spine
==============================================

1 IR stand-in
=============

The sign-off command's IR analysis of the top (R006) gives each hardened
partition its whole current, about 187 mA, at one node at its centre, and
read 14.2% on VDD. The own stand-in (``flow/checks/ir_spread.tcl``, commit
745601a) takes that analysis's inputs from the sign-off run and solves the
net again with each partition's current shared by length over its 17 M6
supply pins, through load cells every 5 um. On the R006 layout it read
4.35% at the partition pins against 1.3%, and 0.91% at the top's own cells.

The solve was repeated with one layer at a time made ideal, to find where
the drop sits.

========================== ==============
Change                     Worst drop
========================== ==============
None (R006 grid)           4.35%
M9 ideal                   0.38%
M8 ideal                   2.17%
Bumps fed over the pad     2.32%
Also M8, M9 R x 0.57       1.54%
Also M7 ideal              0.37%
========================== ==============

2 Grid and bumps
================

M8 and M9 became 0.48 um straps at a pair pitch of 1.12 um, 43% of each
layer a net, and each bump feeds every M9 strap under its 16 um pad over
the pad's height (commit 0623e52). Denser M7 over the partitions cost 10
ps of setup after the ECO stage and needed a halo against V6 cut spacing,
and was dropped. On a trial layout the stand-in then read 1.55% (VDD) and
1.95% (VSS), worst at the north edge, 54.5 um from the last bump row. The
array is now centred on the die with as many rows as fit, 9 by 10 (commit
739ec0e).

3 Spine
=======

With the partitions of R011 the top missed by 111 ps of setup and 87 ps of
hold after routing, against met on the R009 build. The global router put
4.3% of the die over capacity along the spine's east edge in both, and the
clock nets there detoured: the net that clocks the partitions' leaves went
from 79 fF at placement to 163 fF at global route, and its far branch from
125 to 281 ps. Routing the clock trunks on M5 to M7 alone did not cure it
(-212 ps at global route). The spine was widened from 90 to 100 um
(commit e5ba528); a trial at 110 um left 453 router violations at the
partitions' pin faces.

The table below gives the top's figures from the flow's extraction, after
the ECO stage where it ran. The second build was stopped after routing.

================================ ============ ============ ============
Build                            Setup, SS    Hold, FF     Router viol.
================================ ============ ============ ============
R009 partitions, 90 um spine     met          met          0
R011 partitions, 90 um spine     -111.0 ps    -87.4 ps     0 (routed)
R011 partitions, 100 um spine    met          met          0
================================ ============ ============ ============
