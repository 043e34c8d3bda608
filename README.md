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
d9b9781 is the candidate of release 1.2, and one `make signoff` of it from
a clean checkout (run R023, runs/r023_release.rst) gave:

    SIGNOFF PASS merge_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS merge_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    layout-checks: PASS
    run-checks: PASS

The last two lines are the project's own checks (flow/checks.mk), those
that read only the layouts and those that read the sign-off runs. The
design is therefore signed off at commit d9b9781: both levels give SIGNOFF
PASS in one clean run and the project's checks pass. The sign-off command
is the project's sign-off, and only SIGNOFF PASS counts.

Release 1.2 is not named yet: `signoff run --release` passed at the
partition on that build, and the top's release run had not ended when this
file was written (R023, section 3).

The clean run before it, of commit 909d636 (R022), failed the top on
shift-mode hold at FF (-0.8 ps, `axi_rready` into the register block),
which the top's ECO stage now mends with a delay buffer on each of six
register pins (+10.6 ps in R023).

Figures below marked R023 come from the clean run of d9b9781; those
marked R022 come from the build of 909d636, whose partition is the same
and whose top differs only by the six ECO buffers.

### Targets against measured results

The specification's targets are given in doc/plan.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 714 ps | setup +28.5 ps SS, hold +8.8 ps FF, both modes, SS, TT and FF | R022 |
| Core clock at SS, top | 714 ps | setup +31.7 ps SS over flops, +42.8 ps at partition pins, +115.5 ps at output ports (+135.3 TT, +187.3 FF); lockup latches 0.0 ps, borrowing at most 324.3 ps; hold +10.6 ps FF (shift mode) | R023 |
| Timing across the hierarchy | 714 ps, flat | between flops: setup +23.6 ps SS, hold +8.8 ps FF; lockup latches borrow at most 332.3 ps, 9.8 ps before they close | own check, R023 |
| Uncertainty | 25 ps setup, 8 ps hold | in both levels' SDC | R022 (sdc group) |
| Rate, partition, 47.5 bits a key | 995 keys per 1,000 cycles | 1000 | testbench `sustained`, R022 |
| Rate, one lane winning | 995 keys per 1,000 cycles | 996 | testbench `one_lane`, R020 |
| Rate, top, six engines | 995 keys per 1,000 cycles | 997, lowest engine | testbench, R022 |
| Partition utilization | 62% | 63.9% routed | own check, R022 |
| Channels between partitions | at most 12 um | 4.08 to 4.46 um | own check, R022 |
| SLVT share | at most 28% of cells | 7.0% partition, 13.8% top | own check, R022 |
| Skew in a partition | 60 ps | 26.1 ps SS, 16.7 ps FF | own check, R022 |
| Skew across the hierarchy | 120 ps | 101.9 ps SS, 99.9 ps FF | own check, R023 |
| Static IR drop, partition share | 0.6% per rail | 0.323% VDD, 0.420% VSS | R022 |
| Static IR drop, top share | 1.8% per rail | command 0.737% VDD, 0.680% VSS; own stand-in with each partition's current map 1.134% VDD, 1.226% VSS, which decides | R023 |
| IR drop at clock cells, partition | 0.3% | 0.222% VDD, 0.204% VSS | own check, R022 |
| IR drop at clock cells and partition pins, top | 1.3% | partition pins 1.134% VDD, 1.226% VSS; clock cells 0.737% VDD, 0.708% VSS | own stand-in, R023 |
| Layers | partition M1 to M6, top to M7, M8 and M9 power | routing check passes at both levels | R023 |
| DRC, LVS | no class beyond a stock block's | both pass at both levels | R023 |
| Outline | partition at most 26,912 um2, top at most 222,900 um2 | 26,911 um2, 222,896 um2 | R022 (goals) |
| Partition cells | 47,000 estimate | 87,051 synthesized | R022 |
| Top cells (own logic) | 32,000 estimate | 56,541 synthesized | R022 |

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
hand-off SDCs and their check, the partitions' supply pins in segments and
the top's IR with each partition's current where it draws it (R021),
the full sign-off of both levels in one clean run (R023), and the top's IR check of the sign-off command. RTL freeze is declared at commit fc8e158 (doc/plan.rst,
section 8), with one later change for a failing test (commit 7b18643).

Open:

- Release 1.2 (the supply pin segments, the new top grid and the hold
  ECO): the top's release run on the build of R023 had not ended.
