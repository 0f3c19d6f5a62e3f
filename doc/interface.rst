================================
Burdock-HSC interface
================================

This is what is seen at the ports and registers of ``hsc``. Every input port is captured by a register and every output port is driven by one, and no combinational path runs from an input to an output. Transfers on every valid/ready channel take place at a rising edge of ``clk`` where both valid and ready are high.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 80 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asynchronous assert
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 25 to 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, asynchronous assert
   * - ``fetch_req_valid``
     - out
     - 1
     - clk
     - a fetch request is offered
   * - ``fetch_req_ready``
     - in
     - 1
     - clk
     - the frame-buffer controller takes the request
   * - ``fetch_req_kind``
     - out
     - 1
     - clk
     - 0 for a block, 1 for a pixel spectrum
   * - ``fetch_req_addr``
     - out
     - 22
     - clk
     - [21:6] block index, [5:0] pixel (0 for a block)
   * - ``fetch_rvalid``
     - in
     - 1
     - clk
     - a response beat is offered
   * - ``fetch_rready``
     - out
     - 1
     - clk
     - the compressor takes the beat
   * - ``fetch_rdata``
     - in
     - 64
     - clk
     - four 16-bit samples, sample s in [16s+15:16s]
   * - ``dl_valid``
     - out
     - 1
     - clk
     - a stream word is offered
   * - ``dl_ready``
     - in
     - 1
     - clk
     - the packetizer takes the word
   * - ``dl_data``
     - out
     - 32
     - clk
     - stream word
   * - ``dl_last``
     - out
     - 1
     - clk
     - the word is the last of its block
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB controls
   * - ``apb_paddr``
     - in
     - 8
     - pclk
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - access refused
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in mode func
   * - ``test_mode``
     - in
     - 1
     - 
     - reset bypass for test, 0 in mode func
   * - ``scan_in``
     - in
     - 8
     - clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk
     - scan chain outputs

Fetch port
==========

Requests
--------

A request is held on ``fetch_req_kind`` and ``fetch_req_addr`` with ``fetch_req_valid`` high until ``fetch_req_ready`` is seen high at a clock edge. ``fetch_req_valid`` never falls before the transfer, and the request does not change while it is offered.

