Fourth full pass (F4)
=====================

F4 took the same RTL (commit 25f3172) and F3's placement, clock tree, global route and detailed route (their stage inputs are unchanged, so the flow kept those databases), then the repair stage after detailed routing as changed after trial E3 (``repair-stage-trials.rst``), the filler step, finishing and GDS. Flow of commit 7dfc763.

What changed in the repair stage
--------------------------------

* The resizer times the nets that it changes or makes on placement estimates (``est::set_parasitics_src placement`` after ``read_spef``); every other net keeps its extracted parasitics. In F3 it timed them on the wire-load model (EST-0027) and put a clkbuf_1 on 235 to 374 fF of wire twice: ``wire20926`` behind F3's worst setup path and worst slews, and ``wire20931`` on the path to ``dl_data[10]`` (its 4.28 ns slew gave that output's -0.828 ns, which F3's record left unanalysed).
* ``repair_design`` with 40% slew and 20% capacitance margin, since the placement estimate reads the routed wire short.
* Each group of register or gate clock pins over 135 ps at tt (at most 12 pins within 100 um) gets a clock buffer at its centre, below its net.
* The first round routes every net again from a new global route with the global-route step's settings, and its antenna rounds allow the route's congestion.
* Each round's database is written beside the result (``5_2_eco_round1.odb``), and the stage runs one round unless ``ECO_ROUNDS`` says more.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - flow
     - what happened
   * - F4a
     - fafe811 (three rounds at most)
     - The first round's repairs: 54 clock-pin buffers for 236 pins on 24 nets, 474 register buffers to clkbuf_16, ``repair_design`` on 2,182 slew and 24 capacitance violations (1,884 cells resized, 304 buffers), 2 setup endpoints, 140 hold buffers; 6,102 nets changed. The incremental global route of those nets was still in its maze rounds (``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``, one thread) after 55 minutes, against the overflow that the global-route step keeps; stopped.
   * - F4b
     - 5c0623a to e275985 (two rounds at most)
     - The same repairs, then every wire destroyed and a new global route (2 minutes, overflow 171: met2 107, met3 39, met4 24, met1 1), a detailed route from it (36 minutes to 0 violations, after 4 minutes of pin access) and 333 antenna nets (1,194 diodes). The detailed route after those diodes stopped at once: ``[ERROR DRT-0352] Input route guides are congested.`` ``repair_antennas`` sets the router's congestion allowance from its own ``-allow_congestion`` flag, so the guides of the nets it rerouted were marked congested; in F3 the session had no global route of its own, so none was.
   * - F4
     - 7dfc763 (one round)
     - see below

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time (8 threads)
   * - repair stage, one round
     - 474 register buffers to clkbuf_16; 54 clock-pin buffers for 236 pins over 135 ps at tt on 24 nets; ``repair_design`` on 2,182 slew and 24 capacitance violations with its margins (1,884 cells resized, 304 buffers in 562 nets); setup on 2 endpoints (2 cells resized); hold on 232 endpoints (140 buffers); every wire destroyed (50,379 nets) and a new global route (overflow 171, 3,680,177 um); detailed route to 0 violations (36 min 38 s after 4 min of pin access); antenna rounds 333, 30 and 3 nets (1,194, 117 and 23 diodes), 2 nets left
     - 1 h 25 min (02:35 to 04:00)
   * - filler, finishing and GDS
     - as before
     - 5 min

