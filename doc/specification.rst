=========================
Burdock-HSC specification
=========================

Burdock-HSC compresses the hyperspectral lines of a pushbroom imager one block of 64 pixels by 64 bands at a time. Samples are 12-bit. The block is centred on its integer mean spectrum (the centroid), up to 16 pixels are extracted by the orthogonal-projection transform of *A Hardware-Friendly Algorithm for the On-Board Compression of Hyperspectral Images* (section 2, Algorithm 1), and the centroid, the raw spectra of the selected pixels and the projection coefficients are Golomb-Rice coded into a 32-bit word stream. A line of 1,024 pixels arrives every 1/160 s, so at 80 MHz there are 31,250 core cycles for each block.

The block is one flat level, ``hsc``, on sky130hd, with ten SRAM macros in an L-shaped outline. Only the approved cell list may appear in a netlist or in the routed database.

Ports, registers and the ordering rules seen at the ports are given in the interface specification (``doc/interface.rst``). This document covers the function, the arithmetic, the bitstream, the memories, the clocks and resets, and the floorplan.

Block schedule
==============

A block runs as a load followed by 2p sweeps, where p is the number of selected pixels (1 to 16).

#. **Load.** One block request is sent to the frame-buffer controller. Its 1,024 beats arrive in band-major order, four pixels of one band in each 64-bit beat. Each sample is written to the residual banks as ``X = r << 8``. The band sum is accumulated over the 16 beats of the band, and the centroid ``c(b) = (sum + 32) >> 6`` is written to the spectrum memory.
#. **Pass 1 deflation sweep.** Every residual is deflated with coefficient 1 and the centroid as the selected spectrum, which gives ``X = (r - c) << 8``. Each lane accumulates the brightness of its pixel.
#. **Selection.** The pixel j with the largest brightness is chosen (ties go to the lowest pixel index). Its residual spectrum q is gathered from the banks into the spectrum memory at one band a cycle, and the reciprocal of b(j) is computed meanwhile.
#. **Projection sweep.** The normalized spectrum u(b) is formed from q(b) and the reciprocal as q(b) is read, and broadcast to every lane. Each lane accumulates u.x for its pixel, quantizes the sum to the coefficient v(i, pixel) and writes it to the coefficient memory.
#. **Pass i > 1 deflation sweep.** Each lane reads the quantized coefficient v(i-1) of its pixel, computes ``x' = x - v.q(b)`` for every band, writes x' back and accumulates the brightness of x'.
#. Steps 3 to 5 repeat until p pixels are selected. The last pass ends with its projection sweep.

Lane l handles pixels l, l + LANES, l + 2 LANES and so on. All lanes work on the same band in the same cycle, so a sweep takes ``ceil(64 / LANES) x 64`` cycles plus its pipeline fill. ``LANES`` is a parameter of ``hsc`` (3 to 6). The coder runs beside the transform: pixel i is coded during pass i + 1, and the last pixel while the next block loads.

Pass turnaround
---------------

From the last brightness of a deflation sweep to the first bank read of the projection sweep must take at most 100 cycles. The budget is spent as follows (figures from the RTL at ``LANES = 4``).

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - last brightness to the selection unit (lane channel registers)
     - 5
   * - arg-max over the 64 brightnesses
     - 1
   * - gather of q, 64 bands through the bank read port into S
     - 64 + 4
   * - reciprocal (overlaps the gather)
     - 0
   * - start of the projection sweep
     - 0
   * - total
     - 74

An assertion in the sequencer checks the bound in every pass of every run.

Block rate
----------

A block takes about ``1,044 + p x (2 x (1,024 + fill) + turnaround)`` cycles at four lanes. The throughput figure ``bench_block_cycles`` is the largest interval between consecutive block requests in the workload run (12 selected pixels, fetch answered at a fixed latency of four cycles, ``dl_ready`` held high). It must not exceed 31,250.

.. list-table:: Largest p at or under 29,690 cycles (5% margin)
   :header-rows: 1

   * - LANES
     - cycles per sweep
     - largest p
   * - 3
     - 1,408
     - 9
   * - 4
     - 1,024
     - 13
   * - 5
     - 832
     - 16
   * - 6
     - 704
     - 16

The pixel limit of the chosen ``LANES`` is the limit at which line rate is kept. Larger p (up to 16) is still accepted and coded correctly at a lower block rate.

Arithmetic
==========

Every rounding below is round half up (add half an LSB, then shift right arithmetically). Every saturation clamps to the stated range.

.. list-table:: Number formats
   :header-rows: 1

   * - quantity
     - format
   * - raw sample r, centroid c
     - 12-bit unsigned (bits [11:0] of a 16-bit container; bits [15:12] are ignored)
   * - residual X, selected spectrum Q
     - 24-bit two's complement, 8 fraction bits
   * - brightness b
     - 48-bit unsigned, 16 fraction bits
   * - reciprocal mantissa m
     - 24-bit unsigned, with exponent k
   * - normalized spectrum U
     - 24-bit two's complement, with shift sh
   * - projection sum A
     - 56-bit two's complement
   * - quantized coefficient vq
     - W-bit two's complement, W - 2 fraction bits (W = 8 to 16)

Centroid
--------

