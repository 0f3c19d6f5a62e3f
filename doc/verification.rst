============
Verification
============

The testbench (``tb/hsc_tb.sv``) was written from the specification and the interface, not from the RTL. It drives the ports through three models: the frame-buffer controller, the downlink packetizer and an APB master. Every downlink word and every ``dl_last`` is compared with the stream that the reference model (``model/hsc_model.py``) wrote into ``tests/cases/``, after the header has been checked field by field. The models check the valid and ready rules of the interface, at most four outstanding fetch requests, the block index order and that each block makes exactly p pixel requests. Both port models are reset by ``rst_n`` with the compressor. Every run has a watchdog.

The frame-buffer model acts as an in-order controller with a finite acquisition. Each run sets how many blocks the frame buffer holds. The model takes the request for the block after the last one but never answers it, so a request queued behind it would wait for ever and the run would end on the watchdog instead of the last ``dl_last``. The model also keeps to the retention rule of the interface: once it takes the request for block n + 1, block n reads as junk, and a pixel request for any block but the latest requested one is an error, as is a block request taken while a pixel spectrum of an earlier block is still owed.

The RTL carries its own assertions, which are live in every run: the pass turnaround of at most 100 cycles, the ownership of the centroid region, the coefficient slots and the refetch buffers, the range of U, a held copy that stands still over two edges before each capture of the configuration and status crossings, and no block request while a refetch waits.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - covers
   * - workload
     - mixed scene, p = 12, W = 12, three blocks, fetch at a fixed latency of four cycles, ``dl_ready`` high
     - ``FIGURE block_cycles`` (must not exceed 31,250), bit-exact streams
   * - line
     - one image line (scene ``line``, 16 blocks of 64 pixels), p = 12, W = 12, fetch at full rate with a fixed latency of four cycles, ``dl_ready`` high
     - ``FIGURE line_cycles`` from the request of block 0 to the last word of block 15, which must not exceed 500,000 (one line at 160 lines/s), ``FIGURE block_cycles``, bit-exact streams for every block, the activity for the power figure
   * - pixels
     - p = 13, W = 8, then p = 16, W = 16
     - the pixel limit at four lanes kept under 31,250 cycles, the largest p, a new record for each block
   * - stalls
     - p = 1, W = 8, four blocks, fetch ready 60%, latency 1 to 40, 30% gaps in the beats, downlink ready 55%, held low for two block intervals, and a stall three words before each block's end
     - the hold rules of valid and ready, no word lost, a flush with a full output register (R4)
   * - reconfig
     - p and W changed before every block, writes racing the snapshots of later blocks, ENABLE toggled
     - the configuration outcome of the interface, headers against the registers (R3, R5)
   * - core_reset
     - ``rst_n`` alone in mid-load after an even number of writes and in mid-output after an odd number, and 80 pulses of 12.5 ns while block 0 restarts, with the gap after each release 6.1 ns longer than the one before
     - restart from block 0 with the registers kept, BLOCKS restarting, a read in the first cycle after each release, the status copy across short resets (R2, R3, R14)
   * - apb_reset
     - ``presetn`` alone in mid-load while STATUS is polled, after three and after two writes, then 80 pulses of 12.5 ns stepped the same way while the core asks for snapshots, each followed by a write of PIXELS in the first cycle after release
     - reset values, wait states on the first access after release, the block under way unchanged, the header after the pulses against the registers (R3, R14)
   * - registers
     - reset values, refused writes, unmapped addresses, aliases, STATUS over two blocks, both resets with ``test_mode`` high
     - the register map and its errors, the reset bypass (no wait state right after ``presetn``)
   * - flat
     - a zero-residual block, p = 12, W = 12
     - the reciprocal of zero (R1)
   * - lowrank
     - residuals of a few LSB, p = 4, W = 8, two blocks
     - exact squares, a tie resolved to pixel 0 (R1)
   * - extreme
     - full-swing samples, p = 1, W = 12, then p = 12, W = 8
     - escape codes, large parameters, the lower coefficient clamp
   * - backlog
     - low-rank scene, p = 12, W = 12, two blocks, fetch latency 150 to 250 cycles. Block 0 is held at pass 11 for 25,000 cycles after block 1 starts, and block 1, the last of the acquisition, at pass 10 for 7,000 cycles
     - slot ownership across blocks, two refetches in flight, the last refetch of an acquisition answered although the next block never comes (R4, R11, R12)

In every run the unused sample bits [15:12] of the fetch data carry random values, and the acquisition ends with the last block that the run uses.

Bench beside the locked one
===========================

The bench above is locked, so the cases that it does not play have a bench of their own, ``tests/bench/hsc_extra_tb.sv``, with the same three port models. The sign-off's mutants and coverage checks run it with the locked bench (as an ``[[extra_bench]]`` of ``signoff/hsc.toml``), but their release bars count the locked bench alone, and the sign-off's bench check does not run it. No gate-level simulation of it has been run. ``make check-extra`` builds it with Verilator and runs it on the RTL by itself. Its scene ``extra/slots`` (two blocks of the mixed kind at p = 8, W = 8) is written by ``model/gen_vectors.py`` beside the locked scenes, with a manifest of its own.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - covers
   * - test=aligned, end_hold=0
     - mixed scene, five blocks: p = 1, W = 8, except block 3 at p = 13, W = 16, whose stream of 19,328 bits fills its 604 words with no padding; fetch at a fixed latency of four cycles, ``dl_ready`` high
     - a last code that completes a word: that word carries ``dl_last`` and no flush word follows; the header of every block against its p and W, so that block 3 is the stream without padding; the next block's header after it
   * - test=aligned, end_hold=40
     - the same, with ``dl_ready`` low for 40 cycles from two words before each stream's end
     - the same, with the last word of block 3 pushed while the port register is full, so that it waits in the second word register
   * - test=slot_reuse
     - scene ``extra/slots``, p = 8, W = 8, two blocks. The downlink is held at the index field of block 0's pass 6 for 8,000 cycles, then at that of pass 7 for 20,000 cycles
     - slot ownership with the transform a block ahead of the coder: slot 6 is written before the coder frees slot 5, and block 1's transform reaches slot 6 while block 0's coefficients in it are not yet coded