.. list-table::
   :header-rows: 1

   * - kind
     - address
     - beats
     - beat n carries
   * - 0 (block)
     - {block index, 6'd0}
     - 1,024
     - band n >> 4, pixels 4 (n mod 16) to 4 (n mod 16) + 3
   * - 1 (pixel)
     - {block index, pixel}
     - 16
     - pixel, bands 4n to 4n + 3

Sample s of a beat is in ``fetch_rdata[16s+15:16s]``, of which bits [11:0] are used.

Responses
---------

The frame-buffer controller returns the beats of each request in request order, with any latency and any gaps. ``fetch_rvalid`` may fall before its beat transfers. A beat transfers at an edge where ``fetch_rvalid`` and ``fetch_rready`` are both high. The compressor may lower ``fetch_rready`` at any time. At most four requests are outstanding.

Order between the load and refetch
----------------------------------

The load's block requests and the coder's pixel requests share the request channel, and responses are routed by the order of the requests, so the outcome never depends on the controller's latency. The pixel requests of a block follow its block request. The block request for block n + 1 is issued only after every pixel request of block n has been issued and the 16 beats of each have transferred. A block request and a pixel request therefore never wait on each other.

Retention
---------

The frame-buffer controller must keep block n readable until it accepts the block request for block n + 1. After that transfer the compressor issues no pixel request for block n, so the controller may free or overwrite it. The controller may hold ``fetch_req_ready`` low on a block request for as long as that block is not yet in the frame buffer, because no request of an earlier block waits behind it. The last block of an acquisition is therefore sent in full, with its ``dl_last``, while the request for the next block waits. The header word of that next block may already have been sent, because a block's header does not wait for its block request.

A core reset ends every obligation. The controller drops its outstanding requests and responses with ``rst_n``, and after release the compressor asks for nothing from before the reset. Its next request is the block request for block 0.

Downlink port
=============

Each word of the block stream is offered on ``dl_data`` with ``dl_valid`` high until ``dl_ready`` is seen high. ``dl_valid`` never falls before the transfer and the word does not change while it is offered. ``dl_last`` is high with the last word of each block. Blocks follow in the order of their block index. The packetizer may hold ``dl_ready`` low for any time. The transform then stalls once the coder falls behind by the ownership rules of the specification, and no word is lost.

APB port
========

The APB slave has no wait states in normal operation. ``apb_pready`` is high in the access phase of every transfer, and a write takes effect at the edge that completes its access phase. Only an access that begins while the APB side is still in reset sees wait states (see Resets at the ports). An access to an unmapped address, a write to a read-only register and a write of an illegal value complete with ``apb_pslverr`` high and change nothing. A read with an error returns 0.

.. list-table:: Registers
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - CTRL
     - RW
     - 0x0000_0000
     - [0] ENABLE: start blocks while set
   * - 0x04
     - PIXELS
     - RW
     - 0x0000_000C
     - [4:0] p, the selected pixels of a block, 1 to 16
   * - 0x08
     - WIDTH
     - RW
     - 0x0000_000C
     - [4:0] W, the coefficient width, 8 to 16
   * - 0x0C
     - STATUS
     - RO
     - 0x0000_0000
     - [0] BUSY: a block has started and its last word has not been sent; [31:16] BLOCKS: blocks whose last word has been sent, modulo 65,536
   * - 0x10
     - ID
     - RO
     - 0x4853_0001
     - identification

Bits not named read as 0 and must be written as 0. A write of PIXELS whose 32-bit value is outside 1 to 16, or of WIDTH whose value is outside 8 to 16, is illegal.

Configuration outcome
---------------------

A block uses the CTRL, PIXELS and WIDTH values of the snapshot taken at its start. The APB side takes the snapshot at the ``pclk`` edge at which it first sees the synchronized request. A write whose access phase completes at an earlier edge is in the snapshot. A write that completes at that edge or later is not, and reaches the next block. The block request is offered within 10 ``clk`` cycles after the snapshot edge. With no block under way and both clocks running, a write that sets ENABLE has its block request offered within 8 ``pclk`` and 24 ``clk`` cycles after the write completes, or after ``rst_n`` rises if that is later. The header of each block carries the p and W that the block used.

STATUS is the latest copy received from the core, so it lags the core by up to 12 ``pclk`` and 10 ``clk`` cycles. While the core is in reset, and until its first copy after the reset arrives, STATUS keeps the last copy received. After ``rst_n`` alone BLOCKS restarts from 0.

Shared resources
================

Requests that meet on one memory or channel inside the block are resolved as follows. None of these is visible at the ports except through timing.

.. list-table::
   :header-rows: 1

   * - resource
     - requesters
     - outcome
   * - spectrum memory S, port 0
     - load (centroid), gather, refetch writes, coder reads
     - the load and the gather win, and the refetch and the coder wait. The regions are disjoint, so only the order of accesses changes
   * - coefficient memory C, port 1
     - deflation reads, coder reads
     - the deflation wins, and the coder waits
   * - residual bank, port 0 against port 1
     - write-back against sweep read
     - separate ports. A residual is written back before any later sweep reads it, so a read never meets a write of the same word
   * - fetch request channel
     - load against refetch
     - never both at once (see Order between the load and refetch)
   * - configuration snapshot
     - APB write against the core's request
     - as in Configuration outcome

Resets at the ports
===================

.. list-table::
   :header-rows: 1

   * - reset
     - ports held
     - after release
   * - ``rst_n``
     - ``fetch_req_valid``, ``fetch_rready``, ``dl_valid`` low
     - configuration snapshot, then block 0 if ENABLE is set. The frame-buffer controller and the packetizer are reset with the compressor
   * - ``presetn``
     - ``apb_pready`` low
     - registers at their reset values. An access whose setup phase falls before the synchronized reset ends is held in its access phase with ``apb_pready`` low, and completes in the second ``pclk`` cycle after the synchronized reset ends

Each reset pin must be held low for at least 12.5 ns.
