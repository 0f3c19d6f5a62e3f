Sixth full pass (F6)
====================

F6 is the first pass of release 1.1. Its RTL (commit 593719a) gates each SRAM port's clock outside the cycles in which the port is selected, the cycle after them and reset, which the power table of release 1.0 chose as the largest item (``power-p0.rst``: 28.57 mW of SRAM clock-pin power in deselected cycles, an estimate from the typical-only SRAM model). Every stage ran again from synthesis, at eight threads up to the global route and at twelve from the detailed route on (``ROUTE_CORES``).

On this RTL the bench passed 16 of 16, mutants 26 of 30 (16 of 20 in control, the survivors of release 1.0), coverage 99.3% of lines and 99.0% of branches (``signoff run --only lock,design,bench,mutants,coverage``), and ``signoff run --only equiv -D layout=3_5_place_dp`` passed 6 of 6 on its placed netlist (with ``scan_en`` and ``test_mode`` at 0). The placed database passed the cell, floorplan and scan-shift checks (chains of 793 and 794 flops, and 76 on ``pclk``) and ``signoff run --early``.

F6a: release 1.0's tree on the new RTL
--------------------------------------

With release 1.0's tree (``CLOCK_TREE = leaf``) the new placement gave a tree 0.86 ns deeper than F5's at ss, because the latest unit (the selection unit's brightness registers, under a gate with a deep local tree) set the target for every other unit:

.. list-table::
   :header-rows: 1

   * - figure (tree stage, placement parasitics)
     - F5
     - F6a
   * - ``clk`` insertion at ss, 5%, 50%, 95% (ns)
     - 5.970, 6.068, 6.208
     - 6.779, 6.923, 7.112
   * - first pass of the balance, largest shortfall (ns)
     - 1.664
     - 2.508
   * - delay buffers, clock buffers in all
     - 3,247, 5,467
     - 5,915, 8,153
   * - hold buffers after the tree
     - 764
     - 893

At global route, with its parasitics and the flow's SDC, setup was -1.687 ns and hold -0.306 ns (F5: -0.446 and -0.054). The worst path ran from the reset bypass through the reset tree to the enable of bank 4's request gate, whose ``!reset_n`` term the new SRAM port gates share, over a buf_2 driving 323 fF with 2.45 ns of slew. The detailed route was started as a fallback while the new tree was tried, and was stopped in its antenna reroute once F6's tree had passed the global route.

F6: the tree balanced at the gates
----------------------------------

The tree of trial G6 (``tree-gates-trials.rst``) is now the flow's (``CLOCK_TREE = gates``). On F6's placement it gave the same result in a copy of the build at three threads and in the flow at eight:

::

    [INFO FLW-0060] 312 gates and 53 ungated groups drive 696 leaf buffers.
    [INFO FLW-0063] 759 delay buffers; units end -0.138 to 0.110 ns short of their targets
    Total          3097733        414964           13.40%             3 /  3 / 168
    [INFO GRT-0018] Total wirelength: 3646491 um
    worst slack max -1.127
    worst slack min -0.014

At global route, on its parasitics at ss:

.. list-table::
   :header-rows: 1

   * - figure
     - F5
     - F6a
     - F6
   * - setup, flow SDC (ns)
     - -0.446
     - -1.687
     - -1.198
   * - setup, mode ``func``, worst and total (ns)
     - -0.446, -4.357
     -
     - -0.986, -2.638
   * - hold, mode ``func`` at ss (ns)
     - -0.039
     -
     - +0.015
   * - overflow, wire (um)
     - 152, 3,627,957
     - 147, 3,736,950
     - 168, 3,646,491

In mode ``func`` the worst endpoints are the selection unit's multiplier products, whose launch register's clock arrives 0.46 ns after the capture register's and whose carry chain runs through 1-drive cells (12.3 ns of logic at ss). On the flow's SDC the clock-gate enables of the residual store's output gate copies add misses timed from the free ``test_mode``. The detailed route started with these, as F5's had with its own.

Detailed route
--------------

The first detailed route took 27.7 minutes at twelve threads (17:59 to 18:33) and ended with no violation::

    Took 1661 seconds: detailed_route ... -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5

The flow's route step then repaired antennas and routed again: 3,327 diodes, a reroute of about 45 minutes, 424 more diodes, and a second reroute that was still at 152 violations in its fifteenth iteration at 20:00, two hours into the stage. F3's route on the same step had taken 1 h 40 min at eight threads, with five antenna rounds (3,215, 519, 100, 18 and 1 diodes). The repair stage's first round destroys every wire and routes every net again from a new global route, with its own antenna rounds, so the route step's antenna rounds are lost work. The route was stopped, the route step now skips them (``SKIP_ANTENNA_REPAIR_POST_DRT = 1`` in ``flow/config_route.mk``), and the stage ran again. Since that file is an input of the global route as well, the global route ran again too, and so did the tree stage, whose configuration had taken a comment after it ran (the stamps follow content, comments included). Both are deterministic.

The first round's antenna rounds now start from no diodes at all, so they may leave nets for the later rounds, each of which repairs antennas again.

The route step without its antenna rounds took 27 min 21 s at twelve threads (20:13 to 20:40) and ended with no violation, leaving 909 nets over the antenna rule for the repair stage::

    Took 1621 seconds: detailed_route ... -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 909 net violations.

The repair stage (``make eco``) started at 20:44. Its first round read the routed database with the three flow corners extracted, and found far fewer clock-pin and slew misses than F5's first round did on its route (one clock pin over 135 ps at tt, against 54 pins; 784 slew misses against 2,182)::

    [INFO FLW-0060] routed: setup -1.352 ns (TNS -14.527), hold -0.043 ns, 784 slew and 82 capacitance misses
    [INFO FLW-0063] 0 register clock buffers upsized to clkbuf_16.
    [INFO FLW-0065] 1 clock nets: 1 clock pins over 135.0 ps at tt get 1 buffers.
    [INFO FLW-0070] 47650 nets lose their wires and are routed again.

The setup figure is the flow's SDC, with ``test_mode`` and ``scan_en`` free. That attempt was stopped with the session. The stage ran again from its start (21:19 to 23:01, 1 h 42 min at twelve threads) and gave the same figures. Its detailed route of every net took 21 min 22 s and ended with no violation; the antenna rounds then took far longer than the route itself:

.. list-table::
   :header-rows: 1

   * - step of the first round
     - nets over the antenna rule
     - diodes
     - time
   * - detailed route of all 47,650 nets
     - 811 after it
     -
     - 21 min 22 s
   * - antenna round 1
     - 811
     - 2,862
     - 31 min 17 s
   * - antenna round 2
     - 98
     - 329
     - 25 min 2 s
   * - antenna round 3
     - 22
     - 86
     - 4 min 52 s

In the second antenna round the router's violations stood at 82 through its seventh and eighth iterations (about 5 minutes each, on little more than one core) before its stubborn-tile iteration cleared them. The round ended::

    [INFO FLW-0060] round 1: setup -0.254 ns (TNS -0.254), hold 0.028 ns, 25 slew and 0 capacitance misses
    [INFO FLW-0068] round 1: 3 nets with antenna violations.

The one setup miss is the enable of bank 6's port-1 clock gate (``u_residual_store.u_bank_6.u_macro1_gate.u_gate/GATE``), checked against the gate's own clock, which reaches it ahead of the registers behind it (required 14.32 ns, arrival 14.58 ns in the stage's end report).

Later rounds
------------

The later rounds (``make eco-rounds``) stopped at round 2's first setup move::

    Repair move sequence: UnbufferMove SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
    0* | ... | -0.253 | ... | u_residual_store.u_bank_6.u_macro1_gate.u_gate/GATE
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

These rounds repair inside an incremental global route that starts from the routed wires. Removing a buffer, the first move tried, makes the global router merge the routes of the buffer's input and output nets, and the router's merge stops where it finds no segment ending at a pin's position. F5's rounds had removed no buffer. The later rounds now repair setup with ``-skip_buffer_removal`` (``repair_later_round`` in ``flow/eco_rounds.tcl``, which leaves the first round's procedure, and so its stamp, as they were). The stage ran again from 23:42: round 2 repaired the miss by upsizing two cells (+0.077 ns, flow SDC), added 18 hold buffers and 3 buffers on nets routed round a macro, and routed 1,247 nets again; their detailed route ended with no violation, and 89 nets over the antenna rule then took 355 diodes and another reroute.

Round 2 ended::

    [INFO FLW-0060] round 2: setup 0.049 ns (TNS 0.000), hold 0.036 ns, 82 slew and 0 capacitance misses
    [INFO FLW-0068] round 2: 0 nets with antenna violations.

Its rerouted nets (long bank-bus nets among them) left more slew misses than round 1 had (82 against 25). Round 3 started at 01:33 and was stopped with that session in its antenna reroute, so the stage had written no stamp. The stage ran again from its start in the next session (03:31 to 07:18, twelve threads): round 2 gave the same figures as before, line for line, and round 3 (05:27 to 07:18) went as the stopped one had: ``repair_design`` found 328 slew and 14 capacitance violations at its margins (72 cells resized, 31 buffers in 274 nets), setup repair upsized one cell, 2 hold buffers, 9 nets still over the limit took a buffer beside a macro, and 234 nets were routed again (their detailed route ended with no violation; 15 antenna nets then took diodes and another reroute, which cleared them). Round 3 ended::

    [INFO FLW-0060] round 3: setup 0.076 ns (TNS 0.000), hold 0.037 ns, 10 slew and 0 capacitance misses
    [INFO FLW-0068] round 3: 0 nets with antenna violations.

Three rounds thus left 10 pins over the slew limit, all on nets that run round bank 5 or the macro west of it.

Final ECO
---------

``make eco-final`` (``flow/eco_final.tcl``, commit ca928d5; 07:21 to 07:47, twelve threads) took round 3's database. Its extraction at the flow's corners found the 10 slew misses on 5 nets; each net took one buffer towards its farthest load over the limit, and all five found a macro in the way (buffers at x 1,263, 1,303 and 2,026 um). The 5 nets were routed again, and one antenna net took a reroute. Its summary after the reroute gave setup +0.074 ns, hold +0.037 ns, no slew or capacitance miss and no antenna net, at the flow's corners with the flow's SDC. Filler, finishing and GDS (``make finish``) took 8 minutes.

Sign-off of F6
--------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` (commit ca928d5, 07:57 to about 09:30) ended ``SIGNOFF FAIL``: 28 checks passed and ``electrical`` failed, with 17 of its 19 items failed. Every other check passed, among them ``slack`` (42 of 42), ``clocks`` (16 of 16), ``power`` (4 of 4), ``goals`` (3 of 3), ``drc`` (3 of 3, 2,855 s), ``lvs`` (11 of 11), ``ir``, ``antenna``, ``gatesim``, ``mutants``, ``coverage``, ``bench`` (16 of 16) and ``equiv`` (6 of 6). The record wrote its figures to ``runs/signoff.csv``: power 98.008 mW on the line run's activity at tt (SRAMs an estimate), setup +0.0736 ns, hold +0.0368 ns, 455,675 um2 of cells, 2,876,160 um of wire. The own checks (``make -k signoff-checks``) passed on the same build: approved cells (35,522 synthesized instances, 43,266 in the final netlist), utilization 45.5% over the L, the floorplan checks, scan shift through 8 chains (793 x 6, 794 and 76 flops, 5,628 in all), the four-state reset run, the hold-buffer share (838 buffers, 0.92% of 455,674.5 um2) and the gate proofs.

The 17 failed items of ``electrical`` were not read: the build folder, with the sign-off's report, was lost with the machine before they were. The flow's own count at its corners was zero for slew and capacitance, so the sign-off sees pins that the flow's violator lists leave out (as on round 1's database, where it found one capacitance pin and one slew pin more than the flow), or limits that the flow's corners do not apply. F6 is therefore not signed off, and its figures in ``runs/signoff.csv`` are those of a failed run.

The items of ``electrical`` were read on a rebuild's detailed-route database (below): they are slew, capacitance and fanout in each of the two modes at each of the three corners (18 items) and the port buffers (one). With 17 of 19 failed, F6's final database failed at least five of the six fanout items or its port buffers besides slew and capacitance, although the flow counted no slew or capacitance miss: the flow does not count fanout at all, and the kit's SRAM Liberty gives every macro output a default fanout limit of 4. Whether the items failed on the design or because a timing session of the sign-off did not run (it was run with the own checks beside it, at twelve jobs) is not known; the next sign-off on the rebuilt final database decides it.

Rebuild in an empty build folder
--------------------------------

The machine's build folder was lost between sessions, and ``make finish`` ran again from an empty one on commit e19b65a (14:14 onwards; eight threads up to the global route, twelve from the detailed route). Its ``5_2_drt.odb`` has SHA-1 517c7c8e..., equal to F6's, and its first repair round gave the same summary line for line (``routed``: setup -1.352 ns, 784 slew and 82 capacitance misses; ``round 1``: setup -0.254 ns, hold +0.028 ns, 25 slew misses, 3 antenna nets). ``signoff run --only electrical -D layout=5_2_drt -j 3`` (166 s) on that detailed-route database failed 10 of its 19 items: at ss 784 pins over the slew limit (worst ``u_residual_store.u_bank_5.u_macro/din0[7]``, 2.853 ns) and 82 over capacitance in ``func`` (81 in ``shift``), at tt 143 and 4, at ff 19 slew and none over capacitance, the same in both modes but for one capacitance pin; fanout and port buffers passed. The flow's own count on the same database (784 slew, 82 capacitance) equals the sign-off's at ss.

Sign-off checks on the repair rounds' databases
-----------------------------------------------

``signoff run --only slack,clocks,electrical -D layout=5_2_eco -j 3`` on the first round's database passed ``slack`` (setup +0.076 ns, hold +0.036 ns over all modes and corners) and ``clocks``, and failed ``electrical``: 26 pins over the slew limit at ss (worst ``u_residual_store.u_bank_5.u_macro/din0[9]``, 1.831 ns against 1 ns) and one over its capacitance limit at ss and tt (``u_residual_store.u_bank_4.u_macro/dout1[23]``, 28.17 fF against 27.56 fF). The flow had counted 25 slew misses and no capacitance miss on the same database. A session on that database with the flow's slow extraction (``eco/round1_slow.spef``, whose total for the net, 24.654 fF of wire, equals the sign-off's) gave ``sta::max_capacitance_violation_count`` 0 and an empty ``report_check_types -max_capacitance -violators``, while ``report_check_types -max_capacitance -verbose`` showed that very pin as its worst, VIOLATED. The flow's ``buffer_macro_outputs`` reads the violator list, so it cannot see such a pin; this is a weakness of the repair stage, not mended in this run. Round 2's ``repair_design`` (capacitance margin 20%) buffered the net anyway: ``signoff run --only electrical -D layout=5_2_eco_round2`` passed capacitance at every corner and found 82 pins over the slew limit at ss (worst ``u_residual_store.u_bank_5.u_macro/din0[15]``, 2.459 ns), as the flow's own count of 82 did.

Rebuild from a clean checkout
-----------------------------

A clean checkout of commit e128d8b, with an empty build folder, ran ``make grt FLOW_CORES=3`` (21:20 to 22:06) beside the repair stage. Its databases equal F6's byte for byte (SHA-1 of ``2_1_floorplan.odb``, ``3_3_place_gp.odb``, ``3_5_place_dp.odb``, ``4_1_cts.odb`` and ``5_1_grt.odb``), so synthesis, placement, the tree and the global route give the same result at three threads as at eight. The rebuild went no further: the detailed route's result depends on its thread count, which is pinned at twelve, and twelve cores were in use by the repair stage.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - time
   * - synthesis and floorplan
     - 8
     - 3 min
   * - placement and legalization
     - 8
     - 31 min
   * - tree (gate-balanced)
     - 8
     - 5 min
   * - global route with its repairs
     - 8
     - 12 min
   * - detailed route, without the route step's antenna rounds
     - 12
     - 27 min
   * - repair stage, first round (route of every net 21 min, antenna rounds 61 min)
     - 12
     - 1 h 42 min
   * - later rounds: extraction of round 1 and round 2 (1,247 nets routed again, one antenna round of 355 diodes)
     - 12
     - 1 h 51 min (23:42 to 01:33)
   * - later rounds, run again from the start (round 2 as before, round 3 1 h 51 min)
     - 12
     - 3 h 47 min (03:31 to 07:18)
   * - final ECO (5 nets)
     - 12
     - 26 min
   * - filler, finishing and GDS
     - 8
     - 8 min
   * - sign-off (``-j 12``; DRC 2,855 s)
     - 12
     - about 1 h 33 min
