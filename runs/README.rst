Runs
====

Every run that decided something, newest last. Timing is at ss_100C_1v60 in mode ``func``, with placement parasitics and ideal clocks, from ``flow/report_place.tcl``. Hold before the clock tree is only indicative. Cells are placed standard cells without taps.

.. list-table::
   :header-rows: 1

   * - run
     - commit (RTL)
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - S1
     - 4ce3846
     - synthesis
     -
     -
     -
     -
     -
     - 55,759 (synthesized)
     - 351,335
     - lanes-and-synthesis.rst
   * - P1
     - 4ce3846
     - detailed placement
     - +0.429 (global placement -0.099)
     - 0
     - -0.059
     - not run
     - not run
     - 61,161
     - 422,614
     - place-p1-p3.rst
   * - S2
     - 4ce3846
     - synthesis, LANES 3, 4, 5
     -
     -
     -
     -
     -
     - 29,598, 34,595, 40,015 (synthesized)
     -
     - lanes-and-synthesis.rst
   * - P2
     - 4ce3846
     - detailed placement, then repair_timing
     - -1.10, then -0.03
     - -32.9, then -0.03
     -
     - not run
     - not run
     - 39,283
     -
     - lanes-and-synthesis.rst
   * - P3
     - baabeb4
     - detailed placement
     - +0.780
     - 0
     - -0.088
     - 1,228 (G3)
     - not run
     - 39,642
     - 392,257
     - place-p1-p3.rst
   * - G3
     - baabeb4
     - global route of P3
     -
     -
     -
     - 1,228
     - not run
     - 39,642
     - 392,257
     - place-p1-p3.rst
   * - E1
     - baabeb4
     - detailed placement, density 0.35
     - +0.302
     - 0
     - -0.078
     - not run
     - not run
     - 39,653
     - 391,996
     - place-p1-p3.rst
   * - B1
     - baabeb4
     - bench, 11 runs
     -
     -
     -
     -
     -
     -
     -
     - bench-and-mutants.rst
   * - M2
     - baabeb4
     - mutants
     -
     -
     -
     -
     -
     -
     -
     - bench-and-mutants.rst
   * - P4
     - working tree after bb1fd82
     - detailed placement, global route
     - +0.262
     - 0
     - -0.054
     - 0
     - not run
     - 39,693
     - 390,618
     - route-and-tree-trials.rst
   * - B
     - as the first synthesis of P4
     - routability-driven placement, global route
     - +0.825
     - 0
     - -0.012
     - 0
     - not run
     -
     - 397,485
     - route-and-tree-trials.rst
   * - C1, C1b
     - as P4
     - clock tree and its repair
     - -1.887, then -0.119 (flow, both corners)
     -
     - +0.050
     - not run
     - not run
     -
     - 480,128 with 9,625 hold buffers (C1b)
     - route-and-tree-trials.rst
   * - C2 to C5
     - as B
     - clock tree only, four settings
     -
     -
     -
     -
     -
     -
     -
     - route-and-tree-trials.rst
   * - B2, M3, V1
     - 020a22d
     - bench, mutants, coverage
     -
     -
     -
     -
     -
     -
     -
     - bench-and-mutants.rst
   * - F1
     - 020a22d
     - GDS and the full sign-off run
     - -2.129 (ss)
     - -110.1
     - -0.122 (tt)
     - 0
     - 0 router markers
     - 39,596 placed, 59,145 routed
     - 390,414 placed, 495,508 routed
     - full-pass-f1.rst
   * - B3, M4, V2
     - e62be57 with the line run
     - bench, mutants, coverage
     -
     -
     -
     -
     -
     -
     -
     - bench-and-mutants.rst
   * - B4, M5, V3
     - 25f3172
     - bench (16 of 16, line 429,525 cycles), mutants (26 of 30, 16 of 20 in control), coverage (99.3% lines, 99.0% branches)
     -
     -
     -
     -
     -
     -
     -
     - bench-and-mutants.rst
   * - T1 to T6
     - 25f3172
     - clock tree trials on one placement
     -
     -
     -
     -
     -
     -
     -
     - tree-f2.rst
   * - F2 (tree)
     - 25f3172
     - clock tree and its repair (placement parasitics, propagated clocks)
     - +0.440 (ss)
     -
     - -0.009 (ff)
     - 56 at global route
     - not run
     - 45,766 after the tree
     -
     - tree-f2.rst
   * - F2
     - 25f3172
     - GDS and sign-off without DRC, mutants and coverage
     - -0.134 (ss)
     - -0.643
     - -0.067 (tt)
     - 152 at global route, kept
     - 601 markers (patches dropped)
     - 35,467 synthesized, 45,891 in the final netlist
     - 461,795 routed
     - full-pass-f2.rst
   * - E2a to E2c
     - 25f3172
     - repair stage after detailed routing on F2's routed database
     - -0.741 (flow SDC, extracted), see record
     -
     - -0.059
     -
     - see record
     -
     -
     - repair-stage-trials.rst
   * - L1
     - 25f3172
     - global placement with the lanes in an exclusive fence (stopped)
     - not reached
     -
     -
     -
     -
     -
     -
     - lane-fence-trial.rst
   * - F3
     - 25f3172
     - GDS and the whole sign-off, after a new detailed route and the repair stage (flow 8c32c26)
     - -2.140 (ss)
     - -4.364
     - -0.010 (ff)
     - 152 at global route, kept (F2's route)
     - routing and DRC clean
     - 35,467 synthesized, 46,043 in the final netlist
     - 470,452 routed
     - full-pass-f3.rst
   * - E3
     - 25f3172
     - the repair stage's repairs without a route, on F3's repaired database (probes E3a to E3c)
     - +0.256 (flow SDC), see record
     -
     - +0.050
     -
     -
     -
     -
     - repair-stage-trials.rst
   * - F4a, F4b
     - 25f3172
     - repair stage on F3's detailed route, stopped: an incremental global route of 6,102 nets still in its maze rounds after 55 min (F4a); DRT-0352 after the first antenna round (F4b)
     - not reached
     -
     -
     - 171 at the stage's new global route (F4b)
     -
     -
     -
     - full-pass-f4.rst
   * - F4
     - 25f3172
     - GDS and the whole sign-off, after the changed repair stage (flow 7dfc763)
     - -0.232 (ss)
     - -0.232
     - -0.153 (tt)
     - 171 at the stage's new global route, kept
     - routing and DRC clean
     - 35,467 synthesized, 46,505 in the final netlist
     - 484,731 routed
     - full-pass-f4.rst
   * - E6, E7
     - 25f3172
     - the repair stage's later rounds on F4's database, one round each, without (E6) and with (E7) buffers for nets that go round a macro
     - -0.274, then -0.021 (flow SDC)
     - -3.340, then -0.046
     - +0.028, then +0.032
     -
     - routed, not checked
     -
     -
     - repair-stage-trials.rst
   * - F5
     - 25f3172
     - GDS and the whole sign-off, after the repair stage as two flow stages (flow c672641): SIGNOFF PASS
     - +0.109 (ss)
     - 0
     - +0.023 (ff)
     - 171 at the first round's global route, kept
     - routing and DRC clean
     - 35,467 synthesized, 46,708 in the final netlist
     - 489,686 routed
     - full-pass-f5.rst
   * - F5 release
     - 25f3172
     - ``signoff run --release`` on F5's routed database (commit 5c9387a): SIGNOFF PASS, 30 passed, record compared
     - +0.109 (ss)
     - 0
     - +0.023 (ff)
     -
     - routing and DRC clean
     -
     -
     - full-pass-f5.rst
   * - P0
     - 25f3172
     - power of release 1.0 by group, unit, clock-network kind, clock gate and SRAM port, from F5's sign-off (``make power-table``): 128.85 mW
     -
     -
     -
     -
     -
     -
     -
     - power-p0.rst
   * - G1 to G6
     - 25f3172
     - tree stage only on F5's placement, with the tree built in the hooks and balanced at the gates (``CLOCK_TREE = gates``); G6 kept, also run on the placement of RTL 593719a
     - +0.138 (G6)
     -
     - +0.020 (G6)
     -
     -
     -
     -
     - tree-gates-trials.rst
   * - F6a
     - 593719a
     - the SRAM port clock gates with release 1.0's tree (``CLOCK_TREE = leaf``): tree 0.86 ns deeper than F5's with 5,915 delay buffers, setup -1.687 ns at global route (flow SDC, global-route parasitics; F5 -0.446); its detailed route ran to the end at 12 threads, but the run was not taken further
     - -1.687 (global route)
     -
     - -0.306 (global route)
     - 147 at global route
     - not checked
     - 48,738 at global route
     -
     - full-pass-f6.rst
   * - PR1
     - 593719a
     - power recovery by sizing on F6's global-route database (scratch session): 3,110 cells resized, power -1.2% at default activity, total negative slack -2.638 to -576.608 ns; not adopted
     - -0.986
     - -576.608
     -
     -
     -
     -
     -
     - power-recovery-trial.rst
   * - L2
     - 593719a
     - global placement with the lanes in an inclusive region about the channel's centre: the wire length at the first timing-driven pass equalled F6's exactly, so the placer ignored the region; stopped
     - not reached
     -
     -
     -
     -
     -
     -
     - lane-fence-trial.rst
   * - L3
     - 593719a
     - global placement with each lane in an exclusive fence of its own (two, then three times its cell area) about the channel's centre: GPL-0304 at the first iteration both times
     - not reached
     -
     -
     -
     -
     -
     -
     - lane-fence-trial.rst
   * - F6
     - 593719a
     - the SRAM port gates with the gate-balanced tree (flow 503e061): routed with no violation (909 antenna nets left to the repair stage); first repair round: setup -0.254 ns on one clock-gate enable (flow SDC), hold +0.028 ns, 25 slew misses, 3 antenna nets, 1 h 42 min; later rounds stopped at GRT-0703 on a buffer removal, then ran again without buffer removal: round 2 setup +0.049 ns, hold +0.036 ns, 82 slew misses (the sign-off's electrical check finds the same 82 at ss); the rounds again from their start: round 3 +0.076 ns, +0.037 ns, 10 slew misses; final ECO (flow ca928d5): 5 buffers, no slew or capacitance miss at the flow's corners; ``make signoff SIGNOFF_ARGS=--record``: SIGNOFF FAIL, 28 passed, ``electrical`` 17 of 19 items failed (not read before the build was lost), power 98.008 mW; own checks pass
     - +0.074 (sign-off, all corners)
     - 0
     - +0.037 (sign-off, all corners)
     - 168 at global route
     - DRC 3 of 3, LVS 11 of 11, no antenna
     - 43,266 in the final netlist
     - 455,675
     - full-pass-f6.rst
   * - P1
     - 593719a
     - ``signoff run --only power`` on F6's first-round database: 97.811 mW (macros 48.24, clock 17.61, sequential 12.06, combinational 19.90; SRAMs an estimate), against 128.85 mW in release 1.0
     -
     -
     -
     -
     -
     -
     -
     - power-p1.rst
   * - F6r
     - 593719a
     - F6 again from an empty build folder (flow e19b65a): detailed-route database identical to F6's (SHA-1), first repair round the same line for line; ``signoff run --only electrical`` on the detailed-route database: 10 of 19 items failed (784 slew and 82 capacitance pins at ss), as the flow counted; the later rounds were cut off by the end of the session, and the machine's build folder was lost again before the next
     - -0.254 (round 1, flow SDC)
     - -0.254
     - +0.028
     - 168 at global route
     - 3 antenna nets after round 1
     -
     -
     - full-pass-f6.rst
   * - E8
     - 593719a
     - a final ECO that buffers only what is over a limit, with the later rounds' buffer rule, on F6's round-2 database (three threads, 3 h 5 min): 82 slew misses to 14 on 5 nets, which led to the final stage's own rule
     - +0.037 (flow SDC)
     - 0
     - +0.036
     -
     - routed, no antenna net, not checked by the sign-off
     -
     -
     - repair-stage-trials.rst
   * - F7
     - 593719a
     - F6's design on flow 69fa5ca from an empty build folder: detailed-route database and first repair round identical to F6's; later rounds skipped; final ECO pass 1 buffered 14 slew nets and the SRAM output that the capacitance violator list leaves out, and its routes spent most of their time on a whole-die misread of the routed database; stopped with the session in the pass's second antenna reroute (one violation left at iteration 41), so no final database and no sign-off
     - -0.254 (round 1, flow SDC)
     - -0.254
     - +0.028
     - 168 at global route
     - 3 antenna nets after round 1
     -
     -
     - full-pass-f7.rst
   * - F8
     - 593719a
     - F7's build folder, final ECO routing every net afresh (flow 9026a02 and after): first pass (40 buffers) routed in 26 min, leaving 167 slew pins, 3 capacitance pins, 330 antenna nets; a second pass in that session stopped with EST-0104; closing pass in its own session (128 buffers, antennas repaired on the global route, three antenna rounds of 7, 5 and 3 min): no antenna net, but setup -0.957 ns and 262 slew pins (sign-off electrical on it: 10 of 19 items failed, slew and capacitance only); its repair pass in the same session (57 buffers, 62 nets routed again) held 2 shorts through 50 detailed-route iterations and was stopped after 2 h 30 min; no final database, no sign-off
     - -0.957 (closing pass, flow SDC)
     - -28.548
     - +0.036
     -
     - 0 antenna nets after the closing pass
     -
     -
     - full-pass-f8.rst
   * - F9
     - 593719a
     - F7's build folder, final ECO in one session (flow 5cff164): repair on a new global route before the one detailed route (three repair passes, setup and hold, antennas on the global route), full route 22.6 min, four antenna rounds, 21 slew pins left on 3 nets; its repair pass buffered those nets round the macro and routed 533 nets again (19.7 min) to no miss at the flow's corners; stage 79 min; sign-off: see full-pass-f9.rst
     - +0.137 (final ECO, flow SDC)
     - 0
     - +0.036
     -
     - 0 antenna nets; no detailed-route violation
     -
     -
     - full-pass-f9.rst
   * - F10
     - 593719a
     - F9 rebuilt by ``make signoff SIGNOFF_CORES=12`` from an empty build folder on a clean checkout of commit 624a07b: every stage from synthesis, the same figures as F9 at every step; SIGNOFF PASS (29 passed, ``record`` 17 of 17), own checks, ``make handoff`` and ``make check-handoff`` pass; 2 h 38 min in all; release run at commit 316a732: SIGNOFF PASS (30 passed)
     - +0.137 (final ECO, flow SDC); +0.136 at sign-off
     - 0
     - +0.036
     -
     - 0 antenna nets; DRC 3 of 3
     - 43,487 (final netlist)
     - 464,265
     - full-pass-f10.rst
   * - M6
     - 593719a
     - mutants on commit cdca2d1 with signoff 1.6d, locked bench only: 26 of 30, 16 of 20 in control
     -
     -
     -
     -
     -
     -
     -
     - bench-and-mutants.rst
   * - B5, M7, V4
     - 593719a
     - bench beside the locked one (``tests/bench/hsc_extra_tb.sv``, three runs): bench 16 of 16 (37.7 s of simulation), mutants 27 of 30 (26 by the locked bench alone), 16 of 20 in control, coverage 99.3% lines, 99.0% branches; ``make test-extra`` fails both planted faults
     -
     -
     -
     -
     -
     -
     -
     - bench-and-mutants.rst

Synthesized counts include the ten macros. P2 was run with its own build folder on the recipe of S2 before the multiplier was rebalanced.
