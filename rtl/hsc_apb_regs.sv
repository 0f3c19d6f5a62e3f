// APB registers with the configuration and status crossings to the core.
module hsc_apb_regs (
  input  logic        pclk,
  input  logic        preset_n,
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        cfg_request,
  output logic        cfg_done,
  output logic        cfg_enable,
  output logic [4:0]  cfg_pixels,
  output logic [4:0]  cfg_width,
  input  logic        status_busy,
  input  logic [15:0] status_blocks
);

  localparam logic [31:0] ID_VALUE = 32'h4853_0001;
  localparam logic [4:0]  PIXELS_RESET = 5'd12;
  localparam logic [4:0]  WIDTH_RESET = 5'd12;

  // ACCESS DECODE

  logic [5:0]  word;
  logic        select_ctrl;
  logic        select_pixels;
  logic        select_width;
  logic        select_status;
  logic        select_id;
  logic        pixels_legal;
  logic        width_legal;
  logic        access_error;
  logic        setup;
  logic        complete;
  logic [31:0] read_value;

  logic        ctrl_enable;
  logic [4:0]  pixels;
  logic [4:0]  width;
  logic        status_busy_copy;
  logic [15:0] status_blocks_copy;

  assign word = apb_paddr[7:2];
  assign select_ctrl = word == 6'd0;
  assign select_pixels = word == 6'd1;
  assign select_width = word == 6'd2;
  assign select_status = word == 6'd3;
  assign select_id = word == 6'd4;
  assign pixels_legal = apb_pwdata >= 32'd1 && apb_pwdata <= 32'd16;
  assign width_legal = apb_pwdata >= 32'd8 && apb_pwdata <= 32'd16;

  always_comb begin
    access_error = 1'b0;
    if (word > 6'd4) begin
      access_error = 1'b1;
    end
    if (apb_pwrite && (select_status || select_id)) begin
      access_error = 1'b1;
    end
    if (apb_pwrite && select_pixels && !pixels_legal) begin
      access_error = 1'b1;
    end
    if (apb_pwrite && select_width && !width_legal) begin
      access_error = 1'b1;
    end
  end

  always_comb begin
    read_value = '0;
    case (word)
      6'd0: read_value = {31'd0, ctrl_enable};
      6'd1: read_value = {27'd0, pixels};
      6'd2: read_value = {27'd0, width};
      6'd3: read_value = {status_blocks_copy, 15'd0, status_busy_copy};
      6'd4: read_value = ID_VALUE;
      default: read_value = '0;
    endcase
  end

  // A setup phase, or an access phase whose setup phase fell in reset
  assign setup = apb_psel && !apb_pready;
  assign complete = apb_psel && apb_penable && apb_pready;

  // APB RESPONSE

  logic write_ctrl;
  logic write_pixels;
  logic write_width;

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      write_ctrl <= 1'b0;
      write_pixels <= 1'b0;
      write_width <= 1'b0;
    end else begin
      apb_pready <= setup;
      apb_pslverr <= setup && access_error;
      write_ctrl <= setup && apb_pwrite && !access_error && select_ctrl;
      write_pixels <= setup && apb_pwrite && !access_error && select_pixels;
      write_width <= setup && apb_pwrite && !access_error && select_width;
    end
  end

  logic read_clk;

  // Gated registers that have a reset value also get clock edges while in
  // reset, so that a simulation that starts in reset, with no falling reset
  // edge, still loads them.
  hsc_clock_gate u_gate_read (
    .clk       (pclk),
    .enable    (setup || !preset_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge preset_n) begin
    if (!preset_n) begin
      apb_prdata <= '0;
    end else if (apb_pwrite || access_error) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= read_value;
    end
  end

  // CONFIGURATION REGISTERS

  logic register_write;
  logic register_clk;

  assign register_write = complete && (write_ctrl || write_pixels || write_width);

  hsc_clock_gate u_gate_registers (
    .clk       (pclk),
    .enable    (register_write || !preset_n),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  // The write data is taken in the access phase, where APB holds it stable
  always_ff @(posedge register_clk or negedge preset_n) begin
    if (!preset_n) begin
      ctrl_enable <= 1'b0;
      pixels <= PIXELS_RESET;
      width <= WIDTH_RESET;
    end else begin
      if (write_ctrl) begin
        ctrl_enable <= apb_pwdata[0];
      end
      if (write_pixels) begin
        pixels <= apb_pwdata[4:0];
      end
      if (write_width) begin
        width <= apb_pwdata[4:0];
      end
    end
  end

  // RESET GUARD, APB SIDE

  // For eight pclk cycles after presetn this side neither raises a request nor loads a held copy.
  // Until then the core may still hold an acknowledge from before the reset, or still be capturing
  // the copy that this side held.
  logic [2:0] apb_guard;

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      apb_guard <= '0;
    end else if (apb_guard != 3'd7) begin
      apb_guard <= apb_guard + 3'd1;
    end
  end

  // CONFIGURATION CROSSING, APB SIDE

  logic        cfg_request_core;
  logic        cfg_request_seen;
  logic        cfg_acknowledge;
  logic        snapshot_load;
  logic        snapshot_clk;
  logic        snapshot_enable;
  logic [4:0]  snapshot_pixels;
  logic [4:0]  snapshot_width;

  hsc_sync u_sync_cfg_request (
    .clk     (pclk),
    .reset_n (preset_n),
    .d       (cfg_request_core),
    .q       (cfg_request_seen)
  );

  assign snapshot_load = cfg_request_seen && !cfg_acknowledge && apb_guard == 3'd7;

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      cfg_acknowledge <= 1'b0;
    end else if (snapshot_load) begin
      cfg_acknowledge <= 1'b1;
    end else if (!cfg_request_seen) begin
      cfg_acknowledge <= 1'b0;
    end
  end

  hsc_clock_gate u_gate_snapshot (
    .clk       (pclk),
    .enable    (snapshot_load),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  // No reset: the core may still be sampling the held copy when presetn falls
  always_ff @(posedge snapshot_clk) begin
    snapshot_enable <= ctrl_enable;
    snapshot_pixels <= pixels;
    snapshot_width <= width;
  end

  // STATUS CROSSING, APB SIDE

  logic       status_acknowledge_core;
  logic       status_acknowledge_seen;
  logic       status_request;
  logic       status_copy_load;
  logic       status_copy_clk;

  hsc_sync u_sync_status_acknowledge (
    .clk     (pclk),
    .reset_n (preset_n),
    .d       (status_acknowledge_core),
    .q       (status_acknowledge_seen)
  );

  assign status_copy_load = status_request && status_acknowledge_seen;

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      status_request <= 1'b0;
    end else if (status_copy_load) begin
      status_request <= 1'b0;
    end else if (!status_acknowledge_seen && apb_guard == 3'd7) begin
      status_request <= 1'b1;
    end
  end

  hsc_clock_gate u_gate_status_copy (
    .clk       (pclk),
    .enable    (status_copy_load || !preset_n),
    .scan_en   (scan_en),
    .gated_clk (status_copy_clk)
  );

  logic        status_busy_held;
  logic [15:0] status_blocks_held;

  always_ff @(posedge status_copy_clk or negedge preset_n) begin
    if (!preset_n) begin
      status_busy_copy <= 1'b0;
      status_blocks_copy <= '0;
    end else begin
      status_busy_copy <= status_busy_held;
      status_blocks_copy <= status_blocks_held;
    end
  end

  // RESET GUARD, CORE SIDE

  // The same rule on the core side, over sixteen clk cycles after rst_n
  logic [3:0] core_guard;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      core_guard <= '0;
    end else if (core_guard != 4'd15) begin
      core_guard <= core_guard + 4'd1;
    end
  end

  // CONFIGURATION CROSSING, CORE SIDE

  logic       cfg_acknowledge_seen;
  logic       cfg_load;
  logic       cfg_clk;

  hsc_sync u_sync_cfg_acknowledge (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (cfg_acknowledge),
    .q       (cfg_acknowledge_seen)
  );

  assign cfg_load = cfg_request_core && cfg_acknowledge_seen;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_request_core <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= cfg_load;
      if (cfg_load) begin
        cfg_request_core <= 1'b0;
      end else if (cfg_request && !cfg_acknowledge_seen && core_guard == 4'd15) begin
        cfg_request_core <= 1'b1;
      end
    end
  end

  hsc_clock_gate u_gate_cfg (
    .clk       (clk),
    .enable    (cfg_load || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_enable <= 1'b0;
      cfg_pixels <= PIXELS_RESET;
      cfg_width <= WIDTH_RESET;
    end else begin
      cfg_enable <= snapshot_enable;
      cfg_pixels <= snapshot_pixels;
      cfg_width <= snapshot_width;
    end
  end

  // STATUS CROSSING, CORE SIDE

  logic status_request_seen;
  logic status_hold_load;
  logic status_hold_clk;

  hsc_sync u_sync_status_request (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (status_request),
    .q       (status_request_seen)
  );

  assign status_hold_load = status_request_seen && !status_acknowledge_core && core_guard == 4'd15;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_acknowledge_core <= 1'b0;
    end else if (status_hold_load) begin
      status_acknowledge_core <= 1'b1;
    end else if (!status_request_seen) begin
      status_acknowledge_core <= 1'b0;
    end
  end

  hsc_clock_gate u_gate_status_hold (
    .clk       (clk),
    .enable    (status_hold_load),
    .scan_en   (scan_en),
    .gated_clk (status_hold_clk)
  );

  // No reset: the APB side may still be sampling the held copy when rst_n falls
  always_ff @(posedge status_hold_clk) begin
    status_busy_held <= status_busy;
    status_blocks_held <= status_blocks;
  end

  // CHECKS
  // A held copy stands still over the two edges of the capturing clock before the one that takes it
  snapshot_stable: assert property (@(posedge clk) disable iff (!reset_n) cfg_load |-> {snapshot_enable, snapshot_pixels, snapshot_width} == $past({snapshot_enable, snapshot_pixels, snapshot_width}) && {snapshot_enable, snapshot_pixels, snapshot_width} == $past({snapshot_enable, snapshot_pixels, snapshot_width}, 2));
  status_stable: assert property (@(posedge pclk) disable iff (!preset_n) status_copy_load |-> {status_busy_held, status_blocks_held} == $past({status_busy_held, status_blocks_held}) && {status_busy_held, status_blocks_held} == $past({status_busy_held, status_blocks_held}, 2));

endmodule