``c(b) = (sum over the 64 pixels of r(p, b) + 32) >> 6``. The sum is 18 bits wide and c is at most 4,095.

Deflation
---------

The coefficient is widened to 16 bits with 14 fraction bits, ``V = vq << (16 - W)``, and the product is rounded back to the residual format:

``D = V x Q`` (40 bits), ``X' = sat24(X - ((D + 2^13) >>> 14))``

where sat24 clamps to [-2^23, 2^23 - 1]. In pass 1, V = 2^14 and Q = c << 8, and the residual read from the bank is the raw sample r << 8, so X' = (r - c) << 8 exactly.

Brightness
----------

``b = sum over the 64 bands of X'^2``, with each square exact (47 bits, 16 fraction bits) and the sum saturating at 2^48 - 1. The brightness of the residuals that pass 1 writes is at most 64 x 4,095^2 x 2^16 < 2^46, so saturation needs a residual that has grown by more than a factor of two.

Selection
---------

j is the pixel of largest b, the lowest index on a tie. Q(band) = X(j, band) is gathered into the spectrum memory.

Reciprocal
----------

For b(j) = 0 the reciprocal is zero: ``m = 0``, and every U and every coefficient of the pass are 0. The exponent is then taken as k = 0 (so sh = 2 and t = 24 - W), which changes no output. This happens only when every residual of the block is zero, because squares are exact. The pass still runs, selects pixel 0 (the tie rule), and the block keeps its p passes and its bitstream shape.

Otherwise let k be the position of the leading one of b (0 to 47), and let bt hold the 24 bits from the leading one down:

* ``bt = b >> (k - 23)`` for k >= 23, ``bt = b << (23 - k)`` for k < 23, so 2^23 <= bt < 2^24;
* ``m = floor((2^47 - 1) / bt)``, so 2^23 <= m <= 2^24 - 1.

Then 1/b(real) is m x 2^(-8-k) to within one part in 2^23.

Normalized spectrum
-------------------

``sh = floor(k / 2) + 2`` and ``U(band) = sat24((Q(band) x m + 2^(sh-1)) >>> sh)``. Because Q^2 <= b, the saturation is never reached. The real value of u is U x 2^(sh-16-k).

Projection and quantization
---------------------------

``A = sum over the 64 bands of U(band) x X(pixel, band)`` (48-bit products, 56-bit sum, no overflow). With ``t = 24 + ceil(k / 2) - W`` (8 <= t <= 40):

``vq = clamp((A + 2^(t-1)) >>> t, -(2^(W-2)) + 1, 2^(W-2))``

so that v lies in (-1, 1] with W - 2 fraction bits. With m = 0, vq = 0.

The deflation of the next pass uses vq, the coefficient that the decoder receives, so the encoder's residual is the one that the decoder can rebuild.

Reconstruction
--------------

The decoder rebuilds Q of each pass from the centroid, the raw spectrum of the selected pixel and the earlier coefficients, with the same deflation rounding. A pixel is reconstructed as ``c + ((sum over passes of ((V x Q + 2^13) >>> 14)) + 2^7) >> 8``, clamped to [0, 4095]. The reference model reports the SNR and the largest error of each test case.

Bitstream
=========

Each block produces a whole number of 32-bit words on the downlink port. Bits are packed from the most significant bit of each word down, and the first word is the header.

.. list-table:: Block stream
   :header-rows: 1

   * - field
     - bits
     - content
   * - header
     - 32
     - [31:24] 0xB5, [23:20] p - 1, [19:16] W - 8, [15:0] block index
   * - centroid
     - spectrum field
     - the centroid c
   * - for each pass i = 1 to p: index
     - 6
     - selected pixel j of pass i
   * - for each pass: spectrum
     - spectrum field
     - raw spectrum r(j, band), refetched from the frame buffer
   * - for each pass: coefficients
     - coefficient field
     - vq of pass i for pixels 0 to 63
   * - padding
     - 0 to 31
     - zero bits up to the next word boundary

The word that carries the last bit of the block (padding included) is marked by ``dl_last``. A stream that ends exactly on a word boundary has no padding.

Fields
------

* **Spectrum field.** A 4-bit parameter k, the first band s(0) in 12 bits, then the 63 differences ``s(b) - s(b-1)`` for b = 1 to 63, each Golomb-Rice coded with k and an escape width of 13.
* **Coefficient field.** A 4-bit parameter k, then vq of pixels 0 to 63, each Golomb-Rice coded with k and an escape width of W.

Golomb-Rice code
----------------

A signed value e is mapped to ``n = 2e`` for e >= 0 and ``n = -2e - 1`` for e < 0. With ``q = n >> k``:

* for q < 16, the code is q one bits, a zero bit, then the k low bits of n, most significant first;
* for q >= 16 (escape), the code is 16 one bits, then n in the escape width, most significant first.

The parameter of a field is chosen from ``S``, the sum of n over the values that it codes (63 or 64): k = 0 for S < 128, otherwise ``k = min(15, floor(log2(S)) - 6)``.

Memories
========

