Bench and mutants
=================

The bench (``tb/``) was written from the specification and the interface, and checks every downlink word against the model's vectors. It runs eleven cases under Verilator.

B1
--

``signoff run signoff/hsc.toml --only lock,design,bench`` on baabeb4: design 14 of 14, bench 15 of 15, ``bench_block_cycles`` = 26,836 (under the 31,250 limit), about 15 s of simulation in all. The pass turnaround assertion (at most 100 cycles) and the ownership assertions were live in every run. The measured turnaround is 74 cycles.

Mutants, first draw (M1, commit 4ce3846)
----------------------------------------

::

    FAIL  mutants      1 of 2 items passed, 344 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

The survivors showed four gaps in the bench: slot ownership was never tested with p >= 2 and the coder a block behind, no field reached the Golomb-Rice parameter k = 10, two refetches never queued behind a load, and the downlink never stalled at a block's last word. The run ``backlog`` (downlink held at pass 1 of block 0 until block 1 starts, then at pass 7 for 17,000 cycles) and an end-of-block stall in ``stalls`` closed them. The fetch model now also drives junk into the unused sample bits [15:12].

Mutants after the fix (M2, commit baabeb4)
------------------------------------------

::

    PASS  mutants      2 of 2 items passed, 354 s

.. list-table:: Survivors left, none of which changes a port
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - chip select of S port 0 stuck on
     - an idle port then repeats its last read, which nothing uses
   * - bit 3 of the quantizer's saturation constant
     - the saturated value stays far above the clamp of 2^(W-2)
   * - quotient bit 21 at the pick
     - the 24 division steps shift it out before the result is taken
   * - a clock-gate enable of the coder's pick queue stuck on
     - the gated registers load only with their own write enable
   * - (control) the reset term of two clock-gate enables inverted
     - the gate then stays open in operation, which costs only power
   * - (control) the divider's busy flag not reset
     - a spurious division ends long before the next pick overwrites it

Random starts
-------------

From a random start (``+verilator+rand+reset+2``, seed 13) the load's beat counter never took its reset. Its clock gate was closed during reset and the synchronized reset never fell, because it started at 0. Every clock gate now opens while its reset is held, and seeds 5, 13, 17 and 23 pass in workload, core_reset, apb_reset and stalls. Gate-level simulation has not been run yet.

Directed cases for R11 to R14 (B2, M3, V1)
-------------------------------------------

The fetch model now ends each acquisition: it takes the request for the block after the last one and never answers it, as an in-order controller does for a block that is not in the frame buffer yet. It also keeps to the retention rule of the interface and scrambles block n once it takes the request for block n + 1. ``backlog`` was changed to end the acquisition after block 1 with the downlink held at its pass 10, so that the last refetches of the last block come late.

On the RTL of bb1fd82, ``backlog`` fails, as R11 and R12 predict::

    pixel request for block 1, freed when block 2 was requested at 708768.750 ns

With the retention check switched off in a scratch copy, the same run hangs until the watchdog at 85,000 cycles. On the fixed RTL (020a22d) block 2 is requested 378 cycles after the hold ends, once pixel 12's refetch has returned, and block 1 ends with ``dl_last``.

The reset runs sweep 80 pulses of 12.5 ns over the capture edges of the crossings, each followed by an APB access in the first cycle after release. The assertions ``snapshot_stable`` and ``status_stable`` (held copy unchanged over the two edges before each capture) did not fire on the old RTL in these runs, and each fires on a copy with the acknowledge synchronizer removed. R14 rests on the counted margins in the specification rather than on a failing run.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - B2
     - ``signoff run --only design,bench``, 020a22d
     - design 14 of 14, bench 15 of 15 (11 runs), ``bench_block_cycles`` = 26,836, 15.4 s of simulation
   * - M3
     - ``signoff run --only design,bench,mutants``, 020a22d
     - 26 of 30 caught (3 proved equivalent), 16 of 20 in control, both bars met
   * - V1
     - ``signoff run --only design,bench,coverage``, 020a22d
     - lines 99.3% (1,350 of 1,360), branches 99.0% (496 of 501), no exclusion

The ten lines and five branches left are the default arm of the coder's phase case (codes 14 and 15 are never loaded), the 24-bit saturation of x' and of the brightness in the lane (the largest residual spectrum stays below 2^23), and the upper clamp of vq in the quantizer (no projection exceeds 1). They stay in the figures, since the bar is met without exclusions.

