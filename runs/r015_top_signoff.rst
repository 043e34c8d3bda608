..
   ============================================================
   r015_top_signoff.rst
   Third full sign-off run of the top
   ============================================================

======================================
R015: Third Full Sign-off Run, Top
======================================

1 Run
=====

``signoff run signoff/merge_top.toml --record`` ran to its end on the top
built at commit 8428281 with the partition of R014 (new macro supply
vias). The top's netlist, placement and routing are those of R013: only
the partitions' GDS changed. The run took 125 minutes on six cores and
ended:

.. code-block:: text

   SIGNOFF FAIL merge_top (not signed off): 27 passed; failed: drc; open: ir;
   not applicable: frozen, antenna, rebuilt, faults, record

The one failure was the open list itself:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 5332 s
           fail pending/*: nothing fails under the pending row merge_top:drc:
           remove the row

The deck found no M4.W.3 marker, nor any marker outside the rules that
stock blocks break too. Of its 452 windows, 37 covered 3,522 of the 28,314
macro via sites of the six partitions, in every partition. The row
``merge_top:drc`` was removed (commit aebe950), which leaves ir as the
only item that fails.

2 Results
=========

Every group passed except ir, which stands open on its 'tool:' row.

============ ========= =====================================================
Group        Result    Note
============ ========= =====================================================
lock         PASS      the outline goals of the limits included
design       PASS
bench        PASS      lowest engine rate 997 keys per 1,000 cycles
coverage     PASS      lines 99.4%, branches 98.5%
mutants      PASS      86.7% (control logic 80%), before the tests of R016
gatesim      PASS
size         PASS
structure    PASS
equiv        PASS
rtl          PASS
crossings    PASS
placement    PASS
grid         PASS
power        PASS      845.6 mW on the virus workload, TT
parasitics   PASS
corners      PASS
slack        PASS      both modes, SS, TT and FF
electrical   PASS
clocks       PASS
sdc          PASS
constrained  PASS
exceptions   PASS
macros       PASS
lvs          PASS
routing      PASS      no router marker, open, short or layer breach
drc          FAIL      only the stale pending row, see section 1
ir           OPEN      5.74% VDD, 6.48% VSS against 1.8%, see section 3
levels       PASS      the partitions' GDS is that of R014's run
goals        PASS      die area 222,896 um2 (at most 222,900)
============ ========= =====================================================

The table below gives the main figures.

=============================== ====================================
Figure                          Value
=============================== ====================================
Setup slack, func, SS / TT / FF 0.0 / 0.0 / 0.0 ps (through lockup
                                latches, which borrow)
Hold slack, func, SS / TT / FF  +29.5 / +25.4 / +15.8 ps
Hold slack, shift, FF           +1.8 ps
Setup slack, shift, SS          +909.4 ps
Port skew                       21.7 ps
Power, virus workload           845.6 mW (partitions 788.4 mW)
Cells, synthesized / placed     56,541 / 75,694
Cell area                       11,948 um2
Wire length                     1,241,808 um
Router violations               0
=============================== ====================================

3 IR drop
=========

The command's ir group reported:

.. code-block:: text

   fail drop/VDD: 5.7396 % (at most 1.8), 40.2 mV at u_engine4 (280.368, 119.088)
   fail drop/VSS: 6.4833 % (at most 1.8), 45.4 mV at u_engine1 (280.368, 358.512)
   note: static, with ideal supplies: VDD at the 10965 points of power.sources;
         VSS at the 10880 points of power.sources

``u_engine4`` lies at x 102.384 to 458.352 um and y 81.984 to 157.584 um,
so its centre is (280.368, 119.784). The worst VDD node is at the centre's
x, 0.7 um below its y. ``u_engine1`` spans y 321.792 to 397.392 um, with
its centre at (280.368, 359.592), and the worst VSS node is again at the
centre's x. In the command's voltage file each partition is one node, at
x 280.368 um:

.. code-block:: text

   u_engine4,VDD,M1,280.3680,119.0880,0.659823
   u_engine1,VSS,M1,280.3680,358.5120,0.045470

Its current file shows where that current enters the top's grid. Every
resistor that carries current into ``u_engine4`` on VDD ends at x 280.368
um, on one of the partition's 17 M6 VDD pins, for example:

.. code-block:: text

   M6,279.7280,84.5280,M6,280.3680,84.5280,...
   M6,279.7280,119.0880,M6,280.3680,119.0880,6.478e-03
   M6,280.3680,119.0880,M6,285.1280,119.0880,2.214e-03

Summed by pin, the current at x 280.368 um is 8.7 to 18.4 mA a pin and
187.7 mA in all, which is the partition's whole current (131.4 mW at
0.70 V). On VSS (``u_engine1``) it is 9.0 to 18.2 mA a pin, 187.7 mA in
all. No current enters anywhere else along the pins, which run 353.8 um
from x 103.464 to 457.272 um. The command therefore spreads a partition's
current over its pins across the strip, but puts all of it at one point of
each pin, at the strip's centre, while the partition draws it along its
whole length. The 188 mA of a partition then meets the top's grid within
a few microns of one line, which the grid above a 5:1 strip was never
meant to carry.

The row ``merge_top:ir`` therefore stays, with its reason starting
'tool:'. The project's stand-in (``make ir-clock``) solves the same
network, from the command's own script and sources, with each partition's
current spread along its M6 pins every 5 um; its figures are in
section 4. In R013 it read 1.08% on VDD and 1.11% on VSS.

4 Own checks
============

The project's own checks ran on this build. The table below gives their
results.

=============================== ======================================== ========
Check                           Result                                   Verdict
=============================== ======================================== ========
Flat timing, between registers  setup 0.0 ps SS (latch), hold +8.8 ps FF PASS
Skew, hierarchy / partition     93.8 / 26.1 ps SS, 73.8 / 16.7 ps FF     PASS
SLVT share                      7.0% partition, 13.2% top                PASS
Utilization, channels           63.9%, widest channel 4.46 um            PASS
IR at clock cells, partition    0.222% VDD, 0.204% VSS (R014 voltages)   PASS
IR stand-in, top, every cell    1.076% VDD, 1.078% VSS (1.8%)            PASS
IR stand-in, partition pins     1.076% VDD, 1.078% VSS (1.3%)            PASS
IR stand-in, top clock cells    0.609% VDD, 0.599% VSS (1.3%)            PASS
=============================== ======================================== ========
