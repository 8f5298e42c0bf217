# Seacoast-CFW

Seacoast-CFW is the phase- and sign-coherence weighter of a phased-array flaw detector. For each firing it takes 16
channels of 12-bit RF, forms analytic samples with a Hilbert filter, keeps them in eight 256 x 48 SRAM macros, and then
weights each beamformed pixel by its phase coherence factor and its sign coherence factor. It is one flat block,
`seacoast_cfw`, on IHP SG13G2 at 133 MHz (7.518 ns) at the long-life grade: a 4% aging derate on top of 5% OCV, a
maximum transition of 0.6 ns, and clock trunks at double width on Metal4 and Metal5.

![Routed block](runs/release-4-1.png)

The picture is the routed block of release 4.1 (run `release-4-1`): acquisition and filter west of the macro array,
the CORDIC lanes and the reduction east of it, the finishing unit along the south edge, the index unit north of the
array, and the bank registers, write stages and bus stages in the channels between the macro rows. The placed
database of an earlier run, with cells coloured by unit, is in [runs/place-3.png](runs/place-3.png).

**Release 4.1: the sign-off command ends SIGNOFF PASS, and every one of the project's own checks passes.** Release
4.1 was built by `make signoff` on a clean clone of commit `61bf8eb` with an empty build folder and an empty `HOME`,
in one run at 8 threads (run `release-4-1`, record `runs/release-4-1.rst`). In that run the sign-off command failed
only its record check, on one figure that the RTL change moves (1,158 endpoints under timing exceptions against
release 4.0's recorded 1,156), and the own checks passed. `signoff run --record` on the same build folder then ended
SIGNOFF PASS and wrote `runs/signoff.csv`, and `signoff run --release` on it ended SIGNOFF PASS with 30 checks. The block that is signed
off is the timing ECO's result on the routed database. The own checks are scan shift, `clk_core` skew on the sign-off
extraction (0.400 ns rising and 0.166 ns falling against 0.6), the clock trunk rule (all 347 trunk nets on Metal4
and Metal5 at double width away from their pins), hold cells (238, none at a macro input), the four-state check and
the register accesses across a reset of the other domain. Release 4.1 mends the register port: the read data and the
held request, which have no reset and which the other clock domain reads, load only from a single flop that their
own reset clears, so a read acknowledged across a core reset returns the value that the register held (run
`access-1`). It is built from synthesis onwards with release 4.0's flow and designed clock tree, the tree step's
diodes beside delay-cell leaves (run `tree-4`), and the fence edge step that legalization needs (run `place-5`).
The floorplan's channels follow the netlist's areas, so four pin groups moved along their edges by up to 4.2 um
against release 4.0; the outline and power grid are unchanged. Release 4.0 stays buildable from commit `355e0cb`.

## Targets and measured results

| Target | Requirement | Measured | Commit | Run |
|---|---|---|---|---|
| Setup, slow corner, `func` | 7.518 ns (133 MHz), slack not negative | WNS +0.094 ns (`u_reduce/coh_i[7]` to `u_finish/square_i[30]`) | 61bf8eb | release-4-1 |
| Setup, slow corner, `shift` | 25 MHz, slack not negative | +0.704 ns | 61bf8eb | release-4-1 |
| Hold, every corner and mode | slack not negative | +0.036 ns (fast) | 61bf8eb | release-4-1 |
| Pixel rate | at least 33 Mpixel/s | 250 pixels per 1,000 cycles, 33.25 Mpixel/s at 7.518 ns | 61bf8eb | release-4-1 |
| Latency, last index to pixel | at most 30 cycles | 29 cycles | 61bf8eb | release-4-1 |
| Cells | at most 62,000 | 46,776 in the synthesized netlist with tie cells (42,322 counted by the sign-off command) | 61bf8eb | release-4-1 |
| Outline (goal) | die at most 2,640,000 um2 | 2,632,266 um2, core 1995.84 x 1247.40 um kept from RTL freeze | 61bf8eb | release-4-1 |
| Utilization | 52% at 1.6:1 at RTL freeze | 52.94% planned on the present netlist; 56.2% final | 61bf8eb | release-4-1 |
| Band density (design review, finding 8) | at most 60% before the tree | west 46.7%, lane 46.6%, south 56.6%, banks 44.5 to 45.0% | 61bf8eb | release-4-1 |
| Maximum transition | 0.6 ns on every net, every corner and mode (sign-off slew check) | no pin over (worst 0.569 ns) | 61bf8eb | release-4-1 |
| Capacitance | Liberty limits | no pin over | 61bf8eb | release-4-1 |
| Clock slew at the typical corner | at most 150 ps | 131.3 ps | 61bf8eb | release-4-1 |
| Clock skew at the registers | at most 0.6 ns | 0.400 ns on the sign-off extraction (`clk_core` rising-edge registers and macros, own check); 0.166 ns falling-edge; sign-off's port skew 0.230 ns against 0.5 | 61bf8eb | release-4-1 |
| Clock trunks (`scripts/clock_checks.py`) | Metal4 and Metal5 at double width | all 347 carry the rule, and none has a Metal2 or Metal3 wire further than a gcell from its pins: passes | 61bf8eb | release-4-1 |
| Hold cells at macro inputs (finding 9) | none | none of 238 | 61bf8eb | release-4-1 |
| Line and branch coverage | at least 90% | 100% and 100% | 61bf8eb | release-4-1 |
| Mutants caught | at least 85%, control at least 70% | 96.7% (29 of 30), control 100% (20 of 20) | 61bf8eb | release-4-1 |
| IR drop | at most 3% | 0.10% (1.24 mV), static, fed at every TopMetal1 supply pin | 61bf8eb | release-4-1 |
| DRC | no violation | none in the kit's main decks; extra-rule decks left out, as at a release | 61bf8eb | release-4-1 |
| Antennas | no violation | none | 61bf8eb | release-4-1 |
| Power | (recorded) | 57.1 mW at 7.518 ns on the workload's activity (clock group 14.0 mW) | 61bf8eb | release-4-1 |
| Register access across a reset of the other domain (design review, finding 14) | the value held at the access, a write in full and once | `scripts/directed.sh reset_access` passes; fails on the RTL before the mend | 61bf8eb | release-4-1 |
| LVS, routing, parasitics, crossings, equivalence, gate-level simulation, scan shift, four-state check | pass | pass | 61bf8eb | release-4-1 |

The figures of run `release-4-1` come from its sign-off runs, recorded in `runs/signoff.csv`, and from the project's
own checks in its `make signoff` (record `runs/release-4-1.rst`). The maximum transition on core nets is judged
by the sign-off command's slew check (`electrical`) at every corner in both modes, and its figure is in that check's
report. The band densities are those of the placed database (`placed_bands.txt`).

### Designed clock tree

The targets set for the designed tree, with release 3.0's figures on the same basis (its skews and latest arrival on
the sign-off extraction, run `skew-1`), release 4.0's (run `release-4`) and release 4.1's (run `release-4-1`):

