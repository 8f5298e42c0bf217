# Seacoast-CFW

Seacoast-CFW is the phase- and sign-coherence weighter of a phased-array flaw detector. For each firing it takes 16
channels of 12-bit RF, forms analytic samples with a Hilbert filter, keeps them in eight 256 x 48 SRAM macros, and then
weights each beamformed pixel by its phase coherence factor and its sign coherence factor. It is one flat block,
`seacoast_cfw`, on IHP SG13G2 at 133 MHz (7.518 ns) at the long-life grade: a 4% aging derate on top of 5% OCV, a
maximum transition of 0.6 ns, and clock trunks at double width on Metal4 and Metal5.

![Routed block](runs/release-2.png)

The picture is the routed block of release 2.0 (run `release-2`): acquisition and filter west of the macro array,
the CORDIC lanes and the reduction east of it, the finishing unit along the south edge, the index unit north of the
array, and the bank registers, write stages and bus stages in the channels between the macro rows. The placed
database of an earlier run, with cells coloured by unit, is in [runs/place-3.png](runs/place-3.png).

**Release 2.0: the sign-off command ends SIGNOFF PASS, and one own check fails.** Release 2.0 was built from the
design and flow of commit `99cc0d3` with the ECO defaults of `3d934bc` by `make signoff` in a clean checkout with an
empty build folder (run `release-2`; the record says which commit each step ran at, since the checkout was brought
forward during the run). This commit builds the same block: `make signoff` on a clean clone of `ba0c7ca`, whose flow
is this one's, gave byte-identical databases and the same sign-off figures (run `release-2d`). The block that is
signed off is the timing ECO's result on the routed database. The sign-off command passes all 29 of its checks (30
in `release-2d`, where its record check compared the figures with `runs/signoff.csv`). Of the project's own
checks, scan shift, `clk_core` skew (0.582 ns against 0.6), hold cells (988, none at a macro input) and the
four-state check pass, and the trunk check fails:

- Every clock trunk net carries the double-width rule, but 148 of the 1,186 have wires on Metal2 or Metal3 further
  than a gcell from their pins, which the detailed router adds. Routing the trunks first and holding them, routing
  them first without holding them, and routing them again in the ECO with everything else held each failed (runs
  `trunk-1`, `trunk-2`, `route-8`, `trunk-3`). Routing them first with Metal2 and Metal3 kept to zones around their
  pins, holding them, and routing the few left with lower wires again in the ECO kept 1,183 of them on Metal4 and
  Metal5, but left three open (runs `trunk-4`, `eco-7`), so that is an option of the flow (`TRUNK_PASS=1`), not the
  default. The row stands in `signoff/pending`.

`signoff run --release` was not run, since the trunk rule is open. The hand-off views are built from this database.

## Targets and measured results

| Target | Requirement | Measured | Commit | Run |
|---|---|---|---|---|
| Setup, slow corner, `func` | 7.518 ns (133 MHz), slack not negative | WNS +0.074 ns (`pix_ready` to `pix_data[27]`) | 99cc0d3 | release-2 |
| Setup, slow corner, `shift` | 25 MHz, slack not negative | +0.845 ns | 99cc0d3 | release-2 |
| Hold, every corner and mode | slack not negative | +0.065 ns (fast) | 99cc0d3 | release-2 |
| Pixel rate | at least 33 Mpixel/s | 250 pixels per 1,000 cycles, 33.25 Mpixel/s at 7.518 ns | 99cc0d3 | release-2 |
| Latency, last index to pixel | at most 30 cycles | 29 cycles | 99cc0d3 | release-2 |
| Cells | at most 62,000 | 46,910 in the synthesized netlist with tie cells (42,464 counted by the sign-off command) | 99cc0d3 | release-2 |
| Outline (goal) | die at most 2,640,000 um2 | 2,632,266 um2, core 1995.84 x 1247.40 um kept from RTL freeze | 99cc0d3 | release-2 |
| Utilization | 52% at 1.6:1 at RTL freeze | 52.95% planned on the present netlist; 57.8% final | 99cc0d3 | release-2 |
| Band density (design review, finding 8) | at most 60% before the tree | west 46.7%, lane 46.7%, south 55.9%, banks 44.6 to 45.0% | 99cc0d3 | release-2 |
| Maximum transition | 0.6 ns on every net, every corner and mode (sign-off slew check) | no pin over | 99cc0d3 | release-2 |
| Capacitance | Liberty limits | no pin over | 99cc0d3 | release-2 |
| Clock slew at the typical corner | at most 150 ps | 84.6 ps | 99cc0d3 | release-2 |
| Clock skew at the registers | at most 0.6 ns | 0.582 ns (`clk_core` rising-edge registers and macros, own check); 0.289 ns falling-edge | 99cc0d3 | release-2 |
| Clock trunks (`scripts/clock_checks.py`) | Metal4 and Metal5 at double width | all 1,186 carry the rule; 148 also have Metal2 or Metal3 wires away from pins: **fails** (the `TRUNK_PASS=1` option: 3, which are open, run `eco-7` at a1f3546) | 99cc0d3 | release-2 |
| Hold cells at macro inputs (finding 9) | none | none of 988 | 99cc0d3 | release-2 |
| Line and branch coverage | at least 90% | 100% and 100% | 99cc0d3 | release-2 |
| Mutants caught | at least 85%, control at least 70% | 96.7% (29 of 30), control 90% | 99cc0d3 | release-2 |
| IR drop | at most 3% | 0.18% (2.1 mV), static, fed at every TopMetal1 supply pin | 99cc0d3 | release-2 |
| DRC | no violation | none in the kit's main decks; extra-rule decks left out, as at a release | 99cc0d3 | release-2 |
| Antennas | no violation | none | 99cc0d3 | release-2 |
| Power | (recorded) | 68.3 mW at 7.518 ns on the workload's activity | 99cc0d3 | release-2 |
| LVS, routing, parasitics, crossings, equivalence, gate-level simulation, scan shift, four-state check | pass | pass | 99cc0d3 | release-2 |

