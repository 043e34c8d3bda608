# Merge Engine Cluster

The merge stage of a database sort accelerator, in ASAP7 at 1.4 GHz. Six
copies of one hardened partition, `merge_engine`, each merge `FAN_IN`
sorted runs of compressed 64-bit keys into one compressed output run, one
key per cycle. The top, `merge_top`, holds the job dispatcher, the read and
write crossbar to two DDR5 channel ports, the AXI4-Lite register block at
700 MHz and the clock and reset logic. `FAN_IN` is 4 in this build (8 SRAM
macros per partition, 48 in all), chosen after the first synthesis
(runs/r001_trial_synthesis.rst).

![Routed top level, six partitions east of the spine](doc/images/merge_top.png)

## Status

The design is **not signed off**. The partition `merge_engine` passes the
sign-off command in full (SIGNOFF PASS, run R012). The top `merge_top` is
open on the items listed in signoff/pending; its second full run is R013.
The sign-off command is the project's sign-off, and only SIGNOFF PASS
counts; where the command can't judge an item, a project script stands in
and the item stays open.
Layout figures come from the build of commit 0ee9e91 (both levels
rebuilt with `make route gds handoff`), sign-off figures from the runs
named.

### Targets against measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 714 ps | setup +28.5 ps, hold +8.8 ps (FF), every mode and corner | R012 |
| Core clock at SS, top | 714 ps | met in both modes at every corner (slack and electrical checks pass) | R013 |
| Timing across the hierarchy | 714 ps, flat | paths between registers met (setup 0.0 ps through a lockup latch, hold +8.8 ps) | own check, 0ee9e91 |
| Rate, partition, 47.5 bits a key | 995 keys per 1,000 cycles | 1000 | testbench `sustained`, R012 |
| Rate, one lane winning | 995 keys per 1,000 cycles | 996 | testbench `one_lane`, R011 |
| Rate, top, six engines | 995 keys per 1,000 cycles | 996 | testbench `sustained` (top), R011 |
| Partition utilization | 62% | 63.9% routed | own check |
| Channels between partitions | at most 12 um | 4.08 to 4.46 um | own check |
| SLVT share | at most 28% of cells | 7.0% partition, 13.2% top | own check |
| Skew in a partition | 60 ps | 26.1 ps SS, 16.7 ps FF | own check |
| Skew across the hierarchy | 120 ps | 93.4 ps SS, 73.8 ps FF | own check |
| Static IR drop, partition share | 0.6% per rail | 0.388% | R012 |
| Static IR drop, top share | 1.8% per rail | own stand-in 1.08% VDD, 1.11% VSS; the command reads 5.74% VDD, 6.49% VSS with each partition as a point load (open, tool) | R013, own stand-in |
| IR drop at clock cells, partition | 0.3% | 0.222% VDD, 0.204% VSS | own check on R012 |
| IR drop at clock cells and partition pins, top | 1.3% | partition pins 1.08% VDD, 1.11% VSS; clock cells 0.61% VDD, 0.61% VSS | own stand-in on R013 |
| Layers | partition M1 to M6, top to M7, M8 and M9 power | routing check passes at both levels | R012, R013 |
| DRC, LVS | no class beyond a stock block's | partition passes; top LVS passes, DRC open (4,945 M4.W.3 markers inside one partition) | R012, R013 |
| Partition cells | 47,000 estimate | 87,051 synthesized | R012 |
| Top cells (own logic) | 32,000 estimate | 56,547 synthesized | synthesis, 0ee9e91 |

SRAM power in the power and IR figures comes from the macros' typical-only
Liberty with the specification's estimates added on top of it, so those
figures are estimates, and they count each partition's SRAMs about 54 mW
higher than the estimates alone would.

The outlines are: partition die 355.968 x 75.600 um (core 353.808 x
73.440 um), top die 464.832 x 479.520 um (core 460.512 x 475.200 um, spine
100 um wide).

### Closed and open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review
table (doc/design_review.rst), the reference model and cases, the RTL of
both levels, both testbenches with coverage and mutant checks passing, the
layout flow from synthesis through routing, ECO, GDS and hand-off views at
both levels, the early sign-off runs, the equivalence of each level's
routed netlist with its RTL, the scan-shift and four-state reset
simulations, the floorplan check, flat timing and skew across the
hierarchy, the partition's clock-cell IR, the top's IR on the project's
stand-in (clock cells and partition pins within 1.3%, every cell within
1.8%), the one-lane rate, and the partition's full sign-off. RTL freeze is declared at commit fc8e158
(doc/plan.rst, section 8), with one later change for a failing test
(commit 7b18643).

Open, each with its figure in signoff/pending:

- `merge_top:drc`: 4,945 markers of rule M4.W.3 inside one partition
  (u_engine2) in the top's GDS, on the partition's M4 to M5 supply vias
  over an SRAM, whose M4 patch is four times the minimum width. The
  partition's own DRC passed on a sample of windows that did not include
  them, so the partition likely carries the same fault (see R013).
- `merge_top:ir`: the sign-off command's point load of each partition
  (see below).
- The top's full run R013 was still in its IR, levels and goals checks
  when this README was written. Every group that had reported passed
  except drc (runs/r013_top_signoff.rst).

The sign-off command's own IR check of the top gives each partition's
whole current to one node at its centre, where no partition draws it (item `merge_top:ir`, reason starting 'tool:'). The project's own
stand-in (flow/checks/ir_spread.tcl, `make ir-clock`) solves the same
network with each partition's current spread over its M6 supply pins and
judges the top on that.

Known weaknesses: the one-lane rate is 996 against 995, a margin of one to
two keys. The partition's mutant check passes at 90% with four survivors
(a fetcher slot-select bit, two read-staging conditions and a decoder
output-buffer reset), which no test yet kills.

## Building

The flow needs the installed tools listed in tools/README.rst and the
machine's `signoff` command, which is the project's sign-off.

    make place            # synthesis to placement, both levels
    make route            # clock tree and routing, both levels
    make gds handoff      # GDS and hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC)
    make bist-gate        # every engine's self-test on the final netlists, passing and with an SRAM fault
    make ci               # the test command of continuous integration
    make signoff          # every level from a clean checkout, the sign-off runs and own checks

`build/` may be a link to a scratch folder. Each stage is redone when the
content of its inputs changes. THREADS (default 8) is fixed so that runs
repeat.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, design review, power and IR drop, integration notes |
| rtl/ | SystemVerilog of both levels |
| sim/macros/ | behavioural models of the SRAM macros |
| tb/, tests/ | testbenches, cases and their generator, unit tests, own checks |
| model/ | Python reference model |
| constraints/ | SDC by level and mode |
| flow/ | layout stages and settings by stage |
| tools/ | tool commands, synthesis script, hooks, versions |
| signoff/, designs/ | sign-off configurations, design files, open items |
| runs/ | run table and records |
