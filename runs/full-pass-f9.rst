Ninth full pass (F9)
====================

F9 is F6's design (RTL of commit 593719a) with a final ECO that repairs on a new global route before its one detailed route (``flow/eco_final.tcl`` of commit 5cff164 and after). It continues F7's build folder, which the machine kept: synthesis to the later-rounds stage are F7's (their inputs are unchanged, so ``make`` skipped them), and only the final ECO and finishing ran again, at twelve threads.

Why
---

Each full route of run F8 left about 35 long nets over the slew limit, different ones each time, because each repair chose its buffers on one route's extraction and the next full route moved the wires (``full-pass-f8.rst``). The global route's own report already showed those nets: ``grt_electrical.txt`` of the global-route step (F7's build) lists 538 pins over a limit on the global route's parasitics, the worst bank 5's ``din0[7]`` at 2.41 ns, where F8's closing pass found bank 5's ``din0[3]`` at 2.43 ns after two repair rounds and three full routes.

Probes (not part of the flow)
-----------------------------

* **P8**, on the later rounds' database: every net loses its wires and is routed globally (1.8 min at six threads). On the global route's parasitics 45 slew pins were over 1 ns, 163 over 0.8 ns and 669 over 0.7 ns, setup +0.008 ns (flow SDC). Then three times ``repair_design -slew_margin 20 -cap_margin 20``, legalization and a new global route of every net: 163 pins over 0.8 ns became 120, 14 and 11 (3, 1 and 3 over 1 ns); each repair took 0.3 to 1 min and each global route 1.2 to 1.4 min.
* **P9**, on F8's first-pass database and its extraction: 167 pins over 1 ns, 667 over 0.8 ns, 1,105 over 0.7 ns. A new global route of the same database gave 22, 153 and 613 on its own parasitics. Over the 324 pins in both lists the median ratio of extracted to estimated slew was 1.17; 78 of the 164 pins over 1 ns in the extraction were under 0.7 ns on the global route. So the global route's parasitics read slew short, by a sixth in the middle and by much more on some nets, and the repair on them takes two fifths of margin.
* **P10**, on the same database: the nets over the limit are driven by the placement repair's buffers (``place*``, clkbuf_8 to clkbuf_16, buf_6 and buf_8) in the channels above and below the middle bank row (y about 810 to 870 um and 1,320 to 1,350 um), with half-perimeters of 450 to 770 um and up to 172 route guides.

First attempt (F9a)
-------------------

``make finish`` at commit 5cff164 less the repair pass's buffer round the macro (the stage as first written), started 06:07, final ECO 100 minutes::

    [INFO FLW-0060] global route: setup 0.008 ns (TNS 0.000), hold 0.014 ns, 45 slew and 6 capacitance misses
    [INFO FLW-0095] global route: 669 slew pins over 0.7 ns.
    [INFO RSZ-0038] Inserted 244 buffers in 227 nets.            (and 586 cells resized)
    [INFO FLW-0060] global route, repair pass 1: setup -0.427 ns (TNS -1.299), hold -0.049 ns, 2 slew and 2 capacitance misses
    [INFO FLW-0095] global route, repair pass 1: 67 slew pins over 0.7 ns.
    [INFO RSZ-0038] Inserted 38 buffers in 47 nets.
    [INFO FLW-0095] global route, repair pass 2: 6 slew pins over 0.7 ns.
    [INFO RSZ-0038] Inserted 20 buffers in 28 nets.
    [INFO FLW-0060] global route, repair pass 3: setup -0.781 ns (TNS -4.090), hold -0.032 ns, 0 slew and 2 capacitance misses
    [INFO RSZ-0032] Inserted 21 hold buffers.                    (setup: 7 cells upsized)
    [INFO FLW-0060] global route, timing repaired: setup 0.145 ns (TNS 0.000), hold 0.026 ns, 0 slew and 1 capacitance misses
    [INFO GRT-0302] Inserted 125 jumpers for 117 nets.
    [INFO GRT-0015] Inserted 1100 diodes.
    [INFO FLW-0092] Final ECO: 58 nets over the antenna rule on the global route after its repair.
    [INFO FLW-0090] Final ECO, detailed route: 28.5 min.         (26,692 violations in the first iteration, 0 at the ninth)
    [INFO FLW-0090] Final ECO, antenna rounds: 25.4 min.         (119, 6, 2 and 2 nets; 622 diodes)
    [INFO FLW-0060] final ECO, routed: setup 0.126 ns (TNS 0.000), hold 0.036 ns, 21 slew and 0 capacitance misses
    [INFO FLW-0068] final ECO, routed: 0 nets with antenna violations.
    [INFO FLW-0093] Final ECO, repair pass 1: 530 nets to route again.
    [INFO FLW-0060] final ECO, repair pass 1: setup 0.146 ns (TNS 0.000), hold 0.036 ns, 19 slew and 0 capacitance misses
    [INFO FLW-0090] Final ECO, repair pass 1 after the detailed route: 18.2 min.
    [INFO FLW-0093] Final ECO, repair pass 2: 71 nets to route again.
    [INFO FLW-0060] final ECO, repair pass 2: setup 0.147 ns (TNS 0.000), hold 0.036 ns, 19 slew and 0 capacitance misses
    [INFO FLW-0090] Final ECO, repair pass 2 after the detailed route: 11.8 min.

Step times: global route 2.0 min, the three repair passes on the global route 5.0, 2.4 and 2.1 min, setup and hold 2.2 min, antennas on the global route 1.1 min, detailed route 28.5 min, antenna rounds 25.4 min, extraction 1.4 min, repair passes after the detailed route 18.2 and 11.8 min; filler and finishing about 5 min more. Both incremental detailed routes of the repair passes converged to no violation (530 nets in 18 minutes with their antenna rounds), unlike F8's repair pass.

So the full route after the repair on the global route left 21 slew pins, against 262 after F8's closing pass, with setup +0.126 ns and no antenna net. ``signoff run signoff/hsc.toml --only electrical -j 3`` on the finished database (244 s) passed 17 of its 19 items; the two that failed are slew at ss in both modes, on the same 19 pins as the flow's count::

    fail slew/func/ss_100C_1v60: 19 pins over; worst ANTENNA_2354/DIODE 1.157 ns (at most 1), ANTENNA_2352/DIODE 1.157 ns (at most 1)
    fail slew/shift/ss_100C_1v60: 19 pins over; ...

Capacitance at every corner, slew at tt and ff, fanout and port buffers passed. Probe P11 read the three nets of the 19 pins on that database: each is driven by a clkbuf_16 (the strongest buffer) in the channel on one side of the middle bank row and ends at registers on the other side, about 520 um apart, with 0.31 to 0.42 pF of routed wire round the macros (1.16 ns and twice 1.01 ns at the far loads, 0.38 to 0.54 ns at the driver). repair_design counted them in both passes and changed nothing on them, since its own estimate of a net runs straight across the macro. Probe P12, on the same database and extraction: repair_design as in the stage, then the final ECO's earlier rule of one buffer on the way round the macro (``buffer_far_loads``) put one buffer on each net, at (1303, 1061), (2026, 1096) and (2026, 1055) um, in the gaps between the middle row's macros, and left no pin over the limit on the resulting estimate. That rule now follows repair_design in each repair pass after the detailed route (commit 5cff164).

Second attempt (F9b)
--------------------

``make finish`` at commit 5cff164 (the stage as committed), started 08:00 on the same build folder, twelve threads. Up to the first extraction after the detailed route it repeated F9a line for line (the same counts and figures at every step, since the thread count is pinned); its repair pass after the detailed route then buffered the three nets round the macro::

    [INFO FLW-0060] final ECO, routed: setup 0.126 ns (TNS 0.000), hold 0.036 ns, 21 slew and 0 capacitance misses
    [INFO RSZ-0038] Inserted 49 buffers in 179 nets.             (and 175 cells resized)
    [INFO FLW-0084] net13652: driver at (1578, 1321), farthest load over the limit at (1559, 801), a macro in the way; 5 of 5 loads through a buffer at (1303, 1061).
    [INFO FLW-0084] net14584: driver at (1702, 747), farthest load over the limit at (1714, 1364), a macro in the way; 2 of 8 loads through a buffer at (2026, 1055).
    [INFO FLW-0084] net14537: driver at (1721, 806), farthest load over the limit at (1724, 1386), a macro in the way; 12 of 12 loads through a buffer at (2026, 1096).
    [INFO FLW-0093] Final ECO, repair pass 1: 533 nets to route again.
    [INFO FLW-0060] final ECO, repair pass 1: setup 0.137 ns (TNS 0.000), hold 0.036 ns, 0 slew and 0 capacitance misses
    [INFO FLW-0068] final ECO, repair pass 1: 0 nets with antenna violations.
    [INFO FLW-0094] Final ECO: 79 min in all.

With nothing left over a limit at the flow's corners, the second repair pass did not run. Step times of the final ECO (twelve threads, nothing else running beside it): global route 1.6 min, the three repair passes on the global route 4.3, 1.8 and 1.8 min, setup and hold 2.2 min, antennas on the global route 0.9 min, detailed route 22.6 min (26,692 violations in the first iteration, 0 at the ninth), antenna rounds 22.7 min (four rounds), extraction 1.5 min, repair pass 19.7 min (533 nets; 8,093 violations in the first iteration, 0 at the eighth, then one antenna round for 9 nets). Filler, finishing and GDS (``make finish``) took about 5 min more. The picture ``route.png`` is F9b's final DEF (``make route-picture``).

Sign-off of F9
--------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` on F9b's database (commit 5cff164 with this record's files; 09:33 to 10:16) ended::

    SIGNOFF PASS hsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed, among them ``electrical`` (19 of 19), ``slack`` (42 of 42), ``clocks`` (16 of 16), ``power`` (4 of 4), ``goals`` (3 of 3), ``drc`` (3 of 3, 2,417 s), ``lvs`` (11 of 11), ``ir``, ``antenna``, ``gatesim`` (24 of 24), ``mutants``, ``coverage``, ``bench`` (16 of 16) and ``equiv`` (6 of 6). The record wrote its figures to ``runs/signoff.csv``: power 98.33 mW on the line run's activity at tt (SRAM figures an estimate from the typical-only model) against the goal of at most 118 mW, setup +0.136 ns, hold +0.036 ns, 464,265 um2 of cells, 2,909,810 um of wire. The own checks (``make -k signoff-checks``) passed on the same build: approved cells (35,522 synthesized instances, 43,487 in the final netlist), utilization 45.6% over the L, the floorplan checks, scan shift through 8 chains (793 x 6, 794 and 76 flops, 5,628 in all), the four-state reset run, the hold-buffer share (827 buffers, 0.90% of 464,265 um2) and the gate proofs. ``make handoff`` and ``make check-handoff`` then passed on the same database.

Power by group from ``make power-table`` on this run (``power/instances.tsv``), beside release 1.0's (run F5, ``power-p0.rst``); macro figures are estimates from the typical-only SRAM model:

============  ===============  ===========
group         release 1.0 mW   F9 mW
============  ===============  ===========
macros        73.16            48.22
clock         23.23            17.58
combinational 20.53            20.51
sequential    11.93            12.03
total         128.85           98.33
============  ===============  ===========

Leakage (0.17 mW) is counted within the groups here, and was listed apart in release 1.0's table. In the clock group the 759 clkbuf_2 delay buffers of the gate-balanced tree draw 2.34 mW (release 1.0: 3,247 ``branch_delay`` clkbuf_2, 5.48 mW), and the 696 leaf buffers 5.99 mW.

Release run
-----------

``signoff run signoff/hsc.toml --release -j 12 --out build/signoff/release`` on the same database at commit 88540df (10:35 to 12:07) ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hsc: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``drc`` 3 of 3 (2,646 s) and ``lvs`` 11 of 11 (1,555 s). Not run: ``make signoff`` from a clean checkout and an empty build folder.