The bench cannot see inside the design, so what its runs reach was seen once with a probe outside the bench, on the RTL of commit cdca2d1: in ``end_hold=0`` the last word of every block was pushed into a free port register, and in ``end_hold=40`` while the port register was full. Block 3's last word came from the code that filled it, the other blocks' from the flush of a part word. The holds of ``slot_reuse`` are cycle counts for the present block timing. With slot 6 freed early (the fault of ``make test-extra``), the run fails from a first hold of 4,000 cycles and a second of 16,000 up, and passes with 3,000 or with 14,000, so each count has a margin of at least 4,000 cycles, about two passes.

No run lowers ``fetch_rvalid`` before its beat transfers (the frame-buffer model keeps a beat on offer until it is taken), and no run measures the time from a snapshot, or from a write that sets ENABLE, to the block request. The interface allows the first and bounds the second, and the bench does not check either.

The short reset pulses are placed from the ports alone, because the bench must not reach inside the design. Each pulse restarts the handshakes from idle, so stepping the delay to the next pulse moves it through every phase of the restarted handshake. We checked the placement once with a probe outside the bench. Of the 80 pulses of each sweep, 12 pulses of ``presetn`` fell within 20 ns of a configuration capture and 13 pulses of ``rst_n`` within 20 ns of a status capture, on both sides of the capture edge. The stability assertions of ``hsc_apb_regs`` judge the result.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - command
     - seen to fail on
   * - reference model self-test
     - ``make model-test``
     - a vector file with one word and one sample changed, a missing folder; for the check that the stream of the bench beside the locked one has no padding, another stream named in its place and a stream that the vectors do not hold
   * - the bench beside the locked one
     - ``make check-extra``, ``make test-extra``
     - with the RTL's assertions off: the coder without the last-word flag of a code that fills its word (both ``aligned`` runs fail, ``slot_reuse`` passes); slot 6 kept full when the coder frees it and freed when the coder frees another slot (``slot_reuse`` fails, both ``aligned`` runs pass); a missing RTL folder
   * - approved cells
     - ``make test-cells``, ``make check-cells``
     - a netlist and a database with one removed cell of each kind
   * - floorplan and scan targets
     - ``make test-floorplan``, ``make check-floorplan``
     - a flipped macro, a cell in the notch, settings that route signals on met5

Coverage
========

``signoff run signoff/hsc.toml --only design,coverage`` counts what the runs reach. The twelve runs of the locked bench and the three of the bench beside it reach 99.3% of the lines (1,360 of 1,370) and 99.0% of the branches (496 of 501), against a bar of 90%; the locked bench alone, which is what binds at a release, also reaches 99.3% and 99.0% (run V4 in ``runs/bench-and-mutants.rst``). The points left are ones that no input can reach, for the reasons below.

.. list-table::
   :header-rows: 1

   * - module
     - point
     - why no input reaches it
   * - ``hsc_coder``
     - default arm of the phase case
     - the phase register resets to idle and loads only the 14 named phases
   * - ``hsc_lane``
     - saturation of x' at 24 bits
     - deflation subtracts the rounded projection of x on q, so no residual spectrum grows beyond rounding. After pass 1 a spectrum is at most 8 x 4,031 x 256 = 8,255,488 long (one pixel at 4,095 against 63 at 0), below 2^23 - 1
   * - ``hsc_lane``
     - saturation of the brightness at 2^48 - 1
     - a brightness is the squared length of a residual spectrum, below 8,255,488^2 < 2^46
   * - ``hsc_quantize``
     - upper clamp of vq
     - q has the largest brightness, so the projection of any residual on q is at most 1, and only q itself reaches it. U is exact to about 2^-22, far inside the half LSB that rounding above 2^(W-2) would need

Checks on the layout
====================

These ran on the routed database of run F1 (``runs/full-pass-f1.rst``):

* Sign-off's gate-level simulation of the bench on the final netlist (22 items) passed.
* ``tests/scan/scan_shift.py`` traces each chain from ``scan_in`` to ``scan_out`` and shifts a random pattern through all eight at 20 MHz in Icarus, on the final netlist with the kit's cell models. Every chain returned its input delayed by its traced length.
* ``tests/reset/reset_run.py`` holds both resets low for 16 cycles in a four-state Icarus run of the synthesized netlist and checks that no control output is X or Z from 50 ns on. The RTL itself cannot be read by Icarus 13 (a generate-scope type in ``hsc_multiplier``), so the netlist stands in.
* ``flow/check_hold_share.py`` counts the hold repair's buffers (named ``hold<N>``) against all standard cells, taps, fill and decap left out.

``make test-own`` shows each of these scripts failing on a bad input: a chain cut in the netlist, a flop that cannot shift, a register behind ``dl_valid`` without its reset, and a case with too many hold buffers.
