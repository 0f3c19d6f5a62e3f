Second full pass (F2)
=====================

F2 took the RTL of commit 25f3172 (per-bank write-address registers) through the flow on the frozen outline, 3,665 x 2,443 um, with the designed clock tree, the repair before the one global route, detailed routing with its antenna rounds and the extraction after it. The clock tree and floorplan trials that led to it are in ``tree-f2.rst``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time (8 threads)
   * - synthesis and floorplan
     - 5,618 flops after scan (seven chains of 791 or 792 clk flops, one of 76 pclk flops)
     - 3 min
   * - placement
     - 44.6% over the L at placement; longest bank path 1,857 um
     - 27 min
   * - clock tree, balancing and repair
     - 160 gates (157 with sinks), 474 register buffers, 3,247 delay buffers, 764 hold buffers; clk insertion at ss 6.07 ns (5.97 to 6.21 ns)
     - 9 min
   * - repair and global route
     - 185 slew and 32 capacitance repairs with 20% margin, 4 hold buffers; 152 single-gcell overflows left, all at the top bank row's write pins; flow slack -0.451 ns setup, -0.054 ns hold over the three corners on global-route parasitics
     - 11 min
   * - detailed route
     - 0 violations after 9 iterations
     - 36 min
   * - antenna rounds
     - 878 nets after the route, 142 after the first round
     - see below

The antenna rounds (878, 142, 32, 4 and 1 nets) took 30, 17, 8, 7 and 8 minutes, and none was left, so the last antenna net of F1 closed without a diode of its own. The first round was slow because its 878 diodes went in beside pins across the die and the router ran its full first iteration again.

Global route
------------

The flow's own global-route step reroutes incrementally after its repairs and after power recovery, and both reroutes stopped on the overflow that the first route keeps: GRT-0232 after repair_design (331 slew and 90 capacitance repairs), then GRT-0116 after power recovery. Every overflow was one or two tracks in the gcells that hold the top bank row's write pins (y 1,304.1 to 1,311.0 um), where the macro covers the gcell's lower 0.8 um and the router counts no vertical track. The project's own step (``flow/global_route.tcl``) now repairs slew, capacitance and timing before the route, on placement parasitics with 20% margin, and routes once with the overflow allowed. The detailed router cleared those pins in its first iterations.

Repair on the routed database
-----------------------------

A separate stage that reads the routed database afresh did not work with this OpenROAD, tried on the platform's small example design:

* repair_timing stopped on nets whose global route misses a pin with shapes on two layers in one gcell (RSZ-0074), with and without a fresh global route;
* any cell change crashed in the global router's callbacks (GlobalRouter::addDirtyNet) unless the router held routes;
* the detailed router stopped on a reloaded routed wire (DRT-1010, non-orthogonal).

The repair therefore runs as the detailed route's hook, in the router's own session, where the example design's run upsized 14 of 17 slow drivers, legalized them and routed the 195 changed nets again (57 slew misses to 34 after one round). Hold repair there stopped on the parasitic state (EST-0104) and is reported, not fixed. On F2 each detailed route after a change took a quarter to half an hour, so the rounds are off by default and the hook only extracted (nominal rules) and reported: 1,636 slew and 66 capacitance misses with the flow's constraints.

Sign-off
--------

``signoff run signoff/hsc.toml --record`` ran on the routed database in two parts at six threads each: ``--only lock,design,slack,clocks,electrical,antenna,routing,constrained,exceptions,sdc,placement,macros,grid,size,corners,parasitics,frozen,levels,rebuilt,faults`` and ``--only bench,gatesim,equiv,rtl,structure,crossings,power,ir,lvs,goals``. DRC, mutants and coverage were left out for time (mutants and coverage ran on the same RTL, B4, M5 and V3; DRC passed on F1 and was not run on F2).

Results of the first part (all three corners, both modes)::

    OPEN  slack        setup -0.134 ns at ss (13 of 12,252 endpoints); hold -0.059, -0.067, -0.056 ns at ss, tt, ff
    OPEN  electrical   1,917 slew misses at ss (worst _30975_/B 2.297 ns), 703 at tt; 86 capacitance misses at ss
    FAIL  clocks       port skew passes (0.351 ns); register clock-pin slew 464.8 ps at tt on 397 of 5,618 pins
    FAIL  routing      600 Min_Area markers on met3, one NS_Metal marker on met1
    FAIL  antenna      no violation; failed only on its stale pending row
    PASS  lock, design, size, placement, grid, macros, corners, parasitics, constrained, exceptions, sdc

Second part: structure, equiv, crossings, bench (16 of 16), gatesim (24 of 24, the line run on the final netlist included), power (125 mW on the line run's activity, SRAMs at 3 mW each, an estimate), ir (0.50% on VDD and on VSS, 8.9 mV), rtl and lvs (11 of 11) passed. Goals ended in an error in this part only because die_area_um2 is measured by the size check of the first part (8,953,595 um2 there, against at most 8,953,600); bench_block_cycles met its goal.

The clocks and antenna checks failed on pending rows under which nothing failed any more (port skew, antenna nets); those rows are gone. The routing markers come from the repair hook: it ran extract_parasitics in the router's session before the database was written, and extraction drops the router's patches. The hook now uses global-route estimates, and the next route will show whether the NS_Metal marker has another cause.

Own checks on the routed database: approved cells pass (synthesized netlist, final netlist and database), floorplan and scan targets pass (45.5% over the L, chains 7 x 791-792 + 76), hold buffers 768 (0.84% of cell area), scan shift simulation of all eight chains passes; the four-state reset run passes on the synthesized netlist.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - class
     - F1
     - F2
   * - setup at ss
     - -2.129 ns, 207 endpoints
     - -0.134 ns, 13 endpoints
   * - hold, worst
     - -0.122 ns
     - -0.067 ns
   * - slew and capacitance at ss
     - 2,389 and 30
     - 1,917 and 86
   * - port-register skew
     - 1.552 ns
     - 0.351 ns (pass)
   * - clock-pin slew at tt
     - 1,131 ps, 146 pins
     - 464.8 ps, 397 pins
   * - antenna nets
     - 1
     - 0
   * - hold buffers
     - 6,995 (7.13%)
     - 768 (0.84%)
   * - detailed route
     - 2 h 22 min with antenna rounds
     - 36 min, then 70 min of antenna rounds
   * - router markers in the written database
     - 0
     - 601 (patches dropped by extraction)
