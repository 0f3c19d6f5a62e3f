// Block and pass control: configuration snapshot, block record, sweeps, gather and region ownership.
module hsc_sequencer #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  output logic        cfg_request,
  input  logic        cfg_done,
  input  logic        cfg_enable,
  input  logic [4:0]  cfg_pixels,
  input  logic [4:0]  cfg_width,

  output logic        block_valid,
  output logic [4:0]  block_pixels,
  output logic [4:0]  block_width,
  output logic [15:0] block_index,
  output logic        centroid_ready,
  output logic        pick_valid,
  output logic [3:0]  pick_pass,
  output logic [5:0]  pick_pixel,
  input  logic        centroid_free,
  input  logic        refetch_done,
  input  logic        slot_free,
  input  logic [3:0]  slot_free_index,
  input  logic        vector_valid,
  input  logic [3:0]  vector_slot,
  output logic        busy,

  output logic        load_start,
  input  logic        centroid_done,

  input  logic        select_pick_valid,
  input  logic [5:0]  select_pick_pixel,
  output logic        spectrum_read_valid,
  output logic [7:0]  spectrum_read_address,
  output logic        broadcast_centroid,
  output logic        broadcast_project,

  output logic        read_sweep,
  output logic        read_gather,
  output logic [5:0]  read_pixel,
  output logic [5:0]  read_band,
  output logic        read_first,
  output logic        read_last,
  output logic        read_project,

  output logic        coef_read_valid,
  output logic [8:0]  coef_read_address,
  input  logic [31:0] coef_rdata,
  output logic        coefficient_valid,
  output logic [15:0] coefficient_value,
  output logic [3:0]  slot,

  input  logic        lane_done,
  input  logic        lane_done_project,
  input  logic        coef_write_valid,
  input  logic [8:0]  coef_write_address
);

  localparam int GROUPS = (64 + LANES - 1) / LANES;
  localparam logic [5:0] LAST_BASE = 6'((GROUPS - 1) * LANES);
  localparam int TURNAROUND_LIMIT = 100;

  typedef enum logic [3:0] {
    CONFIG,
    START,
    LOAD,
    PASS,
    DEFLATE,
    PICK,
    GATHER,
    PROJECT,
    BLOCK_END
  } state_t;

  state_t      state;
  logic        record_clk;
  logic        issue_clk;
  logic        coefficient_clk;

  logic [2:0]  cfg_wait;
  logic [15:0] block_count;
  logic [4:0]  pass;
  logic [15:0] slot_full;
  logic        centroid_held;
  logic [5:0]  selected;

  logic        prologue;
  logic [5:0]  band;
  logic [5:0]  base;
  logic        last_group;
  logic        sweep_end;
  logic        issue;
  logic        issue_gather;
  logic [5:0]  next_pixel;
  logic        fetch_coefficient;

  logic        delay_sweep [1:2];
  logic        delay_gather [1:2];
  logic [5:0]  delay_pixel [1:2];
  logic [5:0]  delay_band [1:2];
  logic        delay_first [1:2];
  logic        delay_last [1:2];
  logic        delay_project [1:2];
  logic        delay_active;

  logic        coefficient_pending [0:3];
  logic        coefficient_upper [0:3];
  logic        coefficient_centroid [0:3];
  logic [15:0] coefficient_half;

  // CONFIGURATION AND BLOCK START
  // A snapshot is requested at every block start. With ENABLE clear the request is raised again after eight
  // idle cycles, so that a later write of ENABLE is seen. Without the wait the loop takes exactly 8 pclk
  // cycles, and software that rewrites CTRL on the same period would be sampled at the same phase forever.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_request <= 1'b0;
      cfg_wait <= 3'd0;
    end else if (cfg_done) begin
      cfg_request <= 1'b0;
      cfg_wait <= 3'd7;
    end else if (cfg_wait != 3'd0) begin
      cfg_wait <= cfg_wait - 3'd1;
    end else if (state == CONFIG && !cfg_request) begin
      cfg_request <= 1'b1;
    end
  end

  hsc_clock_gate u_record_gate (.clk(clk), .enable(state == START || !reset_n), .scan_en(scan_en), .gated_clk(record_clk));

  always_ff @(posedge record_clk) begin
    block_pixels <= cfg_pixels;
    block_width <= cfg_width;
    block_index <= block_count;
  end

  // STATE
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= CONFIG;
      block_count <= 16'd0;
      pass <= 5'd1;
      selected <= 6'd0;
    end else begin
      case (state)
        CONFIG: begin
          if (cfg_done && cfg_enable) begin
            state <= START;
          end
        end
        START: begin
          state <= LOAD;
          block_count <= block_count + 16'd1;
        end
        LOAD: begin
          if (centroid_done) begin
            state <= PASS;
            pass <= 5'd1;
          end
        end
        PASS: begin
          if (!slot_full[slot]) begin
            state <= DEFLATE;
          end
        end
        DEFLATE: begin
          if (sweep_end) begin
            state <= PICK;
          end
        end
        PICK: begin
          if (select_pick_valid) begin
            state <= GATHER;
            selected <= select_pick_pixel;
          end
        end
        GATHER: begin
          if (band == 6'd63) begin
            state <= PROJECT;
          end
        end
        PROJECT: begin
          if (sweep_end) begin
            if (pass == block_pixels) begin
              state <= BLOCK_END;
            end else begin
              state <= PASS;
              pass <= pass + 5'd1;
            end
          end
        end
        BLOCK_END: begin
          if (!centroid_held && refetch_done) begin
            state <= CONFIG;
          end
        end
      endcase
    end
  end

  assign slot = 4'(pass - 5'd1);
  assign busy = state != CONFIG && state != BLOCK_END;

  // CODER EVENTS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      block_valid <= 1'b0;
      load_start <= 1'b0;
      centroid_ready <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      block_valid <= state == START;
      load_start <= state == START;
      centroid_ready <= state == LOAD && centroid_done;
      pick_valid <= state == PICK && select_pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (state == PICK && select_pick_valid) begin
      pick_pass <= slot;
      pick_pixel <= select_pick_pixel;
    end
  end

  // OWNERSHIP
  // A slot is full from the end of its projection until the coder has read it, and the centroid region
  // belongs to the coder from c(63) until the coder has read it.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_full <= '0;
      centroid_held <= 1'b0;
    end else begin
      for (int index = 0; index < 16; index++) begin
        if (vector_valid && vector_slot == 4'(index)) begin
          slot_full[index] <= 1'b1;
        end else if (slot_free && slot_free_index == 4'(index)) begin
          slot_full[index] <= 1'b0;
        end
      end
      if (state == LOAD && centroid_done) begin
        centroid_held <= 1'b1;
      end else if (centroid_free) begin
        centroid_held <= 1'b0;
      end
    end
  end

  // SWEEP COUNTERS
  // A deflation starts with a 16-cycle prologue that fetches the coefficients of the first group. Every
  // group fetches those of the next one in its bands 48 and up.
  assign last_group = base == LAST_BASE;
  assign sweep_end = band == 6'd63 && !prologue && last_group;
  assign issue = (state == DEFLATE || state == PROJECT) && !prologue;
  assign issue_gather = state == GATHER;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      prologue <= 1'b0;
      band <= 6'd0;
      base <= 6'd0;
    end else begin
      if (state == PASS) begin
        prologue <= 1'b1;
        band <= 6'd48;
        base <= 6'd0;
      end else if (state == PICK) begin
        band <= 6'd0;
      end else if (state == DEFLATE || state == PROJECT || state == GATHER) begin
        band <= band + 6'd1;
        if (band == 6'd63) begin
          if (prologue) begin
            prologue <= 1'b0;
          end else if (last_group) begin
            base <= 6'd0;
          end else if (state != GATHER) begin
            base <= base + 6'(LANES);
          end
        end
      end
    end
  end

  // SPECTRUM READS
  // Reads of S lead the bank reads of the same band by two cycles, the extra latency of U formation.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      spectrum_read_valid <= 1'b0;
    end else begin
      spectrum_read_valid <= issue;
    end
  end

  always_ff @(posedge issue_clk) begin
    spectrum_read_address <= {1'b0, !(state == DEFLATE && pass == 5'd1), band};
    broadcast_centroid <= state == DEFLATE && pass == 5'd1;
    broadcast_project <= state == PROJECT;
  end

  // BANK READS
  assign delay_active = issue || issue_gather || delay_sweep[1] || delay_gather[1] || delay_sweep[2] || delay_gather[2] || read_sweep || read_gather;

  hsc_clock_gate u_issue_gate (.clk(clk), .enable(delay_active || !reset_n), .scan_en(scan_en), .gated_clk(issue_clk));

  always_ff @(posedge issue_clk or negedge reset_n) begin
    if (!reset_n) begin
      delay_sweep[1] <= 1'b0;
      delay_sweep[2] <= 1'b0;
      delay_gather[1] <= 1'b0;
      delay_gather[2] <= 1'b0;
      read_sweep <= 1'b0;
      read_gather <= 1'b0;
    end else begin
      delay_sweep[1] <= issue;
      delay_gather[1] <= issue_gather;
      delay_sweep[2] <= delay_sweep[1];
      delay_gather[2] <= delay_gather[1];
      read_sweep <= delay_sweep[2];
      read_gather <= delay_gather[2];
    end
  end

  always_ff @(posedge issue_clk) begin
    delay_pixel[1] <= issue_gather ? selected : base;
    delay_band[1] <= band;
    delay_first[1] <= band == 6'd0;
    delay_last[1] <= band == 6'd63;
    delay_project[1] <= state == PROJECT;
    delay_pixel[2] <= delay_pixel[1];
    delay_band[2] <= delay_band[1];
    delay_first[2] <= delay_first[1];
    delay_last[2] <= delay_last[1];
    delay_project[2] <= delay_project[1];
    read_pixel <= delay_pixel[2];
    read_band <= delay_band[2];
    read_first <= delay_first[2];
    read_last <= delay_last[2];
    read_project <= delay_project[2];
  end

  // COEFFICIENT FETCH
  // Pass 1 deflates with V = 1.0 (0x4000) and reads nothing. Later passes read v(i-1) of the next group's
  // pixels from slot i - 2, and every value is widened to 16 bits with 14 fraction bits.
  assign next_pixel = (prologue ? 6'd0 : base + 6'(LANES)) + 6'(band[2:0]);
  assign fetch_coefficient = state == DEFLATE && band[5:4] == 2'b11 && 32'(band[3:0]) < LANES && (prologue || !last_group);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      coef_read_valid <= 1'b0;
      for (int stage = 0; stage <= 3; stage++) begin
        coefficient_pending[stage] <= 1'b0;
      end
      coefficient_valid <= 1'b0;
    end else begin
      coef_read_valid <= fetch_coefficient && pass != 5'd1;
      coefficient_pending[0] <= fetch_coefficient;
      for (int stage = 1; stage <= 3; stage++) begin
        coefficient_pending[stage] <= coefficient_pending[stage-1];
      end
      coefficient_valid <= coefficient_pending[3];
    end
  end

  assign coefficient_half = coefficient_upper[3] ? coef_rdata[31:16] : coef_rdata[15:0];

  hsc_clock_gate u_coefficient_gate (.clk(clk), .enable(fetch_coefficient || coefficient_pending[0] || coefficient_pending[1] || coefficient_pending[2] || coefficient_pending[3] || !reset_n), .scan_en(scan_en), .gated_clk(coefficient_clk));

  always_ff @(posedge coefficient_clk) begin
    coef_read_address <= {4'(pass - 5'd2), next_pixel[5:1]};
    coefficient_upper[0] <= next_pixel[0];
    coefficient_centroid[0] <= pass == 5'd1;
    for (int stage = 1; stage <= 3; stage++) begin
      coefficient_upper[stage] <= coefficient_upper[stage-1];
      coefficient_centroid[stage] <= coefficient_centroid[stage-1];
    end
    if (coefficient_centroid[3]) begin
      coefficient_value <= 16'h4000;
    end else begin
      coefficient_value <= coefficient_half << (5'd16 - block_width);
    end
  end

  // CHECKS
  // The turnaround runs from the last brightness in the lanes to the first bank read of the projection.
  logic [$clog2(GROUPS+1)-1:0] brightness_count;
  logic [7:0]                  turnaround;
  logic                        turnaround_running;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      brightness_count <= '0;
      turnaround <= 8'd0;
      turnaround_running <= 1'b0;
    end else begin
      if (state == PASS) begin
        brightness_count <= '0;
      end else if (lane_done && !lane_done_project) begin
        brightness_count <= brightness_count + 1'b1;
      end
      if (lane_done && !lane_done_project && 32'(brightness_count) == GROUPS - 1) begin
        turnaround_running <= 1'b1;
        turnaround <= 8'd1;
      end else if (turnaround_running) begin
        turnaround <= turnaround + 8'd1;
      end
      if (read_sweep && read_project && read_pixel == 6'd0 && read_first) begin
        turnaround_running <= 1'b0;
        turnaround_bound: assert (turnaround_running && turnaround <= 8'(TURNAROUND_LIMIT));
      end
    end
  end

  load_owns_centroid: assert property (@(posedge clk) disable iff (!reset_n) !(state == START && centroid_held));
  block_request_after_refetch: assert property (@(posedge clk) disable iff (!reset_n) !(load_start && !refetch_done));
  slot_written_free: assert property (@(posedge clk) disable iff (!reset_n) !(coef_write_valid && slot_full[coef_write_address[8:5]]));

endmodule