The stage's own timing on the flow's SDC after its round, with its own extraction: setup -0.605 ns (TNS -7.398 ns), hold -0.155 ns, 116 slew and 1 capacitance misses (before it, on F3's detailed route: -0.741 ns, -0.059 ns, 1,917 and 86). The worst setup endpoints are clock-gate enables (``u_coder.u_gate_beat.u_gate/GATE`` -0.60 ns, ``u_sequencer.u_issue_gate``, ``u_load.u_request_gate``), the worst hold endpoints the quantizer's sum registers (``u_quantize.sum[52]`` SCD -0.16 ns), whose clock pins got a buffer in the round, and the worst slews sit on nets that took diodes after the repairs (``ANTENNA_887`` 1.75 ns) and on bank-input nets. The two antenna nets left are bank 0's ``din0[15]`` and ``din0[16]`` on met4 (side-area ratio 11,489 against 9,610).

The round's repairs ran on F3's route, but the round then routed every net from a new global route, so every wire, clock nets included, changed after the repairs were judged: the repairs took hold to +0.050 ns on the old wires, and the new ones left -0.155 ns. In F3 the new route followed the old guides, and hold moved from +0.05 to -0.010 ns. A second round in the same session starts from the new extraction and routes only the nets it changes, incrementally; ``ECO_ROUNDS=2`` runs it (about 40 minutes more, from the antenna rounds' times).

Sign-off
--------

``signoff run signoff/hsc.toml -j 12 --record --out build/signoff/hsc`` on the routed database, with ``make -k signoff-checks`` beside it. The pending list was F3's when it started. A first try ran ``--release --record`` together, which the command refuses at once (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``). Results::

    PASS  lock, design, size, structure, equiv, bench (16 of 16), coverage, crossings, placement, grid,
          gatesim (24 of 24), parasitics, corners, macros, sdc, power, mutants, rtl, routing, ir, lvs (11 of 11)
    N/A   frozen, rebuilt
    FAIL  antenna      2 nets on met4, net21156 and net21157 at bank 0's din0[16] and din0[15]
                       (side-area ratio 11,489 and 11,289 against 9,610)
    OPEN  electrical   116 slew misses at ss (worst _30996_/B 1.759 ns), 7 at tt, none at ff;
                       1 capacitance miss at each corner, u_spectrum_mem.u_macro/dout0[0] (50.7 fF against 27.6 fF at ss)
    FAIL  slack        setup -0.232 ns at ss on 1 endpoint (lane 0's write_valid through its product multiplier's
                       full adders); every output passes; hold -0.153 ns at tt and -0.134 ns at ff on 6 endpoints,
                       -0.045 ns at ss on one (lane 0's chain_value into u_quantize.sum[52], SCD), in both modes;
                       the stale row for output_setup failed as well
    FAIL  clocks       every item passes: port skew at every corner and clock-pin slew at tt; failed only on the
                       stale pending row for clock-pin slew
    PASS  drc          3 of 3 (51 minutes; density not checked; SRAMs black boxes), goals
    N/A   levels, faults, record (figures written to runs/signoff.csv)
    SIGNOFF FAIL hsc (not signed off): 25 passed; failed: antenna, slack, clocks; open: electrical

Clock figures: port-register skew 0.399 ns at ss (limit 0.5 ns), 0.234 ns at tt, 0.150 ns at ff; clock-pin slew 139.6 ps at tt at worst (``g_lane[3].u_lane.coefficient_out[8]``), none of 5,618 pins over 150 ps; insertion 6.035 ns at ss on average. IR drop 0.52% on the worse rail (9.3 mV), total power 128.6 mW on the line run's activity (SRAMs an estimate). Routed wire 2,843,988 um.

Own checks (``make -k signoff-checks``): approved cells in the synthesized netlist (35,477 instances), the final netlist (46,505) and the routed database; utilization 45.9% over the L; floorplan and scan targets; scan shift through all eight chains (7 x 791-792 + 76); the four-state reset run; hold buffers 1,024, 1.06% of the cell area (484,731 um2 in 51,682 standard cells). All pass.

Hand-off: ``make handoff`` on the routed database, then ``make check-handoff`` (passes: 227 pins in the abstract, 194 ports with arcs or constraints in each model, 50,993 nets in each SPEF) and ``make test-handoff`` (the good views pass and each of the six broken copies fails on its own item).

By class, against F3 and F1
---------------------------

.. list-table::
   :header-rows: 1

   * - class
     - F1
     - F3
     - F4
   * - setup at ss
     - -2.129 ns on 207 endpoints
     - -2.140 ns on 3; output ``dl_data[10]`` -0.828 ns
     - -0.232 ns on 1; outputs pass
   * - hold
     - -0.122 ns (tt)
     - -0.010 ns at ff on 1
     - -0.153 ns at tt, -0.134 ns at ff on 6, -0.045 ns at ss on 1
   * - slew at ss
     - 2,389 pins, worst 6.93 ns
     - 371 pins, worst 6.804 ns
     - 116 pins, worst 1.759 ns
   * - capacitance at ss
     - 30 pins
     - 10 pins
     - 1 pin
   * - clock-pin slew at tt
     - 146 pins, 1,131 ps
     - 92 pins, 324.6 ps
     - none over 150 ps
   * - port-register skew
     - 1.552 ns
     - passes
     - passes
   * - antennas
     - one net
     - none
     - 2 nets
   * - hold buffers
     - 7.13%
     - 0.96%
     - 1.06%

The stage's first round judged its repairs on F3's wires, and every wire changed after them (see Stages). The setup, slew, capacitance and clock classes gained; hold and antennas lost. The probe E4 (``repair-stage-trials.rst``) showed that the router takes up the stage's database again and routes incrementally, so the next round may run on F4's database in a session of its own: trial E5 (``repair-stage-trials.rst``) ran the stage's second round so on F4's database in a scratch folder at the end of this pass: hold +0.032 ns, no antenna violation, 52 slew and 1 capacitance misses and setup -0.295 ns on the flow's SDC, after 40 minutes; no sign-off ran on it.