All memories are sky130 1RW+1R macros behind wrappers (``hsc_sram_512x32``, ``hsc_sram_256x32``). A wrapper registers the address, data and controls of both ports and captures the read data in a register placed beside the macro. Read data leaves the macro after the falling edge, so nothing but that register lies between ``dout`` and the next rising edge. A read issued in cycle t is in the read register in cycle t + 3.

Each port's clock reaches the macro through a clock gate of its own in the wrapper. The gate is open in the cycles in which that port's registered select is high, in the cycle after the last of them and during reset. The macro takes its inputs on the rising edge at which it is selected and acts on the falling edge of the same pulse. It keeps its registered chip select until its next rising edge, and while its clock is low with that select set its word line is on, so the one deselected edge after each burst closes the row, and the edges during reset clear the select at power-up. In the simulation model a deselected edge only makes ``dout`` unknown, which no read register takes, since a read register is clocked only in the cycle after a read. The gate saves the macro's clock-pin power in the other deselected cycles. In the line run of release 1.0 the banks' port 0 was selected in 25% of cycles and port 1 in 46%. The macro's typical Liberty charges the same energy for every clock edge, selected or not, so the saving in the power figure is an estimate, and the real macro saves less. Like every clock gate, the port gate passes the clock while ``scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - port 0 (RW)
     - port 1 (R)
   * - residual banks R0 to R7
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - load writes, deflation write-back
     - sweep and gather reads
   * - spectrum memory S
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - load, gather and refetch writes, coder reads
     - broadcast reads of the sweeps
   * - coefficient memory C
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - lane writes (16-bit halves)
     - deflation reads first, then coder reads

Residual map
------------

X(pixel p, band b) lives in bank ``(p + b) mod 8`` at address ``{p[5:0], b[5:3]}``, in bits [23:0] (bits [31:24] are written as zero). Eight consecutive pixels of one band, or eight consecutive bands of one pixel, fall in distinct banks, so the lanes reading one band never collide, a load beat writes four distinct banks, and the gather reads one bank a cycle. The write-back of a deflation uses port 0 while port 1 reads, and a residual is written back before any later sweep reads it.

Spectrum memory regions
-----------------------

.. list-table::
   :header-rows: 1

   * - addresses
     - region
     - writer
     - readers
   * - 0x00 to 0x3F
     - centroid c(b), bits [11:0]
     - load
     - pass 1 deflation (port 1), coder (port 0)
   * - 0x40 to 0x7F
     - selected spectrum Q(b), bits [23:0]
     - gather
     - deflation and projection (port 1)
   * - 0x80 to 0xBF
     - refetch buffer 0 (odd passes), r(b) in bits [11:0]
     - refetch
     - coder
   * - 0xC0 to 0xFF
     - refetch buffer 1 (even passes)
     - refetch
     - coder

Coefficient memory regions
--------------------------

Slot s (0 to 15) holds the coefficients of pass s + 1. vq of pixel n is at word ``{s[3:0], n[5:1]}``, in bits [15:0] for even n and [31:16] for odd n, sign-extended to 16 bits.

Ownership
---------

Every region has one owner at a time, and the RTL asserts it.

* The load of block n + 1 starts only when the last projection sweep of block n has ended, the coder has finished reading the centroid of block n, and every refetch of block n has been answered and written into S (``refetch_done``). This keeps the retention rule of the interface specification, under which the controller may free block n once it takes the request for block n + 1.
* The coder starts the centroid of block n + 1 only after the load has written c(63).
* The projection sweep of pass i writes slot i - 1 of block n + 1 only after the coder has read slot i - 1 of block n.
* A refetch buffer is written only after the coder has finished coding its spectrum. A refetch is requested in the cycle after its pick reaches the coder if its buffer is free, and otherwise as soon as the buffer is freed.
* The selected spectrum Q is written by the gather of pass i only after the deflation sweep of pass i has read Q of pass i - 1.

At line rate the last refetch of a block is answered early in the last projection sweep, so the wait for it costs no cycle. When the downlink stalls, the next block waits until the coder has coded the spectrum of pass p - 2, which frees the buffer of the last refetch.

Block record
------------

At each block start the sequencer latches a record: p, W and the block index. The record travels with the block. The transform uses its p, the lanes its W, and the coder latches it with the header and uses it until ``dl_last``. Refetch addresses are built from its block index. A configuration written during a block never reaches that block.

Clocks, resets and test
=======================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk``
     - 12.5 ns
     - everything but the APB registers
   * - ``pclk``
     - 20 ns, asynchronous to ``clk``
     - APB registers and their half of each crossing

Clock gating is explicit, through ``hsc_clock_gate`` (sky130_fd_sc_hd__sdlclkp, test enable on ``scan_en``), per lane, per unit, per register group with an enable and per SRAM port.

Crossings
---------

Every multi-bit crossing is a four-phase request and acknowledge that carries a held snapshot. Each request and acknowledge passes a two-stage synchronizer (``hsc_sync``).

* **Configuration.** The core requests a snapshot of CTRL, PIXELS and WIDTH at each block start, and the APB side answers with a copy that it takes when it first sees the request and holds while the request is high. The core also asks again whenever it is idle with ENABLE clear, 8 cycles after the previous snapshot, so that a later write of ENABLE is seen. The wait keeps the request loop from locking to the phase of a software loop that writes ENABLE.
* **Status.** The APB side requests a copy of the core's status whenever its half of the handshake is idle, and the core answers with a copy that it holds while the request is high.

