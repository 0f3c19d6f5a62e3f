`timescale 1ns/1ps

module hsc_tb;

  localparam realtime PCLK_HALF = 9.987;  // 0.13% fast, so the phase against clk drifts through every value
  localparam realtime PCLK_START = 3.3;
  localparam int LINE_RATE = 31250;
  localparam int LINE_BLOCKS = 16;
  localparam int LINE_PERIOD = 500000;    // one line at 160 lines/s
  localparam int SNAPSHOT_WINDOW = 256;   // clk cycles allowed from a snapshot to its block request
  localparam int STATUS_LAG = 24;         // pclk cycles allowed for STATUS to follow the core
  localparam int RESET_WAITS = 4;         // wait states allowed on the first access after presetn
  localparam int BACKLOG_HOLD = 25000;    // more than a load and eleven passes of 2,149 cycles
  localparam int LAST_BLOCK_HOLD = 7000;  // more than three passes
  localparam int SWEEP_PULSES = 80;
  localparam realtime SWEEP_STEP = 6.1;   // shares no factor with either clock period

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] PIXELS = 8'h04;
  localparam logic [7:0] WIDTH = 8'h08;
  localparam logic [7:0] STATUS = 8'h0C;
  localparam logic [7:0] ID = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h4853_0001;

  // CLOCKS AND RESETS
  realtime clk_period = 12.5;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic test_mode = 1'b0;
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

  // Both resets fall after time 0, so that the asynchronous resets act on a random initial state too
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
    .test_mode       (test_mode),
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

  string test;

  function automatic void fail(string message);
    $display("BENCH FAIL: %s: %s at %0.3f ns", test, message, $realtime);
    $finish;
  endfunction

  // REGISTER MODEL
  // Every change of CTRL, PIXELS or WIDTH is kept with the time of the edge that made it, so that a block's
  // header can be held to the register contents around its configuration snapshot.
  typedef struct {
    realtime at;
    bit      enable;
    int      pixels;
    int      width;
  } config_t;

  config_t registers;
  config_t history[$];

  initial begin
    registers = '{at: 0.0, enable: 1'b0, pixels: 12, width: 12};
    history.push_back(registers);
  end

  always @(negedge presetn) begin
    registers = '{at: $realtime, enable: 1'b0, pixels: 12, width: 12};
    history.push_back(registers);
  end

  function automatic int pair_bit(int pixels, int width);
    return (pixels - 1) * 9 + (width - 8);
  endfunction

  // BLOCK RECORDS
  int              block_requests = 0;    // block requests since rst_n
  realtime         window_start = 0.0;
  longint          request_cycle [int];
  longint          interval [int];        // cycles from the request of block k to that of block k + 1
  bit [143:0]      allowed [int];         // configurations that block k may carry
  int              header_pixels [int];
  int              pixel_requests [int];
  longint          done_cycle [int];      // cycle of the last word of block k

  function automatic void note_block_request(int block);
    realtime now = $realtime;
    realtime lower = now - SNAPSHOT_WINDOW * clk_period;
    bit [143:0] mask = '0;

    if (lower < window_start)
      lower = window_start;
    for (int i = history.size() - 1; i >= 0; i--) begin
      if (history[i].at >= now)
        continue;
      if (history[i].enable)
        mask[pair_bit(history[i].pixels, history[i].width)] = 1'b1;
      if (history[i].at <= lower)
        break;
    end
    if (mask == '0)
      fail($sformatf("block %0d was requested although ENABLE was clear before it", block));
    allowed[block] = mask;
    window_start = now;

    if (block > 0 && request_cycle.exists(block - 1))
      interval[block - 1] = cycles - request_cycle[block - 1];
    request_cycle[block] = cycles;
    block_requests++;
    $display("%0d: block %0d requested", cycles, block);
  endfunction

  always @(posedge clk) begin
    if (rst_n && fetch_req_valid && fetch_req_ready) begin
      if (!fetch_req_kind) begin
        note_block_request(int'(fetch_req_addr[21:6]));
      end else begin
        if (!pixel_requests.exists(int'(fetch_req_addr[21:6])))
          pixel_requests[int'(fetch_req_addr[21:6])] = 0;
        pixel_requests[int'(fetch_req_addr[21:6])]++;
      end
    end
  end

  always @(headers_seen) if (headers_seen > 0) begin
    int block;
    int pixels;
    int width;
    block = int'(header[15:0]);
    pixels = int'(header[23:20]) + 1;
    width = int'(header[19:16]) + 8;
    if (!allowed.exists(block))
      fail($sformatf("header of block %0d came before its block request", block));
    else if (!allowed[block][pair_bit(pixels, width)])
      fail($sformatf("block %0d carries p %0d W %0d, which the registers did not hold at its start",
                     block, pixels, width));
    header_pixels[block] = pixels;
    $display("%0d: block %0d header, p %0d W %0d", cycles, block, pixels, width);
  end

  always @(blocks_done) begin
    int block;
    block = blocks_done - 1;
    if (block >= 0) begin
      done_cycle[block] = cycles;
      $display("%0d: block %0d checked", cycles, block);
      if (!pixel_requests.exists(block))
        pixel_requests[block] = 0;
      if (pixel_requests[block] != header_pixels[block])
        fail($sformatf("block %0d made %0d pixel requests for %0d selected pixels", block,
                       pixel_requests[block], header_pixels[block]));
    end
  end

  always @(negedge rst_n) begin
    block_requests = 0;
    request_cycle.delete();
    allowed.delete();
    header_pixels.delete();
    pixel_requests.delete();
    done_cycle.delete();
  end

  always @(posedge rst_n)
    window_start = $realtime;

  // REGISTER ACCESS
  task automatic write_reg(input logic [7:0] address, input logic [31:0] value, input int waits_allowed = 0);
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    realtime done;
    apb.access(1'b1, address, value, data, error, waits, aborted, done);
    if (aborted)
      fail($sformatf("write of %08h to %02h cut by presetn", value, address));
    if (error)
      fail($sformatf("write of %08h to %02h refused", value, address));
    if (waits > waits_allowed)
      fail($sformatf("write to %02h took %0d wait states", address, waits));
    registers.at = done;
    case (address[4:2])
      3'd0: registers.enable = value[0];
      3'd1: registers.pixels = int'(value[4:0]);
      3'd2: registers.width = int'(value[4:0]);
      default: fail($sformatf("write_reg used for register %02h", address));
    endcase
    history.push_back(registers);
  endtask

  task automatic write_refused(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    realtime done;
    apb.access(1'b1, address, value, data, error, waits, aborted, done);
    if (aborted || waits != 0)
      fail($sformatf("write to %02h did not complete at once", address));
    if (!error)
      fail($sformatf("write of %08h to %02h was accepted", value, address));
    check_registers();
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [31:0] data, input int waits_allowed = 0);
    bit error;
    int waits;
    bit aborted;
    realtime done;
    apb.access(1'b0, address, 32'd0, data, error, waits, aborted, done);
    if (aborted)
      fail($sformatf("read of %02h cut by presetn", address));
    if (error)
      fail($sformatf("read of %02h refused", address));
    if (waits > waits_allowed)
      fail($sformatf("read of %02h took %0d wait states", address, waits));
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] expected, input int waits_allowed = 0);
    logic [31:0] data;
    read_reg(address, data, waits_allowed);
    if (data !== expected)
      fail($sformatf("register %02h reads %08h, expected %08h", address, data, expected));
  endtask

  task automatic check_registers();
    expect_reg(CTRL, {31'd0, registers.enable});
    expect_reg(PIXELS, 32'(registers.pixels));
    expect_reg(WIDTH, 32'(registers.width));
    expect_reg(ID, ID_VALUE);
  endtask

  task automatic configure(input int pixels, input int width);
    if (registers.pixels != pixels)
      write_reg(PIXELS, 32'(pixels));
    if (registers.width != width)
      write_reg(WIDTH, 32'(width));
  endtask

  task automatic expect_status(input bit busy, input int blocks, input bit check_busy = 1'b1);
    logic [31:0] data;
    repeat (STATUS_LAG) @(posedge pclk);
    read_reg(STATUS, data);
    if (!check_busy)
      data[0] = busy;
    if (data !== {16'(blocks), 15'd0, busy})
      fail($sformatf("STATUS reads %08h, expected BUSY %0d BLOCKS %0d", data, busy, blocks));
  endtask

  // WAITS
  task automatic wait_requests(input int count);
    while (block_requests < count)
      @(posedge clk);
  endtask

  task automatic wait_done(input int count);
    while (blocks_done < count)
      @(posedge clk);
  endtask

  task automatic wait_headers(input int count);
    while (headers_seen < count)
      @(posedge clk);
  endtask

  task automatic wait_load(input int block, input int beats);
    while (load_block != block || load_beats < beats)
      @(posedge clk);
  endtask

  task automatic wait_words(input int block, input int words);
    while (blocks_done != block || open_words < words)
      @(posedge clk);
  endtask

  task automatic wait_until(input longint cycle);
    while (cycles < cycle)
      @(posedge clk);
  endtask

  // No block request may come for the given number of cycles.
  task automatic expect_no_request(input int count);
    int earlier = block_requests;
    repeat (count) @(posedge clk);
    if (block_requests != earlier)
      fail("a block was requested with ENABLE clear");
  endtask

  // RESETS
  // Both resets are asserted and released away from either clock's edge.
  task automatic pulse_core_reset();
    @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #(clk_period * 0.61);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset();
    #(PCLK_HALF * 0.7);
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #(PCLK_HALF * 1.3);
    presetn = 1'b1;
  endtask

  // Reads STATUS back to back until presetn cuts an access.
  task automatic poll_status();
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    realtime done;
    forever begin
      apb.access(1'b0, STATUS, 32'd0, data, error, waits, aborted, done);
      if (aborted)
        break;
      if (error || waits != 0 || data[15:1] != 0)
        fail($sformatf("STATUS access gave %08h, error %0d, %0d wait states", data, error, waits));
    end
  endtask

  // Short pulses of either reset, one core period wide, step through the phases of the handshakes that the
  // previous pulse restarted. Each is followed by an access in the first pclk cycle after release.
  task automatic sweep_apb_reset(input int pixels);
    for (int k = 0; k < SWEEP_PULSES; k++) begin
      #(k * SWEEP_STEP);
      presetn = 1'b0;
      #(clk_period);
      presetn = 1'b1;
      write_reg(PIXELS, 32'(k % 2 ? pixels : 16 - k % 16), RESET_WAITS);
    end
  endtask

  task automatic sweep_core_reset(input int pixels);
    for (int k = 0; k < SWEEP_PULSES; k++) begin
      #(k * SWEEP_STEP);
      rst_n = 1'b0;
      #(clk_period);
      rst_n = 1'b1;
      expect_reg(PIXELS, 32'(pixels));
    end
  endtask

  task automatic apb_reset_in_traffic();
    fork
      poll_status();
      begin
        repeat ($urandom_range(9, 2)) @(posedge pclk);
        pulse_apb_reset();
      end
    join
  endtask

  // RUN CONTROL
  // The acquisition holds the given number of blocks. The next block request is taken but never answered.
  task automatic start(input string scene, input int blocks, input longint limit);
    fetch.load_scene({"tests/cases/", scene});
    fetch.last_block = blocks - 1;
    downlink.load_scene({"tests/cases/", scene});
    if (fetch.blocks != downlink.blocks)
      fail($sformatf("%s has %0d blocks of samples and streams for %0d", scene, fetch.blocks, downlink.blocks));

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

  task automatic pass();
    repeat (4) @(posedge clk);
    $display("BENCH PASS");
    $finish;
  endtask

  // Runs blocks with the given p and W, writing each block's pair once the block before it has been requested.
  task automatic play(input int pixels[], input int widths[]);
    configure(pixels[0], widths[0]);
    write_reg(CTRL, 32'd1);
    for (int k = 1; k < pixels.size(); k++) begin
      wait_requests(k);
      configure(pixels[k], widths[k]);
      check_registers();
    end
    wait_done(pixels.size());
  endtask

  function automatic longint largest_interval(input int count);
    longint largest = 0;
    for (int k = 0; k < count; k++)
      if (interval[k] > largest)
        largest = interval[k];
    return largest;
  endfunction

  // RUNS
  task automatic run_workload();
    start("mixed", 3, 120000);
    write_reg(PIXELS, 32'd12);
    write_reg(WIDTH, 32'd12);
    write_reg(CTRL, 32'd1);
    wait_done(3);
    wait_requests(4);
    $display("FIGURE block_cycles %0d", largest_interval(3));
    if (largest_interval(3) > LINE_RATE)
      fail($sformatf("a 12-pixel block took %0d cycles", largest_interval(3)));
  endtask

  // One image line at full rate, with the line's blocks in order and the same port settings as the workload.
  task automatic run_line();
    longint block_cycles;
    longint line_cycles;
    start("line", LINE_BLOCKS, 540000);
    write_reg(PIXELS, 32'd12);
    write_reg(WIDTH, 32'd12);
    write_reg(CTRL, 32'd1);
    wait_done(LINE_BLOCKS);
    wait_requests(LINE_BLOCKS + 1);

    // The stamp of the last block is written by its own process, which may run after this one in the same step.
    while (!done_cycle.exists(LINE_BLOCKS - 1))
      @(posedge clk);
    block_cycles = largest_interval(LINE_BLOCKS);
    line_cycles = done_cycle[LINE_BLOCKS - 1] - request_cycle[0];
    $display("FIGURE block_cycles %0d", block_cycles);
    $display("FIGURE line_cycles %0d", line_cycles);
    if (line_cycles > LINE_PERIOD)
      fail($sformatf("the line took %0d cycles", line_cycles));
  endtask

  task automatic run_pixels();
    start("mixed", 2, 100000);
    play('{13, 16}, '{8, 16});
    $display("p = 13 block: %0d cycles", interval[0]);
    if (interval[0] > LINE_RATE)
      fail($sformatf("a 13-pixel block took %0d cycles", interval[0]));
  endtask

  task automatic run_stalls();
    int hold;
    start("mixed", 4, 60000);
    fetch.ready_percent = 60;
    fetch.latency_min = 1;
    fetch.latency_max = 40;
    fetch.gap_percent = 30;
    downlink.ready_percent = 55;
    downlink.end_hold = 100;
    configure(1, 8);
    write_reg(CTRL, 32'd1);

    // downlink held low for two blocks from the header of block 1
    wait_headers(2);
    hold = 2 * int'(interval[0]);
    downlink.hold_low = 1'b1;
    repeat (hold) @(posedge clk);
    downlink.hold_low = 1'b0;
    wait_done(4);
  endtask

  task automatic hold_at_pass(input int block, input int pass);
    wait_headers(block + 1);
    wait_words(block, downlink.pass_word(pass));
    downlink.hold_low = 1'b1;
  endtask

  // Block 0 is held at the index of pass 11, where every refetch of block 0 can be answered, so block 1
  // starts. The hold lasts until the transform of block 1 would have reached the projection of pass 11 if
  // slot 10 were free. Block 1 ends the acquisition. It is held at the index of pass 10, which keeps the
  // refetch buffer of pixel 12 busy until the transform has ended, so the refetch of pixel 12 must still be
  // answered although block 2 never arrives.
  task automatic run_backlog();
    longint held;
    start("lowrank", 2, 85000);
    fetch.latency_min = 150;
    fetch.latency_max = 250;
    configure(12, 12);
    write_reg(CTRL, 32'd1);
    hold_at_pass(0, 11);
    wait_requests(2);
    repeat (BACKLOG_HOLD) @(posedge clk);
    downlink.hold_low = 1'b0;

    hold_at_pass(1, 10);
    held = cycles;
    while (block_requests < 3 && cycles < held + LAST_BLOCK_HOLD)
      @(posedge clk);
    downlink.hold_low = 1'b0;
    $display("%0d: block 1 held for %0d cycles", cycles, cycles - held);
    wait_done(2);
    wait_requests(3);
  endtask

  // Writes back to back, cycling through the given writes, from a little before the predicted request of
  // the block until that request is seen. The burst is cut after a bound because a run of ENABLE toggles can
  // lock to the phase of the snapshot handshake and starve the block.
  task automatic race(input int block, input longint predicted, input logic [7:0] addresses[],
                      input int values[]);
    int n = 0;
    int before_request;
    wait_until(predicted - 120);
    while (block_requests <= block && n < 80) begin
      write_reg(addresses[n % addresses.size()], 32'(values[n % values.size()]));
      n++;
    end
    before_request = n;
    while (n % addresses.size() != 0) begin
      write_reg(addresses[n % addresses.size()], 32'(values[n % values.size()]));
      n++;
    end
    wait_requests(block + 1);
    $display("%0d: block %0d raced by %0d writes", cycles, block, before_request);
  endtask

  task automatic run_reconfig();
    longint estimate;
    start("mixed", 6, 70000);
    configure(1, 16);
    write_reg(CTRL, 32'd1);
    wait_requests(1);
    configure(12, 8);
    check_registers();
    wait_requests(2);
    configure(1, 12);
    check_registers();
    estimate = interval[0];

    // writes racing the snapshots of blocks 3 to 5
    wait_requests(3);
    race(3, request_cycle[2] + estimate, '{WIDTH, WIDTH}, '{16, 8});
    race(4, request_cycle[3] + estimate, '{WIDTH, WIDTH, WIDTH}, '{12, 16, 8});
    race(5, request_cycle[4] + estimate, '{CTRL, WIDTH, CTRL, WIDTH}, '{0, 16, 1, 12});
    check_registers();
    wait_done(6);
  endtask

  task automatic run_core_reset();
    start("mixed", 2, 40000);

    // even number of writes, each register twice
    write_reg(PIXELS, 32'd16);
    write_reg(PIXELS, 32'd1);
    write_reg(WIDTH, 32'd12);
    write_reg(WIDTH, 32'd8);
    write_reg(CTRL, 32'd1);
    write_reg(CTRL, 32'd1);

    // mid-load
    wait_load(0, 300);
    pulse_core_reset();
    expect_reg(PIXELS, 32'd1);
    expect_status(1'b0, 0, 1'b0);
    wait_done(1);

    // short pulses while block 0 starts again and again
    sweep_core_reset(1);

    // odd number of writes, then mid-output
    wait_requests(2);
    write_reg(WIDTH, 32'd16);
    wait_words(1, 4);
    pulse_core_reset();
    expect_reg(WIDTH, 32'd16);
    wait_done(2);
    expect_status(1'b0, 2, 1'b0);
  endtask

  task automatic run_apb_reset();
    start("mixed", 3, 40000);

    // odd number of writes, reset in mid-load
    write_reg(PIXELS, 32'd1);
    write_reg(WIDTH, 32'd16);
    write_reg(CTRL, 32'd1);
    wait_load(0, 200);
    apb_reset_in_traffic();
    expect_reg(CTRL, 32'd0, RESET_WAITS);
    check_registers();
    wait_done(1);
    expect_no_request(1500);
    if (block_requests != 1)
      fail("a block was requested after presetn with ENABLE clear");
    expect_status(1'b0, 1);

    // even number of writes, WIDTH left at its reset value
    write_reg(PIXELS, 32'd1);
    write_reg(CTRL, 32'd1);
    wait_load(1, 500);
    apb_reset_in_traffic();
    expect_reg(PIXELS, 32'd12, RESET_WAITS);
    check_registers();
    expect_status(1'b1, 1);
    wait_done(2);
    expect_no_request(1500);

    // short pulses while the core asks for snapshots, then a block with p from the last write
    sweep_apb_reset(1);
    check_registers();
    write_reg(CTRL, 32'd1);
    wait_headers(3);
    wait_words(2, 24);
  endtask

  task automatic run_registers();
    logic [7:0] unmapped[3] = '{8'h14, 8'h40, 8'hFC};
    start("mixed", 2, 20000);

    // reset values
    expect_reg(CTRL, 32'h0);
    expect_reg(PIXELS, 32'hC);
    expect_reg(WIDTH, 32'hC);
    expect_reg(STATUS, 32'h0);
    expect_reg(ID, ID_VALUE);
    expect_reg(8'h13, ID_VALUE);

    // refused accesses
    write_refused(PIXELS, 32'd0);
    write_refused(PIXELS, 32'd17);
    write_refused(PIXELS, 32'd31);
    write_refused(WIDTH, 32'd7);
    write_refused(WIDTH, 32'd17);
    write_refused(WIDTH, 32'd0);
    write_refused(STATUS, 32'h0001_0001);
    write_refused(ID, 32'h0);
    write_refused(8'h14, 32'd1);
    write_refused(8'hFC, 32'd1);
    foreach (unmapped[i]) begin
      logic [31:0] data;
      bit error;
      int waits;
      bit aborted;
      realtime done;
      apb.access(1'b0, unmapped[i], 32'd0, data, error, waits, aborted, done);
      if (!error || data != 32'd0 || waits != 0)
        fail($sformatf("read of unmapped %02h gave %08h, error %0d", unmapped[i], data, error));
    end

    // limits and aliases
    write_reg(PIXELS, 32'd16);
    write_reg(WIDTH, 32'd16);
    check_registers();
    write_reg(8'h05, 32'd1);
    write_reg(8'h0B, 32'd8);
    check_registers();

    // STATUS over two single blocks
    write_reg(CTRL, 32'd1);
    wait_requests(1);
    write_reg(CTRL, 32'd0);
    wait_headers(1);
    expect_status(1'b1, 0);
    if (blocks_done != 0)
      fail("block 0 ended before its STATUS was read");
    wait_done(1);
    expect_status(1'b0, 1);
    write_reg(CTRL, 32'd1);
    wait_requests(2);
    write_reg(CTRL, 32'd0);
    wait_done(2);
    expect_status(1'b0, 2);
    check_registers();

    // In test mode both resets reach the registers straight from their pins, so an access right after
    // presetn has no wait states and STATUS follows rst_n.
    test_mode = 1'b1;
    pulse_apb_reset();
    expect_reg(CTRL, 32'd0);
    check_registers();
    pulse_core_reset();
    expect_status(1'b0, 0);
    test_mode = 1'b0;
  endtask

  task automatic run_scene(input string scene, input int pixels[], input int widths[], input longint limit);
    start(scene, pixels.size(), limit);
    play(pixels, widths);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    case (test)
      "workload": run_workload();
      "pixels": run_pixels();
      "stalls": run_stalls();
      "reconfig": run_reconfig();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "registers": run_registers();
      "flat": run_scene("flat", '{12}, '{12}, 45000);
      "lowrank": run_scene("lowrank", '{4, 4}, '{8, 8}, 35000);
      "extreme": run_scene("extreme", '{1, 12}, '{12, 8}, 45000);
      "backlog": run_backlog();
      "line": run_line();
      default: fail("unknown test");
    endcase
    pass();
  end

endmodule
