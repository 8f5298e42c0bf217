# Seacoast-CFW

Seacoast-CFW is the phase- and sign-coherence weighter of a phased-array flaw detector. For each firing it takes 16
channels of 12-bit RF, forms analytic samples with a Hilbert filter, keeps them in eight 256 x 48 SRAM macros, and then
weights each beamformed pixel by its phase coherence factor and its sign coherence factor. It is one flat block,
`seacoast_cfw`, on IHP SG13G2 at 133 MHz (7.518 ns) at the long-life grade: a 4% aging derate on top of 5% OCV, a
maximum transition of 0.6 ns, and clock trunks at double width on Metal4 and Metal5.

![Routed block](runs/route-5.png)

The picture is the routed block of run `route-5`: acquisition and filter west of the macro array, the CORDIC lanes
and the reduction east of it, the finishing unit along the south edge, the index unit north of the array, and the
bank registers and bus stages in the channels between the macro rows. The placed database, with cells coloured by
unit, is in [runs/place-3.png](runs/place-3.png).

**Status: not signed off.** The RTL is frozen (commit `14d970c`, see the specification's section "RTL freeze").
`make` builds the routed GDS, and the sign-off command has run in full on it (run `route-5`, commit `3652bab`):
hold, capacitance, DRC, LVS, antennas, IR drop and the rest pass, and setup at the slow corner misses by 0.252 ns
on 17 endpoints, 68 pins exceed the slew limit, and two `reg_clk` pins exceed the clock slew limit at the typical
corner. Every miss stands in `signoff/pending` with its figure (see "Open items").

## Targets and measured results

| Target | Requirement | Measured | Commit | Run |
|---|---|---|---|---|
| Setup, slow corner, `func` | 7.518 ns (133 MHz), slack not negative | WNS -0.252 ns, TNS -1.27 ns, 17 of 10,936 endpoints | 3652bab | route-5 |
| Hold, slow, typical and fast corners | slack not negative | +0.025 ns (fast) | 3652bab | route-5 |
| Shift mode | 25 MHz | setup +0.182 ns, hold +0.025 ns | 3652bab | route-5 |
| Pixel rate | at least 33 Mpixel/s | 250 pixels per 1,000 cycles, 33.25 Mpixel/s at 7.518 ns | 3652bab | route-5 |
| Latency, last index to pixel | at most 30 cycles | 27 cycles | 3652bab | route-5 |
| Cells | at most 62,000 | 41,396 in the synthesized netlist; 50,583 placed, with the tree and the repair buffers | 3652bab | route-5 |
| Utilization | 52% at 1.6:1 | 51.85% planned on the frozen netlist (core 1995.84 x 1247.40 um); 57.2% final | df22e5a, 3652bab | route-3, route-5 |
| Band density (design review, finding 8) | at most 60% before the tree | west 45.7%, lane 46.4%, south 62.0%, banks 50% | df22e5a | route-3 |
| Maximum transition | 0.6 ns | 68 pins over at the slow corner, worst 0.796 ns; 2 at the typical corner | 3652bab | route-5 |
| Clock slew at the typical corner | at most 150 ps | 182.5 ps on 2 `reg_clk` pins, the rest under | 3652bab | route-5 |
| Clock skew at the registers | at most 0.6 ns | 0.467 ns (`clk_core` rising-edge registers and macros, own check); 0.164 ns falling-edge | 3652bab | route-5 |
| Clock trunks | Metal4 and Metal5 at double width | all carry the rule; 169 nets also have short Metal2 or Metal3 wires | 3652bab | route-5 |
| Hold cells at macro inputs (finding 9) | none | none of 1,375 | 3652bab | route-5 |
| Line and branch coverage | at least 90% | 100% and 100% | 3652bab | route-5 |
| Mutants caught | at least 85%, control at least 70% | 93.3% (28 of 30), control 95% | 3652bab | route-5 |
| IR drop | at most 3% | 0.33%, static, fed at every TopMetal1 supply pin | 3652bab | route-5 |
| DRC | no violation | none in the kit's main decks; extra-rule decks left out, as at a release | 3652bab | route-5 |
| Power | (recorded) | 67.3 mW at 7.518 ns on the workload's activity | 3652bab | route-5 |
| LVS, antennas, routing, crossings, equivalence, scan shift | pass | pass | 3652bab | route-5 |

The figures of run `route-5` come from its sign-off run, recorded in `runs/signoff.csv`, and from the project's own
checks on its final database. That run used a flow variant of its own with the settings of commit `3652bab`, on the placed database
that `make` builds; the tree step of `make` gave a database identical to that run's, byte for byte.

## Documents

- [Specification](doc/plan.rst): arithmetic, pipeline and latency, units, clocks and resets, floorplan, hazards.
- [Interface](doc/interface.rst): ports, registers, handshakes, resets and the outcome of every conflict.
- [Design review](doc/design_review.rst): the findings on the plan, each with its fix and the test or run covering it.
- [Verification](doc/verification.rst): model, testbench, coverage, mutants and the four-state check.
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

`make signoff` runs the full sign-off command and the project's own checks on the final database, which the
command does not cover: `scripts/scan_shift.py` shifts a pattern through every scan chain, `scripts/clock_checks.py`
holds the `clk_core` skew at the registers and macros to 0.6 ns and every clock trunk net to Metal4 and Metal5 at
double width, `scripts/hold_cells.py` counts the hold cells and fails on one at a macro input, and
`scripts/xcheck.sh` is the four-state reset check. Each has a `--selftest` that breaks its input and expects a
failure.

`make eco` extracts the routed database, repairs slew, capacitance, setup and hold on it, routes it again and
checks the result (`make eco-selftest` breaks each of its checks once). Its one run so far made setup worse
(run `eco-1`), so `make signoff` judges the flow's own final database, and `SIGNOFF_VARIANT=eco scripts/ci.sh signoff`
judges the ECO's.

Results go to `build/flow`. Runs repeat exactly at a fixed `NUM_CORES` (8 by default).

## Open items

- Setup misses by 0.252 ns on 17 endpoints. The worst are the two 16 x 16 products at the end of `cfw_finish` (the
  weight from PCF and SCF, and the product of the magnitude and the weight), each about 6.3 ns of logic launched and
  captured on clock branches that part at the port. Half-cycle paths into the falling-edge enable registers of banks
  1 and 4 miss by up to 0.21 ns with the duty-cycle uncertainty. Clock balancing and useful skew took the miss from 0.428 ns to
  0.252 ns (runs `route-4`, `route-5`). The timing ECO made it worse when it routed the block again (run `eco-1`).
  Splitting each product over two edges would close it at a latency of 28 cycles; that is an RTL change after
  freeze, and its reason is this report.
- 68 pins exceed 0.6 ns of slew at the slow corner, on write data nets that run up to 0.9 mm from one repeater to
  three banks. Breaking every wire over 500 um in the repair after global routing cut them to 53 but failed
  shift-mode port paths, and was taken back (run `route-6`).
- Two `reg_clk` clock pins exceed 150 ps of slew at the typical corner (182.5 ps).
- The clock tree is the tree builder's, balanced afterwards by `flow/clock_balance.tcl`; it is not built to the
  plan's spine and branches. 169 clock trunk nets carry short Metal2 or Metal3 wires that the detailed router adds,
  so the own trunk check fails.
- The timing ECO stage runs and its checks work, but it routes the whole block again, which costs 25 minutes and
  moves wires that the edits did not touch.
- DRC runs the kit's main decks. Its extra-rule decks are left out, as a release run leaves them out for a block of
  this size; one of them had no result after 89 minutes on one thread (run `route-2`), and the other five found
  nothing there.
- The south band measured 62.0% after placement repair, over the 60% that the floorplan sized it for.
- Mutants 3, 6 and 100 survive in run `route-5` (104, which survived earlier, was set aside by the command's rule
  in that draw); none changes the ports. The reasons are given in the
  [verification page](doc/verification.rst); the clock-gating and macro-enable rules are not checked by any test.
- The bench does not simulate shift mode. The scan chains are checked by `scripts/scan_shift.py` on the final netlist,
  and by structure in `scripts/check_floorplan.py`.