A requester raises a request only while it sees the acknowledge low, and a responder loads its held copy only when it first sees the request, so in normal operation a held copy stands still from well before the capture edge until the request falls.

After its own reset ends, each side waits before it raises a request or loads a held copy: 16 ``clk`` cycles on the core side and 8 ``pclk`` cycles on the APB side, counted by one guard counter per side. The reset has returned that side's half of both handshakes to idle, while the other side may still hold an acknowledge from before the reset, or still be capturing the copy that this side held. The bounds below count from the fall of the reset pin and hold for any ``pclk`` period from 20 to 40 ns, with both clocks running. A synchronizer shows a change within three periods of its clock (two stages, and one more when the change meets a sampling edge). A reset pin is low for at least 12.5 ns, and the reset synchronizer releases at the second edge after the pin rises.

.. list-table:: Crossings after a reset of one domain
   :header-rows: 1

   * - reset
     - other side's last capture of the old copy
     - other side's old acknowledge seen low here
     - first request or load here
   * - ``rst_n``
     - 120 ns (3 ``pclk`` at 40 ns)
     - 197.5 ns (4 ``pclk`` + 3 ``clk``)
     - 225 ns (12.5 + 12.5 + 16 x 12.5)
   * - ``presetn``
     - 37.5 ns (3 ``clk``)
     - 110 to 170 ns (4 ``clk`` + 3 ``pclk``)
     - 192.5 to 372.5 ns (12.5 + 9 ``pclk``)

The held copy is therefore reloaded at least 105 ns after its last capture, and a new request never meets an acknowledge from before the reset. Without the wait on the load, the status copy after ``rst_n`` could be reloaded 62.5 ns after the reset, before the last capture that the table allows (design review R14). Assertions in ``hsc_apb_regs`` check in simulation that at every capture edge the held copy has been stable over the two previous edges of the capturing clock.

Every crossing and both raw resets are bounded by one core period (12.5 ns).

Resets
------

Each reset has a synchronizer (``hsc_reset_sync``) in its own domain, with asynchronous assert and synchronous release, bypassed to the reset pin when ``test_mode`` is high.

* **rst_n alone** returns the whole core to its reset state. The block under way is abandoned, the block index returns to 0, and the core's half of both handshakes returns to idle. While rst_n is low, ``fetch_req_valid``, ``fetch_rready`` and ``dl_valid`` are low. The frame-buffer controller's fetch channel and the downlink packetizer are reset by rst_n with the compressor, which drops their outstanding responses and open packet. After release the core requests a configuration snapshot and, if ENABLE is set, starts block 0.
* **presetn alone** returns CTRL, PIXELS and WIDTH to their reset values and the APB half of both handshakes to idle. While presetn is low, ``apb_pready`` is low. A block under way continues under its record. The core's pending configuration request is answered after release with the reset values, and the APB side then requests a fresh status.

Neither reset alone can leave the two halves of a handshake disagreeing while both clocks run, because each side returns to idle and the four-phase protocol restarts from idle on both.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - clk 12.5 ns, pclk 20 ns
   * - shift
     - 1
     - 1
     - clk and pclk at 50 ns from one tester clock, timed together

Every flop is a scan flop in one of eight chains (``scan_in[7:0]``, ``scan_out[7:0]``), stitched by location after placement. The ``pclk`` flops form the last chain alone, and the ``clk`` flops are balanced over the other seven, so no chain crosses between the two clocks. They reach the block through separate pins, and a hold check on one shared edge does not cover their skew outside the block (design review R13). The cell list has no latches outside clock gates, and no chain needs a lockup latch. No chain ends on the first stage of a synchronizer.

While the chains shift, the tester holds ``rst_n`` and ``presetn`` high. Mode ``shift`` therefore sets both by case analysis, and no reset path is timed in it. Through the synchronizer bypass each pin would otherwise reach every flop's reset pin, where a hold cut has no reason that holds.

Units
=====

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - sequencer
     - ``hsc_sequencer``
     - block and pass control, sweep counters, block record, slot and centroid ownership, turnaround assertion
   * - load
     - ``hsc_load``
     - block request, bank writes, band sums, centroid
   * - fetch arbiter
     - ``hsc_fetch_arbiter``
     - fetch port registers, request order, response routing
   * - residual store
     - ``hsc_residual_store``
     - eight bank wrappers, address map, read and write crossbars
   * - lanes
     - ``hsc_lane`` (LANES copies)
     - deflation, brightness, projection sum
   * - quantizer
     - ``hsc_quantize``
     - quantization of every lane's projection sum, writes of C
   * - multiplier
     - ``hsc_multiplier``
     - two-stage carry-save multiplier of the lanes and of U formation
   * - selection
     - ``hsc_select``
     - arg-max, gather, reciprocal, U formation and broadcast
   * - coder
     - ``hsc_coder``
     - refetch requests, Golomb-Rice parameter and codes, bit packing, downlink port registers
   * - registers
     - ``hsc_apb_regs``
     - APB slave, configuration and status crossings
   * - wrappers
     - ``hsc_sram_512x32``, ``hsc_sram_256x32``, ``hsc_clock_gate``, ``hsc_sync``, ``hsc_reset_sync``
     - macros and kit cells behind fixed interfaces