Weak points: ``backlog``'s holds are fixed cycle counts chosen for the present block timing, not events at the ports. The new reset guards change only timing, so a mutant that sticks the core guard on survives. The old case of two refetches queued behind a load can no longer happen.

Line run (B3, M4, V2)
---------------------

The run ``line`` carries one image line at full rate: the 16 blocks of the scene ``line`` (1,024 pixels) at p = 12 and W = 12, with every fetch request answered after four cycles and no gap between beats, and ``dl_ready`` held high. Each block's stream is matched word by word against the model. The run prints ``block_cycles`` as the workload does, and ``line_cycles`` from the request of block 0 to the last word of block 15, which must not exceed 500,000 (one line at 160 lines/s).

``signoff run signoff/hsc.toml --only lock,design,bench --out build/signoff/line -v`` on e62be57 with the line run added::

    PASS  bench        16 of 16 items passed, 125 s
            pass run/test=line: BENCH PASS
    figures: bench_block_cycles=26836 bench_min_block_cycles=26836 bench_max_block_cycles=26836
             bench_line_cycles=4.2952e+05 ... rtl_simulation_s=25.567

.. list-table::
   :header-rows: 1

   * - figure
     - workload
     - line
   * - largest block interval
     - 26,836
     - 26,836
   * - line, request of block 0 to the last word of block 15
     - not measured
     - 429,525 (limit 500,000)
   * - simulation time
     - 2.9 s
     - 12.6 s

The twelve runs take 25.6 s of simulation together, against 40 s allowed. The sixteen intervals of the line are 26,835 or 26,836 cycles, so the block time does not depend on the scene, and the line keeps 14% margin. The last word of block 15 leaves 158 cycles after the request of block 16.

Both checks of the run were seen to fail in scratch copies under ``build/``, which are not kept:

* one bit of word 200 of block 9 flipped in a copy of the expected streams::

    BENCH FAIL: downlink: block 9 word 200 is 634e3944, expected 634f3944 at 3182318.750 ns

* a fetch latency of 4,500 cycles in a copy of the bench, which stretched every block interval to 36,778 cycles::

    BENCH FAIL: line: the line took 588698 cycles at 7359168.750 ns

``signoff run signoff/hsc.toml --only lock,design,bench,mutants,coverage --out build/signoff/line_function -j 4`` then ended SIGNOFF PARTIAL with all five checks passed, in 12 min 25 s on four threads.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - B3
     - bench, 12 runs
     - 16 of 16, ``bench_block_cycles`` = 26,836, ``bench_line_cycles`` = 429,525, 25.9 s of simulation
   * - M4
     - mutants
     - 26 of 30 caught (3 proved equivalent), 16 of 20 in control, 743 s
   * - V2
     - coverage
     - lines 99.3% (1,350 of 1,360), branches 99.0% (496 of 501), as in V1

The line run reaches no line or branch that the other runs miss, and the mutant counts equal those of M3. It was added for the throughput of a whole line and for the power activity, not for coverage. The power check now takes its activity from this run, which is about five times as long as the workload. Neither gate-level simulation of the line run nor the power check with it has been run yet.

Per-bank write-address registers (B4, M5, V3)
---------------------------------------------

The residual store's write pixel and band registers became one copy for each bank (commit 25f3172, reason in the commit and in ``tree-f2.rst``). ``signoff run --only lock,design,bench`` and ``--only lock,design,mutants,coverage`` on that RTL:

.. list-table::
   :header-rows: 1

   * - run
     - figure
   * - B4
     - 16 of 16 items; block 26,836 cycles, line 429,525 cycles
   * - M5
     - 26 of 30 caught (3 proved equivalent), 16 of 20 in control
   * - V3
     - lines 99.3% (1,352 of 1,362), branches 99.0% (496 of 501)

Bench beside the locked one (M6, B5, M7, V4)
--------------------------------------------

