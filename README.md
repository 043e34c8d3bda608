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

Release 1.1 is commit 5e55d9e. One `make signoff` from a clean checkout
of that commit (run R020, runs/r020_release.rst) gave:

    SIGNOFF PASS merge_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN merge_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    layout-checks: PASS
    run-checks: PASS

The last two lines are the project's own checks (flow/checks.mk), those
that read only the layouts and those that read the sign-off runs.

The partition is signed off. The top is **not signed off**: every check
passes except the sign-off command's own IR check, which stands open on
one row whose reason starts with 'tool:' (`merge_top:ir`, see below), and
the project's stand-in for that check passes. The design as a whole is
therefore not signed off. The sign-off command is the project's sign-off,
and only SIGNOFF PASS counts.

Every figure below comes from the build of commit 5e55d9e in R020. The
layout is that of release 1.0 (R019), which it repeats exactly.

### Targets against measured results

The specification's targets are given in doc/plan.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 714 ps | setup +28.5 ps SS, hold +8.8 ps FF, both modes, SS, TT and FF | R014, R020 |
| Core clock at SS, top | 714 ps | setup +8.8 ps SS over flops, partition pins and ports (+118.8 TT, +173.8 FF); lockup latches 0.0 ps, borrowing at most 279.1 ps; hold +1.8 ps FF, both modes | R020 |
| Timing across the hierarchy | 714 ps, flat | between registers: setup +13.4 ps SS over flops and SRAM pins, hold +8.8 ps FF; lockup latches borrow at most 286.0 ps, 56.1 ps before they close | own check, R020 |
| Uncertainty | 25 ps setup, 8 ps hold | in both levels' SDC | R020 (sdc group) |
| Rate, partition, 47.5 bits a key | 995 keys per 1,000 cycles | 1000 | testbench `sustained`, R020 |
| Rate, one lane winning | 995 keys per 1,000 cycles | 996 | testbench `one_lane`, R020 |
| Rate, top, six engines | 995 keys per 1,000 cycles | 997, lowest engine | testbench, R020 |
| Partition utilization | 62% | 63.9% routed | own check, R020 |
| Channels between partitions | at most 12 um | 4.08 to 4.46 um | own check, R020 |
| SLVT share | at most 28% of cells | 7.0% partition, 13.2% top | own check, R020 |
| Skew in a partition | 60 ps | 26.1 ps SS, 16.7 ps FF | own check, R020 |
| Skew across the hierarchy | 120 ps | 93.8 ps SS, 73.8 ps FF | own check, R020 |
| Static IR drop, partition share | 0.6% per rail | 0.323% VDD, 0.420% VSS | R014, R020 |
| Static IR drop, top share | 1.8% per rail | own stand-in 1.08% VDD, 1.08% VSS; the command reads 5.74% VDD, 6.48% VSS with each partition's current at its centre column (open, tool) | R015, R020 |
| IR drop at clock cells, partition | 0.3% | 0.222% VDD, 0.204% VSS | own check, R020 |
| IR drop at clock cells and partition pins, top | 1.3% | partition pins 1.08% VDD, 1.08% VSS; clock cells 0.61% VDD, 0.60% VSS | own stand-in, R020 |
| Layers | partition M1 to M6, top to M7, M8 and M9 power | routing check passes at both levels | R014, R015, R020 |
| DRC, LVS | no class beyond a stock block's | both pass at both levels | R020 |
| Outline | partition at most 26,912 um2, top at most 222,900 um2 | 26,911 um2, 222,896 um2 | R020 (goals) |
| Partition cells | 47,000 estimate | 87,051 synthesized | R020 |
| Top cells (own logic) | 32,000 estimate | 56,541 synthesized | R020 |

SRAM power in the power and IR figures comes from the macros' typical-only
Liberty with the specification's estimates added on top of it, so those
figures are estimates, and they count each partition's SRAMs about 54 mW
higher than the estimates alone would (doc/power.rst).

The outlines are: partition die 355.968 x 75.600 um (core 353.808 x
73.440 um), top die 464.832 x 479.520 um (core 460.512 x 475.200 um, spine
100 um wide).

### Closed and open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review
table (doc/design_review.rst), the reference model and cases, the RTL of
both levels, both testbenches with coverage and mutant checks passing and
the read bounds of the interface checked in every run, the layout flow
from synthesis through routing, ECO, GDS and hand-off views at both
levels, the early sign-off runs, the equivalence of each level's routed
netlist with its RTL, the scan-shift and four-state reset simulations, the
self-test of every engine on the final netlists (`make bist-gate`,
runs/r018_bist_gate.rst), the floorplan check, flat timing and skew across
the hierarchy, clock-cell IR at both levels, the one-lane rate, the plain
hand-off SDCs and their check, the partition's full sign-off, and every
check of the top but one. RTL freeze is declared at commit fc8e158
(doc/plan.rst, section 8), with one later change for a failing test
(commit 7b18643).

Open, with its figure in signoff/pending:

- `merge_top:ir`, reason 'tool:'. The command's IR check puts each
  partition's whole current (187.7 mA) on the top's grid only at the
  partition's centre column, one point on each of its 17 M6 pins, and reads
  5.74% on VDD and 6.48% on VSS against 1.8% at that column. The
  partition draws that current along its 354 um length. The project's
  stand-in (flow/checks/ir_spread.tcl, `make ir-clock`) solves the same
  network from the command's own inputs with each partition's current
  spread along its M6 pins every 5 um, and passes (figures above). The
  evidence is in runs/r015_top_signoff.rst. The clean runs R019 and R020
  ran the check again with the installed command (1.6d) and read the same
  figures at the same nodes.

Known weaknesses:

- The one-lane rate is 996 against 995, a margin of one to two keys.
- Mutants caught in R020: 29 of 30 and 19 of 20 in control logic at the
  partition, 28 of 30 and 18 of 20 at the top. The survivors are argued
  equivalent (partition 4 and 100, top 2 and 104, runs/r016_mutants.rst),
  except two at the top. Top 109, a read-staging entry write, is caught
  since commit 94044d0 (after the release) by a bench phase whose answer
  order was found by search and is tuned to the present timing. Top 27, a
  crossbar match bit that delays a unit's second beat by one cycle,
  survives: only the own engine port probe catches it, and the sign-off
  bench may not look inside the design (runs/r020_release.rst, section 2).
- The sign-off bench may not reach inside the design, so it checks each
  engine's read bounds at the channel ports, which misses requests still
  inside the crossbar. The exact check at each engine's own port runs in
  an own probe (`make bench-checks`, in CI), not in the sign-off bench.
- The lockup latches borrow up to 279.1 ps at the top in the func mode at
  SS, 58 ps before they close. Their outputs feed only the partitions'
  scan inputs, which are not timed in the func mode.
- The SRAM views are typical-only, so SRAM timing, power and layout are
  estimates.

## Release 1.1

Release 1.1 is commit 5e55d9e, supported by the clean run R020 above.
After the clean run, `signoff run --release` ran at both levels on its
build (runs/r020_release.rst, section 7):

    SIGNOFF PASS merge_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL merge_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The top's release run fails on `merge_top:ir` alone, because the release
bars allow no open row. Release 1.1 therefore hands over a partition that
is signed off and a top that is not, open on that one row.

Changes from release 1.0 (commit 771d9b8, clean run R019). The RTL, the
layout scripts and the layout are unchanged, so no ECO was needed.

- The interface specification states the read bounds that the engines
  keep, 32 beats and 31 requests at an engine's port and 186 requests and
  192 beats at a channel port, with the reason, in place of "16 requests".
  Both benches check them in every run, and the integration notes give a
  channel controller's tag and buffer sizes.
- The top's setup margin is given apart from the lockup latches (table
  above), from the sign-off run's own tables (`flow/slack_split.py`), and
  the flat timing check reports flops and SRAM pins apart from the latches
  with each latch's borrowed time, and no longer prints port figures.
- New bench traffic catches partition mutant 19 and top mutant 10, and
  states and checks when the crossbar offers a unit's second beat.
- The hand-off holds each level's routed database and DEF, and SDCs in
  plain SDC with the sign-off run's references written out, one a mode
  and corner, checked against the project's SDCs (`make handoff-sdc`).
- `make signoff` runs the top's sign-off only after the partition's, whose
  verdict the top's levels check reads.

Commits after 5e55d9e change the README, runs/, the documents and the top
bench (a phase for mutant 109 at commit 94044d0 and a channel crossing
phase at commit 5b65b64); the layout and the RTL are those of the
release.

These views are handed over, built by `make handoff` into
`build/handoff/LEVEL/` with a manifest of their SHA-256 sums, kinds and
stages (doc/integration.rst gives their corners and what each leaves out).

| View | Files a level |
|---|---|
| Routed database | `LEVEL.odb`, `LEVEL.def` |
| GDS | `LEVEL.gds` (the top's with the six partitions merged) |
| LEF | `LEVEL.lef` |
| Liberty | `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` |
| Netlist | `LEVEL.v` |
| SPEF | `LEVEL_slow.spef`, `LEVEL_typical.spef`, `LEVEL_fast.spef` |
| SDC | `LEVEL.func.CORNER.sdc`, `LEVEL.shift.CORNER.sdc`, CORNER slow, typical or fast |

The open rows and the known weaknesses are those of the section above.
The supply is documented in doc/power.rst, integration in
doc/integration.rst, and the runs in runs/.

Release 1.0 was commit 771d9b8 (run R019), with the same layout and
verdicts.

## Building

The flow needs the installed tools listed in tools/README.rst and the
machine's `signoff` command, which is the project's sign-off.

    make place            # synthesis to placement, both levels
    make route            # clock tree and routing, both levels
    make gds              # GDS of both levels
    make handoff          # hand-off views, after the sign-off runs (database, GDS, LEF, Liberty, netlist, SPEF, SDC)
    make bench-checks     # the top bench with its engine port probe, and the read bound fault tests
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