Transform pipelines
-------------------

All lanes finish their pixels in the same cycle, and the results leave on a result chain that shifts them towards lane 0, one a cycle. The selection unit takes the brightnesses from the end of the chain and compares them as they arrive, so only the last comparison falls in the turnaround. One quantizer (``hsc_quantize``) takes the projection sums from the same chain and makes every write of C port 0, so the lanes' quantization is done there, once for all lanes. The multipliers of the lanes and of U formation (``hsc_multiplier``) reduce their partial products to four carry-save rows in one stage, and take the last two levels of the tree and the carry-propagate adder in the next. Synthesis maps the carry-save rows to the kit's full-adder cells and keeps every carry-propagate adder as a parallel-prefix adder.

The spectrum reads of a sweep lead its bank reads of the same band by two cycles, the extra latency of U formation, so the operand and the residuals reach the lanes together. A deflation starts with a 16-cycle prologue that reads the coefficients of the first group of pixels, and each group reads those of the next one. The first projection read follows the last gather read in the next cycle. The turnaround is 74 cycles at five and six lanes too, and 71 at three, because the last group then holds a single pixel.

.. list-table:: Latencies at ``LANES = 4``
   :header-rows: 1

   * - path
     - cycles
   * - bank read request to the residual at the lane
     - 5
   * - spectrum read request to the operand at the lane
     - 7
   * - residual at the lane to its write-back request (deflation)
     - 3
   * - residual at the lane to the brightness in the accumulator
     - 6
   * - residual at the lane to the projection sum in the accumulator
     - 3
   * - brightness of pixel 63 to the pick
     - 6
   * - pick to the reciprocal (normalize and 24 division steps)
     - 27
   * - projection sum to its write into C
     - 5
   * - cycles per pass (12-pixel workload)
     - 2,149
   * - block interval at p = 12 (``bench_block_cycles``)
     - 26,836

Unit interfaces
---------------

Every signal below is on ``clk`` unless it is named as an APB signal. A pulse is high for one cycle.

.. list-table:: Sequencer to coder
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``block_valid``
     - 1
     - pulse: a block record, sent when its load starts
   * - ``block_pixels``, ``block_width``, ``block_index``
     - 5, 5, 16
     - the record, valid with ``block_valid``
   * - ``centroid_ready``
     - 1
     - pulse: c(63) of the newest block is in S
   * - ``pick_valid``
     - 1
     - pulse: the selection of a pass is known
   * - ``pick_pass``, ``pick_pixel``
     - 4, 6
     - pass - 1 and the selected pixel, valid with ``pick_valid``
   * - ``vector_valid``
     - 1
     - pulse: every coefficient of a slot is written in C
   * - ``vector_slot``
     - 4
     - the slot, valid with ``vector_valid``

.. list-table:: Coder to sequencer and registers
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``centroid_free``
     - 1
     - pulse: the coder has read the whole centroid of its block
   * - ``refetch_done``
     - 1
     - level: every refetch of every block that the coder holds has been requested and written into S
   * - ``slot_free``
     - 1
     - pulse: the coder has read a whole slot
   * - ``slot_free_index``
     - 4
     - that slot
   * - ``coder_busy``
     - 1
     - the coder holds a block
   * - ``blocks_sent``
     - 16
     - blocks whose ``dl_last`` word has transferred

.. list-table:: Memory access of the coder (arbitration in the top)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``coder_s_request``, ``coder_s_write``, ``coder_s_address``, ``coder_s_wdata``
     - 1, 1, 8, 12
     - an access of S port 0
   * - ``coder_s_grant``
     - 1
     - the access is taken in this cycle (the load and the gather have priority)
   * - ``spectrum_rdata``
     - 32
     - S port 0 read data, three cycles after the granted read
   * - ``coder_c_request``, ``coder_c_address``
     - 1, 9
     - a read of C port 1
   * - ``coder_c_grant``
     - 1
     - the read is taken in this cycle (the deflation has priority)
   * - ``coef_rdata``
     - 32
     - C port 1 read data, three cycles after the granted read

.. list-table:: Load and fetch arbiter
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``load_req_valid``, ``load_req_ready``, ``load_req_block``
     - 1, 1, 16
     - block request channel
   * - ``load_beat_valid``, ``load_beat_ready``, ``load_beat_data``
     - 1, 1, 64
     - the beats of block requests, in order
   * - ``refetch_req_valid``, ``refetch_req_ready``, ``refetch_req_block``, ``refetch_req_pixel``
     - 1, 1, 16, 6
     - pixel request channel of the coder
   * - ``refetch_beat_valid``, ``refetch_beat_ready``, ``refetch_beat_data``
     - 1, 1, 64
     - the beats of pixel requests, in order

.. list-table:: Sequencer and registers
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``cfg_request``
     - 1
     - level: the core wants a snapshot, held until ``cfg_done``
   * - ``cfg_done``
     - 1
     - pulse: the snapshot is in the core-side registers
   * - ``cfg_enable``, ``cfg_pixels``, ``cfg_width``
     - 1, 5, 5
     - the snapshot, held until the next ``cfg_done``
   * - ``status_busy``, ``status_blocks``
     - 1, 16
     - core status, sampled by the status crossing

