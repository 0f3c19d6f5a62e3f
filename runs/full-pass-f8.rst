Eighth full pass (F8)
=====================

F8 is F6's design (RTL of commit 593719a) with the final ECO routing every net afresh instead of rerouting the nets it changes (flow of this record's commit). It continues F7's build folder, which the machine kept: synthesis to the later-rounds stage are F7's (their inputs are unchanged, so ``make`` skipped them), and only the final ECO ran again, at twelve threads.

Why
---

F7's final ECO rerouted 15 nets and spent 3 hours on it (``full-pass-f7.rst``): every detailed route that starts from a routed database begins with an iteration over the whole die that finds thousands of violations, and then repairs them mostly on one core. The first repair round, which destroys every wire and routes all nets from a new global route, took 19 minutes for that route. So the final ECO was changed to route once: buffer, then destroy every wire, then a new global route and one detailed route of every net in the same session.

First pass: route once, in one session
--------------------------------------

The first version of the stage (the loop of up to four passes in one session, an uncommitted version of the stage's script between commits 48980d0 and 9026a02; ``make eco-final``, started 00:15; its first pass is what ``flow/eco_final.tcl`` now runs alone, the same steps in the same order) read the later rounds' database and its extraction, and buffered every net within a tenth of the slew limit (0.9 ns) and the SRAM output that the capacitance list leaves out::

    [INFO FLW-0060] final ECO, in: setup -0.254 ns (TNS -0.254), hold 0.028 ns, 25 slew and 0 capacitance misses
    [INFO FLW-0085] 40 nets over the slew limit; 40 buffers.
    [INFO FLW-0070] 48077 nets lose their wires and are routed again.
    [INFO FLW-0060] final ECO, pass 1: setup -0.109 ns (TNS -0.109), hold 0.022 ns, 167 slew and 3 capacitance misses
    [INFO FLW-0068] final ECO, pass 1: 330 nets with antenna violations.
    [INFO FLW-0090] Final ECO, pass 1: 26 min.

The route of all 48,077 nets took 26 minutes from the buffering to the extraction, with no detailed-route violation at its end (27,059 in its first iteration, 0 at its ninth). But the new wires left more than the old ones: 167 pins on 33 nets over the slew limit and 3 SRAM outputs over their capacitance limit, against 25 and 1, and 330 antenna nets against 3. A probe on that database with its extraction (not part of the flow) read the 33 nets: most are driven by the placement repair's buffers (``place*``), run 450 to 770 um with a macro in the way, and many carry 5 to 19 diodes from the first round's three antenna rounds; the database held 3,277 diodes. So a full route moves each long net enough that a tenth of margin does not hold it under the limit, and its antenna misses are of the order of a full route's, not of the nets changed.

The second pass, in the same session, stopped at its first step::

    [INFO GRT-0012] Found 330 antenna violations.
    [INFO GRT-0015] Inserted 1215 diodes.
    [INFO GRT-0009] rerouting 330 nets.
    [ERROR EST-0104] inconsistent parasitics state

repair_antennas had run after the session's second set of SPEF files was read. The pass's database and extraction were kept (``eco/final1.odb``). Two more probes on that database (not part of the flow): in a fresh session, repair_antennas on its wires ran in 47 seconds and took the wires off the 330 nets; after destroying every wire and a new global route (112 seconds), the antenna check on the global route counted 462 nets, and repair_antennas at no ratio margin left 58, with 122 jumpers on 115 nets and 1,236 diodes. On the same extraction, 33 nets had a pin over 1.0 ns, 62 over 0.9, 94 over 0.85, 130 over 0.8 and 186 over 0.75.

Closing pass, in a session of its own
-------------------------------------

The stage is now two sessions (``flow/eco_final.tcl``, the first pass as it ran, and ``flow/eco_close.tcl``). The closing pass reads the first pass's database and SPEF files once, buffers every net within a fifth of the slew limit, buffers the SRAM outputs over their capacitance limit, destroys every wire, routes globally, repairs antennas on the global route before the detailed route, routes in detail once, and then runs up to four antenna rounds in the same session. It was started by hand on the first pass's database at 01:00 with the same command line as ``make eco-final`` gives it::

    [INFO FLW-0060] final ECO, closing pass in: setup -0.109 ns (TNS -0.109), hold 0.022 ns, 167 slew and 3 capacitance misses
    [INFO FLW-0085] 130 nets over the slew limit; 128 buffers.
    [INFO FLW-0067] 3 macro outputs over their capacitance limit get a buffer.
    [INFO GRT-0012] Found 452 antenna violations.
    [INFO GRT-0302] Inserted 115 jumpers for 108 nets.
    [INFO GRT-0015] Inserted 1219 diodes.
    [INFO FLW-0092] Final ECO, closing pass: 62 nets over the antenna rule on the global route after its repair.

Two of the 130 nets got no buffer (FLW-0083: no load lay nearer the buffer's place than the driver). The detailed route of every net took 22 minutes (01:03 to 01:25; 27,108 violations in its first iteration, 0 at its tenth). Its own antenna check then counted 121 nets, which took 473 diodes.
The second antenna round took 11 nets (47 diodes, 5 minutes) and the third 1 net (5 diodes, 3 minutes), after which no antenna net was left. The closing pass took 43 minutes from its buffering, and its extraction read::

    [INFO FLW-0060] final ECO, closing pass: setup -0.957 ns (TNS -28.548), hold 0.036 ns, 262 slew and 2 capacitance misses
    [INFO FLW-0068] final ECO, closing pass: 0 nets with antenna violations.

So the antennas closed, and the slew did not: the new route put 262 pins on 40 nets over the limit, and a lane multiplier path missed setup by 0.957 ns behind an operand net (``place13933``, buf_8) of 0.521 pF with 2.2 ns of slew at its far load, a net that had been under the selection mark before. The database then held 5,021 diodes. Finishing ran on it (``make finish``, 4 min 49 s), and ``signoff run --only electrical -j 3`` read it (256 s), to learn which of the check's 19 items the flow's own counts miss (F6's failures had not been read)::

    FAIL  electrical   9 of 19 items passed, 256 s
            fail slew/func/ss_100C_1v60: 271 pins over; worst u_residual_store.u_bank_5.u_macro/din0[3] 2.439 ns (at most 1), ANTENNA_899/DIODE 2.354 ns (at most 1)
            fail capacitance/func/ss_100C_1v60: 2 pins over; worst place13849/X 547.9 fF (at most 495.3), u_residual_store.u_bank_4.u_macro/dout1[1] 28.66 fF (at most 27.56)
            fail slew/func/tt_025C_1v80: 55 pins over; ...
            fail capacitance/func/tt_025C_1v80: 1 pins over; worst u_residual_store.u_bank_3.u_macro/dout1[2] 27.64 fF (at most 27.56)
            fail slew/func/ff_n40C_1v95: 17 pins over; ...
            (the same five for mode shift)

So the fanout items and the port buffers pass, and the failures are the slew and capacitance the flow counts: 271 slew pins at ss against the flow's 262. Two points the flow does not see: a cell output (``place13849/X``, 547.9 fF against 495.3 fF) that the flow's capacitance count left out, and an SRAM output over its limit at tt only (the flow's count is over all its corners, but its verbose worst pin is one). This database was not signed off further.

What the first version decided
------------------------------

* A full route is fast (22 to 26 minutes for every net at twelve threads) but, with this placement, each one leaves about 35 long nets over the slew limit and a few hundred antenna nets, and they are not the same nets from one route to the next. Buffering by margin before it does not close the slew limit.
* Antenna rounds that route again in the session that routed are short (7, 5 and 3 minutes), and so cost little in repair; a reroute in a session that read a routed database (F7) cost over an hour for 15 nets.
* A second extraction read in one session followed by repair_antennas stopped with EST-0104. Probes on the first pass's database (not part of the flow): repair_antennas after a second extraction read, with no detailed route in the session, passed; with ``estimate_parasitics -placement`` before that read, it passed too, but a buffer inserted after it then stopped with EST-0104.

Closing pass, second version: repair in the session that routed
---------------------------------------------------------------

``flow/eco_close.tcl`` now follows its full route and antenna rounds with up to two repair passes in the same session: each estimates every net from placement (which clears the estimator's list of invalid nets), reads a new extraction, buffers within a tenth of the slew limit and the SRAM outputs over their capacitance limit, repairs setup and hold where they miss, legalizes, routes only the nets whose pins changed (incremental global route, then the detailed route), runs its antenna rounds with an estimate before each repair, and extracts again. It was started by hand at 01:52 with the same command line as ``make eco-final`` gives it; its full route repeats the first version's.

Its full route, antenna rounds and figures repeated the first version's exactly (43 minutes; setup -0.957 ns, 262 slew pins, 0 antenna nets). The repair pass then read its extraction without a stop (so the estimate before the read served), buffered 59 nets (57 buffers; two had no load to move) and one SRAM output, and repair_timing resized the 2 instances of the 2 endpoints still missing setup::

    [INFO FLW-0085] 59 nets over the slew limit; 57 buffers.
    [INFO FLW-0067] 1 macro outputs over their capacitance limit get a buffer.
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    [INFO FLW-0093] Final ECO, repair pass 1: 62 nets to route again.

The detailed route of those 62 nets in the same session began with 6,261 violations over the whole die (met1 and met2 shorts mostly), came to 319 by its seventh iteration, 8 by about its twenty-fifth and 2 (one short on met2, one on met4) by its thirtieth, and still held those 2 at its fiftieth iteration at 04:44; its fifty-first iteration took over 20 minutes on one core. The run was stopped at 05:13, 3 h 21 min after the closing pass started, with no final database. So routing again in the session that routed does not by itself avoid the long tail that F7 met: the antenna rounds' routes were short, the repair pass's was not. The two violations' place was not read (the router writes its report at the end); the final ECO asks for many of its buffers at the same few places 20 um beside the macros: over the first pass, the closing pass and its repair pass, 83 at x = 1303 um with y between 1,000 and 1,200 um, and 44 at x = 2,026 or 2,066 um (from the FLW-0084 lines), which legalization then packs around those points. That is the first suspect.

A probe on the closing pass's database (before the repair pass; not part of the flow) counted the cells in the two strips where the final ECO asks for most of its buffers: between x = 1,250 and 1,330 um and y = 1,000 and 1,200 um, 96 cells (1,506 um2 in 16,000 um2), 85 of them final-ECO buffers; between x = 1,990 and 2,100 um over the same height, 38 cells, 34 of them final-ECO buffers. Each of those buffers brings two long nets into the strip, so the ECO's buffering concentrates routing there, on top of the channel traffic between the bank rows.

What F8 decided
---------------

* Routing every net afresh closes antennas in about an hour (full route, repair on the global route, three short antenna rounds), but does not close the slew limit: each full route leaves about 35 long nets over it, different ones each time.
* Repair in the session that routed avoids EST-0104 with a placement estimate before each extraction read, but its reroute of 62 nets ran into the same long tail of a few violations that F7's reroute of 15 nets did.
* The final ECO's buffer rule sends most buffers to the same few points beside the macros; that and the slew limit on the 450 to 770 um nets between the bank rows are the causes to work on next: repair those nets before the first detailed route with buffers spread along the route (or a placement that shortens them), so that the full route after it has nothing to repair but antennas.

F8 has no final database, so nothing of it was signed off. Stage times of F8: first pass 26 min; closing pass 43 min (global route and antenna repair 3 min, detailed route 22 min, antenna rounds 15 min); repair pass stopped after 2 h 30 min in its detailed route. The flow stages before the final ECO are F7's.