| Target | Release 3.0 | Release 4.0 | Release 4.1 | Met in 4.1 |
|---|---|---|---|---|
| SIGNOFF PASS and every own check | pass (own skew 0.604 ns on extraction) | pass | pass | yes |
| Rising-edge skew on the extraction, at most 0.45 ns | 0.604 ns | 0.287 ns | 0.400 ns | yes |
| Latest rising-edge arrival, 0.3 ns earlier than release 3.0 | 3.162 ns | 2.125 ns | 2.243 ns | yes |
| Hold cells at most 400, none at a macro input | 988 | 211, none | 238, none | yes |
| Power at most 68.3 mW (clock group) | 68.3 mW (25.1) | 56.7 mW (13.8) | 57.1 mW (14.0) | yes |
| Setup `func` at least +0.05 ns, `shift` and hold not negative | +0.080, +0.855, +0.064 ns | +0.078, +0.629, +0.061 ns | +0.094, +0.704, +0.036 ns | yes |
| Clock slew at typical at most 150 ps, trunk rule | 94.5 ps, pass | 121.2 ps, pass | 131.3 ps, pass | yes |
| Trunk pass ends with no trunk over the antenna ratio | three sessions | two sessions | one session | yes |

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
- [Verification](doc/verification.rst): model, testbench, coverage, mutants and the directed simulations.
- [Integration](doc/integration.rst): outline, pins, supplies, clocks, budgets, hand-off views and what is not signed off.
- [Runs](runs/index.rst): every run that decided something, with its record.

## Tools

