# Burdock-HSC

Burdock-HSC is the hyperspectral block compressor of a small-satellite pushbroom imager. It takes blocks of 64 pixels by 64 bands of 12-bit samples from the frame-buffer controller, extracts up to 16 pixels by an orthogonal-projection transform, and sends the centroid, the selected pixels' spectra and the projection coefficients as Golomb-Rice codes to the downlink packetizer. It is one flat block, `hsc`, on sky130hd at 80 MHz, with ten SRAM macros in an L-shaped outline and only the approved cell list.

![Routed layout of run F3: macros grey, cells blue, met1 to met4 in light colours, the notch hatched](runs/route.png)

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the plan review is `doc/design_review.rst` and the integration notes are `doc/integration.rst`.

## Status

RTL was frozen at commit 020a22d. One change followed, with its reason from run F1 (commit 25f3172): the residual store's write-address registers became one copy for each bank, since one register drove the crossbars of all eight banks and held F1's worst setup path. The bench (16 of 16), mutants (26 of 30, 16 of 20 in control) and coverage (99.3% of lines, 99.0% of branches) pass on it.

The block is **not signed off**. Three full passes stand, all with the same RTL since F2:

* **F1**: commit 020a22d on the first 3,620 x 2,410 um outline. Record: `runs/full-pass-f1.rst`.
* **F2**: flow of commit cee7986 on the frozen outline, 3,665 x 2,443 um, with the designed clock tree (`runs/tree-f2.rst`), sign-off in two parts without DRC. Record: `runs/full-pass-f2.rst`.
* **F3**: flow of commit 8c32c26: F2's placement, tree and global route, a new detailed route, and the new repair stage after detailed routing (`make eco`, one round). One whole `signoff run signoff/hsc.toml -j 13 --record` ran on its routed database (SIGNOFF FAIL: slack and routing failed, clocks and electrical open, 25 checks passed, DRC and LVS among them), and the own checks ran beside it. Record: `runs/full-pass-f3.rst`; the repair stage's trials are in `runs/repair-stage-trials.rst`.

The SRAMs have a typical-only Liberty, so every timing figure that crosses a macro is an estimate.

| target | specification | F1 | F2 | F3 |
|---|---|---|---|---|
| throughput, 12-pixel block | at most 31,250 cycles | 26,836 cycles | 26,836 cycles (RTL) | 26,836 cycles (RTL) |
| full-rate line, 16 blocks | at most 500,000 cycles | not run | 429,525 cycles (RTL) | 429,525 cycles (RTL); the line run passes on the final netlist in gate-level simulation (gatesim 24 of 24) |
| core clock, setup | 12.5 ns at ss_100C_1v60 | -2.129 ns at ss | -0.134 ns at ss (13 endpoints) | -2.140 ns at ss on 3 endpoints (the reset synchronizer into two copies of a clock gate, behind a 6.8 ns slew) and -0.828 ns on one output, `dl_data[10]` |
| hold | 50 ps uncertainty, every corner | -0.122 ns worst (tt) | -0.067 ns at tt, 3 to 26 endpoints | -0.010 ns at ff on one endpoint; ss and tt pass |
| clock tree | port registers within 0.5 ns of their mean; clock pin slew 150 ps at tt | 1.552 ns; 1,131 ps on 146 pins | port registers pass (0.351 ns); 464.8 ps on 397 pins | port registers pass; 324.6 ps on 92 pins |
| slew, capacitance | Liberty and 1 ns | 2,389 slew and 30 capacitance misses at ss | 1,917 slew (worst 2.297 ns) and 86 capacitance misses at ss | 371 slew (worst 6.804 ns, on two diodes) and 10 capacitance misses at ss; 61 and 4 at tt |
| antennas | no violation | one net | none | none |
| size | about 38,000 cells | 35,236 synthesized, 59,145 routed | 35,467 synthesized, 45,891 in the final netlist | 35,467 synthesized, 46,043 in the final netlist |
| utilization over the L | 46% | 47.2% (old outline) | 45.5% | 45.7% |
| die | at most 8,953,600 um2 (locked goal) | 8,724,200 um2 | 8,953,595 um2 | 8,953,595 um2 |
| routing | met1 to met4, no violation | no marker, open or short | 600 Min_Area markers on met3 and one on met1 (patches dropped by the old hook) | no marker, open or short |
| approved cells only | no other cell | pass | pass | pass (synthesized, final netlist, routed database) |
| hold buffers | under 8% of cell area | 7.13% (6,995) | 0.84% (768) | 0.96% (897) |
| static IR drop | within 3% per rail | 0.46% VDD, 0.47% VSS | 0.50% each rail | 0.51% VDD, 0.51% VSS (9.2 mV) |
| power | reported | 123.6 mW | 125 mW (line run activity) | 127.6 mW (line run activity; SRAMs an estimate) |
| DRC and LVS | clean | clean, clean | DRC not run; LVS clean | DRC clean (3 of 3; density not checked); LVS clean (11 of 11) |
| scan | eight chains | 7 x 779-780 + 76, shift simulation passes | 7 x 791-792 + 76, shift simulation passes | 7 x 791-792 + 76 (5,618 flops), shift simulation passes |
| four-state reset | no unknown control output after reset | pass | pass | pass |