``hsc_clock_gate`` has the ports ``clk``, ``enable``, ``scan_en`` and ``gated_clk``. ``hsc_sync`` has ``clk``, ``reset_n``, ``d`` and ``q``. ``hsc_reset_sync`` has ``clk``, ``reset_n`` (the raw pin), ``test_mode`` and ``reset_n_out``.

Approved cells
==============

The parts board's list is built at build time by ``flow/approved_cells.py`` from the installed sky130_fd_sc_hd library. It writes the approved list and the flow's DONT_USE list. A cell is removed for the first reason below that applies. Series stacks are found from the transistor netlists of the kit, as the longest chain of devices of one type between a rail and the stage output through internal nodes, so no name rule is involved. ``flow/check_cells.py`` holds the synthesized netlist and the placed database to the approved list, and its own test fails on a netlist with one removed cell of each kind.

.. list-table:: Removed cells (133)
   :header-rows: 1

   * - reason
     - cells
   * - a stage of four or more series devices, read from the cell netlist
     - a2111o_1, a2111o_2, a2111o_4, a2111oi_0, a2111oi_1, a2111oi_2, a2111oi_4, a41o_1, a41o_2, a41o_4, a41oi_1, a41oi_2, a41oi_4, and4_1, and4_2, and4_4, and4b_1, and4b_2, and4b_4, and4bb_1, and4bb_2, and4bb_4, nand4_1, nand4_2, nand4_4, nand4b_1, nand4b_2, nand4b_4, nand4bb_1, nand4bb_2, nand4bb_4, nor4_1, nor4_2, nor4_4, nor4b_1, nor4b_2, nor4b_4, nor4bb_1, nor4bb_2, nor4bb_4, o2111a_1, o2111a_2, o2111a_4, o2111ai_1, o2111ai_2, o2111ai_4, o41a_1, o41a_2, o41a_4, o41ai_1, o41ai_2, o41ai_4, or4_1, or4_2, or4_4, or4b_1, or4b_2, or4b_4, or4bb_1, or4bb_2, or4bb_4
   * - delay cell
     - clkdlybuf4s15_1, clkdlybuf4s15_2, clkdlybuf4s18_1, clkdlybuf4s18_2, clkdlybuf4s25_1, clkdlybuf4s25_2, clkdlybuf4s50_1, clkdlybuf4s50_2, dlygate4sd1_1, dlygate4sd2_1, dlygate4sd3_1, dlymetal6s2s_1, dlymetal6s4s_1, dlymetal6s6s_1
   * - latch outside an integrated clock gate
     - dlrbn_1, dlrbn_2, dlrbp_1, dlrbp_2, dlrtn_1, dlrtn_2, dlrtn_4, dlrtp_1, dlrtp_2, dlrtp_4, dlxbn_1, dlxbn_2, dlxbp_1, dlxtn_1, dlxtn_2, dlxtn_4, dlxtp_1, lpflow_inputisolatch_1
   * - drive strength 12 (not a clock buffer)
     - buf_12, inv_12
   * - drive strength 16 (not a clock buffer)
     - buf_16, bufbuf_16, bufinv_16, clkinv_16, inv_16
   * - low-power, isolation or level-shifter cell
     - lpflow_bleeder_1, lpflow_clkbufkapwr_1, lpflow_clkbufkapwr_16, lpflow_clkbufkapwr_2, lpflow_clkbufkapwr_4, lpflow_clkbufkapwr_8, lpflow_clkinvkapwr_1, lpflow_clkinvkapwr_16, lpflow_clkinvkapwr_2, lpflow_clkinvkapwr_4, lpflow_clkinvkapwr_8, lpflow_decapkapwr_12, lpflow_decapkapwr_3, lpflow_decapkapwr_4, lpflow_decapkapwr_6, lpflow_decapkapwr_8, lpflow_inputiso0n_1, lpflow_inputiso0p_1, lpflow_inputiso1n_1, lpflow_inputiso1p_1, lpflow_isobufsrc_1, lpflow_isobufsrc_16, lpflow_isobufsrc_2, lpflow_isobufsrc_4, lpflow_isobufsrc_8, lpflow_isobufsrckapwr_16, lpflow_lsbuf_lh_hl_isowell_tap_1, lpflow_lsbuf_lh_hl_isowell_tap_2, lpflow_lsbuf_lh_hl_isowell_tap_4, lpflow_lsbuf_lh_isowell_4, lpflow_lsbuf_lh_isowell_tap_1, lpflow_lsbuf_lh_isowell_tap_2, lpflow_lsbuf_lh_isowell_tap_4

Floorplan
=========

The outline is an L: a 3,665 by 2,443 um rectangle (3:2) whose north-east corner, 40% of the width by 45% of the height, holds the frame-buffer controller. The die stays a rectangle for the tools, and the notch (x >= 2,199 um, y >= 1,343.65 um, 1.612 mm2) is closed by a hard placement blockage and by routing obstructions on li1 and met1 to met5. No row enters it. The L itself covers 8.954 - 1.612 = 7.342 mm2. The first routed database (run F1) used the planned 3,620 by 2,410 um die, from which the outline below was frozen.

