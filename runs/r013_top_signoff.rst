..
   ============================================================
   r013_top_signoff.rst
   Second full sign-off run of the top
   ============================================================

======================================
R013: Second Full Sign-off Run, Top
======================================

1 Runs
======

``signoff run signoff/merge_top.toml --record`` ran twice on this
session's top builds.

The first run, on the build of commit e5ba528 (100 um spine, dense M8 and
M9, partitions of R012), was stopped after its timing, DRC and LVS groups
had reported. Its failures were:

.. code-block:: text

   FAIL  electrical  slew/func/SS: 2 pins over; worst
         u_core_status.done_data_port[179]$_DFF_P_/D 0.3538 ns (at most 0.32)
   FAIL  lvs         gds/cells: merge_engine is not drawn as in its library
   FAIL  drc         rule/M4.W.3: 4935 of 'M4 vertical width may not be an
                     even integer multiple of its minimum width'

The LVS and DRC failures had one cause: the top's DEF and the partition's
GDS both define a via cell ``VIA_VIA45_1_2_58_58`` with different shapes,
and the GDS merge kept the top's, so every partition was drawn with the
wrong M4 to M5 via. A DEF cell whose name a merged GDS also uses now takes
the level's name (commit 99dbc41), and every cell under the partition in
the top's GDS then matched the partition's own GDS. The two slew pins were
left by an ECO stage that passed the routed database through because
timing met. The stage now also repairs slew over the limit where the level
sets ECO_SLEW_MARGIN (commit 0ee9e91).

The second run is on the build of commit 0ee9e91.

2 Results of the second run
===========================

The table below gives each check group of the second run as it reported.
Groups not listed (ir, levels, goals, record) had not reported when this
record was written. The ir group judges the command's point load, which the
stand-in of section 3 replaces.

============ ========= ===============================================
Group        Result    Note
============ ========= ===============================================
lock         PASS
design       PASS
bench        PASS
coverage     PASS
mutants      PASS
gatesim      PASS
size         PASS
structure    PASS      lockup latches and others under ``[[allow]]``
equiv        PASS      the partitions' scan gates now match the RTL
rtl          PASS      no register left undecided
crossings    PASS
placement    PASS
grid         PASS
power        PASS
parasitics   PASS
corners      PASS
slack        PASS      both modes, SS, TT and FF
electrical   PASS      the two slew pins repaired
clocks       PASS
sdc          PASS
constrained  PASS
exceptions   PASS
macros       PASS
lvs          PASS      the partition drawn as in its own GDS
routing      PASS      no router marker, open, short or layer breach
drc          FAIL      4,945 markers of M4.W.3, see below
============ ========= ===============================================

The DRC markers lie at x 124.2 to 128.5 um, y 313.1 um, inside u_engine2
about 4.4 um below its north edge and 22 um from its west edge. The rule
asks that a vertical M4 shape not be an even multiple of the minimum width.
The only M4 shapes there belong to the partition's M4 to M5 supply via
over an SRAM (``VIA_via4_5_216_96_2_1_250_58``), whose M4 patch is 0.096
um, four times the minimum. The partition's own run passed DRC, but the
deck runs on a sample of windows (452 of 2,256 at the top), so the same
markers are likely in the partition too, in windows its run did not draw.
A DRC-only run of the partition with another draw of windows (``--seed
2``, 58 of 288) passed as well, so the partition's own windows have not yet
shown them.
The item stands in signoff/pending as ``merge_top:drc``.

3 IR drop
=========

The command's own IR check gives each partition's whole current to one
node at its centre, and read 5.74% on VDD and 6.49% on VSS against 1.8%
(item ``merge_top:ir``, reason starting 'tool:'; 14.2% on VDD in R006,
before the grid of R010).
The own stand-in solved the same network from this run's inputs with each
partition's current spread over its M6 pins.

================================ ========== ========== ========
Group                            VDD        VSS        Limit
================================ ========== ========== ========
Partition supply pins            1.08%      1.11%      1.3%
Top's clock buffers and gate     0.61%      0.61%      1.3%
Every cell                       1.08%      1.11%      1.8%
================================ ========== ========== ========

The stand-in passes on both rails (``make ir-clock``).

The run had not ended when this record was written, so runs/signoff.csv
still holds the top's figures of R006.
