Seventh full pass (F7)
======================

F7 is F6's design (RTL of commit 593719a) with a shorter repair stage after detailed routing (flow of commit 69fa5ca). The machine's build folder was empty at the start, so every stage ran again from synthesis, at eight threads up to the global route and at twelve from the detailed route on (``make finish``, started 18:16).

Why the repair stage changed
----------------------------

F6's stage times (``full-pass-f6.rst``) put the whole flow to sign-off at about nine hours, more than a working session, and most of it in the repair rounds after the first: rounds 2 and 3 took 1 h 51 min each whatever the number of nets they routed again (1,247 and 234), and took the slew misses from 25 to 82 and then 10. On the first round's database the sign-off's timing check already passed (setup +0.076 ns, hold +0.036 ns over all modes and corners); what failed there was ``electrical``, with 26 pins over the slew limit and one SRAM output over its capacitance limit that the flow's violator list left out.

The flow now:

* runs one repair round (``ECO_LAST_ROUND`` is 1 unless set, ``flow/eco_rounds.tcl``), so the later-rounds stage only extracts the first round's database and passes it on;
* runs the final ECO (``flow/eco_final.tcl``) in up to three passes while something is over a limit, each pass buffering only the nets over a slew limit (towards their farthest load over it) and the SRAM outputs over a capacitance limit, repairing hold where it misses, and routing only those nets;
* adds to each violator list the worst pin of the timer's verbose report when the list leaves it out, the weakness that F6's record found.

Stages up to the repair stage have the same inputs as F6's.

Stages to the first repair round
--------------------------------

Synthesis to the global route took 35 minutes at eight threads (18:16 to 18:50: synthesis and floorplan 3 min, placement and legalization 20 min, tree 5 min, global route 6 min), and the detailed route 26 min 34 s at twelve (18:51 to 19:17), ending with no violation. Its database, ``5_2_drt.odb``, has SHA-1 517c7c8e..., equal to F6's and to the rebuild's of the session before. The first repair round (``make eco``, 19:17 to 20:50, 1 h 33 min at twelve threads) gave F6's figures line for line::

    [INFO FLW-0060] routed: setup -1.352 ns (TNS -14.527), hold -0.043 ns, 784 slew and 82 capacitance misses
    [INFO FLW-0070] 47650 nets lose their wires and are routed again.
    [INFO FLW-0060] round 1: setup -0.254 ns (TNS -0.254), hold 0.028 ns, 25 slew and 0 capacitance misses
    [INFO FLW-0068] round 1: 3 nets with antenna violations.

The setup figure is the flow's SDC, with ``test_mode`` and ``scan_en`` free (the one miss is bank 6's port-1 clock-gate enable, as in F6). The later-rounds stage, now with no later round, extracted and wrote the database in 2 minutes (20:50 to 20:52).

Final ECO
---------

The final ECO (from 20:52) read the rounds' database, extracted it and found round 1's figures; the capacitance violator list was empty again, and the verbose report's worst pin was the SRAM output that F6's sign-off had failed::

    [INFO FLW-0085] 14 nets over the slew limit; 14 buffers.
    [INFO FLW-0086] u_residual_store.u_bank_4.u_macro/dout1[23]: over its capacitance limit in the verbose report, not in the violator list.
    [INFO FLW-0066] u_residual_store.u_bank_4.u_macro/dout1[23] drives 2 loads through a buffer at (989.77, 888.89).
    [INFO FLW-0081] Final ECO, pass 1: 15 nets to route again.

The 15 buffers were legalized (largest move 32.8 um) with every other cell locked. The detailed route of the 15 nets then ran over the whole die in its first iteration (76 s at twelve threads) and found 5,835 violations on every layer (1,975 shorts on met1, 1,594 on met2, 668 on met3, 513 on met4), far more than 15 nets can make: the router misreads the wires of a routed database that a session reads afresh, as ``destroy_all_wires`` in ``flow/eco_procs.tcl`` records for the detailed route's database. It then repaired them region by region, mostly on one core: 1,256 after the first iteration, 469 from the seventh to the tenth (about 4 minutes each), 184 from the twelfth. This also explains why F6's later rounds each took 1 h 51 min whatever the number of nets they routed again. Routing every net again in the session that repairs, as the first round does, or repairing in the session that routed, would avoid it; neither is done.

It ended with no violation at about 22:00. 31 nets were then over the antenna rule; their diodes and reroute again began with a whole-die first iteration (3,117 violations), which took until 22:46 to clear (one violation stood for six iterations), and left 9 antenna nets for a second antenna round, which started in the same way (1,278 violations in its first iteration).

The second antenna round's route came down to 14 violations by its third iteration, 2 by its twelfth and 1 by its twenty-fifth, and still held that one at its forty-first iteration at 23:49 (the router's limit is 64), mostly on one core. The session ended the run there, so the final ECO wrote no database, its figures after the pass are not known, and F7 did not reach finishing or sign-off. The flow from synthesis to that point took 5 h 33 min, of which the final ECO's one pass took 3 h (20:52 onwards).

What this run decided
---------------------

* The stages up to the first repair round reproduce F6 exactly from an empty build folder (third time), and ran faster here than in F6 (placement 20 against 31 min, global route 6 against 12 min, first repair round 1 h 33 against 1 h 42 min), all at the same thread counts.
* Adding the verbose report's worst pin to the violator lists finds the SRAM output that F6's sign-off failed on capacitance (``FLW-0086``).
* The time of every reroute after the first round goes to the router's repair of its own misread of the routed wires, not to the nets changed: 15 changed nets took about an hour before their antenna rounds, whose reroutes took 46 minutes and over an hour. Skipping the later rounds therefore saves less than F6's 3 h 47 min suggested, because the final ECO's reroutes pay the same toll.

Next step, not run: route once. The final ECO would buffer what is over a limit, put diodes on the nets that the routed database's antenna check lists, then destroy every wire and route every net from a new global route in the same session, as the first round does (whose route of all 47,650 nets took 21 to 26 minutes with no misread), and repair antennas only for what that route leaves. The cost is a full route (about 25 minutes) in place of the misread repair (about an hour per reroute).

