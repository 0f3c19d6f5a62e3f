Repair stage after detailed routing: trials on F2 (E2)
======================================================

The repair after detailed routing became a stage of its own, ``flow/eco.tcl`` (``make eco``), between the detailed route and the filler step. It reads the detailed route's database (``5_2_drt.odb``), extracts the three flow corners with the kit's OpenRCX rules in sessions of their own (``flow/extract.tcl``, shared with the hand-off views), repairs on those parasitics and routes again. Each trial below ran it on run F2's routed database (RTL 25f3172) in a build folder of its own, at four or five threads.

What the stage repairs, in its first round:

* every register buffer of the tree's hook (``register_split``, clkbuf_8) becomes clkbuf_16;
* in the trials only: leaf clock nets whose register pins spread over more than 150 um were split: the pins were halved across the longer side of their box until each group spanned at most 100 um, and each group got a copy of the driving clock buffer at its centre, on the same input net (29 nets, 67 copies on F2; F2's 397 slow clock pins sat behind 26 drivers whose nets spanned 250 to 590 um);
* ``repair_design`` with 10% slew and capacitance margin, ``repair_timing -setup`` with 0.05 ns margin and ``repair_timing -hold`` with 0.05 ns margin at all three flow corners;
* only new and changed cells are legalized (the others are locked), the nets whose pins changed lose their wires, the global router routes them incrementally, and the detailed route and its antenna rounds follow. A second round extracts again and repeats while it gains.

On F2's database the flow's own timing read setup -0.741 ns (TNS -17.0 ns) and hold -0.059 ns, with 1,917 slew and 86 capacitance misses. The slew and capacitance counts and the hold figure equal sign-off's. The setup figure is worse than sign-off's -0.134 ns because the flow's SDC leaves ``test_mode`` free, so that shift-mode paths get hold repair, and its paths into the copies of the clock gates (``u_residual_store.u_tag_gate.u_gate_copy1``, -0.358 ns read with sign-off's parasitics) are not timed in mode ``func``, where ``test_mode`` is 0. Read with sign-off's own SPEF and the sign-off SDC, the same database gives -0.134 ns.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - E2a
     - the first version: the changed nets (1,789) lose their wires
     - repairs ran (387 slew and 8 capacitance nets, 36 setup endpoints, 129 hold buffers); the detailed route stopped at once on a wire it had written itself (DRT-1010, non-orthogonal segment on ``net86``, bank 7's ``din0[27]``)
   * - E2b
     - also the 1,799 nets whose wire turns just before a point with a wire extension lose their wires: the router's reader joins the point before the turn to the one after it
     - the route ran, but its first iteration ended with 403,774 violations (208,590 shorts on met2), against 26,987 for a whole fresh route; stopped
   * - check
     - ``drt::check_drc`` on F2's routed database, read afresh and unchanged
     - over 30,000 markers (the report stops at 10,000 each of shorts, spacing and minimum area), where sign-off's routing check of the same database finds 600 minimum-area markers; re-encoding the 1,798 turned wires with a junction at the turn left the count unchanged, so the router misreads more than that pattern
   * - E2c
     - the stage's first detailed route starts from the guides alone: every net loses its wires, the guides stay
     - the route converged as a fresh one does (30,038 markers after the first iteration, none after the eleventh; 58 minutes of detailed routing at five threads after 6 minutes of pin access); antenna rounds 140, 12 and 3 nets. After the round the flow read 372 slew and 11 capacitance misses (from 1,917 and 86), but hold -0.935 ns on scan inputs (``u_residual_store.write_data[56]``, SCD) and setup -4.941 ns, so the clock-net split was taken out of the stage (see below)

The router cannot take up a routed database that it reads afresh, in this OpenROAD version. The repair stage therefore routes every net again once, from the guides, and only its later routes in the same session are incremental.

The clock-net split moved the arrival of whole units: after E2c's first round, hold on scan inputs of the residual store's write registers, whose gated leaf net had been split, read -0.935 ns, against -0.059 ns before. The likely cause is the copies' input wire, up to a few hundred micrometres, on a net that a clkbuf_2 of the balancing or a leaf buffer drives; this was not confirmed by a path report. The split was taken out, the register buffers stay clkbuf_16, and clock-pin slew on the spread nets stays open. The stage then runs one round by default, since its first route starts from the guides and takes about an hour at eight threads; more rounds are set with ECO_ROUNDS.

Trial E3: the stage's repairs on run F3's repaired database
-----------------------------------------------------------

Run F3 left setup -2.140 ns, ``dl_data[10]`` -0.828 ns, 371 slew and 10 capacitance misses at ss, and 92 clock pins over 150 ps at tt. Both setup misses ran through a clkbuf_1 (``wire20926``, ``wire20931``) that the stage's ``repair_design`` had put on 235 to 374 fF of wire. The stage's log gave the cause: ``[WARNING EST-0027] no estimated parasitics. Using wire load models.`` before each repair. ``read_spef`` gives the timer its parasitics but sets no source for the resizer, so every net that a repair changes or makes is timed on the wire-load model, which reads almost no wire.

E3 read F3's ``5_2_eco.odb`` in a scratch build folder (five threads), extracted the three corners as the stage does, and ran the repairs without a route (probe scripts, not committed). The flow's own timing before: setup -4.558 ns, hold -0.010 ns, 370 slew and 10 capacitance misses.

.. list-table::
   :header-rows: 1

   * - probe
     - change
     - result
   * - E3a
     - ``est::set_parasitics_src global_routing`` after ``read_spef``
     - ``repair_design`` stopped at once: ``RSZ-0074 Failed to build tree from global routes for pin '_24096_/Y' ... found route to 1 pins, expected 2``; the guides stored in the database no longer match every net after the antenna rounds
   * - E3b
     - ``est::set_parasitics_src placement``, margins as in F3 (10%)
     - no EST-0027; ``repair_design`` found 172 slew and 7 capacitance violations and left 136 slew and 1 capacitance misses; setup -4.558 -> -0.097 ns (the flow's worst paths ran through the same clkbuf_1), +0.097 ns after ``repair_timing``; hold +0.050 ns after 21 buffers
   * - E3c
     - as E3b, then a buffer for each group of clock pins over 135 ps at tt (at most 12 pins within 100 um, fed from the same net); ``repair_design`` with 40% slew and 20% capacitance margin, twice
     - clock pins over 150 ps at tt 113 -> 0 (24 nets, 217 pins over 135 ps, 53 buffers; worst 133.5 ps, 130.1 ps after the later repairs); hold -0.010 -> -0.123 ns from the new stage; ``repair_design`` 2,104 slew and 23 capacitance violations with the margins, 1,787 cells resized and 309 buffers, then 4 slew and 0 capacitance misses (the second pass changed one cell); setup +0.256 ns; hold +0.050 ns after 125 buffers

The remaining misses of E3b were on nets that ``repair_design`` judged by their placement estimate, which reads the routed wire short (bank inputs ``din0`` at 1.1 to 1.4 ns, for example); a margin of 40% covers it. The clock-pin buffers add one stage to the pins they serve, less what the sharper edge gains (hold moved by 0.11 ns at worst, which the hold repair took up). The stage now takes all three changes and runs up to three rounds while they gain (run F4).

Probe E4: an incremental route on F4's repaired database, read afresh
---------------------------------------------------------------------

F2's routed database could not be routed incrementally after it was read again (E2a, E2b). E4 read run F4's ``5_2_eco.odb`` in a scratch build folder at two threads, started an incremental global route with the congestion allowance set, took the wires off 20 signal nets of the lanes, ended the incremental global route and ran ``detailed_route`` (probe script, not committed). Pin access took 16 min 35 s at two threads; the route found 11 violations after its first iteration and none after its second (about 5 minutes each), with no DRT-1010 and a total wire length of 2,843,995 um. The repair stage's own routes leave a database that the router takes up again, so a further round may run in a session of its own and route only what it changes. Whether every database that the stage writes reads back so is not shown by one probe.

Trial E5: the stage's second round on F4's database, in a session of its own
----------------------------------------------------------------------------

E5 ran ``flow/eco.tcl`` of commit 7dfc763 from its second round (incremental global route with the congestion allowance set, no upsizing of register buffers) on F4's ``5_2_eco.odb``, in a scratch build folder at eight threads, while F4's sign-off ran (trial script, not committed; 40 minutes, 04:39 to 05:18). The flow's own timing on its extraction of F4's database: setup -0.704 ns (TNS -10.151 ns, which counts the paths from the free ``test_mode`` into the clock-gate copies), hold -0.155 ns, 116 slew and 1 capacitance misses. The round: 2 clock-pin buffers for 7 pins on 2 nets; ``repair_design`` on 683 slew and 12 capacitance violations with its margins (456 cells resized, 84 buffers in 257 nets); setup on 27 endpoints (8 cells resized); 30 hold buffers; 1,332 nets routed again incrementally (13 minutes of detailed routing); antenna rounds 45 and 4 nets (188 and 14 diodes), none left. After it: setup -0.295 ns (TNS -4.049 ns, flow SDC), hold +0.032 ns, 52 slew and 1 capacitance misses, no antenna violation. No sign-off ran on its database. It shows that a second round on the routed wires closes hold and the antennas and cuts the slew misses by half; the stage takes it as ``ECO_ROUNDS=2`` in one session, or as a round in a session of its own now that probe E4 showed the database reads back.

Trials E6 and E7: the later rounds as a stage of their own, and slew that the resizer cannot see
------------------------------------------------------------------------------------------------

The repair stage became two flow stages: ``make eco`` runs the first round on the detailed route's database (``flow/eco.tcl``, writes ``5_2_eco.odb``), and ``make eco-rounds`` runs the later rounds in a session of their own on that database (``flow/eco_rounds.tcl``, rounds 2 and 3 unless ``ECO_LAST_ROUND`` says otherwise), with the procedures that both share in ``flow/eco_procs.tcl``. Each round now also buffers a macro output that is over its capacitance limit after ``repair_design``, at the pin.

E6 ran ``flow/eco_rounds.tcl`` (before the slew buffers below) on run F4's ``5_2_eco.odb`` in a scratch build folder at six threads, 61 minutes (05:59 to 07:00). Before: setup -0.704 ns (flow SDC), hold -0.155 ns, 116 slew and 1 capacitance misses, 2 antenna nets. The round: 2 clock-pin buffers for 7 pins; ``repair_design`` on 683 slew and 12 capacitance violations with its margins (456 cells resized, 84 buffers in 257 nets); the spectrum SRAM's ``dout0[0]`` behind a buffer; setup on 27 endpoints (8 cells resized); 30 hold buffers; 1,333 nets routed again; antenna rounds 44, 4 and 1 nets (188, 18 and 4 diodes). After: setup -0.274 ns (TNS -3.340 ns), hold +0.028 ns, 52 slew and no capacitance miss, no antenna violation. Its third round was stopped, since the slew misses it left sit on nets that a round leaves as they are.

Why: a probe on E5's database (probe script, not committed) listed the nets over the slew limit. The worst five are each driven by a clkbuf_16 that placement's repair put at the north edge of bank 5 (y 1,318 to 1,331 um), with their one or two loads at its south edge (y 796 to 851 um). Every SRAM blocks met1 to met4, so the routed net goes round the macro: ``net13576`` carries 442 fF and 2.86 kOhm at ss (1.5 ns of slew). ``repair_design`` sees the miss on the extracted parasitics but plans its buffers on a Steiner estimate that runs straight across the macro, so it inserts nothing; a later round does not help either, since the net does not change. Two more nets cross bank 4 and bank 5 northward, one has its loads at an SRAM input, and the rest are short nets of a weak driver.

The later rounds therefore give each net still over the limit after the round's repairs a buffer (buf_8) half-way between the driver and the centre of its loads; where that point lies on a macro that holds none of the net's pins it moves 20 um clear of the macro's side that the route can pass, and the buffer takes the loads on the macro's far side. E7 ran that round on E6's database (six threads, 29 minutes, 07:01 to 07:30), in a version that still chose the buffer's loads by distance alone and still counted the SRAM whose input pin a net ends on as in the way: ``repair_design`` 276 slew and 11 capacitance violations (71 resized, 14 buffers in 216 nets), 2 setup endpoints, 7 hold buffers; 11 nets still over the limit, 9 buffers (two skipped, one of them ``net13618``, whose loads lay nearer its driver than the buffer by the straight measure, and the SRAM input ``u_bank_0.wdata0[22]``); no hold miss after them; 208 nets routed again, one antenna round of 2 nets (4 diodes). After: setup -0.021 ns (TNS -0.046 ns, flow SDC), hold +0.032 ns, 4 slew misses on the two skipped nets (1.42 ns and 1.21 ns), no capacitance miss and no antenna violation. The script then stopped on its last line: the session reads its script as it runs, and the script had been edited during the run (to the rule above); the round's database had been written. The flow's stage has the corrected rule. No sign-off ran on E6's or E7's database.

Trial E8: a final ECO on F6's second round, repairing only what is over a limit
--------------------------------------------------------------------------------

F6's later rounds changed hundreds of nets each (round 2: 1,247 nets routed again) at the margins of ``repair_design`` and of the setup and hold repairs, and the new routes left misses of their own (round 1: 25 slew misses, round 2: 82). A final stage (``flow/eco_final.tcl``, ``make eco-final``) now follows the later rounds: it extracts the flow corners, buffers only the nets over the slew limit and the macro outputs over their capacitance limit, repairs hold only where it misses, and routes only those nets.

E8 ran the first version of that script, which buffered each net with the later rounds' own rule (``buffer_routed_slew``: half-way to the centre of the loads, a macro that holds one of the net's pins not counted as in the way), on F6's ``5_2_eco_round2.odb`` in a scratch build folder at three threads (03:51 to 06:57, about 3 h 5 min). Before: setup +0.049 ns (flow SDC), hold +0.036 ns, 82 slew and no capacitance misses, no antenna net. The stage: 16 nets over the limit, 16 buffers, no hold repair, 16 nets routed again (22 min 47 s of detailed routing at three threads, no violation left); antenna rounds of 9 nets (45 diodes; their legalization moved 36 cells, and the reroute took 2 h 5 min, most of it in iterations stuck at 71 to 83 violations on one core) and 3 nets (11 diodes, 18 min). After: setup +0.037 ns, hold +0.036 ns, **14 slew misses** on 5 nets, no capacitance miss, no antenna violation.

A probe on its database and extraction (probe script, not committed) showed why the 5 nets stayed over. The worst, ``routed_slew_net19597``, carries 366 fF and 3.26 kOhm at ss to one load, ``u_bank_5.u_macro/din0[15]`` at (1,526, 1,304) um on the north edge of bank 5, which is mirrored so that its pins face north, from a buffer at (1,518, 871) south of it: the net had ten loads beside its driver and one beyond the macro, so the centre of its loads lay by the driver and so did the buffer, and the macro holding the far pin did not count as in the way. The same rule put a buffer of ``net14223`` at (1,548, 969), inside bank 5's outline, which legalization moved to its south edge. The final stage therefore puts its buffer towards the net's farthest load over the limit, counts a macro as in the way whenever the box spanned by the driver and that load overlaps its inside, and stands the buffer 20 um clear of the macro's nearer side, half-way along the crossing. The probe ran that rule on E8's result without a route: all 5 nets found a macro in the way and took a buffer at the west side of bank 5 or of the macro west of it (x 1,263 to 1,303 um). Whether the routed result is clean is shown only by F6's own final stage.
