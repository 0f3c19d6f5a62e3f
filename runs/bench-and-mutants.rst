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
