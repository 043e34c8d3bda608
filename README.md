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

Release 1.1 (commit 5e55d9e, run R020) is the last release. Commit
d9b9781, with the RTL of release 1.1, was signed off by one clean
`make signoff` (run R023, runs/r023_release.rst), but its top's release
run did not end, so release 1.2 was not named from it.

Commit 6384141 mends three faults at the ports: a descriptor beat taken in
the cycle after a `bist_start` pulse was lost, a pulse in the last cycle of
`bist_busy` or `ctl_busy` started a self-test, and the top ignored every
register request after `rst_n` alone until `axi_aresetn` (runs/r024_port_faults.rst,
section 1). Both levels were laid out again from it. Commit 4541ce0 is the
candidate of release 1.2, and one `make signoff SIGNOFF_FLAGS=--release`
of it from a clean checkout, which applies the release bars to both
levels' runs (run R024), gave:

    SIGNOFF PASS merge_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL merge_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults
    layout-checks: FAIL: final-floorplan
    run-checks: PASS

The design is therefore not signed off at 4541ce0. Two checks miss:

- The top's electrical group: the slew at two partitions' `scan_en` pins
  reads 305 ps against the partitions' 293 ps limit. The scan enable is
  held by case analysis in both modes, and the router's timer skips the
  slew of a constant net, so the flow's ECO stage did not see it.
- The project's floorplan check: the partition's utilization is 64.5%
  against 62% within 2 points. The new netlist routed at 64.1%, and the
  ECO stage, which now always runs, padded about 1,230 more hold buffers
  on its incremental routes.

Commit 3b70f80, after the clean run, changes the ECO stage for both (and
commit 5d81049 moves its recovery loop into the tool's hook, with the same
layouts by the SHA-256 of both final DEFs): it
counts and repairs slews with the scan enable's case lifted, runs the hold
repair only where a corner misses, and takes out every hold buffer that
the routed wires leave without need. The top's ECO also buffers every
register data pin behind the AXI4-Lite inputs for shift-mode hold. Its
layout is not signed off: only the placement, slack and electrical groups
and the floorplan check were run on it (R024, section 6), which passed
with partition setup +21.1 ps SS, hold +9.2 ps FF and utilization 63.9%,
and top setup +46.3 ps SS over flops and hold +3.5 ps.

The sign-off command is the project's sign-off, and only SIGNOFF PASS
counts. The figures below marked R024 come from the clean run of 4541ce0.

### Targets against measured results

The specification's targets are given in doc/plan.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 714 ps | setup +17.8 ps SS, hold +10.3 ps FF, both modes, SS, TT and FF (release 1.1: +28.5 ps and +8.8 ps) | R024 |
| Core clock at SS, top | 714 ps | setup +41.2 ps SS over flops, +94.4 ps at partition pins, +123.0 ps at output ports (+143.9 TT, +195.2 FF); lockup latches 0.0 ps, borrowing at most 245.3 ps; hold +5.5 ps FF (shift mode) (release 1.1: +8.8 ps and +1.8 ps) | R024 |
| Timing across the hierarchy | 714 ps, flat | between flops: setup +28.9 ps SS, hold +10.5 ps FF; lockup latches borrow at most 257.4 ps, 91.4 ps before they close | own check, R024 |
| Uncertainty | 25 ps setup, 8 ps hold | in both levels' SDC | R024 (sdc group) |
| Rate, partition, 47.5 bits a key | 995 keys per 1,000 cycles | 1000 | testbench `sustained`, R024 |
| Rate, one lane winning | 995 keys per 1,000 cycles | 996 | testbench `one_lane`, R024 |
| Rate, top, six engines | 995 keys per 1,000 cycles | 997, lowest engine | testbench, R024 |
| Partition utilization | 62% | 64.5% routed, more than 2 points over: misses (63.9% on 3b70f80) | own check, R024 |
| Channels between partitions | at most 12 um | 4.08 to 4.46 um | own check, R024 |
| SLVT share | at most 28% of cells | 6.4% partition, 5.7% top | own check, R024 |
| Skew in a partition | 60 ps | 28.7 ps SS, 14.9 ps FF | own check, R024 |
| Skew across the hierarchy | 120 ps | 58.6 ps SS, 88.8 ps FF | own check, R024 |
| Static IR drop, partition share | 0.6% per rail | 0.323% VDD, 0.420% VSS | R024 |
| Static IR drop, top share | 1.8% per rail | command 0.876% VDD, 0.862% VSS; own stand-in with each partition's current map 1.135% VDD, 1.235% VSS, which decides | R024 |
| IR drop at clock cells, partition | 0.3% | 0.231% VDD, 0.254% VSS | own check, R024 |
| IR drop at clock cells and partition pins, top | 1.3% | partition pins 1.135% VDD, 1.235% VSS; clock cells 0.902% VDD, 0.890% VSS | own stand-in, R024 |
| Layers | partition M1 to M6, top to M7, M8 and M9 power | routing check passes at both levels | R024 |
| DRC, LVS | no class beyond a stock block's | both pass at both levels | R024 |
| Outline | partition at most 26,912 um2, top at most 222,900 um2 | 26,911 um2, 222,896 um2 | R024 (goals) |
| Partition cells | 47,000 estimate | 87,043 synthesized | R024 |
| Top cells (own logic) | 32,000 estimate | 57,169 synthesized | R024 |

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
both levels with the three port faults mended and their tests, both
testbenches with coverage and mutant checks passing and the read bounds of
the interface checked in every run, the layout flow from synthesis through
routing, ECO, GDS and hand-off views at both levels, the early sign-off
runs, the equivalence of each level's routed netlist with its RTL, the
scan-shift and four-state reset simulations, the self-test of every engine
on the final netlists (`make bist-gate`, on the build of commit 99c6922), the flat
timing and skew across the hierarchy, the one-lane rate, the plain hand-off
SDCs and their check against the sign-off run's constraints, the
partitions' supply pins in segments and the top's IR with each
partition's current where it draws it (R021). RTL freeze is declared at
commit fc8e158 (doc/plan.rst, section 8), with later changes for failing
tests (commits 7b18643 and 6384141).

