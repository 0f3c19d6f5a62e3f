# Burdock-HSC

Burdock-HSC is the hyperspectral block compressor of a small-satellite pushbroom imager. It takes blocks of 64 pixels by 64 bands of 12-bit samples from the frame-buffer controller, extracts up to 16 pixels by an orthogonal-projection transform, and sends the centroid, the selected pixels' spectra and the projection coefficients as Golomb-Rice codes to the downlink packetizer. It is one flat block, `hsc`, on sky130hd at 80 MHz, with ten SRAM macros in an L-shaped outline and only the approved cell list.

![Routed layout of run F1: macros grey, cells blue, met1 to met4 in light colours, the notch hatched](runs/route.png)

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the plan review is `doc/design_review.rst` and the integration notes are `doc/integration.rst`.

## Status

RTL is frozen at commit 020a22d. After freeze, an RTL change needs a reason from a report, a review or a failing test, and CI runs coverage with the bench.

The figures below come from run F1: that RTL through the flow of commit 16c93c8 to GDS, then `signoff run signoff/hsc.toml` in full (both modes, three corners) and the project's own checks on the routed database. The bench, mutant and coverage figures come from the same sign-off run. The design is **not signed off**. The full run ended SIGNOFF FAIL on four checks (slack, electrical, clocks, antenna), because their rows were written into `signoff/pending` after it started. Rerun with those rows and the shift constraints of this commit (F1b), each of the four shows OPEN, and the other 25 checks of F1 passed, DRC and LVS among them. The SRAMs have a typical-only Liberty, so every timing figure that crosses a macro is an estimate.

| target | specification | measured (F1) |
|---|---|---|
| throughput, 12-pixel block | at most 31,250 cycles | 26,836 cycles |
| pass turnaround | at most 100 cycles | 74 cycles, asserted in every pass |
| core clock, setup | 12.5 ns at ss_100C_1v60, 0.4 ns uncertainty | -2.129 ns at ss (207 endpoints), +2.769 ns at tt, +3.843 ns at ff |
| hold, func | 50 ps uncertainty, every corner | -0.090 ns at ss, -0.122 ns at tt, -0.083 ns at ff (3 to 75 endpoints) |
| APB clock | 20 ns, 0.6 ns uncertainty | met in both modes at every corner |
| scan shift | 20 MHz, eight chains | seven chains of 779 to 780 clk flops and one of 76 pclk flops, all shift in gate-level simulation; setup +4.616 ns at ss, hold as in func |
| size | about 38,000 placed cells | 39,596 cells after placement; 59,145 after the tree, repair and 10,050 antenna diodes |
| utilization over the L | 46% | 47.2% on the 3,620 x 2,410 um outline; the frozen outline for 46% is 3,665 x 2,443 um (8.954 mm2) |
| routing | met1 to met4, no violation | no overflow, no router marker, no open or short |
| antennas | no violation | one net over the side-area ratio |
| slew, capacitance | Liberty and 1 ns | 2,389 pins over 1 ns at ss, 30 over their capacitance limit |
| clock slew and port skew | 150 ps at tt, port registers within 500 ps of the mean | 1,131 ps on 146 pins, port registers up to 1.552 ns from the mean at ss |
| approved cells only | no other cell | synthesized netlist, final netlist and routed database pass |
| hold buffers | under 8% of cell area | 7.13% (6,995 buffers) |
| static IR drop | within 3% per rail | 0.46% on VDD, 0.47% on VSS, from the strap ends |
| DRC and LVS | clean | DRC clean (3 of 3), LVS clean (11 of 11) |
| bench mutants | 85% overall, control bar | 26 of 30, 16 of 20 in control |
| coverage | 90% of lines and branches | 99.3% of lines, 99.0% of branches |

Open, by class (each in `signoff/pending` or in `runs/full-pass-f1.rst`):

* **Timing.** Setup at ss misses by 2.129 ns on 207 endpoints, mostly on nets from the residual store to the far banks. Hold misses by up to 0.122 ns on scan hops between bank wrappers. Both were repaired only on placement and global-route parasitics. The next step is an ECO stage on the routed database with extracted parasitics.
* **Electrical.** Nets left overloaded after the antenna diodes and the routed wire break the slew and capacitance limits. The same ECO stage must run repair_design.
* **Clock tree.** The tree is about 7 ns deep at ss and balances gated and ungated branches coarsely, so port registers spread by up to 1.55 ns and some gated leaves have slow clock pins. The next step is an own trunk to the clock gates.
* **Antenna.** One SRAM address net is over the side-area ratio after five repair rounds.
* **Outline.** The routed cells give 47.2% over the L. The frozen outline for 46% is 3,665 x 2,443 um (derived in `doc/specification.rst`, section Sizes) and takes effect in the next pass.
* **Run time.** Detailed routing and its antenna rounds took 2 h 22 min of the 3 h 47 min flow.

The locked planned size (76,000 cells) is twice the requirements' figure of about 38,000, so the size check cannot fail on it. This stands in `signoff/pending` under a project key.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, the tests of the cell-list, floorplan and own sign-off scripts, `signoff run --only lock,design,bench,mutants,coverage`, the flow through detailed placement, the cell and floorplan checks on the placed database and `signoff run --early`; `.ci/run` runs it as `make -j3` |
| `make signoff` | the flow to GDS, then `signoff run signoff/hsc.toml` and the own checks on the routed database (scan shift, four-state reset run, approved cells, hold-buffer share, utilization and floorplan); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth`, `floorplan`, `place`, `legal`, `cts`, `grt`, `route`, `finish` | the flow stages, each redone only when the content of its inputs changes; `route` includes the repair after detailed routing |
| `make handoff`, `make check-handoff` | the hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF at three corners, one SDC per mode) from the routed database into `build/handoff/`, and their own check |
| `make clock-report`, `make distance-report`, `make pin-table` | the tree's insertion, port-register skew and clock slew at each corner; the longest bank paths at placement; the generated pin table of the integration notes |
| `make flow-report`, `make congestion` | timing, cell count and a picture of the placed design, and its global route |
| `make vectors` | regenerate `tests/cases/` from the reference model |

`.ci/run` installs what it needs and calls `make ci`. The build goes to `build/`.

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, sky130A with sky130_fd_sc_hd and sky130_sram_macros (`$PDK_ROOT`), and the `signoff` command, which is the project's sign-off. Only a SIGNOFF PASS from `signoff run signoff/hsc.toml` counts as signed off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`hsc.sv` is the top) |
| `tb/` | the self-checking testbench and its port models |
| `model/` | the bit-exact Python model, the decoder and the vector generator |
| `tests/cases/` | vectors and check inputs that the project writes |
| `sim/macros/` | simulation models of the two SRAM macros |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | the OpenROAD-flow-scripts configuration, hooks, the cell-list script and the checks |
| `signoff/` | the sign-off configuration and the specification's limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review and integration notes |
