# Burdock-HSC

Burdock-HSC is the hyperspectral block compressor of a small-satellite pushbroom imager. It takes blocks of 64 pixels by 64 bands of 12-bit samples from the frame-buffer controller, extracts up to 16 pixels by an orthogonal-projection transform, and sends the centroid, the selected pixels' spectra and the projection coefficients as Golomb-Rice codes to the downlink packetizer. It is one flat block, `hsc`, on sky130hd at 80 MHz, with ten SRAM macros in an L-shaped outline and only the approved cell list.

![Routed layout of run F9: macros grey, cells blue, met1 to met4 in light colours, the notch hatched](runs/route.png)

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the plan review is `doc/design_review.rst` and the integration notes are `doc/integration.rst`.

## Status

**Release 1.1 is signed off at 98.3 mW and is the release that is handed over.** Release 1.1 is commit 99b3a2b, which records its release run (below); its design files are those of commit 624a07b, from which it was rebuilt. Its RTL gates each SRAM port's clock outside the cycles in which that port is selected, the cycle after them and reset, and its flow builds a clock tree balanced at the gates (`CLOCK_TREE = gates`), both to meet the locked power goal of 118 mW on the line run (release 1.0: 128.9 mW, `runs/power-p0.rst`). Run F9 (RTL of commit 593719a, flow of commit 5cff164, on F7's build folder for the stages before the final ECO) went to GDS, and `make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12` on it ended **`SIGNOFF PASS hsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`**, with every own check passing and `make handoff` and `make check-handoff` passing on its database (`runs/full-pass-f9.rst`; figures in `runs/signoff.csv`, from commit 34863fd). Its power is **98.33 mW** on the line run's activity at tt against the goal of 118 mW (SRAM figures an estimate from the typical-only model). What closed it is a final ECO that repairs slew, capacitance, setup and hold on a new global route before its one detailed route, and after that route buffers the few nets that go round a bank row: runs F6 to F8 had not closed the slew limit (F8: 262 pins over it after its last full route). `signoff run signoff/hsc.toml --release` on F9's database at commit 88540df then ended `SIGNOFF PASS hsc: 30 passed; not applicable: frozen, rebuilt, levels, faults` (`record` 17 of 17). Run F10 rebuilt it from committed files: `make signoff SIGNOFF_CORES=12` from an empty build folder on a clean checkout of commit 624a07b took 2 h 38 min and ended `SIGNOFF PASS hsc: 29 passed`, with `record` 17 of 17 against F9's figures in `runs/signoff.csv` and every own check passing, and `make handoff` and `make check-handoff` then passed on its database (`runs/full-pass-f10.rst`). Every stage repeated F9's figures, since the thread count is pinned. `signoff run signoff/hsc.toml --release -j 12` on F10's database at commit 316a732 (whose design files are those of 624a07b) ended **`SIGNOFF PASS hsc: 30 passed; not applicable: frozen, rebuilt, levels, faults`**, with `record` 17 of 17, in 24 min. Release 1.0 (commit 0bc048a) stays buildable from its commit. The rest of this section gives release 1.1's figures beside release 1.0's, describes release 1.0 and then lists what is open.