Two one-line faults passed every test of CI. One was given from outside: the coder's ``push_last = h_last && pack_total == 6'd32;`` removed, so that a last code that fills its word no longer marks that word as the stream's last. No run of the locked bench plays a stream whose bits fill its last word: the model's vectors hold one (mixed block 3 at p = 13, W = 16, 19,328 bits in 604 words), but no run configures that block with that pair. The other came from the sign-off's own draw (M6 below): slot 6 of the coefficient store inverted in the sequencer's free compare, so that slot 6 stays full when the coder frees it and is freed when the coder frees any other slot. It can show at a port only when the transform reaches slot 6 of a block while the coder has not yet coded slot 6 of the block before. A block starts only once every refetch of the block before is answered, and in the runs the coder was then within the last two passes of that block (block 1 of ``backlog`` starts with block 0 held at pass 11 of 12, block 1 of ``slot_reuse`` with block 0 past the spectrum of pass 6 of 8). So this needs p of 7 or 8 and a held downlink; the locked bench uses p = 1, 4, 12, 13 and 16.

The bench and its vectors are locked, so both faults got runs in a bench of their own, ``tests/bench/hsc_extra_tb.sv`` (an ``[[extra_bench]]`` of ``signoff/hsc.toml``), and a scene ``extra/slots`` written by ``model/gen_vectors.py`` beside the locked scenes. The runs are described in ``doc/verification.rst``. No RTL changed.

M6 is ``signoff run signoff/hsc.toml -j 8 --only design,mutants`` on a clean worktree of commit cdca2d1 with signoff 1.6d, before any of this. Its draw and survivors differ from M5's, which was made on the RTL of commit 25f3172.

A first run with the ``aligned`` runs alone, while three Verilator builds ran beside it, ended with mutants failing at 25 of 30: the mutant ``tag_lanes[2] stuck at 0`` in the residual store, proved equivalent in M6 and M7, was counted as a survivor, since its proof was not decided within the sign-off's time. That verdict depends on the machine's load. No project file can mend this, and it is listed here as a weakness.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - M6
     - mutants on cdca2d1, locked bench only
     - 26 of 30 caught, 16 of 20 in control, 8 min 28 s at 8 threads. Survivors: slot 6's free compare inverted (above), chip select of S port 0 stuck on, bit 3 of the quantizer's saturation constant, quotient bit 21 at the pick; in control the core guard stuck on, the reset terms of two clock-gate enables inverted, and the divider's busy flag not reset
   * - B5
     - ``make function SIGNOFF_CORES=6`` on this change: bench
     - 16 of 16, ``bench_block_cycles`` = 26,836, ``bench_line_cycles`` = 429,525, 37.7 s of simulation (25.9 s in B3; the sign-off notes runs over 40 s)
   * - M7
     - the same run: mutants
     - 27 of 30 caught (2 proved equivalent, 1 set aside), 26 of 30 by the locked bench alone, which is what binds at a release; 16 of 20 in control. Slot 6's mutant is caught by ``hsc_extra_tb`` in ``test=slot_reuse``. Survivors: the three of M6 outside control and the four in control
   * - V4
     - the same run: coverage
     - lines 99.3% (1,360 of 1,370), branches 99.0% (496 of 501), and the same percentages by the locked bench alone

``make check-extra`` passed its three runs on the RTL. ``make test-extra`` planted each fault in a copy of the RTL and ran with the RTL's assertions off, so that only the ports could show it::

    run_extra: fail (test=aligned,end_hold=0) BENCH FAIL: downlink: block 3 word 603 of 604 has dl_last 0 at 484556.250 ns
    run_extra: fail (test=aligned,end_hold=40) BENCH FAIL: downlink: block 3 word 603 of 604 has dl_last 0 at 485018.750 ns
    run_extra: pass (test=slot_reuse)
    run_extra: FAIL (test=aligned,end_hold=0 test=aligned,end_hold=40)

    run_extra: pass (test=aligned,end_hold=0)
    run_extra: pass (test=aligned,end_hold=40)
    run_extra: fail (test=slot_reuse) BENCH FAIL: downlink: block 0 word 218 is 8a9759ca, expected 99dee781 at 504943.750 ns
    run_extra: FAIL (test=slot_reuse)

With the assertions on, the slot fault also fires the coder's assertion that no vector is written into a slot that it has not read. The new self-test check that the stream of ``aligned`` has no padding was seen to fail in a scratch copy of the self-test, once with another stream named in its place and once with a stream that the vectors do not hold.

Weak points: the holds of ``slot_reuse`` are cycle counts for the present block timing (margins in ``doc/verification.rst``); ``aligned`` relies on the model's vectors keeping that stream without padding, which the self-test checks; and the new bench repeats the locked bench's clocks, port wiring and run set-up, since the locked bench cannot be changed to share them.
