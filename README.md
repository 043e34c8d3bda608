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

The design is **not signed off**. Both levels are synthesized at full
size, placed, clock-tree built, routed with no router violations, and
streamed to GDS. The sign-off command has run in full on the partition;
its open items and the flow's own open items stand in signoff/pending.
The figures below come from commit 7e8ce5c unless a row names another run.

### Targets against measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition, routed | 714 ps | setup met, hold -0.3 ps at FF (flow's extraction) | R004 after margin change |
| Core clock at SS, top, routed | 714 ps | setup -24.3 ps, hold met (flow's extraction) | R004 after margin change |
| Register clock | 1428 ps, divided | met at placement and route | R004 |
| Rate, partition, 47.5 bits a key | 995 keys per 1,000 cycles | 1000 | testbench `sustained` |
| Rate, one lane winning | 995 keys per 1,000 cycles | 980 (open) | testbench `one_lane` |
| Rate, top, 31.6 bits a key, six engines | 995 keys per 1,000 cycles | 997 | testbench `sustained` (top) |
| Partition utilization | 62% | 62.4% placed, 63.7% routed | R002, R004 |
| Channels between partitions | at most 12 um | 4.32 um | floorplan |
| SLVT share | at most 28% of cells | 5.6% partition at placement | R003 |
| Skew in a partition | 60 ps | 44.5 ps between related registers, slow corner, flow's report (own check open) | R004 |
| Layers | partition M1 to M6, top to M7 | as set in the flow; sign-off `routing` passes at the partition | R004 |
| Static IR drop, clock cells | see doc/plan.rst section 5 | not yet measured | |
| Partition cells | 47,000 estimate | 86,995 flat | R003 |
| Top cells (own logic) | 32,000 estimate | 56,532 flat | R003 |

### Closed and open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review
table (doc/design_review.rst), the reference model and cases, the RTL of
both levels, both testbenches with coverage and mutant checks passing, the
layout flow from synthesis to GDS and hand-off views at both levels, the
early sign-off run on both placed layouts, the equivalence of each level's
last netlist with its RTL, the scan-shift and four-state reset
simulations, and the floorplan check.

RTL freeze is declared at commit fc8e158 (doc/plan.rst, section 8).

Open: timing after routing at the top, the last hold picoseconds at the
partition, the one-lane rate, IR drop, the full sign-off run of the top,
and flat timing across the hierarchy. signoff/pending lists
each open item with its figure.

## Building

The flow needs the installed tools listed in tools/README.rst and the
machine's `signoff` command, which is the project's sign-off.

    make place            # synthesis to placement, both levels
    make route            # clock tree and routing, both levels
    make gds handoff      # GDS and hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC)
    make ci               # the test command of continuous integration
    make signoff          # every level from a clean checkout, the sign-off runs and own checks

`build/` may be a link to a scratch folder. Each stage is redone when the
content of its inputs changes. THREADS (default 8) is fixed so that runs
repeat.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, design review |
| rtl/ | SystemVerilog of both levels |
| sim/macros/ | behavioural models of the SRAM macros |
| tb/, tests/ | testbenches, cases and their generator, unit tests, own checks |
| model/ | Python reference model |
| constraints/ | SDC by level and mode |
| flow/ | layout stages and settings by stage |
| tools/ | tool commands, synthesis script, hooks, versions |
| signoff/, designs/ | sign-off configurations, design files, open items |
| runs/ | run table and records |
