First full pass (F1)
====================

F1 took the frozen RTL (020a22d) through the whole flow to GDS with the settings of 16c93c8, and then through ``signoff run signoff/hsc.toml`` and the project's own checks. It is the first run in which every check of the sign-off ran on a real layout.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time (8 threads)
   * - synthesis
     - 35,236 cells (sign-off's ``synth_cells``)
     - 2 min
   * - placement
     - 39,596 cells, 390,414 um2 without taps; WNS +0.584 ns at ss with ideal clocks
     - 20 min
   * - clock tree and repair
     - clock arrival at the SRAM pins and their port registers 5.7 to 7.6 ns at ss; 6,633 hold buffers; flow slack +0.092 ns setup, +0.020 ns hold over both corners
     - 5 min
   * - global route and repair
     - no overflow (see below); 404 setup endpoints repaired in part; 10,050 antenna diodes in five rounds
     - 32 min
   * - detailed route
     - 0 violations after 27 iterations, then five antenna rounds (119, 9, 4, 1 and 1 nets), one net left
     - 2 h 22 min
   * - fill, report, GDS
     - 59,145 standard cells, 495,508 um2; 47.2% over the L
     - 6 min

The first global route after the tree overflowed (17,923 at iteration 5, 274 at iteration 25) around the R4 to R5 gap and over the bottom bank row, and the router then dropped the clock nets' double spacing one net at a time, restarting its 30 iterations for each. It was stopped. With the rule taken off all clock nets beforehand and the met2 reduction at 0.3, the next global route ended with no overflow::

    met1            704877        140154           19.88%             0 /  0 /  0
    met2            771878        140681           18.23%             0 /  0 /  0
    met3            772556        147193           19.05%             0 /  0 /  0
    met4            493222         46176            9.36%             0 /  0 /  0
    Total          2742533        474204           17.29%             0 /  0 /  0

Detailed routing took most of the run. Its last violations were shorts and spacing on met1 and met2 among the APB input buffers at the west edge (x 25 to 40 um, y 1,557 to 1,573 um), and it needed 27 iterations to clear them. Each antenna round after it reran the router for 5 to 8 minutes.

Own checks on the routed database
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - approved cells
     - pass: synthesized netlist (35,246 instances, 86 masters), final netlist (48,537, 139), routed database (565,333, 145)
   * - floorplan and scan targets
     - pass: 47.2% over the L core, no cell in the notch or a halo, pins on their edges, chains of 780, 779, 780, 780, 780, 779, 780 clk flops and 76 pclk flops
   * - hold-buffer share
     - pass: 6,995 hold buffers, 35,336 um2, 7.13% of 495,508 um2 of standard cells (limit 8%)
   * - scan shift simulation
     - pass: all eight chains shift a random pattern through at 20 MHz on the final netlist
   * - four-state reset run
     - pass: every control output known from 50 ns, in reset and after it

Sign-off
--------

``signoff run signoff/hsc.toml -j 12 --record`` on the routed database. Passed: lock, design, size, structure, equiv, rtl, bench (15 of 15), coverage, mutants, gatesim (22 of 22), crossings, placement, macros, grid, routing (no marker, open or short), corners, parasitics, power (123.6 mW), ir (0.46% on VDD, 0.47% on VSS), lvs (11 of 11), drc (3 of 3, 50 minutes), goals, sdc, constrained and exceptions. The run ended SIGNOFF FAIL, since the rows for these misses were written into ``signoff/pending`` only after it started. Failed::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net21178 on met4 at u_spectrum_mem.u_macro/addr1[4] (ratio 16071.33, at most 13435.72)
    FAIL  electrical   7 of 19 items passed
            fail slew/func/ss_100C_1v60: 2389 pins over; worst ANTENNA_7028/DIODE 6.93 ns (at most 1)
            fail capacitance/func/ss_100C_1v60: 30 pins over; worst place12425/X 1083 fF (at most 353.4)
    FAIL  clocks       10 of 16 items passed
            fail port_skew/func/ss_100C_1v60/clk: 1.5518 ns (at most 0.5), u_fetch_arbiter.beat_count[9]$_DFFE_PN0P_/CLK at 4.997, mean 6.549; 82 of 191 port registers over
            fail slew/func/tt_025C_1v80: 1131.5 ps (at most 150), u_residual_store.u_bank_6.wdata0[11]$_DFF_P_/CLK; 146 of 5534 pins over
    FAIL  slack        38 of 45 items passed
            fail setup/func/ss_100C_1v60: -2.129 ns (at least 0), u_residual_store.write_band[2]$_DFF_P_/Q to u_residual_store.u_bank_3.wdata0[19]$_DFF_P_/D; 207 of 12087 endpoints miss, by 110.1 ns in all
            fail hold/shift/ss_100C_1v60: -4.2147 ns (at least 0), u_apb_regs.snapshot_width[2]$_DFF_P_/Q to u_apb_regs.cfg_width[2]$_DFF_PN1_/D

The shift-mode hold miss was in the constraints: with no chain crossing clocks any more, the only paths between ``clk`` and ``pclk`` in mode shift are the handshakes and snapshots, and ``constraints/shift.sdc`` timed them as synchronous paths on one tester clock. It now bounds them as the mission mode does. ``signoff run --only slack,constrained,exceptions,sdc,clocks,electrical,antenna --record`` on the same database (F1b), with the pending rows in place, passed constrained, exceptions and sdc and showed the other four OPEN. The shift misses became the same scan hops as in mission mode:

.. list-table:: Worst slack by mode and corner (F1b, ns)
   :header-rows: 1

   * - mode
     - check
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - func
     - setup
     - -2.129
     - +2.769
     - +3.843
   * - func
     - hold
     - -0.090
     - -0.122
     - -0.083
   * - shift
     - setup
     - +4.616
     - +8.376
     - +9.900
   * - shift
     - hold
     - -0.090
     - -0.122
     - -0.083

The worst setup path starts at ``u_residual_store.write_band[2]``, whose Q drives 525 fF at 2.3 ns of slew, and crosses to bank R3 through more overloaded buffers. The global-route repair had been short of it by 0.75 ns on estimated parasitics, and the diodes and the routed wire added load after the last repair_design. The hold misses are scan hops between neighbouring bank wrappers, repaired only on estimated parasitics.

Open after F1
-------------

* One net (``u_spectrum_mem.u_macro/addr1[4]``, met4) still breaks the side-area antenna rule (ratio 16,071 against 13,436) after five antenna rounds.
* The clock tree is deep (about 7 ns at ss) and coarsely balanced between gated branches. The 5% derates act on most of it, hold repair takes 7.1% of the cell area, close to the 8% limit, and the global-route repair could not recover all setup paths.
* Antenna repair added 10,050 diodes, about a sixth of the routed cells. Which nets took them was not analysed.
* Detailed routing takes over two hours. Its stubborn tail lies at the dense west-edge APB inputs.