Sizes
-----

The first outline follows the plan: the ten macros total 2.752 mm2 (nine 683.10 x 416.54 um and one 479.78 x 397.50 um), about 0.42 mm2 of synthesized cells and 0.068 mm2 of taps give (0.42 + 0.068 + 2.752) / 7.154 = 45.3% over the L. Scan, the clock tree, repair and hold buffers add about a fifth to the cell area, so the outline is frozen from the cell area of the first routed database, for 46% over the L (design review R9).

Utilization is counted as the floorplan check counts it: cells (standard cells, taps and antenna diodes, no fill) and macros over the L-shaped core, which is the core area less the notch and its row-free margin (7.027 mm2 at 3,620 x 2,410 um). The first routed database (run F1) holds 0.4955 mm2 of standard cells and 0.0680 mm2 of taps, which gives (0.4955 + 0.0680 + 2.7516) / 7.027 = 47.2%. The frozen outline keeps the 3:2 ratio, the notch shares and the core margins, and grows until the same cells reach 46%. Taps grow with the row area outside the macros. With W the die width and H = 2W/3:

* L core(W) = (W - 20.24)(H - 21.76) - 0.18 W H in um2, the core less the notch with its row-free margin, as the check counts it.
* taps(W) = 0.0680 x (L core(W) - 2.7516) / (7.027 - 2.7516) mm2.
* (0.4955 + taps(W) + 2.7516) / L core(W) = 0.46.

The solution is W = 3,664.8 um and H = 2,443.2 um, an 8.954 mm2 die with a 7.213 mm2 L core. The frozen outline is therefore 3,665 x 2,443 um (8.954 mm2), with the notch at x >= 2,199 um and y >= 1,343.7 um. The macro rows keep their offsets from the south and west edges and their 80 um gaps, so the extra 45 um of width widens the east margin.

Macros
------

Macros are found by master name, and banks by the ``u_bank_<n>`` part of their instance name. Each top edge lies 0.8 um above a multiple of 6.9 um, which the router needs at the macros' pin rows, and x is on the 0.46 um site grid. Coordinates are in um from the south-west corner of the die.

.. list-table::
   :header-rows: 1

   * - memory
     - orientation
     - x0
     - y0
     - x1
     - y1
   * - R0, R1, R2, R3
     - R0
     - 559.82 + 763.14 n
     - 39.66
     - x0 + 683.10
     - 456.20
   * - R4, R5, R6, R7
     - MX
     - 559.82 + 763.14 (n - 4)
     - 888.36
     - x0 + 683.10
     - 1,304.90
   * - S
     - MX
     - 1,668.88
     - 1,542.20
     - 2,148.66
     - 1,939.70
   * - C
     - R0
     - 559.82
     - 1,543.86
     - 1,242.92
     - 1,960.40

The channels follow from the data flow:

* The lanes, crossbars and bank registers fill the 432 um channel between the bank rows (y 456 to 888 um). The bottom row's read ports face north into it and the top row's read ports face south into it. The bank rows span x = 560 to 3,532 um, so the channel's centre lies at x = 2,046 um.
* S stands at the east end of the west arm, 40 um west of the notch's row edge, over the channel's centre, because its read port feeds the selection unit and through it every lane. C stands at the west end, next to the coder. In run F1, with S and C over R4 and R5, the lanes gathered at x = 410 to 2,030 um, up to 2 mm from the eastern banks.
* S and C stand about 200 um north of the arm boundary, 237 to 239 um above the top bank row (design review R7). The selection unit and the sequencer sit in that band. S is mirrored so that its read port faces the band, and C keeps R0 so that its write port faces the band and its read port faces the coder to its north.
* Bank rows keep 80 um gaps, under soft placement blockages, so that the mouths of the channels stay open for routing. The closest SRAMs are 80 um apart, against the 60 um that sky130 SRAMs need.
* The west corridor (x below 560 um) carries the coder's downlink registers to the south edge.
* A 10 um halo surrounds every macro.
* Every SRAM blocks met1 to met4, the signal layers, so a net from one side of a macro to the other routes round it, through a gap or past an end of its row. Placement's repair plans buffers on straight estimates and does not see that detour; the repair stage's later rounds buffer each such net that stays over the slew limit half-way along it, 20 um clear of the side of the macro that the route passes (design review R23).

Pins
----

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
   * - ``fetch_rdata``, ``fetch_rvalid``, ``fetch_rready``
     - south-facing inner edge of the notch (y = 1,343.65 um), from x = 2,211 um eastward
     - met2
   * - ``fetch_req_valid``, ``fetch_req_ready``, ``fetch_req_kind``, ``fetch_req_addr``
     - west-facing inner edge of the notch (x = 2,199 um), from y = 1,356 um northward
     - met3
   * - ``dl_*``
     - south edge, x from 20 to 540 um
     - met2
   * - ``clk``
     - west edge, y = 860 um, level with the lane channel
     - met3
   * - ``pclk``, resets, ``apb_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west edge
     - met3