| figure | release 1.0 (F5) | release 1.1 (F9, rebuilt as F10) |
|---|---|---|
| sign-off | SIGNOFF PASS, 29 passed; `--release` 30 passed | SIGNOFF PASS, 29 passed (`--record`); `--release` 30 passed |
| power at tt, line run | 128.85 mW | 98.33 mW (goal at most 118) |
| of it: macros (estimate) | 73.16 mW | 48.22 mW |
| clock network | 23.23 mW | 17.58 mW |
| combinational | 20.53 mW | 20.51 mW |
| sequential | 11.93 mW | 12.03 mW |
| leakage | 0.17 mW (apart) | 0.17 mW (within the groups) |
| `clk` tree, clock pin to registers, ss | 5.17 to 6.50 ns | 3.91 to 4.55 ns (hand-off models) |
| port-register skew; clock-pin slew | 0.414 ns at ss; 131.1 ps (F5 table below) | 0.172 ns and 107 ps (the sign-off's `port_skew_ns` and `clock_slew_ps`); mean `clk` arrival at ss 4.34 ns |
| clock buffers | 3,247 `branch_delay` clkbuf_2 and 474 clkbuf_16 register buffers among them | 2,007 clock cells: 759 clkbuf_2 delay buffers, 696 leaf buffers, 312 clock gates, 186 trunk and distribution buffers |
| setup, worst (ss, func) | +0.109 ns | +0.136 ns |
| hold, worst | +0.023 ns (ff) | +0.036 ns (ff) |
| slew, capacitance, fanout | none over | none over (19 of 19 items) |
| cells: synthesized, final netlist | 35,467; 46,708 | 35,522; 43,487 |
| cell area | 489,686 um2 | 464,265 um2 |
| hold buffers | 1.14% (1,111) | 0.90% (827) |
| wire | 2,846,340 um | 2,909,810 um |
| static IR drop | 0.52% | 0.43% (7.8 mV) |
| DRC, LVS, antennas | clean | clean (DRC 3 of 3, LVS 11 of 11), no antenna net |

Stage times of the rebuild F10, on a machine that ran the same work faster than for F9 (the sign-off's DRC 1,400 s against 2,417 s): synthesis to global route 19 min at eight threads, detailed route 13 min, the repair stage's first round 52 min and the final ECO 46 min at twelve, finishing 3 min and the sign-off run 23 min, 2 h 38 min in all (`runs/full-pass-f10.rst`). Stage times of F9 at twelve threads: final ECO 79 min (global route and three repair passes on it 9.5 min, setup and hold 2.2 min, antennas on the global route 0.9 min, detailed route 22.6 min, four antenna rounds 22.7 min, extraction 1.5 min, one repair pass after the detailed route 19.7 min), filler and finishing about 5 min, `make signoff` 43 min (DRC 40 min of it). The stages before the final ECO are F7's: synthesis to global route about 35 min at eight threads, detailed route 27 min and the repair stage's first round 1 h 33 min at twelve. Release 1.0's times are below.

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

F2's and F3's figures are in their records. The F5 column comes from the build of commit c672641 (flow) signed off at commit eb3dee1, and release 1.0's views from `make handoff` on that build. The picture at the top and `runs/signoff.csv` are now F9's (commit 34863fd); F5's record is in `runs/full-pass-f5.rst` and in `runs/signoff.csv` at commit 5c9387a.

Flow times of F5 on eight threads: repair stage, first round 1 h 26 min (every net routed again: 36 min of detailed routing after 4 min of pin access, three antenna rounds); later rounds 59 min (round 2: 1,338 nets routed again, 34 min; round 3: 198 nets, 25 min); filler, finishing and GDS 6 min. Synthesis to detailed route were kept from F2 and F3 (3, 27, 9, 11 and 100 min). The recorded sign-off run took 55 minutes at 12 jobs (DRC 52 minutes of it).

After release 1.1 only tests and documents changed. Commit 41525ad added a bench beside the locked one (`tests/bench/hsc_extra_tb.sv`) for two faults that passed every test of CI: a last code that fills its word without the last-word flag, and slot 6 of the coefficient store freed early. `make function SIGNOFF_CORES=6` on that commit (RTL of commit 593719a) passed bench 16 of 16, mutants 27 of 30 (26 by the locked bench alone) and 16 of 20 in control, and coverage 99.3% of lines and 99.0% of branches, and `make test-extra` saw both faults fail their runs (runs B5, M7 and V4 in `runs/bench-and-mutants.rst`). The full sign-off was not run again for it, since no design or flow file changed.

Open on release 1.1, with the run or record that shows it:

* **Clock tree depth.** 4.40 ns at ss at the tree stage with the new tree (trial G6 on F6's placement), against about 3 ns in the specification; release 1.0's tree is about 6 ns (``clk`` 5.17 to 6.50 ns in F5's timing model). Entering nearer the channel's centre would be needed for 3 ns, and the pins are frozen. The tree's review left two medium faults open: SRAM pins behind their gates are not counted in the node shares (design review R32; two pins end 0.32 and 0.35 ns late at ss on F6's placement), and a region may span a bank row (R33).
* **Placement.** The lanes still gather in the west half of the lane channel. An exclusive lane fence (L1) made the wire 4.3 times longer, an inclusive region (L2) is ignored by global placement, and a fence per lane (L3) stops it at its first iteration (`runs/lane-fence-trial.rst`).
* **Register clock gating and sizing.** No further RTL gating was added: the power table shows the lanes' product gates open 92% of the line run and 523 ungated registers whose clock pins draw about 2 mW (`runs/power-p0.rst`). Power recovery by sizing at global route saved 1.2% at default activity and broke setup (trial PR1, `runs/power-recovery-trial.rst`), and was not adopted.
* **Route time.** The repair stage's first round still routes every net again after the detailed route (1 h 33 min in F7, 52 min in F10), and the final ECO routes every net once more (79 min in F9, 46 min in F10), so the design is routed in detail three times. The final ECO's repair on the global route (`flow/eco_final.tcl`) is what the global-route step itself could do before the first detailed route; moving it there, and dropping the first round, is not done, since it reruns every stage from the global route.
* **CI time.** CI took 1,698 s at the last landing, against an aim of 20 minutes. The same `make -j3 --output-sync=target ci SIGNOFF_CORES=6 FLOW_CORES=8` on the build machine, from an empty build folder on a clean checkout of commit d0ce4c7 and without the package installation of `.ci/run`, passed in 12 min 46 s (function checks about 5 min of it), so the excess is in CI's own machine and set-up. CI passed in 753 s at commit cdca2d1. On a clean clone of commit 9f945bc, which adds `make test-extra` to the test command and three runs to the mutants and coverage checks, the same command passed in 38 min 9 s on this session's build machine, whose sign-off reported bench 239 s, coverage 221 s and mutants 689 s; the mutants check alone took 508 s at eight threads on commit cdca2d1 on that machine (run M6), against about 5 min for all function checks in the 12 min 46 s run. How much of the difference comes from the machine, the sign-off's version or the added runs was not measured. Not shortened.
* **Clocks around a reset of one side** (design review R40): the bounds of the status and configuration crossings after a reset of one side hold for a `pclk` of 25 to 50 MHz with both clocks running from the fall of that reset until 1 us after it rises, and the integration notes state that limit. The bench runs `pclk` at 20 ns only and never stops a clock, so no run of the project covers a slower or stopped clock.
* **Reset during test** (design review R20): mode `shift` holds both resets by case analysis, so a tester that pulses reset while `test_mode` is high relies on an untimed path; a capture mode with a timed synchronizer bypass is not defined.
* **Surviving mutants**: in the present draw (run M7 in `runs/bench-and-mutants.rst`), 3 of 30 with the bench beside the locked one and 4 of 30 by the locked bench alone, which is what binds at a release, and 4 of 20 in control. A mutant whose equivalence proof is not decided in time counts as a survivor, and one such mutant survived in a run on a loaded machine (25 of 30, below the bar), so the mutants check can fail under load.
* **Capacitance of SRAM outputs in the repair stage.** OpenSTA's capacitance violator list and count left out an SRAM output that its verbose check showed over its limit (28.17 fF against 27.56 fF on F6's first-round database). The final ECO now adds the verbose report's worst pin to each violator list, and in F7 it buffered that very pin (`runs/full-pass-f7.rst`); it reads only the worst pin, so a second pin that the list leaves out waits for the next pass, and the first round and the later rounds still read the list alone.
* **Repeated code in the repair stage.** The final ECO's `buffer_macro_outputs_all` (`flow/eco_final_procs.tcl`) repeats the body of `buffer_macro_outputs` in `flow/eco_procs.tcl` with another pin list, and the session preamble of `flow/eco_final.tcl` repeats that of `flow/eco.tcl` and `flow/eco_rounds.tcl` (`duplicates` lists them). Moving them into `flow/eco_procs.tcl` changes the first round's inputs and so reruns it (1 h 33 min), which was left for a run that changes that round anyway.
* **Repeated code in the bench beside the locked one.** `tests/bench/hsc_extra_tb.sv` repeats the clocks, port wiring and run set-up of the locked bench `tb/hsc_tb.sv` (`duplicates` lists them), since the locked bench cannot be changed to share them.
* **Fanout in the flow.** The flow counts no fanout miss: in a probe session on a placed database (RTL of F6), `sta::max_fanout_violation_count` ended OpenROAD with signal 11, so the flow does not call it. The sign-off's fanout items passed on the detailed-route database.
* **Flow timing of the clock-gate enables.** The flow's own SDC leaves `test_mode` and `scan_en` free, and clock-gate enables timed from them miss on it (release 1.0 after the repair stage: worst -0.114 ns); the sign-off modes hold both pins by case analysis.

The locked planned size (`cells = 76000`) is a ceiling by intent, twice the requirements' estimate; the count against about 38,000 cells stays a figure of this README (35,522 synthesized cells in release 1.1, 35,467 in release 1.0).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, the tests of the cell-list, floorplan and own sign-off scripts, the formal check of the SRAM port clock gates (`make check-gating`), the planted faults of the bench beside the locked one (`make test-extra`), `signoff run --only lock,design,bench,mutants,coverage` (whose mutants and coverage checks run that bench too), the flow through detailed placement, the cell and floorplan checks on the placed database and `signoff run --early`; `.ci/run` runs it as `make -j3` |
| `make signoff` | the flow to GDS, then `signoff run signoff/hsc.toml` and the own checks on the routed database (scan shift, four-state reset run, approved cells, hold-buffer share, utilization and floorplan); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make check-extra`, `make test-extra` | the bench beside the locked one (`tests/bench/hsc_extra_tb.sv`: a stream that fills its last word, a coefficient slot reached a block ahead of the coder), built with Verilator and run on the RTL; and the same with one fault planted in a copy of the RTL for each case, which must fail the runs for it |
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
| `tests/bench/` | the bench beside the locked one and its runner |
| `tests/cases/` | vectors and check inputs that the project writes (`extra/` holds the scenes of the bench beside the locked one) |
| `sim/macros/` | simulation models of the two SRAM macros |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | the OpenROAD-flow-scripts configuration, hooks, the cell-list script and the checks |
| `signoff/` | the sign-off configuration and the specification's limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review and integration notes |
