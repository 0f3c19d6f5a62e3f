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
