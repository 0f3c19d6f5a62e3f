Tenth full pass (F10): release 1.1 from a clean checkout
========================================================

F10 is the rebuild of F9 from committed files. We cloned commit 624a07b into a new folder, linked its ``build`` to an empty folder, and ran ``make signoff SIGNOFF_CORES=12`` (21:17 to 23:55). The flow ran every stage from synthesis, at eight threads up to the global route and at twelve from the detailed route on, with nothing else running beside it but the function checks below (9 minutes at three threads, during the detailed route). Its RTL, constraints, flow and lock are those of F9 (RTL of commit 593719a, flow of commit 5cff164); the commits after 624a07b change only documents and run records.

Result
------

The flow gave F9's figures line for line. The detailed-route database ``5_2_drt.odb`` has SHA-1 517c7c8e..., as in F6 and F7, the first repair round ended as F7's did, and the final ECO repeated F9b's counts at every step::

    [INFO FLW-0060] round 1: setup -0.254 ns (TNS -0.254), hold 0.028 ns, 25 slew and 0 capacitance misses
    [INFO FLW-0095] global route: 669 slew pins over 0.7 ns.
    [INFO FLW-0095] global route, repair pass 1: 67 slew pins over 0.7 ns.
    [INFO FLW-0060] global route, timing repaired: setup 0.145 ns (TNS 0.000), hold 0.026 ns, 0 slew and 1 capacitance misses
    [INFO FLW-0092] Final ECO: 58 nets over the antenna rule on the global route after its repair.
    [INFO FLW-0060] final ECO, routed: setup 0.126 ns (TNS 0.000), hold 0.036 ns, 21 slew and 0 capacitance misses
    [INFO FLW-0093] Final ECO, repair pass 1: 533 nets to route again.
    [INFO FLW-0060] final ECO, repair pass 1: setup 0.137 ns (TNS 0.000), hold 0.036 ns, 0 slew and 0 capacitance misses
    [INFO FLW-0094] Final ECO: 46 min in all.

The sign-off run in ``make signoff`` ended::

    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=35512 ... cell_area_um2=4.6427e+05 wire_length_um=2.9098e+06 power_mw=98.331 period_ns=12.5 setup_slack_ns=0.13625 hold_slack_ns=0.036108 ...
    SIGNOFF PASS hsc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``record`` compared all 17 figures with ``runs/signoff.csv`` (F9's), and they agree. ``lock`` was not applicable because the new folder has no locked limits beside it, so nothing was compared there. In the main checkout, ``make function SIGNOFF_CORES=3`` at commit 814a9b2 passed ``lock`` (3 of 3), ``design``, ``bench`` (16 of 16), ``coverage`` and ``mutants`` in 8 min 55 s. The own checks in ``make signoff`` passed: approved cells (35,522 synthesized instances, 43,487 in the final netlist), utilization 45.6% over the L, the floorplan and scan targets, scan shift through the 8 chains (793 x 6, 794 and 76 flops), the four-state reset run, the hold-buffer share (827 buffers, 0.90% of 464,265 um2) and the gate proofs. ``make handoff`` (3 min) and ``make check-handoff`` then passed on the same database, and the ``clk`` latency in the ss model is 3.91 to 4.55 ns, as in F9's.

Stage times
-----------

The machine ran the same work faster than in F7 and F9 (the sign-off's ``drc`` took 1,400 s against 2,417 s for F9), so the times below compare stages within this run, not the flow against earlier runs.

============================================  ==========  ================
stage                                         threads     F10
============================================  ==========  ================
synthesis and floorplan                       8           1.3 min
placement and legalization                    8           12 min
clock tree                                    8           2.3 min
global route                                  8           3.2 min
detailed route                                12          13 min
repair stage, first round                     12          52 min
later rounds (extraction only)                12          1.1 min
final ECO                                     12          46 min
filler, finishing and GDS                     8           2.7 min
sign-off run                                  12          23 min
own checks                                                1.3 min
``make signoff`` in all                                   2 h 38 min
============================================  ==========  ================

Inside the final ECO: global route 0.9 min, the three repair passes on it 2.7, 1.1 and 1.2 min, setup and hold 1.1 min, antennas on the global route 0.6 min, detailed route 15.2 min, four antenna rounds 12.4 min, extraction 0.6 min, one repair pass after the detailed route 9.7 min (533 nets).

Release run
-----------

``signoff run signoff/hsc.toml --release -j 12 --out build/signoff/release`` in the main checkout at commit 316a732, on F10's build folder (00:04 to 00:28), ended::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  drc          3 of 3 items passed, 1408 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hsc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not made for F10: a picture of its layout (``route.png`` stays F9's, whose figures F10 repeats).
