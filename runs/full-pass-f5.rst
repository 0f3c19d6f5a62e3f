Fifth full pass (F5)
====================

F5 took the same RTL (commit 25f3172) and F3's placement, clock tree, global route and detailed route (their stage inputs are unchanged, so the flow kept those databases), then the repair stage after detailed routing as two flow stages (``make eco``, ``make eco-rounds``), the filler step, finishing and GDS. Flow of commit c672641; sign-off from commit eb3dee1, whose only change to what sign-off reads is the empty pending list.

What changed in the repair stage
--------------------------------

* The first round (``flow/eco.tcl``) is F4's round, and the stage now ends after it with ``5_2_eco.odb``. It reproduced F4's database: the same repairs, the same 333, 30 and 3 antenna nets, the same flow timing after it and a database of the same size.
* The later rounds are a stage of their own (``flow/eco_rounds.tcl``), which reads that database afresh (probe E4) and runs rounds 2 and 3: each round extracts the three flow corners, repairs, legalizes the changed cells, routes only the nets whose pins changed (incremental global and detailed route) and repairs antennas.
* Each round gives a macro output over its capacitance limit after ``repair_design`` a buffer at the pin (design review R24).
* The later rounds give each net still over the slew limit after their repairs a buffer half-way along it, moved clear of a macro that lies in its way, driving the loads beyond the macro (design review R23, trials E6 and E7 in ``repair-stage-trials.rst``), and then repair hold again.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time (8 threads)
   * - ``eco``, round 1
     - as F4's round (``full-pass-f4.rst``): 474 register buffers to clkbuf_16, 54 clock-pin buffers, ``repair_design`` on 2,182 slew and 24 capacitance violations, 2 setup endpoints, 140 hold buffers, every net routed again, antenna rounds 333, 30 and 3 nets; after it, on the flow's SDC and its own extraction: setup -0.605 ns, hold -0.155 ns, 116 slew and 1 capacitance misses, 2 antenna nets
     - 1 h 26 min (05:59 to 07:25)
   * - ``eco-rounds``, round 2
     - read afresh: setup -0.704 ns (flow SDC), hold -0.155 ns, 116 slew, 1 capacitance, 2 antenna nets; 2 clock-pin buffers for 7 pins; ``repair_design`` on 683 slew and 12 capacitance violations with its margins (456 cells resized, 84 buffers in 257 nets); ``dout0[0]`` of the spectrum SRAM behind a buffer; setup on 27 endpoints; 30 hold buffers; 5 nets over the slew limit after the repairs, 5 buffers; 1,338 nets routed again; antenna rounds 44 and 2 nets (170 and 6 diodes). After: setup -0.251 ns, hold +0.032 ns, 83 slew and no capacitance miss, no antenna net
     - 34 min (07:26 to 08:00)
   * - ``eco-rounds``, round 3
     - ``repair_design`` on 276 slew and 12 capacitance violations (68 resized, 16 buffers in 221 nets); setup on 1 endpoint; 11 hold buffers; 8 nets over the slew limit after the repairs, each going round bank 4 or bank 5, 8 buffers in the gaps beside those banks; 198 nets routed again; one antenna round of 5 nets (8 diodes). After: setup -0.114 ns (TNS -0.406 ns; the four endpoints are clock-gate enables timed from the free ``test_mode`` and ``scan_en``, which the flow's SDC leaves free and the sign-off modes hold by case analysis), hold +0.044 ns, no slew, capacitance or antenna miss
     - 25 min (08:00 to 08:25)
   * - filler, finishing and GDS
     - as before
     - 6 min

Round 2 left 83 slew misses, against 52 after trial E6's round on the same database, which differed only by the five slew buffers; the difference was not analysed. Round 3 found eight of the remaining nets over the limit after its repairs, all going round bank 4 or bank 5, and left none.

Sign-off
--------

A first ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` was stopped after 700 s: antenna, electrical and slack had failed only on the pending rows that F4 had left (``nothing fails under the pending row``), and every other check so far had passed. The rows were removed (commit eb3dee1) and ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` ran again on the same routed database (08:46 to 09:41, DRC 3,144 s). Its last lines::

    PASS  lock, design, size, structure, equiv, crossings, bench (16 of 16), coverage, grid, gatesim (24 of 24),
          antenna, placement, parasitics, electrical, slack, corners, macros, power, clocks, constrained,
          exceptions, sdc, mutants, rtl, routing, ir, lvs (11 of 11), drc (3 of 3), goals
    N/A   frozen, rebuilt, levels, faults, record (15 figures written to runs/signoff.csv)
    SIGNOFF PASS hsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures from its report:

* Setup at ss +0.109 ns (``g_lane[0].u_lane.write_valid`` to a product-multiplier register of lane 0); at tt +2.955 ns and at ff +3.958 ns; outputs +2.274 ns at ss. Mode ``shift`` +9.238 ns at ss.
* Hold +0.023 ns at ff (``scan_in[5]`` to ``u_quantize.stage_pixel[1][4]``, SCD), +0.067 ns at tt and +0.146 ns at ss (``u_bank_4.address1[5]`` to its SRAM's ``addr1[5]``), both modes. Recovery and removal pass at every corner (removal +0.150 ns at ff).
* Slew: no pin over 1 ns; worst 0.824 ns at ss (bank 5's ``addr1[8]``). Capacitance: no pin over its limit; worst 26.5 fF against 27.56 fF at ss (bank 5's ``dout1[23]``). Fanout: none over.
* Clocks: port-register skew 0.414 ns at ss, 0.244 ns at tt, 0.156 ns at ff (limit 0.5 ns; ``clk`` mean 6.039 ns at ss), ``pclk`` 0.153 ns at ss; clock-pin slew 131.1 ps at tt at worst, none of 5,618 pins over 150 ps.
* Antenna: no net. Routing: 51,614 signal nets, no open, short or rule violation. DRC 3 of 3 (density not checked; SRAMs black boxes). LVS 11 of 11 (583,027 instances, 52,224 nets, 227 ports).
* IR drop 0.520% on VDD and 0.519% on VSS (9.36 mV). Power 128.9 mW on the line run's activity at tt (SRAMs an estimate).
* Gate-level simulation: 24 of 24 on the synthesized and the final netlist; the line run on the final netlist prints ``FIGURE line_cycles 429525`` and ``FIGURE block_cycles 26836`` for each of its four seeds, as on the RTL.
* Cell area 489,686 um2; 34,605 cells with buffers and ties aside (size check); routed wire 2,846,340 um.

Every path that touches an SRAM is an estimate, since the SRAMs have a typical-only timing view.

Own checks (the same ``make signoff``, after the sign-off run): approved cells in the synthesized netlist (35,477 instances), the final netlist (46,708) and the routed database (583,027 with fillers and taps); utilization 45.9% over the L; floorplan and scan targets (8 chains, 7 x 791-792 + 76); scan shift through all eight chains; the four-state reset run; hold buffers 1,111 (1,109 buf_2 and 2 buf_8), 1.14% of the cell area. All pass.

Hand-off: ``make handoff`` on the routed database (beside the first sign-off run) and ``make check-handoff`` pass: 225 signal pins in the abstract (227 with the supplies), 194 ports with arcs or constraints in each of the three timing models, 51,196 routed signal nets in each SPEF, both netlists on the approved list. ``make test-handoff`` passes (the good views pass and each of the six broken copies fails on its own item).

By class, against F4 and F1
---------------------------

.. list-table::
   :header-rows: 1

   * - class
     - F1
     - F4
     - F5
   * - setup at ss
     - -2.129 ns on 207 endpoints
     - -0.232 ns on 1
     - +0.109 ns
   * - hold
     - -0.122 ns (tt)
     - -0.153 ns at tt on 6
     - +0.023 ns (ff)
   * - slew at ss
     - 2,389 pins, worst 6.93 ns
     - 116 pins, worst 1.759 ns
     - none; worst 0.824 ns
   * - capacitance at ss
     - 30 pins
     - 1 pin
     - none
   * - clock-pin slew at tt
     - 146 pins, 1,131 ps
     - none over 150 ps (139.6 ps)
     - none over 150 ps (131.1 ps)
   * - port-register skew at ss
     - 1.552 ns
     - 0.399 ns
     - 0.414 ns
   * - antennas
     - one net
     - 2 nets
     - none
   * - hold buffers
     - 7.13%
     - 1.06%
     - 1.14%

Release run
-----------

``signoff run signoff/hsc.toml -j 12 --release --out build/signoff/release`` on F5's routed database at commit 5c9387a, which holds F5's record (09:43 to 10:28, DRC 2,702 s). Every check of the recorded run passed again, and ``record`` compared all 15 recorded figures with ``runs/signoff.csv`` (17 of 17 items). Its last line::

    SIGNOFF PASS hsc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report marks the run as a release (``release: true``), with no check left out.
