# Seacoast-CFW

Seacoast-CFW is the phase- and sign-coherence weighter of a phased-array flaw detector. For each firing it takes 16
channels of 12-bit RF, forms analytic samples with a Hilbert filter, keeps them in eight 256 x 48 SRAM macros, and then
weights each beamformed pixel by its phase coherence factor and its sign coherence factor. It is one flat block,
`seacoast_cfw`, on IHP SG13G2 at 133 MHz (7.518 ns) at the long-life grade: a 4% aging derate on top of 5% OCV, a
maximum transition of 0.6 ns, and clock trunks at double width on Metal4 and Metal5.

![Placed block, cells coloured by unit](runs/place-3.png)

The picture is the placed database of run `place-3`: acquisition and filter west of the macro array, the CORDIC lanes
and the reduction east of it, the finishing unit along the south edge, the index unit north of the array, and the
bank registers and bus stages in the channels between the macro rows. The routed block of run `route-2` is in
[runs/route-2.png](runs/route-2.png).

**Status: not signed off.** The block is routed to GDS by `make`, and the sign-off command has run on it in full
(run `route-2`). Setup, hold, slew, clock slew and the own skew and trunk checks miss; every miss stands in
`signoff/pending` with its figure, and no timing ECO has been run yet (see "Open items").

## Targets and measured results

| Target | Requirement | Measured | Commit | Run |
|---|---|---|---|---|
| Setup, slow corner, `func` | 7.518 ns (133 MHz), slack not negative | routed and extracted: WNS -0.385 ns, TNS -3.05 ns, 37 endpoints (placed: WNS -0.133 ns) | 0ccf676 | route-2 (place-3) |
| Hold, fast corner | slack not negative | routed: -0.128 ns, 12 endpoints | 0ccf676 | route-2 |
| Shift mode | 25 MHz | setup met; the same 12 hold misses as in `func` | 0ccf676 | route-2 |
| Pixel rate | at least 33 Mpixel/s | 250 pixels per 1,000 cycles, 33.25 Mpixel/s at 7.518 ns | 0ccf676 | route-2 |
| Latency, last index to pixel | at most 30 cycles | 27 cycles | 0ccf676 | route-2 |
| Cells | at most 62,000 | 41,396 in the synthesized netlist (45,649 with tie cells) | 0ccf676 | route-2 |
| Utilization | 52% at 1.6:1 | 51.85% planned, 52.33% placed (core 1995.84 x 1247.40 um) | e376d4e | place-3 |
| Band density (design review, finding 8) | at most 60% before the tree | west 45.7%, lane 46.4%, south 62.0%, index 51.8%, banks 50% | e376d4e | place-3 |
| Maximum transition | 0.6 ns | 234 pins over, worst 0.778 ns | 0ccf676 | route-2 |
| Clock skew at the registers | at most 0.6 ns | 0.804 ns (rising-edge registers and macros) | 0ccf676 | route-2 |
| Hold cells at macro inputs (finding 9) | none | none of 595 | 0ccf676 | route-2 |
| Line and branch coverage | at least 90% | 100% and 100% | 0ccf676 | route-2 |
| Mutants caught | at least 85%, control at least 70% | 93.3% (28 of 30), 90% (18 of 20) | 0ccf676 | route-2 |
| IR drop | at most 3% | VDD 0.37%, VSS 0.13%, static, fed at every TopMetal1 supply pin | 0ccf676 | route-2 |
| DRC | no violation | 2 of 3 items pass; two extra-rule decks stopped after 78 min without a result | 0ccf676 | route-2 |
| Power | (recorded) | 65.6 mW at 7.518 ns on the workload's activity | 0ccf676 | route-2 |
| LVS, antennas, routing, crossings, equivalence | pass | pass | 0ccf676 | route-2 |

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
    make              # clock tree, routing and the merged GDS

`make signoff` runs the full sign-off command and the project's own checks on the final database, which the
command does not cover: `scripts/scan_shift.py` shifts a pattern through every scan chain, `scripts/clock_checks.py`
holds the `clk_core` skew at the registers and macros to 0.6 ns and every clock trunk net to Metal4 and Metal5 at
double width, `scripts/hold_cells.py` counts the hold cells and fails on one at a macro input, and
`scripts/xcheck.sh` is the four-state reset check. Each has a `--selftest` that breaks its input and expects a
failure.

Results go to `build/flow`. Runs repeat exactly at a fixed `NUM_CORES` (8 by default).

## Open items

- Setup (-0.385 ns), hold (-0.128 ns), slew (234 pins) and one macro output's capacitance miss on the routed block,
  and three scan ports have no buffer. No timing ECO on the routed database has been run yet.
- DRC is unfinished: the kit's main decks found nothing, but two of its extra-rule decks ran for 78 minutes on one
  core each without a result and were stopped, so the check ended in an error.
- The `clk_core` skew is 0.804 ns at the rising-edge registers and macros against 0.6 ns, and 97 clock trunk nets
  carry short wires on Metal2 or Metal3. The tree has not been built to the plan's spine and branches yet.
- The RTL is not frozen. The routed paths ask for no RTL change yet: the worst setup path runs from the store's lane
  registers to the reduction unit.
- The south band measured 62.0% after placement repair, over the 60% that the floorplan sized it for
  (run `place-3`); the band was sized at 59.8% from the synthesized netlist, and repair buffers added the rest.
- Four mutants survive (3, 6, 100 and 104); none changes the ports. The reasons are given in the
  [verification page](doc/verification.rst); the clock-gating and macro-enable rules are not checked by any test.
- The bench does not simulate shift mode. The scan chains are checked by `scripts/scan_shift.py` on the final netlist,
  and by structure in `scripts/check_floorplan.py`.
