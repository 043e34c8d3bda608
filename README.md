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

Release 1.2 is commit 4d6066c, supported by the clean run R025
(runs/r025_release.rst). One `make signoff SIGNOFF_FLAGS=--release` of a
fresh clone of 4d6066c, which applies the release bars to both levels'
runs, gave:

    SIGNOFF PASS merge_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS merge_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    layout-checks: PASS
    run-checks: PASS

Both levels, and so the design, are signed off at 4d6066c. The commits
after it change only README.md, runs/, doc/ (the integration notes, the
layout pictures, and the interface specification's section 3.5, which
states the result latency that the RTL keeps) and one comment in the top's
flow settings (flow/merge_top.cfg, the first bump column), which leaves
every setting's value as it was.

Release 1.2 has the RTL of commit 6384141, which mends three faults at the
ports: a descriptor beat taken in the cycle after a `bist_start` pulse was
lost, a pulse in the last cycle of `bist_busy` or `ctl_busy` started a
self-test, and the top ignored every register request after `rst_n` alone
until `axi_aresetn` (runs/r024_port_faults.rst, section 1). Both levels
were laid out again from it. Against release 1.1 the partition's setup
goes from +28.5 ps to +33.0 ps at SS and its hold from +8.8 ps to +9.2 ps
at FF, and the top's setup over flops from +8.8 ps to +30.8 ps and its
hold from +1.8 ps to +10.1 ps. The rates stand at 1000 (partition), 996 (one
lane winning) and 997 (top, lowest engine) keys per 1,000 cycles, against
995.

The sign-off command is the project's sign-off, and only SIGNOFF PASS
counts. The figures below marked R025 come from the clean run of 4d6066c.

### Targets against measured results

