# Burdock-HSC

Burdock-HSC is the hyperspectral block compressor of a small-satellite pushbroom imager. It takes blocks of 64 pixels by 64 bands of 12-bit samples from the frame-buffer controller, extracts up to 16 pixels by an orthogonal-projection transform, and sends the centroid, the selected pixels' spectra and the projection coefficients as Golomb-Rice codes to the downlink packetizer. It is one flat block, `hsc`, on sky130hd at 80 MHz, with ten SRAM macros in an L-shaped outline and only the approved cell list.

![Routed layout of run F4: macros grey, cells blue, met1 to met4 in light colours, the notch hatched](runs/route.png)

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the plan review is `doc/design_review.rst` and the integration notes are `doc/integration.rst`.

## Status

RTL was frozen at commit 020a22d. One change followed, with its reason from run F1 (commit 25f3172): the residual store's write-address registers became one copy for each bank, since one register drove the crossbars of all eight banks and held F1's worst setup path. The bench (16 of 16), mutants (26 of 30, 16 of 20 in control) and coverage (99.3% of lines, 99.0% of branches) pass on it.

The block is **not signed off**, and release 1.0 is not made: `signoff run --release` has not been run on a database that could pass it. Four full passes stand, all with the same RTL since F2:

* **F1**: commit 020a22d on the first 3,620 x 2,410 um outline. Record: `runs/full-pass-f1.rst`.
* **F2**: flow of commit cee7986 on the frozen outline, 3,665 x 2,443 um, with the designed clock tree (`runs/tree-f2.rst`). Record: `runs/full-pass-f2.rst`.
* **F3**: flow of commit 8c32c26: F2's placement, tree and global route, a new detailed route, and the repair stage after detailed routing (`make eco`, one round). Record: `runs/full-pass-f3.rst`.
* **F4**: flow of commit 7dfc763: F3's detailed route, then the repair stage as changed after trial E3 (`runs/repair-stage-trials.rst`): the resizer times the nets it makes on placement estimates instead of the wire-load model, 40% slew margin, a clock buffer for each group of clock pins over 135 ps at tt, and a new global and detailed route of every net. One whole `signoff run signoff/hsc.toml -j 12 --record` ran on its routed database (SIGNOFF FAIL: 25 checks passed, DRC and LVS among them; antenna and slack failed, electrical open; clocks failed only on its stale pending row), with the own checks beside it. Record: `runs/full-pass-f4.rst`.

The SRAMs have a typical-only Liberty, so every timing figure that crosses a macro is an estimate.