- `make handoff-sdc` passes with 0.01 ps to spare at the top's slow
  corner (0.99 ps against 1 ps, R023). The check compares the port slack
  of the project's SDC, whose reference register the procedure chooses
  outside the command, with the hand-off SDC, which carries the sign-off
  run's choice. The two choices differ in every session; the tolerance
  rests on their observed spread, and is not derived. In R022 the check
  failed by 13.0 ps on `ch0_wr_req_data[99]`, since the removal of common
  clock path pessimism credited that port with a leaf buffer shared with
  one choice; since commit d9b9781 the comparison times without that
  removal (R023, section 1).

No row stands in signoff/pending.

Known weaknesses:

- The top's IR check of the sign-off command passes because it joins all
  pin segments of a partition in one node, so the current leaves each
  partition where the top's grid is stiffest: 32% to 39% of a partition's
  current stood in other 20 um bins than the partition's own map (R021).
  The project's stand-in, with each partition's current where it draws
  it, decides that the top meets its limits, and reads 1.134% on VDD and 1.226% on VSS
  against 1.3% at the partition pins (doc/power.rst, section 8). The
  stand-in leaves out the partition's mesh below its pins, so it reads
  high.
- The lockup latches borrow up to 331.2 ps in flat timing at SS in the
  func mode, 10.9 ps before they close (56.1 ps before the grid change).
  Their outputs feed only the partitions' scan inputs, which are not timed
  in the func mode.
- Skew across the hierarchy is 102.4 ps at SS against 120 ps (93.8 ps
  before the grid change).
- The one-lane rate is 996 against 995, a margin of one to two keys.
- Mutants caught in R022: 29 of 30 and 19 of 20 in control logic at the
  partition, 28 of 30 and 19 of 20 at the top. The survivors are argued
  equivalent (partition 4 and 100, top 2 and 104, runs/r016_mutants.rst),
  except top 27, a crossbar match bit that delays a unit's second beat by
  one cycle: only the own engine port probe catches it, and the sign-off
  bench may not look inside the design (runs/r020_release.rst, section 2).
  The phase that catches top 109 was found by search and is tuned to the
  present timing.
- The sign-off bench may not reach inside the design, so it checks each
  engine's read bounds at the channel ports, which misses requests still
  inside the crossbar. The exact check at each engine's own port runs in
  an own probe (`make bench-checks`, in CI), not in the sign-off bench.
- The SRAM views are typical-only, so SRAM timing, power and layout are
  estimates.

## Release 1.1, and what follows it

Release 1.1 is commit 5e55d9e, supported by the clean run R020
(runs/r020_release.rst). Its partition is signed off and its top is open
on the command's IR row of that time. The release runs gave:

    SIGNOFF PASS merge_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL merge_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

On the candidate of release 1.2, commit d9b9781 (R023), `signoff run
--release` passed at the partition; the top's first two release starts
were killed for memory beside other sign-off runs, and the third had not
ended when this file was written.

Changes since release 1.1, on main. The RTL is unchanged; the partition's
pins and the top's grid changed, and both levels were built again.

- The partition gives each M6 supply strap as pins in segments, one for
  each crossing of the top's M7 straps of its net, in its database, LEF
  and GDS. Its drawn metal is unchanged (layer XOR against release 1.1,
  R021 and R022). The top's grid stage stops if a via onto a partition
  leaves its segment's centre (`flow/pin_segments.tcl`, fault test in CI).
- The top's M7 straps stand every 2.7 um (5.4 um before), and the bump
  columns 25 um either side of the partitions' west-end macros (first
  column at x 53.0 um, where the array was centred). The partition's
  current map showed a hot spot at those macros, 1.41% VDD and 1.74% VSS
  against 1.3% at the partition pins on release 1.1's grid (R021).
- The IR stand-in takes each partition's current where the partition
  draws it, from its own run, at the centre of each pin segment, and
  `make ir-division` gives how the sign-off solve shares it.
- The sign-off command's IR check passes at the top, and `merge_top:ir`
  left the pending list. The top's recorded wire length was renewed
  (runs/signoff.csv).

- The top's ECO stage adds a delay buffer before each of six register
  pins whose shift-mode hold the flow does not time (commit 095ccd7).
- The hand-off SDC check times its port sessions without the removal of
  common clock path pessimism and lists the reference registers that
  differ between its two sessions (commit d9b9781).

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
