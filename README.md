# Burdock-HSC

Burdock-HSC is the hyperspectral block compressor of a small-satellite pushbroom imager. It takes blocks of 64 pixels by 64 bands of 12-bit samples from the frame-buffer controller, extracts up to 16 pixels by an orthogonal-projection transform, and sends the centroid, the selected pixels' spectra and the projection coefficients as Golomb-Rice codes to the downlink packetizer. It is one flat block, `hsc`, on sky130hd at 80 MHz, with ten SRAM macros in an L-shaped outline and only the approved cell list.

![Routed layout of run F5: macros grey, cells blue, met1 to met4 in light colours, the notch hatched](runs/route.png)

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the plan review is `doc/design_review.rst` and the integration notes are `doc/integration.rst`.

## Status

**Main is ahead of release 1.0 and is not signed off.** Its RTL gates each SRAM port's clock outside the cycles in which that port is selected, the cycle after them and reset, and its flow builds a clock tree balanced at the gates (`CLOCK_TREE = gates`), both to meet the locked power goal of 118 mW on the line run (release 1.0: 128.9 mW, `runs/power-p0.rst`). The bench, mutants, coverage, the formal check of the SRAM port gates and equivalence on the placed netlist pass on this RTL, and the new tree is 4.40 ns deep at ss at the tree stage against release 1.0's 6.07 ns (trial G6, `runs/tree-gates-trials.rst`). Run F6 of release 1.1 (RTL of commit 593719a, flow of commit ca928d5) went through every stage to GDS, and `make signoff SIGNOFF_ARGS=--record` on it ended **SIGNOFF FAIL**: 28 checks passed, among them power at **98.0 mW** on the line run at tt against the goal of 118 mW (SRAM figures an estimate), setup +0.074 ns and hold +0.037 ns at every corner, clocks, DRC, LVS, IR drop and antennas, and the own checks passed; the `electrical` check failed 17 of its 19 items, which were not read before that build was lost with the machine (`runs/full-pass-f6.rst`). `runs/signoff.csv` holds that failed run's figures. Run F7 (flow of commit 69fa5ca: one repair round, then a final ECO that also reads the timer's verbose worst pin) rebuilt F6's design from an empty build folder; its stages to the first repair round equal F6's, and its final ECO buffered the 14 nets over the slew limit and the SRAM output that F6's sign-off failed on capacitance (`runs/full-pass-f7.rst`). F7 did not reach sign-off: its final ECO's reroute of 15 nets took over 3 hours and was cut off by the end of its session. Run F8 (flow of commit 9026a02 and after, on F7's build folder) makes the final ECO route every net afresh (`runs/full-pass-f8.rst`): each full route took 22 to 26 minutes and closed the antennas, but left about 35 long nets over the slew limit each time, and the repair pass that follows in the same session held 2 shorts through 50 detailed-route iterations and was stopped after 2 h 30 min, so F8 has not reached sign-off either. On F8's closing-pass database, before that repair, `signoff run --only electrical` failed only its slew and capacitance items (271 slew pins at ss, 2 capacitance pins; fanout and port buffers passed). So no figure of release 1.1 is signed off. Until release 1.1 signs off, release 1.0 (commit 0bc048a) is the signed-off release. The rest of this section describes release 1.0 and then lists what is open on main.

Release 1.0 is **signed off**. Run F5 (RTL of commit 25f3172, flow of commit c672641) took `hsc` to GDS on the frozen 3,665 x 2,443 um outline, and `make signoff SIGNOFF_ARGS=--record` at commit eb3dee1 ended `SIGNOFF PASS hsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, with an empty pending list and every own check passing (record: `runs/full-pass-f5.rst`; figures: `runs/signoff.csv`). **Release 1.0** is commit 0bc048a: `signoff run signoff/hsc.toml --release` on F5's routed database at commit 5c9387a ended `SIGNOFF PASS hsc: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with every recorded figure compared (`runs/full-pass-f5.rst`), and `make handoff` builds its views (`make check-handoff` and `make test-handoff` pass on them). Release 1.0 was also rebuilt from committed files: `make signoff SIGNOFF_CORES=12` from an empty build folder on a clean checkout of commit bee288a took 3 h 56 min and ended `SIGNOFF PASS hsc: 29 passed`, with `record` 17 of 17 against `runs/signoff.csv` and every own check passing, and `make handoff` and `make check-handoff` then passed on its database.

RTL was frozen at commit 020a22d. One change followed, with its reason from run F1 (commit 25f3172): the residual store's write-address registers became one copy for each bank, since one register drove the crossbars of all eight banks and held F1's worst setup path. The bench (16 of 16), mutants (26 of 30, 16 of 20 in control) and coverage (99.3% of lines, 99.0% of branches) pass on it.

Five full passes stand, all but F1 with the same RTL:

* **F1**: commit 020a22d on the first 3,620 x 2,410 um outline (`runs/full-pass-f1.rst`).
* **F2**: flow of commit cee7986 on the frozen outline with the designed clock tree (`runs/tree-f2.rst`, `runs/full-pass-f2.rst`).
* **F3**: flow of commit 8c32c26: F2's placement, tree and global route, a new detailed route and the first repair stage after detailed routing (`runs/full-pass-f3.rst`).
* **F4**: flow of commit 7dfc763: F3's detailed route and the repair stage's first round as it stands now (`runs/full-pass-f4.rst`).
* **F5**: flow of commit c672641: F4's first round again (same result), then the repair stage's later rounds as a stage of their own (`make eco-rounds`): each round repairs on its own extraction and routes only what it changes; a macro output over its capacitance limit gets a buffer at the pin, and a net still over the slew limit because its route goes round an SRAM gets a buffer beside that SRAM (`runs/full-pass-f5.rst`, trials E6 and E7 in `runs/repair-stage-trials.rst`).

The SRAMs have a typical-only Liberty, so every timing figure that crosses a macro, and the SRAMs' share of power and IR drop, is an estimate.

| target | specification | F1 | F4 | F5 (signed off) |
|---|---|---|---|---|
| throughput, 12-pixel block | at most 31,250 cycles | 26,836 cycles | 26,836 cycles (RTL) | 26,836 cycles on the RTL and on the final netlist |
| full-rate line, 16 blocks | at most 500,000 cycles | not run | 429,525 cycles (RTL) | 429,525 cycles on the RTL and on the final netlist (gate-level line run, four seeds) |
| core clock, setup | 12.5 ns at ss_100C_1v60 | -2.129 ns at ss | -0.232 ns on 1 endpoint | +0.109 ns at ss; outputs +2.274 ns |
| hold | 50 ps uncertainty, every corner | -0.122 ns worst (tt) | -0.153 ns at tt on 6 endpoints | +0.023 ns at ff, +0.067 ns at tt, +0.146 ns at ss |
| clock tree | port registers within 0.5 ns of their mean; clock-pin slew 150 ps at tt | 1.552 ns; 1,131 ps on 146 pins | 0.399 ns at ss; 139.6 ps | 0.414 ns at ss (0.244 tt, 0.156 ff); 131.1 ps, no pin over 150 ps |
| slew, capacitance | Liberty and 1 ns | 2,389 slew and 30 capacitance misses at ss | 116 slew misses (worst 1.759 ns), 1 capacitance miss | none; worst slew 0.824 ns, worst capacitance 26.5 fF against 27.56 fF |
| antennas | no violation | one net | 2 nets | none |
| size | about 38,000 cells | 35,236 synthesized, 59,145 routed | 35,467 synthesized, 46,505 in the final netlist | 35,467 synthesized (34,605 without buffers and ties), 46,708 in the final netlist |
| utilization over the L | 46% | 47.2% (old outline) | 45.9% | 45.9% |
| die | at most 8,953,600 um2 (locked goal) | 8,724,200 um2 | 8,953,595 um2 | 8,953,595 um2 |
| routing | met1 to met4, no violation | no marker, open or short | no marker, open or short | no marker, open or short (51,614 nets) |
| approved cells only | no other cell | pass | pass | pass (synthesized, final netlist, routed database) |
| hold buffers | under 8% of cell area | 7.13% (6,995) | 1.06% (1,024) | 1.14% (1,111) |
| static IR drop | within 3% per rail | 0.46% VDD, 0.47% VSS | 0.52% | 0.520% VDD, 0.519% VSS (9.36 mV) |
| power | reported | 123.6 mW | 128.6 mW | 128.9 mW on the line run's activity at tt (SRAMs an estimate) |
| DRC and LVS | clean | clean, clean | clean (3 of 3), clean (11 of 11) | DRC clean (3 of 3; density not checked; SRAMs black boxes), LVS clean (11 of 11) |
| scan | eight chains | 7 x 779-780 + 76, shift simulation passes | 7 x 791-792 + 76, passes | 7 x 791-792 + 76 (5,618 flops), shift simulation passes |
| four-state reset | no unknown control output after reset | pass | pass | pass |

F2's and F3's figures are in their records. The F5 column, the picture above and the views of `make handoff` come from the build of commit c672641 (flow) signed off at commit eb3dee1; `runs/signoff.csv` holds F5's record.

Flow times of F5 on eight threads: repair stage, first round 1 h 26 min (every net routed again: 36 min of detailed routing after 4 min of pin access, three antenna rounds); later rounds 59 min (round 2: 1,338 nets routed again, 34 min; round 3: 198 nets, 25 min); filler, finishing and GDS 6 min. Synthesis to detailed route were kept from F2 and F3 (3, 27, 9, 11 and 100 min). The recorded sign-off run took 55 minutes at 12 jobs (DRC 52 minutes of it).

Open on main (release 1.1), with the run or record that shows it:

* **Sign-off of release 1.1.** Neither F7 nor F8 has reached sign-off (`runs/full-pass-f7.rst`, `runs/full-pass-f8.rst`). F6's `make signoff` failed `electrical` on 17 of 19 items while the flow's final ECO counted no slew or capacitance miss at its corners (`runs/full-pass-f6.rst`); on F8's closing-pass database the same check failed only on slew and capacitance (10 items: five per mode), with fanout and the port buffers passing, and it found a cell output over its capacitance limit that the flow's count left out. Then `signoff run --release` and `make signoff` on a clean checkout. Earlier on F6 the first round's database drew 97.8 mW (P1, `runs/power-p1.rst`). A clean checkout of commit e128d8b rebuilt F6 at three threads to the global route with databases identical to those of F6 at eight, and one of commit ca928d5 rebuilt its detailed route at twelve threads identical to F6's.
* **Clock tree depth.** 4.40 ns at ss at the tree stage with the new tree (trial G6 on F6's placement), against about 3 ns in the specification; release 1.0's tree is about 6 ns (``clk`` 5.17 to 6.50 ns in F5's timing model). Entering nearer the channel's centre would be needed for 3 ns, and the pins are frozen. The tree's review left two medium faults open: SRAM pins behind their gates are not counted in the node shares (design review R32; two pins end 0.32 and 0.35 ns late at ss on F6's placement), and a region may span a bank row (R33).
* **Placement.** The lanes still gather in the west half of the lane channel. An exclusive lane fence (L1) made the wire 4.3 times longer, an inclusive region (L2) is ignored by global placement, and a fence per lane (L3) stops it at its first iteration (`runs/lane-fence-trial.rst`).
* **Register clock gating and sizing.** No further RTL gating was added: the power table shows the lanes' product gates open 92% of the line run and 523 ungated registers whose clock pins draw about 2 mW (`runs/power-p0.rst`). Power recovery by sizing at global route saved 1.2% at default activity and broke setup (trial PR1, `runs/power-recovery-trial.rst`), and was not adopted.
* **Route time.** The repair stage's first round routes every net again, so the detailed route is done twice. F6's route step took 27 minutes at twelve threads, and its own antenna rounds, which the first round discards, over an hour; they are now skipped. The first round took 1 h 42 min in F6 and 1 h 33 min in F7, of which its three antenna rounds take most. The later rounds no longer run by default (`ECO_LAST_ROUND` is 1): in F6 they took 3 h 47 min. A detailed route in a session that read a routed database spent over an hour on 15 changed nets (F7). In F8 a full route of every net took 22 to 26 minutes and antenna rounds in the session that routed 3 to 7 minutes, but the full route leaves new slew misses each time, and the repair pass's route of 62 changed nets in the same session then held 2 shorts through 50 iterations (2 h 30 min, then stopped), as F7's had held one (`runs/full-pass-f8.rst`). Where those violations sit was not read; the final ECO asks for many of its buffers at the same few places 20 um beside the macros (83 in one 200 um strip at x = 1,303 um), which is the first suspect. Placing those buffers apart, or repairing the long nets before the first detailed route, is not done.
* **CI time.** CI took 1,592 s at the last landing, against an aim of 20 minutes. Not shortened.
* **Reset during test** (design review R20): mode `shift` holds both resets by case analysis, so a tester that pulses reset while `test_mode` is high relies on an untimed path; a capture mode with a timed synchronizer bypass is not defined.
* **Surviving mutants**: 4 of 30, of which 4 of 20 in control, listed in `runs/bench-and-mutants.rst`; the same on the RTL with the SRAM port gates.
* **Capacitance of SRAM outputs in the repair stage.** OpenSTA's capacitance violator list and count left out an SRAM output that its verbose check showed over its limit (28.17 fF against 27.56 fF on F6's first-round database). The final ECO now adds the verbose report's worst pin to each violator list, and in F7 it buffered that very pin (`runs/full-pass-f7.rst`); it reads only the worst pin, so a second pin that the list leaves out waits for the next pass, and the first round and the later rounds still read the list alone.
* **Repeated code in the repair stage.** The final ECO's `buffer_macro_outputs_all` (`flow/eco_final_procs.tcl`) repeats the body of `buffer_macro_outputs` in `flow/eco_procs.tcl` with another pin list, and the session preamble of `flow/eco_final.tcl` repeats that of `flow/eco.tcl` and `flow/eco_rounds.tcl` (`duplicates` lists them). Moving them into `flow/eco_procs.tcl` changes the first round's inputs and so reruns it (1 h 33 min), which was left for a run that changes that round anyway.
* **Fanout in the flow.** The flow counts no fanout miss: in a probe session on a placed database (RTL of F6), `sta::max_fanout_violation_count` ended OpenROAD with signal 11, so the flow does not call it. The sign-off's fanout items passed on the detailed-route database.
* **Flow timing of the clock-gate enables.** The flow's own SDC leaves `test_mode` and `scan_en` free, and clock-gate enables timed from them miss on it (release 1.0 after the repair stage: worst -0.114 ns); the sign-off modes hold both pins by case analysis.

The locked planned size (`cells = 76000`) is a ceiling by intent, twice the requirements' estimate; the count against about 38,000 cells stays a figure of this README (35,467 synthesized cells).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, the tests of the cell-list, floorplan and own sign-off scripts, the formal check of the SRAM port clock gates (`make check-gating`), `signoff run --only lock,design,bench,mutants,coverage`, the flow through detailed placement, the cell and floorplan checks on the placed database and `signoff run --early`; `.ci/run` runs it as `make -j3` |
| `make signoff` | the flow to GDS, then `signoff run signoff/hsc.toml` and the own checks on the routed database (scan shift, four-state reset run, approved cells, hold-buffer share, utilization and floorplan); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth`, `floorplan`, `place`, `legal`, `cts`, `grt`, `route`, `eco`, `eco-rounds`, `eco-final`, `finish` | the flow stages, each redone only when the content of its inputs changes; `eco` is the first round of the repair after detailed routing (`flow/eco.tcl`): extraction at three corners, clock-slew, slew, capacitance, setup and hold repair, and a new global and detailed route of every net with its antenna rounds; `eco-rounds` runs the later rounds on its result (`flow/eco_rounds.tcl`), which route only the nets they change and buffer nets that go round a macro, none unless `ECO_LAST_ROUND` is set above 1; `eco-final` is the final ECO (`flow/eco_final.tcl`), in one session: every net loses its wires and is routed globally afresh, slew, capacitance, setup and hold are repaired on that global route's parasitics (slew at two fifths of margin, up to three passes, each followed by a new global route), antennas are repaired on the global route, every net is routed in detail once with up to four antenna rounds, and up to two repair passes follow in the same session on the extraction, each routing only the nets it changes |
| `make handoff`, `make check-handoff` | the hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF at three corners, one SDC per mode) from the routed database into `build/handoff/`, and their own check |
| `make power-table` | the power of a sign-off run by group, unit, clock-network kind, clock gate and SRAM port (`POWER_RUN`, default `build/signoff/hsc`) |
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