The project needs these tools on PATH: the `signoff` command of this machine (the project's sign-off), OpenROAD,
Yosys with `read_slang`, OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator, Icarus Verilog 13 or later, KLayout and
Python 3. The IHP SG13G2 kit must be at `$PDK_ROOT/ihp-sg13g2`. No kit file is kept in the repository.

## Test command

    make ci

`.ci/run` checks the tools and calls it. It runs, in order: the model's self-test, the regeneration of the test
cases, `signoff run --only lock,design,bench,coverage,mutants`, the directed simulations (the four-state check and
the register accesses across a reset of the other domain) and their self-tests, the flow
through global placement with its checks in both modes (unconstrained endpoints, constraints that match nothing,
illegal macros, open supplies) and their self-test, `scripts/check_floorplan.py` and its self-test, and
`signoff run --early` on the placed database. It prints one line per step and a last line `N passed, N failed`.

## Building

    make synth        # synthesis, cell count by unit, floorplan figures
    make place        # floorplan, power grid, scan, placement and timing repair, with checks and reports
    make picture      # layout picture of the placed database
    make              # clock tree, routing and the merged GDS
    make eco          # timing ECO on the routed database, as the flow variant eco
    make handoff      # hand-off views of the final database of FLOW_VARIANT
    make signoff      # all of the above, the hand-off views of the ECO's result, sign-off and the own checks

Every estimate of the flow uses the platform's layer values with values fitted to the sign-off extraction over them
(`flow/layer_rc.tcl`, run `rc-1`), and hold is repaired to 0.08 ns on those estimates (run `gap-1`).

`make eco` extracts the routed database as sign-off does, sizes cells on setup paths to 0.1 ns over zero, repairs
hold to 0.03 ns with the ports' own nets held, sizes up the driver of every net over a slew or capacitance limit (or
puts a buffer beside it where there is no larger size, and at a macro output), and routes only the nets that it
edited: every other net is held as it was, and a check compares every untouched net's wires with the input
(`make eco-selftest` breaks each of its checks once). The SRAM's output capacitance limit, which its Liberty gives
on the bus where the timer does not read it, is checked by the ECO itself (`ECO_MACRO_OUTPUT_LIMITS`, run
`trunk-5`). A round whose own extraction still shows a miss is followed by a second one on its result. `make
signoff` judges the ECO's result, the flow variant `eco` (runs `eco-4` to `eco-6`, `eco-9`). Its trunk repair
(`ECO_REPAIRS` with `trunks`, on with the trunk pass) routes the few trunk nets that the trunk pass left with lower
wires again alone, with Metal2 and Metal3 kept to zones around their own pins and every other net held (9 in run
`release-3`, 1 in run `release-4`, 2 in run `release-4-1`).

The clock trunk nets are routed first and alone after global routing (`TRUNK_PASS=1`, the default), with Metal2 and
Metal3 kept to zones around their pins (`flow/trunk_route.tcl`, `flow/trunks.tcl`). A trunk over the antenna ratio
gets diodes there, and the pass runs again in a new session (up to `TRUNK_PASSES`, 4; three in `release-3`, two
in `release-4`, one in `release-4-1`). The
trunks are then held through detailed routing (`flow/trunk_hold.tcl`), whose antenna repair for the other nets is
left to the ECO. `TRUNK_PASS=0` routes the trunks with the rest, as release 2.0 did (148 of 1,186 with lower wires).

`make signoff` runs the full sign-off command and the project's own checks on that database, which the command does
not cover: `scripts/scan_shift.py` shifts a pattern through every scan chain, `scripts/clock_checks.py` holds the
`clk_core` skew at the registers and macros to 0.6 ns and every clock trunk net to Metal4 and Metal5 at double width,
`scripts/hold_cells.py` counts the hold cells and fails on one at a macro input, and `scripts/directed.sh` runs the
four-state reset check and the register accesses across a reset of the other domain. Each has a `--selftest` that breaks its input and expects a failure. The skew is timed on the
slow-corner SPEF of `make handoff` (`--spef`), and a SPEF that leaves any driven net without parasitics fails the
check. Without `--spef`, on the earlier databases, it is timed on estimated parasitics. The clock tree is the designed tree of `flow/clock_tree.tcl`, built in a tree step of its own
(`flow/clock_step.tcl`): every register and macro clock pin is the same number of stages from its port, the clock
gates are copied into the leaves, the groups of each level are cut at the macro rows, and the tree step places the
diodes of the long trunk nets (runs `tree-2`, `tree-3`). Its balance step (`flow/clock_tree_balance.tcl`) then
weakens the drivers of early subtrees on the placement estimate.
`CLOCK_TREE=builder` builds release 3.0's tree instead, the tree builder's own with the balance steps of
`flow/clock_balance.tcl`.

