// Four-state run through both resets, with every other input held at a known value.
`timescale 1ns / 1ps
module reset_tb;

  localparam int RESET_CYCLES = 16;    // clk cycles with rst_n low
  localparam int RUN_CYCLES = 400;     // clk cycles after release

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        in_reset = 1'b1;

  // Both partners stay not ready, so that an output register without a reset holds its X instead of
  // clearing on a transfer.
  logic        fetch_req_valid;
  logic        fetch_req_ready = 1'b0;
  logic        fetch_req_kind;
  logic [21:0] fetch_req_addr;
  logic        fetch_rvalid = 1'b0;
  logic        fetch_rready;
  logic [63:0] fetch_rdata = '0;
  logic        dl_valid;
  logic        dl_ready = 1'b0;
  logic [31:0] dl_data;
  logic        dl_last;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [7:0]  apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  hsc dut (.*);

  // CLOCKS
  // pclk starts 3 ns late so that no pclk edge meets a clk edge in the first cycles.
  always #6.25 clk = ~clk;
  initial begin
    #3;
    forever #10 pclk = ~pclk;
  end

  // RESETS
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    in_reset = 1'b0;
    repeat (RUN_CYCLES) @(negedge clk);
    $display("RESET DONE");
    $finish;
  end

  // SAMPLES
  always @(negedge clk) begin
    $display("SAMPLE clk %0.1f %0d fetch_req_valid=%b fetch_rready=%b dl_valid=%b dl_last=%b fetch_req_kind=%b",
             $realtime, in_reset, fetch_req_valid, fetch_rready, dl_valid, dl_last, fetch_req_kind,
             " fetch_req_addr=%b dl_data=%b scan_out=%b", fetch_req_addr, dl_data, scan_out);
  end

  always @(negedge pclk) begin
    $display("SAMPLE pclk %0.1f %0d apb_pready=%b apb_pslverr=%b apb_prdata=%b", $realtime, in_reset, apb_pready,
             apb_pslverr, apb_prdata);
  end

endmodule
