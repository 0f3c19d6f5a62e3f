Third full pass (F3)
====================

F3 took the same RTL (commit 25f3172) and the same placement, clock tree and global route as F2 (their stage inputs are unchanged, so the flow kept those databases), then a new detailed route without the router's hook, and the new repair stage after detailed routing (``flow/eco.tcl``, one round), the filler step, finishing and GDS. Flow of commit 8c32c26.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time (8 threads)
   * - detailed route
     - 0 violations after the route's iterations; antenna rounds 878, 142, 32, 4 and 1 nets, none left (the same counts as F2)
     - 1 h 40 min with its antenna rounds
   * - repair stage, one round
     - 474 register buffers to clkbuf_16; repair_design on 387 slew and 8 capacitance nets (282 cells resized, 21 buffers); setup on 36 endpoints (28 cells resized, one split, one clone, two pin swaps); 129 hold buffers; 1,789 nets changed; every net routed again from its guides (0 violations after the route's iterations, 54 min of routing); antenna rounds 139, 14 and 1 nets (423, 39 and 9 diodes), none left
     - 1 h 38 min

The detailed route of F3 gave the same antenna counts as F2's, as the flow is repeatable at a fixed thread count.

The repair stage's own timing on the flow's SDC after its round: setup -4.595 ns (TNS -12.1 ns), hold -0.010 ns, 370 slew and 10 capacitance misses (before it: -0.741 ns, -0.059 ns, 1,917 and 86). The setup figure is the paths from ``test_mode`` into the residual store's tag-gate copies, which mode ``func`` does not time (``repair-stage-trials.rst``). The worst slews (6.8 ns) sit on the enable net of those gates, ``wire20926``, and on diodes that the stage's own antenna rounds put on nets after its repair_design; ``build/flow/orfs/reports/sky130hd/hsc/base/eco_electrical.txt`` lists them.

Sign-off
--------

``signoff run signoff/hsc.toml -j 13 --record --out build/signoff/hsc`` on the routed database, with ``make -k signoff-checks`` beside it (the two halves of ``make signoff``), 1 h in all. The pending list was F2's when it started. Results::

    PASS  lock, design, size, structure, equiv, bench (16 of 16), crossings, coverage, placement, antenna,
          gatesim (24 of 24), grid, parasitics, corners, macros, constrained, exceptions, sdc, mutants, power, rtl, ir
    N/A   frozen, rebuilt
    OPEN  electrical   371 slew misses at ss (worst ANTENNA_706/DIODE 6.804 ns), 61 at tt, 34 at ff;
                       10 capacitance misses at ss (worst wire20926/X 373.6 fF against 81.5 fF)
    OPEN  clocks       port skew passes; register clock-pin slew 324.6 ps at tt on 92 of 5,618 pins
    FAIL  slack        setup -2.140 ns at ss on 3 endpoints (u_reset_sync_core.stage2 to the tag gate's copies);
                       output_setup -0.828 ns on dl_data[10] (not in the pending list); hold -0.010 ns at ff, one endpoint
    FAIL  routing      no marker; failed only on its stale pending row
    PASS  lvs          11 of 11
    PASS  drc          3 of 3 (54 minutes; density not checked), goals
    N/A   levels, faults, record (15 figures written to runs/signoff.csv)
    SIGNOFF FAIL hsc (not signed off): 25 passed; failed: routing, slack; open: clocks, electrical

IR drop 0.51% on each rail (9.2 mV), total power 127.6 mW on the line run's activity (SRAMs an estimate).

Own checks: approved cells in the synthesized netlist (35,477 instances), the final netlist (46,043) and the routed database; utilization 45.7% over the L; floorplan and scan targets; scan shift through all eight chains; the four-state reset run; hold buffers 897, 0.96% of the cell area. All pass.

Hand-off: ``make handoff`` on the routed database, then ``make check-handoff`` (passes, after the check allowed the filler cells of a routed power netlist) and ``make test-handoff`` (the good views pass and each of the six broken copies fails on its own item).

What the repair stage did to each class
---------------------------------------

* Slew and capacitance misses at ss fell from 1,917 and 86 to 371 and 10. Its repair_design ran on extracted parasitics for the nets that exist, but the nets it creates have none in that session (EST-0027, wire-load models), so it put a clkbuf_1, ``wire20926``, on the residual store's tag-gate enable (``u_residual_store.u_tag_gate.enable``), whose net then took two antenna diodes in the stage's own antenna rounds: 6.8 ns of slew at ss, the worst slew and the worst setup path.
* Hold at ss and tt passes; one endpoint at ff misses by 10 ps.
* F2's 13 setup endpoints in the lanes pass. The output ``dl_data[10]`` misses by 0.828 ns; it passed in F2, and its path was not analysed.
* Clock-pin slew: 92 pins over 150 ps at tt, from 397, with every register buffer clkbuf_16.
* Routing: no marker, since the router's hook is gone and the stage's route ran to zero violations.