The figures of run `release-2` come from its sign-off run, recorded in `runs/signoff.csv`, and from the project's
own checks in the same `make signoff`. The maximum transition on core nets is judged by the sign-off command's slew
check (`electrical`) at every corner in both modes, and its figure is in that check's report.

## Hand-off

`make handoff` builds the hand-off views from the final database of `FLOW_VARIANT` into `build/handoff/<variant>/`
in about two and a half minutes at four jobs, and `make signoff` builds them too. They are the routed GDS, a LEF
abstract held to the database by `scripts/check_lef.py` (`make check-lef-selftest` breaks copies of it and expects
each to fail), the netlists with and without supplies, SPEF at the three sign-off corners, each mode's constraints,
late and early Liberty models of each mode at the slow and fast corners carrying the grade's derates, and the grade
script. The [integration notes](doc/integration.rst) list each view and how a chip flow uses it.

## Documents

- [Specification](doc/plan.rst): arithmetic, pipeline and latency, units, clocks and resets, floorplan, hazards.
- [Interface](doc/interface.rst): ports, registers, handshakes, resets and the outcome of every conflict.
- [Design review](doc/design_review.rst): the findings on the plan, each with its fix and the test or run covering it.
- [Verification](doc/verification.rst): model, testbench, coverage, mutants and the four-state check.
- [Integration](doc/integration.rst): outline, pins, supplies, clocks, budgets, hand-off views and what is not signed off.
- [Runs](runs/index.rst): every run that decided something, with its record.

## Tools

The project needs these tools on PATH: the `signoff` command of this machine (the project's sign-off), OpenROAD,
Yosys with `read_slang`, OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator, Icarus Verilog 13 or later, KLayout and
Python 3. The IHP SG13G2 kit must be at `$PDK_ROOT/ihp-sg13g2`. No kit file is kept in the repository.

## Test command

    make ci

`.ci/run` checks the tools and calls it. It runs, in order: the model's self-test, the regeneration of the test
cases, `signoff run --only lock,design,bench,coverage,mutants`, the four-state check and its self-test, the flow
through global placement with its checks in both modes (unconstrained endpoints, constraints that match nothing,
illegal macros, open supplies) and their self-test, `scripts/check_floorplan.py` and its self-test, and
`signoff run --early` on the placed database. It prints one line per step and a last line `N passed, N failed`.

## Building

    make synth        # synthesis, cell count by unit, floorplan figures
    make place        # floorplan, power grid, scan, placement and timing repair, with checks and reports
    make picture      # layout picture of the placed database
    make              # clock tree and its balancing, routing and the merged GDS
    make eco          # timing ECO on the routed database, as the flow variant eco
    make handoff      # hand-off views of the final database of FLOW_VARIANT
    make signoff      # all of the above, the hand-off views of the ECO's result, sign-off and the own checks

Every estimate of the flow uses the platform's layer values with values fitted to the sign-off extraction over them
(`flow/layer_rc.tcl`, run `rc-1`), and hold is repaired to 0.08 ns on those estimates (run `gap-1`).

`make eco` extracts the routed database as sign-off does, sizes cells on setup paths to 0.1 ns over zero, repairs
hold to 0.03 ns with the ports' own nets held, sizes up the driver of every net over a slew or capacitance limit (or
puts a buffer beside it where there is no larger size, and at a macro output), and routes only the nets that it
edited: every other net is held as it was, and a check compares every untouched net's wires with the input
(`make eco-selftest` breaks each of its checks once). A round whose own extraction still shows a miss is followed by
a second one on its result. `make signoff` judges the ECO's result, the flow variant `eco` (runs `eco-4` to
`eco-6`). The ECO's trunk repair (`ECO_REPAIRS` with `trunks`) is an option: it routes the trunk nets with lower
wires again alone, with Metal2 and Metal3 kept to zones around their pins; on the stock routing it did not converge
(run `trunk-3`), after the trunk pass it routed the 8 that the pass left clean (run `eco-7`).