The notch pins are placed at explicit locations on the notch boundary, inside the rectangular die. Pins on the outer edges stand at least 10 um apart, so that their input buffers do not crowd the edge (in run F1, packed at the track pitch, they took the detailed router 27 iterations to clear).

Clock tree
----------

Most ``clk`` sinks sit in the lane channel and beside the banks. The clock enters at the west edge, level with the channel, and the tree is built by the flow's own hooks (``CLOCK_TREE = gates``), not by the tree builder, which finds both clock nets buffered at their pins and leaves them alone. ``pclk`` drives only the APB registers at the west edge and gets a small tree of the same kind.

Units. Every register hangs under one unit: a clock gate or, for an ungated register, a group buffer in the place of a gate. Synthesis gives one clock gate (``hsc_clock_gate``) to each enable, wherever its registers lie. The flow splits each gate's sinks across the longer side of their box until a group holds at most 64 sinks within 300 um (width plus height), gives every further group a copy of the gate on the same clock, enable and test enable, and places each gate at its group's centroid as sdlclkp_4. Ungated registers are grouped the same way under a clkbuf_4, clkbuf_8 or clkbuf_16 sized to its leaves, so that gated and ungated registers stand the same two stages below the distribution. Each SRAM clock pin sits alone behind its port gate (Memories) and is a unit of its own.

Leaves. Below each unit the registers are split until a leaf holds at most 20 within 140 um, and each leaf gets the smallest of clkbuf_4, clkbuf_8 and clkbuf_16 that its estimated load allows. A leaf bounds the spread of the clock pins it drives, which kept register clock-pin slew under the 150 ps limit at tt on placement parasitics (105 ps at worst in trial G6). The repair stage after detailed routing still buffers any clock pin over 135 ps at tt, and its upsizing of release 1.0's register buffers finds none in this tree.

Distribution. Units are grouped by eight within 400 um under a clkbuf_16 node, and nodes by six within 600 um into regions. The trunk runs from a clkbuf_16 at the ``clk`` pin along the pin's row to a hub in the gap between R4 and R5, with a clkbuf_16 every 1,000 um or less, and each region takes a branch of its own from the nearest trunk buffer, with a clkbuf_16 every 700 um. The regions north of the top bank row take their branches from the hub through the gap, because the SRAMs block the clock layers.

Balance. The target is the latest unit's mean register arrival before any delay is added. Each unit's need (the target less its mean) is pushed up the distribution, where a node takes the smallest need below it, and clkbuf_2 chains are placed from the top down at 0.22 ns each (ss), so that a chain at a node or a gate serves every register below it. An SRAM clock pin is brought to the mean arrival at the scan flops of its wrapper (its input, select and read registers) by a chain between its port gate and the pin.

Budget. A clkbuf_16 stage with its wire costs 0.25 to 0.5 ns at ss and a clkbuf_2 of a chain 0.16 to 0.25 ns. The longest branches at ss on the placement of trial G6 were:

.. list-table::
   :header-rows: 1

   * - part of a branch
     - stages
     - delay at ss (ns)
   * - pin buffer, trunk and hub
     - 3
     - 1.1 to 1.4
   * - branch to the region
     - 1 to 2
     - 0.25 to 0.75
   * - region node and node
     - 2
     - 0.5 to 0.7
   * - gate or group buffer, and leaf
     - 2
     - 0.5 to 0.8
   * - balancing chains
     - 0 to 8
     - 0 to 1.6

On the placement of the RTL with SRAM port gates, the tree is 4.31, 4.40 and 4.55 ns deep at ss (5th, 50th and 95th percentile), 2.52 ns at tt and 1.74 ns at ff (median), with 759 delay buffers and 1,694 clock buffers in all (trial G6, placement parasitics, ``runs/tree-gates-trials.rst``). A tree of about 3 ns at ss would need the clock to enter nearer the channel's centre. The port registers must lie within 0.5 ns of their mean arrival in mode ``func`` at every corner (the specification's limit for the port budgets), and every register clock pin must see at most 150 ps of slew at tt.

After the tree the constraints are read again, so that the port budgets count from the mean arrival at the port registers. Setup is repaired at ss and hold at ss, tt and ff with plain buffers only.

Release 1.0's tree (``CLOCK_TREE = leaf``) was built by the tree builder with repeaters every 1,000 um, leaf clusters of 30 sinks within 100 um and clock gates as its macro sinks, and balanced every register driver at its own input with clkbuf_2 chains (3,247 in run F5). It was 5.97 to 6.21 ns deep at ss, and its register buffers needed clkbuf_16 and extra buffers after routing to meet the clock-pin slew limit (runs F2 to F5).

Power grid
----------

* met1 rails on every row.
* met4 vertical straps, 1.6 um wide at a 27.14 um pitch.
* met5 horizontal straps, 1.6 um wide at a 27.2 um pitch (ten rows). They are the block's supply pins and carry no signal.
* The SRAMs' met4 rings (vccd1, vssd1, joined to VPWR and VGND) reach the met5 straps that pass over them through a macro grid.

Signals route on met1 to met4, and the clock on met2 to met4 (design review R19). Taps (tapvpwrvgnd_1) stand every 14 um along each row, and rows are cut under each macro and its halo.
