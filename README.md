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
size, placed, clock-tree built, routed with no router violations, passed
through a timing ECO stage, and streamed to GDS. The sign-off command has
run in full on both levels (runs R005 and R006); their open items, and the
open items of the project's own checks, stand in signoff/pending. Layout
figures below come from a clean build of commit ef2f425 (the continuous
integration run), sign-off figures from the runs named.

### Targets against measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 714 ps | met at every corner after routing (flow); +1.5 ps setup, +4.7 ps hold in sign-off | ef2f425; R005 |
| Core clock at SS, top | 714 ps | setup -29.3 ps after the ECO stage (open) | ef2f425 |
| Timing across the hierarchy | 714 ps, flat | setup -126.6 ps, hold -59.5 ps (open) | own check, R006 build |
| Rate, partition, 47.5 bits a key | 995 keys per 1,000 cycles | 1000 | testbench `sustained` |
| Rate, one lane winning | 995 keys per 1,000 cycles | 980 (open) | testbench `one_lane` |
| Rate, top, 31.6 bits a key, six engines | 995 keys per 1,000 cycles | 997 | testbench `sustained` (top) |
| Partition utilization | 62% | 62.4% placed, 63.9% routed | R002; ef2f425 |
| Channels between partitions | at most 12 um | 4.08 to 4.46 um | own check |
| SLVT share | at most 28% of cells | 5.5% partition, 7.4% top | own check |
| Skew in a partition | 60 ps | 25.9 ps SS, 13.7 ps FF | own check |
| Skew across the hierarchy | 120 ps | 153.6 ps SS (open) | own check |
| Static IR drop, partition share | 0.6% per rail | 0.27% VDD, 0.39% VSS after the grid rework | R007 |
| Static IR drop, top share | 1.8% per rail | 14.2% VDD with each partition as a point load (open, see R006) | R006 |
| IR drop at clock cells | 0.3% partition, 1.3% top | partition 0.40% before the grid rework (open); top cells 1.09% | own check |
| Layers | partition M1 to M6, top to M7, M8 and M9 power | sign-off routing check passes at both levels | R005, R006 |
| DRC, LVS | no class beyond a stock block's | pass at both levels | R005, R006 |
| Partition cells | 47,000 estimate | 86,995 flat | ef2f425 |
| Top cells (own logic) | 32,000 estimate | 56,520 flat | ef2f425 |

SRAM power in the power and IR figures comes from the macros' typical-only
Liberty and the Requirements' estimates, so those figures are estimates.

### Closed and open

Closed: the specification (doc/interface.rst, doc/plan.rst), the review
table (doc/design_review.rst), the reference model and cases, the RTL of
both levels, both testbenches with coverage and mutant checks passing, the
layout flow from synthesis through routing, ECO, GDS and hand-off views at
both levels, the early sign-off run on both placed layouts, the
equivalence of each level's routed netlist with its RTL, the scan-shift
and four-state reset simulations, and the floorplan check. RTL freeze is
declared at commit fc8e158 (doc/plan.rst, section 8).

Open, each with its figure in signoff/pending: the top's setup after the
ECO stage, flat timing and skew across the hierarchy, the top's IR drop
(where the sign-off command loads each partition at one point), clock-cell
IR on the new partition grid, the one-lane rate, and a second full
sign-off run of both levels on the current layout.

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