The specification's targets are given in doc/plan.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 714 ps | setup +33.0 ps SS (+102.9 TT, +137.8 FF), hold +9.2 ps FF, both modes (release 1.1: +28.5 ps and +8.8 ps) | R025 |
| Core clock at SS, top | 714 ps | setup +30.8 ps SS over flops, +73.8 ps at partition pins, +128.9 ps at output ports (+183.6 TT, +205.7 FF); lockup latches 0.0 ps, borrowing at most 231.8 ps; hold +10.1 ps FF, both modes (release 1.1: +8.8 ps and +1.8 ps) | R025 |
| Timing across the hierarchy | 714 ps, flat | between flops: setup +30.1 ps SS, hold +9.8 ps FF; lockup latches borrow at most 238.1 ps, 106.2 ps before they close | own check, R025 |
| Uncertainty | 25 ps setup, 8 ps hold | in both levels' SDC | R025 (sdc group) |
| Rate, partition, 47.5 bits a key | 995 keys per 1,000 cycles | 1000 | testbench `sustained`, R025 |
| Rate, one lane winning | 995 keys per 1,000 cycles | 996 | testbench `one_lane`, R025 |
| Rate, top, six engines | 995 keys per 1,000 cycles | 997, lowest engine | testbench, R025 |
| Partition utilization | 62% | 63.9% routed | own check, R025 |
| Channels between partitions | at most 12 um | 4.08 to 4.46 um | own check, R025 |
| SLVT share | at most 28% of cells | 6.6% partition, 5.0% top | own check, R025 |
| Skew in a partition | 60 ps | 28.7 ps SS, 14.8 ps FF | own check, R025 |
| Skew across the hierarchy | 120 ps | 96.1 ps SS, 100.1 ps FF | own check, R025 |
| Static IR drop, partition share | 0.6% per rail | 0.323% VDD, 0.420% VSS | R025 |
| Static IR drop, top share | 1.8% per rail | command 0.854% VDD, 0.806% VSS; own stand-in with each partition's current map 1.134% VDD, 1.233% VSS, which decides | R025 |
| IR drop at clock cells, partition | 0.3% | 0.231% VDD, 0.254% VSS | own check, R025 |
| IR drop at clock cells and partition pins, top | 1.3% | partition pins 1.134% VDD (on VSS every cell, the partitions' loads among them, 1.233%); clock cells 0.883% VDD, 0.830% VSS | own stand-in, R025 |
| Layers | partition M1 to M6, top to M7, M8 and M9 power | routing check passes at both levels | R025 |
| DRC, LVS | no class beyond a stock block's | both pass at both levels | R025 |
| Outline | partition at most 26,912 um2, top at most 222,900 um2 | 26,911 um2, 222,896 um2 | R025 (goals) |
| Partition cells | 47,000 estimate | 87,043 synthesized | R025 |
| Top cells (own logic) | 32,000 estimate | 56,640 synthesized | R025 |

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
routing, ECO, GDS and hand-off views at both levels, the sign-off of both
levels with the release bars (R025), the equivalence of each level's routed netlist with its RTL, the
scan-shift and four-state reset simulations, the self-test of every engine
on the final netlists (`make bist-gate`, on the build of release 1.2), the flat
timing and skew across the hierarchy, the one-lane rate, the plain hand-off
SDCs and their check against the sign-off run's constraints, the
partitions' supply pins in segments and the top's IR with each
partition's current where it draws it (R021). RTL freeze is declared at
commit fc8e158 (doc/plan.rst, section 8), with later changes for failing
tests (commits 7b18643 and 6384141).

Open: no item. No row stands in signoff/pending, and no locked limit was
found to misstate the requirements.

Known weaknesses:

- The top's IR check of the sign-off command passes because it joins all
  pin segments of a partition in one node, so the current leaves each
  partition where the top's grid is stiffest: 34% to 48% of a partition's
  current stood in other 20 um bins than the partition's own map (R022).
  The project's stand-in, with each partition's current where it draws
  it, decides whether the top meets its limits (doc/power.rst, section 8).
  The stand-in leaves out the partition's mesh below its pins, so it reads
  high.
- The one-lane rate is 996 against 995, a margin of one to two keys.
- Mutants caught in R025: 29 of 30 and 19 of 20 in control logic at the
  partition. The survivors are argued equivalent (partition 4 and 101, the
  latter numbered 100 in runs/r016_mutants.rst), as are the top's 2 and
  104, except top 27, a crossbar match bit that delays a unit's second beat
  by one cycle: only the own engine port probe catches it, and the sign-off
  bench may not look inside the design (runs/r020_release.rst, section 2).
  The phase that catches top 109 was found by search and is tuned to the
  timing.
- The partition bench holds the twelve runs that the sign-off command
  allows, so the two new self-test tests run inside its `bist` run.
- The top's ECO puts a delay cell (HB3xp67) before every register data pin
  that the AXI4-Lite inputs reach (66 pins), because the flow times the
  func mode only and their hold is timed in the shift mode. A BUFx2 there
  left -1.9 ps on release 1.2's layout (R025, section 3).
- The partition's ECO keeps 14 ps of hold at the loads of every hold
  buffer that it takes out or makes faster, since sign-off read hold
  3.2 ps lower than the stage after a recovery at 10 ps (R024); the
  partition's worst hold is +9.2 ps at FF.
- Skew across the hierarchy is 96.1 ps at SS and 100.1 ps at FF against
  120 ps (R025); `u_engine3`'s flops are clocked about 50 ps before the
  other partitions' at both corners.
- The sign-off bench may not reach inside the design, so it checks each
  engine's read bounds at the channel ports, which misses requests still
  inside the crossbar. The exact check at each engine's own port runs in
  an own probe (`make bench-checks`, in CI), not in the sign-off bench.
- The result latency bound in the interface specification, section 3.5
  (at most 113 cycles after the job's last unit when the encoder closes
  the job after its last acknowledgement), is derived from the RTL; no
  bench checks it.
- The SRAM views are typical-only, so SRAM timing, power and layout are
  estimates.
- Once, under load, the sign-off command's mutants group stopped with an
  error ("Text file busy") as it started a bench script that it had just
  written; the group passed when run again (R025, section 6).

## Releases and changes

Release 1.2 is commit 4d6066c, supported by the clean run R025
(runs/r025_release.rst), with both levels signed off under the release
bars. Release 1.1 was commit 5e55d9e (run R020), whose partition was
signed off and whose top stood open on the command's IR row of that time.
Release 1.0 was commit 771d9b8 (run R019), with the same layout and
verdicts as 1.1.

Changes in release 1.2 against release 1.1:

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
  need (commit 99c6922, and at the partition every hold buffer is a
  candidate, commit 3b70f80). A hold buffer left on a path under 40 ps of
  setup takes a faster cell of a list where its loads keep the hold margin
  (commits c5900dc and 273c3ba), which took the partition's setup from
  +21.1 ps to +33.0 ps. Slews are counted and repaired with the scan
  enable's case analysis lifted.
- The top's ECO puts a delay cell before every register data pin that the
  AXI4-Lite inputs reach, for shift-mode hold (commits 3b70f80 and
  4d6066c), in place of the named pins of commits 095ccd7 and 6028807.
- The hand-off SDC check compares with the constraints that the sign-off
  run timed, within 0.1 ps (commit f430a14).
- `make signoff SIGNOFF_FLAGS=--release` applies the release bars in the
  clean run itself.

No script or patch of an earlier ECO or metal change is left unused: the
top's hold-pin ECO of commit 095ccd7 still runs in its ECO stage, now on
every register data pin behind the AXI4-Lite inputs.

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