`TRUNK_PASS=1` routes the clock trunk nets first and alone after global routing, with Metal2 and Metal3 kept to
zones around their pins (`flow/trunk_route.tcl`, `flow/trunks.tcl`), holds them through detailed routing
(`flow/trunk_hold.tcl`) and leaves antenna repair to the ECO; with it, use the ECO's trunk repair too. It is off by
default, since three trunk nets that the ECO gave antenna diodes came out open (run `eco-7`).

`make signoff` runs the full sign-off command and the project's own checks on that database, which the command does
not cover: `scripts/scan_shift.py` shifts a pattern through every scan chain, `scripts/clock_checks.py` holds the
`clk_core` skew at the registers and macros to 0.6 ns and every clock trunk net to Metal4 and Metal5 at double width,
`scripts/hold_cells.py` counts the hold cells and fails on one at a macro input, and `scripts/xcheck.sh` is the
four-state reset check. Each has a `--selftest` that breaks its input and expects a failure. `CLOCK_TREE=designed`
builds the designed trunk and region tree of `flow/clock_tree.tcl` instead of the tree builder's own (run `tree-1`).

Results go to `build/flow`. Runs repeat exactly at a fixed `NUM_CORES` (8 by default).

## Open items

- The trunk rule (above, and `signoff/pending`): 148 of 1,186 trunk nets have Metal2 or Metal3 wires away from their
  pins. None of the five ways tried keeps them on Metal4 and Metal5 in a block that routes clean (runs `trunk-1`,
  `trunk-2`, `route-8`, `trunk-3`, `trunk-4`). The best, the trunk pass of `TRUNK_PASS=1` with the ECO's trunk
  repair, left 3 with lower wires (run `eco-7`), but those are the trunks that the ECO's antenna repair gave diodes,
  and they came out open; the cause of the opens was not found. Mending the trunks' antennas before they are held
  failed both ways tried: in the trunk pass's session the router did not converge, and in a session of its own the
  next pass found 57 other pins without access under the routed trunks (run `trunk-4`). The same run had one macro
  output 1% over its capacitance limit (64.7 fF against 64).
- The designed clock tree (`CLOCK_TREE=designed`, run `tree-1`) cut the hold cells from about 1,380 to 41 and the
  `reg_clk` clock slew to 38 ps, but its skew is 1.40 ns and setup at global routing -0.70 ns, so the default flow
  keeps the tree builder's own tree, with the useful-skew and balancing steps of `flow/clock_balance.tcl`.
- The own skew is 0.582 ns against its limit of 0.6 ns (0.450 ns in release 1.0).
- Sign-off's setup in `func` is 0.035 ns below the ECO's own figure on the worst path, a port path: the ECO's session
  loads both corners, where the port budgets count from another reference register than in sign-off's one-corner
  sessions. The ECO sizes to 0.1 ns over zero to cover it (runs `eco-3a`, `eco-4`).
- DRC runs the kit's main decks. Its extra-rule decks are left out, as a release run leaves them out for a block of
  this size; one of them had no result after 89 minutes on one thread (run `route-2`), and the other five found
  nothing there.
- Mutants 5, 99 and 101 survive; none changes the ports, and the reasons are given on the
  [verification page](doc/verification.rst). The mutation check reads the RTL without its assertions, so the
  assertions that test the clock-gating and macro-enable rules cannot catch mutants there.
- The hand-off `shift` models were not compared with the block, and the hand-off netlists were not simulated.
- The release run's checkout was brought forward during the run (run `release-2`). Clean clones of commit
  `9e88cf3` (run `release-2c`) and of commit `ba0c7ca`, which adds the trunk pass as an option that is off (run
  `release-2d`), each built the block in one run to byte-identical databases and the same sign-off figures; the
  commits after `ba0c7ca` change records, documents and the wording of the pending row only.