Open:

- Sign-off of the layout of the mended RTL. In R024 the top failed its
  electrical group on the slew at two partitions' `scan_en` pins, and the
  partition failed the project's floorplan check on utilization (64.5%).
  Commit 3b70f80 mends both in the ECO stage. Its layout has had only some
  groups run (R024, section 6) and needs a clean run.
- Release 1.2: the release bars passed at the partition in R024. The top
  has not passed them yet.
- Timing against release 1.1. The top gains (setup +41.2 ps against +8.8
  ps, hold +5.5 ps against +1.8 ps), the partition loses setup (+17.8 ps in
  R024 and +21.1 ps on 3b70f80, against +28.5 ps). Its worst paths are
  input port paths into the descriptor pin stage and the busy count
  (`desc_valid`, `ctl_done_ready`), where hold at FF and setup at SS
  compete for the same wires.

No row stands in signoff/pending.

Known weaknesses:

- The top's IR check of the sign-off command passes because it joins all
  pin segments of a partition in one node, so the current leaves each
  partition where the top's grid is stiffest: 34% to 48% of a partition's
  current stood in other 20 um bins than the partition's own map (R024).
  The project's stand-in, with each partition's current where it draws
  it, decides whether the top meets its limits (doc/power.rst, section 8).
  The stand-in leaves out the partition's mesh below its pins, so it reads
  high.
- The one-lane rate is 996 against 995, a margin of one to two keys.
- Mutants caught in R024: 29 of 30 and 19 of 20 in control logic at the
  partition. The survivors are argued equivalent (partition 4 and 101, the
  latter numbered 100 in runs/r016_mutants.rst), as are the top's 2 and
  104, except top 27, a crossbar match bit that delays a unit's second beat
  by one cycle: only the own engine port probe catches it, and the sign-off
  bench may not look inside the design (runs/r020_release.rst, section 2).
  The phase that catches top 109 was found by search and is tuned to the
  timing.
- The partition bench holds the twelve runs that the sign-off command
  allows, so the two new self-test tests run inside its `bist` run.
- The top's ECO puts a delay buffer before fifteen named register block
  pins whose shift-mode hold the flow does not time. The list follows the
  layout, and a new layout can need another pin.
- The sign-off bench may not reach inside the design, so it checks each
  engine's read bounds at the channel ports, which misses requests still
  inside the crossbar. The exact check at each engine's own port runs in
  an own probe (`make bench-checks`, in CI), not in the sign-off bench.
- The SRAM views are typical-only, so SRAM timing, power and layout are
  estimates.

## Releases and changes

Release 1.1 is commit 5e55d9e, supported by the clean run R020
(runs/r020_release.rst). Its partition is signed off and its top is open
on the command's IR row of that time. Release 1.0 was commit 771d9b8 (run
R019), with the same layout and verdicts as 1.1.

Changes since release 1.1, on main:

- The partition gives each M6 supply strap as pins in segments, one for
  each crossing of the top's M7 straps of its net, in its database, LEF
  and GDS, and the top's grid stage stops if a via onto a partition leaves
  its segment's centre (`flow/pin_segments.tcl`, fault test in CI).
- The top's M7 straps stand every 2.7 um (5.4 um before), and the bump
  columns 25 um either side of the partitions' west-end macros (first
  column at x 53.0 um). The partition's current map showed a hot spot at
  those macros on release 1.1's grid (R021).
- The IR stand-in takes each partition's current where the partition
  draws it, and `make ir-division` gives how the sign-off solve shares it.
- The RTL mends the three port faults (commit 6384141), and the interface
  specification, the integration notes and the review table state the
  repaired rules.
- The top's placement is timing driven (commit 63cf50b).
- The ECO stage takes out hold buffers that the routed wires leave without
  need (commit 99c6922), and the top's ECO adds a delay buffer before
  fifteen register block pins for shift-mode hold (commits 095ccd7 and
  6028807).
- The hand-off SDC check compares with the constraints that the sign-off
  run timed, within 0.1 ps (commit f430a14).
- `make signoff SIGNOFF_FLAGS=--release` applies the release bars in the
  clean run itself.

No script or patch of an earlier ECO or metal change is left unused: the
top's hold-pin ECO of commit 095ccd7 still runs in its ECO stage, with its
list extended.

These views are handed over, built by `make handoff` into
`build/handoff/LEVEL/` with a manifest of their SHA-256 sums, kinds and
stages (doc/integration.rst gives their corners, what each leaves out and
the partition's supply pin segments).

| View | Files a level |
|---|---|
| Routed database | `LEVEL.odb`, `LEVEL.def` |
| GDS | `LEVEL.gds` (the top's with the six partitions merged) |
| LEF | `LEVEL.lef` |
| Liberty | `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` |
| Netlist | `LEVEL.v` |
| SPEF | `LEVEL_slow.spef`, `LEVEL_typical.spef`, `LEVEL_fast.spef` |
| SDC | `LEVEL.func.CORNER.sdc`, `LEVEL.shift.CORNER.sdc`, CORNER slow, typical or fast |

The supply is documented in doc/power.rst, integration in
doc/integration.rst, and the runs in runs/.

Release 1.0 was commit 771d9b8 (run R019), with the same layout and
verdicts as 1.1.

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
    make signoff SIGNOFF_FLAGS=--release   # the same with the release bars at both levels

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
