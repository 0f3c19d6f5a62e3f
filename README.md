# Burdock-HSC

Burdock-HSC is the hyperspectral block compressor of a small-satellite pushbroom imager. It takes blocks of 64 pixels by 64 bands of 12-bit samples from the frame-buffer controller, extracts up to 16 pixels by an orthogonal-projection transform, and sends the centroid, the selected pixels' spectra and the projection coefficients as Golomb-Rice codes to the downlink packetizer. It is one flat block, `hsc`, on sky130hd at 80 MHz, with ten SRAM macros in an L-shaped outline and only the approved cell list.

![Routed layout of run F2: macros grey, cells blue, met1 to met4 in light colours, the notch hatched](runs/route.png)

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the plan review is `doc/design_review.rst` and the integration notes are `doc/integration.rst`.

## Status

RTL was frozen at commit 020a22d. One change followed, with its reason from run F1 (commit 25f3172): the residual store's write-address registers became one copy for each bank, since one register drove the crossbars of all eight banks and held F1's worst setup path. The bench (16 of 16), mutants (26 of 30, 16 of 20 in control) and coverage (99.3% of lines, 99.0% of branches) pass on it.

The block is **not signed off**. Two full passes stand:

* **F1**: commit 020a22d on the first 3,620 x 2,410 um outline, with a whole `signoff run` (both modes, three corners, DRC and LVS) and the own checks. Record: `runs/full-pass-f1.rst`.
* **F2**: RTL 25f3172 through the flow of commit cee7986 on the frozen outline, 3,665 x 2,443 um, with the designed clock tree (`runs/tree-f2.rst`). `signoff run` ran on its routed database in two parts, without DRC, mutants and coverage. Mutants and coverage ran on the same RTL (`runs/bench-and-mutants.rst`); DRC was not run on F2 (F1 was DRC clean). The own checks ran in full. Record: `runs/full-pass-f2.rst`.

The SRAMs have a typical-only Liberty, so every timing figure that crosses a macro is an estimate.

| target | specification | F1 | F2 |
|---|---|---|---|
| throughput, 12-pixel block | at most 31,250 cycles | 26,836 cycles | 26,836 cycles (RTL) |
| full-rate line, 16 blocks | at most 500,000 cycles | not run | 429,525 cycles (RTL); the line run passes on the final netlist in gate-level simulation |
| core clock, setup | 12.5 ns at ss_100C_1v60 | -2.129 ns at ss | -0.134 ns at ss (13 endpoints), +2.683 ns at tt, +3.809 ns at ff |
| hold, func | 50 ps uncertainty, every corner | -0.122 ns worst (tt) | -0.059 ns at ss, -0.067 ns at tt, -0.056 ns at ff (3 to 26 endpoints) |
| clock tree | port registers within 0.5 ns of their mean; clock pin slew 150 ps at tt | 1.552 ns; 1,131 ps on 146 pins; about 7 ns insertion at ss | port registers pass (0.351 ns); clock pin slew 464.8 ps on 397 pins; 5.97 ns mean insertion at ss |
| slew, capacitance | Liberty and 1 ns | 2,389 slew and 30 capacitance misses at ss | 1,917 slew misses at ss (worst 2.297 ns), 86 capacitance misses |
| antennas | no violation | one net | none |
| size | about 38,000 cells | 35,236 synthesized, 59,145 routed | 35,467 synthesized, 45,891 in the final netlist |
| utilization over the L | 46% | 47.2% (old outline) | 45.5% on the frozen outline |
| die | at most 8,953,600 um2 (locked goal) | 8,724,200 um2 | 8,953,595 um2 |
| routing | met1 to met4, no violation | no marker, open or short | 600 Min_Area markers on met3 and one on met1 in the written database (cause below); the detailed route itself ended with none |
| approved cells only | no other cell | pass | pass (synthesized, final netlist, routed database) |
| hold buffers | under 8% of cell area | 7.13% (6,995) | 0.84% (768) |
| static IR drop | within 3% per rail | 0.46% VDD, 0.47% VSS | 0.50% VDD, 0.50% VSS (8.9 mV), from the strap ends |
| power | reported | 123.6 mW (workload run) | 125 mW (line run activity; SRAMs at 3 mW each, an estimate) |
| DRC and LVS | clean | clean, clean | DRC not run; LVS clean (11 of 11) |
| scan | eight chains | 7 x 779-780 + 76, shift simulation passes | 7 x 791-792 + 76 (5,618 flops), shift simulation passes |
| four-state reset | no unknown control output after reset | pass | pass (synthesized netlist of 25f3172) |

Flow times of F2 on eight threads: synthesis and floorplan 3 min, placement 27 min, clock tree 9 min, repair and global route 11 min, detailed route 36 min (F1: 2 h 22 min with its antenna rounds), antenna rounds 70 min (878, 142, 32, 4 and 1 nets, none left), finishing and GDS 7 min.

Open, by class (rows in `signoff/pending`):

* **Timing.** Setup misses by 0.134 ns at ss on 13 endpoints inside lane 0's product multiplier, and hold by up to 0.067 ns on 3 to 26 endpoints (scan input into a lane, a bank's address register into its macro). Both were repaired last on placement parasitics before the global route. Next: the lanes regioned about the channel's centre, and repairs after routing.
* **Electrical.** 1,917 slew and 86 capacitance misses at ss, from the diodes of the antenna rounds and the routed wire after the last repair_design. The repair after detailed routing exists as the router's hook, but its rounds are off by default: each detailed route after a change took 15 to 30 minutes on F2. A separate repair stage on the reloaded database did not work with this OpenROAD (RSZ-0074, a crash in the global router's callbacks, DRT-1010), shown on the platform's example design.
* **Clock slew.** 397 register clock pins over 150 ps at tt, worst 464.8 ps, behind the clkbuf_8 register buffers of the tree's hook.
* **Routing.** The hook after the detailed route extracted parasitics in the router's session before the database was written, which drops the router's patches, and left 600 Min_Area markers on met3 (and one NS_Metal marker on met1, cause not known yet). The hook now uses global-route estimates; the fix takes effect in the next route.
* **Placement.** The lanes still gather in the west half of the lane channel (picture), although S now stands over the channel's centre. Next: regions for the lanes and crossbars.
* **Clock tree depth.** About 6 ns at ss, against the 3 ns that the review expected: each clock stage costs about 0.45 ns at ss and the pin enters 2 mm from the root (specification, Clock tree).
* **Not run on F2.** DRC, the full `make signoff` from a clean checkout, the hand-off views from a routed database, and `signoff run --release`.

The locked planned size (`cells = 76000`) is a ceiling by intent, twice the requirements' estimate. Its former project row in `signoff/pending` is removed; the count against about 38,000 cells stays a figure of this README (35,467 synthesized cells in F2).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, the tests of the cell-list, floorplan and own sign-off scripts, `signoff run --only lock,design,bench,mutants,coverage`, the flow through detailed placement, the cell and floorplan checks on the placed database and `signoff run --early`; `.ci/run` runs it as `make -j3` |
| `make signoff` | the flow to GDS, then `signoff run signoff/hsc.toml` and the own checks on the routed database (scan shift, four-state reset run, approved cells, hold-buffer share, utilization and floorplan); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth`, `floorplan`, `place`, `legal`, `cts`, `grt`, `route`, `eco`, `finish` | the flow stages, each redone only when the content of its inputs changes; `eco` is the repair after detailed routing (`flow/eco.tcl`): extraction at three corners, clock-slew, slew, capacitance, setup and hold repair, and a new detailed route with its antenna rounds |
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