Flow times of F3 on eight threads: detailed route with its antenna rounds 1 h 40 min (the same counts as F2: 878, 142, 32, 4 and 1 nets), repair stage 1 h 38 min (every net routed again from its guides in 54 min, antenna rounds 139, 14 and 1 nets), filler, finishing and GDS 6 min. Synthesis to global route were F2's (3, 27, 9 and 11 min).

What the repair stage closed and what it broke:

* **Closed or cut.** Routing markers (the router's hook that dropped the patches is gone), slew misses at ss from 1,917 to 371 and capacitance misses from 86 to 10, clock-pin slew from 397 pins to 92 (register buffers clkbuf_16), hold at ss and tt, and the 13 setup endpoints in the lanes.
* **Broke.** Its repair_design buffers new nets on wire-load estimates, since a session that reads SPEF has no parasitics for nets it creates (EST-0027). One such buffer, `wire20926`, drives the enable net of the residual store's tag gates over a long route; the antenna rounds that follow put diodes on it, and its slew of 6.8 ns at ss makes the worst setup path (-2.140 ns) and the worst slew. The output `dl_data[10]` lost 0.83 ns in the new route; its cause was not analysed.

Open, by class (rows in `signoff/pending`):

* **Timing.** The three gate-enable endpoints and `dl_data[10]` above, and one hold endpoint at ff (-0.010 ns). Next: the repair stage's buffering on global-route estimates of its new nets, a repair_design after its antenna rounds, and a second round (`ECO_ROUNDS=2`), which costs about half an hour more.
* **Electrical.** 371 slew and 10 capacitance misses at ss, most on that net and on diodes of the stage's antenna rounds. Same next step.
* **Clock slew.** 92 register clock pins over 150 ps at tt, worst 324.6 ps, behind register buffers whose registers spread over 250 to 590 um. A split of those nets after routing shifted whole units (hold -0.935 ns on F2's database) and was taken out; the tree's leaf clustering must bound them.
* **Placement.** The lanes still gather in the west half of the lane channel (picture). An exclusive lane fence about the channel's centre (L1) made the wire 4.3 times longer and was stopped (`runs/lane-fence-trial.rst`).
* **Clock tree depth.** About 6 ns at ss, against the 3 ns that the review expected (specification, Clock tree).
* **Release.** `signoff run --release` was not run, since items are open.

The locked planned size (`cells = 76000`) is a ceiling by intent, twice the requirements' estimate. Its former project row in `signoff/pending` is removed; the count against about 38,000 cells stays a figure of this README (35,467 synthesized cells).

The routed picture above and every F3 figure come from the build of commit 8c32c26; the sign-off figures are in `runs/signoff.csv` (F3's record). The routing row was stale and `output_setup` was not yet listed when the run started, so those two checks read FAIL rather than OPEN; `signoff/pending` now lists F3's open items.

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