Results go to `build/flow`. Runs repeat exactly at a fixed `NUM_CORES` (8 by default).

## Open items

- Spare cells for metal-only changes (`flow/spares.tcl`) are off (`SPARES = 0`). With them on, legalization moved
  the cells 50.5 um on average and setup repair ended at -4.149 ns (run `spares-1`), before the fence edge step of
  run `place-5`, whose cause it resembles; they have not been run since. No coverage check, hand-off list or
  metal-only ECO stage for them exists.
- The early models give clock-to-output times later than the block's shortest path, at `smp_ready` by 0.229 ns at
  the slow corner and 0.095 ns at the fast corner, elsewhere by up to 0.082 ns, and `scan_out` in `shift` up to
  0.025 ns (run `release-4-1`, the views' comparison with the routed block, given in the integration notes), so
  they are optimistic for a hold check in the chip. The comparison takes bit 0 of a few buses only, and on release
  4.0's views the input checks were 1 to 3 ps optimistic as well (`idx_data[0]` setup, `bus_in_data[0]` hold).
- One clock branch net of release 4.1, `clock_branch_clk_core_126_net`, drives eight cells and the eight diodes that
  the tree step put beside them, where the specification ("Clock tree and routing") has a net with a diode at each
  load drive four cells. Sign-off's electrical check counts the diodes as capacitance and not as fanout and passes,
  and the own clock check lists the net as information (run `release-4-1`). Why the tree step's grouping left this
  net whole was not looked into.
- The balance step only weakens early drivers; it does not strengthen late ones, and the clock gates and inverters
  keep their cells. It judges on the placement estimate, which correlates with global routing at 0.98 per pin once
  the cuts follow the macro rows (run `tree-3`); the rising-edge skew on the extraction (0.287 ns) is 0.03 ns over
  that at global routing. In release 4.1 the rising-edge skew is 0.400 ns (run `release-4-1`), inside the 0.6 ns
  of the specification, and was not studied further.
- FLW message IDs 940 to 945, 950 to 952, 956, 970 and 971 are each used by two files. The input and output loops of
  `scripts/handoff/compare.tcl` have the same shape and were left apart, since they time different checks.
- The clock trunk rule passes since release 3.0, after five ways that did not (runs `trunk-1`, `trunk-2`, `route-8`,
  `trunk-3`, `trunk-4`). The detailed routing step still cannot run its own pin access with held nets (it stops on
  signal 11 writing access points back, also with the held nets' pins marked special, run `trunk-5`), so it keeps the
  trunk pass's access points and leaves the other nets' antennas to the ECO. Holding the nets in a scratch session read
  from DEF and splicing the wires back (the sign-off command's notes on closing, section "ECOs") was not tried.
- In release 2.0 sign-off's setup in `func` was 0.035 ns below the ECO's own figure on the worst path, a port path:
  the ECO's session loads both corners, where the port budgets count from another reference register than in
  sign-off's one-corner sessions. The ECO sizes to 0.1 ns over zero to cover it (runs `eco-3a`, `eco-4`). In releases
  3.0 and 4.0 the two agree (+0.080 and +0.078 ns), on paths inside the block.
- DRC runs the kit's main decks. Its extra-rule decks are left out, as a release run leaves them out for a block of
  this size; one of them had no result after 89 minutes on one thread (run `route-2`), and the other five found
  nothing there.
- Mutant 5 survives; it changes no port, and the reason is given on the
  [verification page](doc/verification.rst). The mutation check reads the RTL without its assertions, so the
  assertions that test the clock-gating and macro-enable rules cannot catch mutants there.
- The hand-off netlists were not simulated. The views' own capacitance count (`views_*.txt`) is the timer's, which
  does not read the SRAM's bus-level output limit.
- The reset-access bench (`tb/cfw_reset_access.sv`) forces two orders of reset arrival at the register port. No other
  reset-domain crossing is searched, by the sign-off command or by the project.