| target | specification | F1 | F3 | F4 |
|---|---|---|---|---|
| throughput, 12-pixel block | at most 31,250 cycles | 26,836 cycles | 26,836 cycles (RTL) | 26,836 cycles (RTL) |
| full-rate line, 16 blocks | at most 500,000 cycles | not run | 429,525 cycles (RTL); passes on the final netlist (gatesim 24 of 24) | 429,525 cycles (RTL); passes on the final netlist (gatesim 24 of 24) |
| core clock, setup | 12.5 ns at ss_100C_1v60 | -2.129 ns at ss | -2.140 ns on 3 endpoints; `dl_data[10]` -0.828 ns | -0.232 ns on 1 endpoint (a lane's multiplier input); every output passes |
| hold | 50 ps uncertainty, every corner | -0.122 ns worst (tt) | -0.010 ns at ff on one endpoint | -0.153 ns at tt, -0.134 ns at ff on 6 endpoints, -0.045 ns at ss on one (the quantizer's sum registers, scan inputs) |
| clock tree | port registers within 0.5 ns of their mean; clock pin slew 150 ps at tt | 1.552 ns; 1,131 ps on 146 pins | port registers pass; 324.6 ps on 92 pins | port registers pass at every corner (0.399 ns at ss); clock-pin slew 139.6 ps at tt, no pin over 150 ps |
| slew, capacitance | Liberty and 1 ns | 2,389 slew and 30 capacitance misses at ss | 371 slew (worst 6.804 ns) and 10 capacitance misses at ss | 116 slew at ss (worst 1.759 ns), 7 at tt, none at ff; 1 capacitance miss (the spectrum SRAM's `dout0[0]`, 50.7 fF against 27.6 fF) |
| antennas | no violation | one net | none | 2 nets on met4 at bank 0's `din0[15]` and `din0[16]` (ratio 11,489 against 9,610) |
| size | about 38,000 cells | 35,236 synthesized, 59,145 routed | 35,467 synthesized, 46,043 in the final netlist | 35,467 synthesized, 46,505 in the final netlist |
| utilization over the L | 46% | 47.2% (old outline) | 45.7% | 45.9% |
| die | at most 8,953,600 um2 (locked goal) | 8,724,200 um2 | 8,953,595 um2 | 8,953,595 um2 |
| routing | met1 to met4, no violation | no marker, open or short | no marker, open or short | no marker, open or short |
| approved cells only | no other cell | pass | pass | pass (synthesized, final netlist, routed database) |
| hold buffers | under 8% of cell area | 7.13% (6,995) | 0.96% (897) | 1.06% (1,024) |
| static IR drop | within 3% per rail | 0.46% VDD, 0.47% VSS | 0.51% each rail | 0.52% on the worse rail (9.3 mV) |
| power | reported | 123.6 mW | 127.6 mW (line run activity; SRAMs an estimate) | 128.6 mW (line run activity; SRAMs an estimate) |
| DRC and LVS | clean | clean, clean | DRC clean (3 of 3; density not checked); LVS clean (11 of 11) | DRC clean (3 of 3; density not checked; SRAMs black boxes); LVS clean (11 of 11) |
| scan | eight chains | 7 x 779-780 + 76, shift simulation passes | 7 x 791-792 + 76, shift simulation passes | 7 x 791-792 + 76 (5,618 flops), shift simulation passes |
| four-state reset | no unknown control output after reset | pass | pass | pass |

F2's figures are in `runs/full-pass-f2.rst` and `runs/signoff.csv`'s history; `runs/signoff.csv` now holds F4's record.

Flow times of F4 on eight threads: repair stage 1 h 25 min (every net routed again from a new global route: 2 min of global route, 36 min of detailed route after 4 min of pin access, antenna rounds 333, 30 and 3 nets), filler, finishing and GDS 5 min. Synthesis to detailed route were F2's and F3's (3, 27, 9, 11 and 100 min). Two earlier attempts of F4 stopped in the stage (records in `runs/full-pass-f4.rst`): an incremental global route of 6,102 changed nets that was still in its maze rounds after 55 minutes, and a detailed route that `repair_antennas` had left with guides marked congested (DRT-0352).

What F4's repair stage closed and what it left:

* **Closed or cut.** The clkbuf_1 buffers of F3's stage are gone, and with them F3's -2.140 ns and `dl_data[10]`; setup misses by 0.232 ns on one endpoint. Slew misses at ss fell from 371 to 116 (worst 1.759 ns, from 6.804 ns), capacitance misses from 10 to 1.
* **Left.** The round judged its repairs on F3's wires and then routed every net from a new global route, so clock and data wires all changed after the repairs: hold, repaired to +0.050 ns on the old wires, came out at -0.153 ns, most slew misses sit on nets that took diodes after the repairs, and the antenna rounds stopped after three with two nets left. A second round in the same session starts from its own extraction and routes only what it changes; it is one setting away (`ECO_ROUNDS=2`, about 40 minutes more) and has not run in the flow. Trial E5 ran that round on F4's database in a session of its own (40 minutes): the flow's own timing then read hold +0.032 ns, no antenna violation, 52 slew and 1 capacitance misses and setup -0.295 ns on the flow's SDC; no sign-off ran on it (`runs/repair-stage-trials.rst`).

Open, by class (rows in `signoff/pending`, renewed from F4):

* **Timing.** Setup -0.232 ns on one endpoint; hold -0.153 ns at tt on 6 endpoints. Next: the stage's second round.
* **Electrical.** 116 slew misses at ss and 7 at tt, one capacitance miss at an SRAM output. Next: the second round, whose repair_design runs on the routed wires.
* **Antennas.** Two bank-input nets on met4. Next: the second round's antenna rounds, or more rounds than three.
* **Clock tree depth.** About 6 ns at ss, against the 3 ns that the review expected (specification, Clock tree).
* **Placement.** The lanes still gather in the west half of the lane channel (picture). An exclusive lane fence about the channel's centre (L1) made the wire 4.3 times longer and was stopped (`runs/lane-fence-trial.rst`).
* **CI time.** CI took 31 minutes (1,887 s) at the last landing, against an aim of 20. The function checks take 10 min 43 s on six cores (measured on their own); the flow to placement is the long pole, with 21 minutes of global placement at eight threads. Not shortened.
* **Release.** `signoff run --release` was tried once with `--record` and refused (a release run may not write the record); it was not run alone, since items are open.

The locked planned size (`cells = 76000`) is a ceiling by intent, twice the requirements' estimate. Its former project row in `signoff/pending` is removed; the count against about 38,000 cells stays a figure of this README (35,467 synthesized cells).

The routed picture above and every F4 figure come from the build of commit 7dfc763; the sign-off figures are in `runs/signoff.csv` (F4's record).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, the tests of the cell-list, floorplan and own sign-off scripts, `signoff run --only lock,design,bench,mutants,coverage`, the flow through detailed placement, the cell and floorplan checks on the placed database and `signoff run --early`; `.ci/run` runs it as `make -j3` |
| `make signoff` | the flow to GDS, then `signoff run signoff/hsc.toml` and the own checks on the routed database (scan shift, four-state reset run, approved cells, hold-buffer share, utilization and floorplan); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth`, `floorplan`, `place`, `legal`, `cts`, `grt`, `route`, `eco`, `eco-rounds`, `finish` | the flow stages, each redone only when the content of its inputs changes; `eco` is the first round of the repair after detailed routing (`flow/eco.tcl`): extraction at three corners, clock-slew, slew, capacitance, setup and hold repair, and a new global and detailed route of every net with its antenna rounds; `eco-rounds` runs the later rounds on its result (`flow/eco_rounds.tcl`), which route only the nets they change and buffer nets that go round a macro |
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
