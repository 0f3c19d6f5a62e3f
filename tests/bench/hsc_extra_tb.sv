`timescale 1ns/1ps

// Bench of the cases that the locked bench does not play, with the same port models.
//
// +test=aligned: a block whose stream fills its last word exactly, so that the coder's last code completes a word
// and no flush word follows it. Scene block 3 of mixed at p = 13 and W = 16 codes to 19,328 bits, 604 whole words
// (the model's self-test checks that it has no padding). Blocks 0 to 2 and 4 run at p = 1 and W = 8. The downlink
// model compares every word and every dl_last with the model's streams, so a last word without dl_last, or a
// flush word after it, fails the run.
//   +end_hold=0   dl_ready high, so the last word goes from the packer straight to the port register
//   +end_hold=40  dl_ready falls for 40 cycles two words before each stream's end, so the last word waits in
//                 the second word register behind the one on offer
//
// +test=slot_reuse: the transform a block ahead of the coder, at a coefficient slot that the coder has not read.
// Two blocks of the scene extra/slots at p = 8 and W = 8. The downlink is held at the index field of block 0's
// pass 6 for LAG_HOLD cycles, more than the rest of block 0's transform, so that slot 6 is written before the
// coder frees slot 5. It is then held at the index field of pass 7 for SLOT_HOLD cycles, more than block 1's load
// and seven passes, while slot 6 still holds block 0's coefficients. Block 1's transform must wait for slot 6: a
// slot freed early is overwritten with block 1's coefficients before block 0's are coded. The holds are cycle
// counts chosen for the present block timing, since the transform's progress shows at no port. +lag_hold=N and
// +slot_hold=N replace them, for a probe of their margins.
module hsc_extra_tb;

  localparam realtime PCLK_HALF = 9.987;
  localparam realtime PCLK_START = 3.3;
  localparam int LAG_HOLD = 8000;
  localparam int SLOT_HOLD = 20000;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] PIXELS = 8'h04;
  localparam logic [7:0] WIDTH = 8'h08;

  string test;
  int block_pixels[$];
  int block_widths[$];

  // CLOCKS AND RESETS
  realtime clk_period = 12.5;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  longint cycles = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 12.5;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #PCLK_START;
    forever #PCLK_HALF pclk = ~pclk;
  end

  always @(posedge clk)
    cycles++;

  initial begin
    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  // DESIGN
  logic        fetch_req_valid;
  logic        fetch_req_ready;
  logic        fetch_req_kind;
  logic [21:0] fetch_req_addr;
  logic        fetch_rvalid;
  logic        fetch_rready;
  logic [63:0] fetch_rdata;
  logic        dl_valid;
  logic        dl_ready;
  logic [31:0] dl_data;
  logic        dl_last;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [7:0]  apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  hsc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_kind  (fetch_req_kind),
    .fetch_req_addr  (fetch_req_addr),
    .fetch_rvalid    (fetch_rvalid),
    .fetch_rready    (fetch_rready),
    .fetch_rdata     (fetch_rdata),
    .dl_valid        (dl_valid),
    .dl_ready        (dl_ready),
    .dl_data         (dl_data),
    .dl_last         (dl_last),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // PORT MODELS
  int          next_block;
  int          load_block;
  int          load_beats;
  int          blocks_done;
  int          headers_seen;
  logic [31:0] header;
  int          open_words;

  hsc_fetch_model fetch (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (fetch_req_valid),
    .req_ready  (fetch_req_ready),
    .req_kind   (fetch_req_kind),
    .req_addr   (fetch_req_addr),
    .rvalid     (fetch_rvalid),
    .rready     (fetch_rready),
    .rdata      (fetch_rdata),
    .open_block (blocks_done),
    .next_block (next_block),
    .load_block (load_block),
    .load_beats (load_beats)
  );

  hsc_downlink_model downlink (
    .clk          (clk),
    .rst_n        (rst_n),
    .dl_valid     (dl_valid),
    .dl_ready     (dl_ready),
    .dl_data      (dl_data),
    .dl_last      (dl_last),
    .blocks_done  (blocks_done),
    .headers_seen (headers_seen),
    .header       (header),
    .open_words   (open_words)
  );

  hsc_apb_master apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  function automatic void fail(string message);
    $display("BENCH FAIL: %s: %s at %0.3f ns", test, message, $realtime);
    $finish;
  endfunction

  // CHECKS
  // Each block must carry its own p and W: in aligned, so that block 3 is the stream without padding and not
  // another stream of scene block 3 that the expected streams also hold.
  always @(headers_seen) if (headers_seen > 0) begin
    int block;
    block = int'(header[15:0]);
    if (block >= block_pixels.size())
      fail($sformatf("header of block %0d, after the last block of the run", block));
    else if (int'(header[23:20]) + 1 != block_pixels[block] || int'(header[19:16]) + 8 != block_widths[block])
      fail($sformatf("block %0d carries p %0d W %0d, expected p %0d W %0d", block, int'(header[23:20]) + 1,
                     int'(header[19:16]) + 8, block_pixels[block], block_widths[block]));
    $display("%0d: block %0d header, p %0d W %0d", cycles, block, int'(header[23:20]) + 1,
             int'(header[19:16]) + 8);
  end

  always @(blocks_done)
    if (blocks_done > 0)
      $display("%0d: block %0d checked", cycles, blocks_done - 1);

  int block_requests = 0;

  always @(posedge clk) begin
    if (rst_n && fetch_req_valid && fetch_req_ready && !fetch_req_kind) begin
      block_requests++;
      $display("%0d: block %0d requested", cycles, int'(fetch_req_addr[21:6]));
    end
  end

  // REGISTER ACCESS
  task automatic write_reg(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    realtime done;
    apb.access(1'b1, address, value, data, error, waits, aborted, done);
    if (aborted || error || waits != 0)
      fail($sformatf("write of %08h to %02h: aborted %0d, error %0d, %0d wait states", value, address, aborted,
                     error, waits));
  endtask

  // RUN CONTROL
  // The acquisition holds the run's blocks. The next block request is taken but never answered.
  task automatic start(input string scene, input longint limit);
    fetch.load_scene({"tests/cases/", scene});
    fetch.last_block = block_pixels.size() - 1;
    downlink.load_scene({"tests/cases/", scene});

    fork
      begin
        #(limit * clk_period);
        fail($sformatf("watchdog: not finished after %0d cycles", limit));
      end
    join_none

    #47.3;
    presetn = 1'b1;
    #16.6;
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
  endtask

  // Each block's pair is written once the block before it has been requested, before its own snapshot.
  task automatic play();
    write_reg(PIXELS, 32'(block_pixels[0]));
    write_reg(WIDTH, 32'(block_widths[0]));
    write_reg(CTRL, 32'd1);
    for (int k = 1; k < block_pixels.size(); k++) begin
      while (block_requests < k)
        @(posedge clk);
      write_reg(PIXELS, 32'(block_pixels[k]));
      write_reg(WIDTH, 32'(block_widths[k]));
    end
  endtask

  task automatic finish();
    while (blocks_done < block_pixels.size())
      @(posedge clk);
    if (headers_seen != block_pixels.size())
      fail($sformatf("%0d headers for %0d blocks", headers_seen, block_pixels.size()));
    repeat (4) @(posedge clk);
    $display("BENCH PASS");
    $finish;
  endtask

  // RUNS
  task automatic run_aligned();
    int end_hold;
    if (!$value$plusargs("end_hold=%d", end_hold))
      fail("no +end_hold");
    block_pixels = '{1, 1, 1, 13, 1};
    block_widths = '{8, 8, 8, 16, 8};
    start("mixed", 60000);
    downlink.end_offset = 2;
    downlink.end_hold = end_hold;
    play();
    finish();
  endtask

  task automatic hold_at_pass(input int pass);
    while (headers_seen < 1 || open_words < downlink.pass_word(pass))
      @(posedge clk);
    downlink.hold_low = 1'b1;
  endtask

  task automatic run_slot_reuse();
    int lag_hold, slot_hold;
    if (!$value$plusargs("lag_hold=%d", lag_hold)) lag_hold = LAG_HOLD;
    if (!$value$plusargs("slot_hold=%d", slot_hold)) slot_hold = SLOT_HOLD;
    block_pixels = '{8, 8};
    block_widths = '{8, 8};
    start("extra/slots", 80000);
    play();

    hold_at_pass(6);
    $display("%0d: block 0 held at pass 6", cycles);
    repeat (lag_hold) @(posedge clk);
    downlink.hold_low = 1'b0;
    $display("%0d: block 0 released", cycles);
    hold_at_pass(7);
    $display("%0d: block 0 held at pass 7", cycles);
    repeat (slot_hold) @(posedge clk);
    if (blocks_done != 0)
      fail("block 0 ended while held");
    downlink.hold_low = 1'b0;
    finish();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "none";
    case (test)
      "aligned": run_aligned();
      "slot_reuse": run_slot_reuse();
      default: fail("unknown test");
    endcase
  end

endmodule
