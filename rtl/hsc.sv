// Burdock-HSC hyperspectral block compressor.
module hsc #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  output logic        fetch_req_valid,
  input  logic        fetch_req_ready,
  output logic        fetch_req_kind,
  output logic [21:0] fetch_req_addr,
  input  logic        fetch_rvalid,
  output logic        fetch_rready,
  input  logic [63:0] fetch_rdata,

  output logic        dl_valid,
  input  logic        dl_ready,
  output logic [31:0] dl_data,
  output logic        dl_last,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic reset_n;
  logic preset_n;

  hsc_reset_sync u_reset_sync_core (
    .clk         (clk),
    .reset_n     (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (reset_n)
  );

  hsc_reset_sync u_reset_sync_apb (
    .clk         (pclk),
    .reset_n     (presetn),
    .test_mode   (test_mode),
    .reset_n_out (preset_n)
  );

  // Scan stitching after placement connects the chains to these ports.
  assign scan_out = 8'h00;

  // REGISTERS
  logic        cfg_request;
  logic        cfg_done;
  logic        cfg_enable;
  logic [4:0]  cfg_pixels;
  logic [4:0]  cfg_width;
  logic        transform_busy;
  logic        coder_busy;
  logic [15:0] blocks_sent;

  hsc_apb_regs u_apb_regs (
    .pclk          (pclk),
    .preset_n      (preset_n),
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .cfg_request   (cfg_request),
    .cfg_done      (cfg_done),
    .cfg_enable    (cfg_enable),
    .cfg_pixels    (cfg_pixels),
    .cfg_width     (cfg_width),
    .status_busy   (transform_busy || coder_busy),
    .status_blocks (blocks_sent)
  );

  // FETCH
  logic        load_req_valid;
  logic        load_req_ready;
  logic [15:0] load_req_block;
  logic        load_beat_valid;
  logic        load_beat_ready;
  logic [63:0] load_beat_data;
  logic        refetch_req_valid;
  logic        refetch_req_ready;
  logic [15:0] refetch_req_block;
  logic [5:0]  refetch_req_pixel;
  logic        refetch_beat_valid;
  logic        refetch_beat_ready;
  logic [63:0] refetch_beat_data;

  hsc_fetch_arbiter u_fetch_arbiter (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .load_req_valid     (load_req_valid),
    .load_req_ready     (load_req_ready),
    .load_req_block     (load_req_block),
    .load_beat_valid    (load_beat_valid),
    .load_beat_ready    (load_beat_ready),
    .load_beat_data     (load_beat_data),
    .refetch_req_valid  (refetch_req_valid),
    .refetch_req_ready  (refetch_req_ready),
    .refetch_req_block  (refetch_req_block),
    .refetch_req_pixel  (refetch_req_pixel),
    .refetch_beat_valid (refetch_beat_valid),
    .refetch_beat_ready (refetch_beat_ready),
    .refetch_beat_data  (refetch_beat_data),
    .fetch_req_valid    (fetch_req_valid),
    .fetch_req_ready    (fetch_req_ready),
    .fetch_req_kind     (fetch_req_kind),
    .fetch_req_addr     (fetch_req_addr),
    .fetch_rvalid       (fetch_rvalid),
    .fetch_rready       (fetch_rready),
    .fetch_rdata        (fetch_rdata)
  );

  // SEQUENCER
  logic        block_valid;
  logic [4:0]  block_pixels;
  logic [4:0]  block_width;
  logic [15:0] block_index;
  logic        centroid_ready;
  logic        pick_valid;
  logic [3:0]  pick_pass;
  logic [5:0]  pick_pixel;
  logic        centroid_free;
  logic        refetch_done;
  logic        slot_free;
  logic [3:0]  slot_free_index;
  logic        vector_valid;
  logic [3:0]  vector_slot;
  logic        load_start;
  logic        centroid_done;
  logic        select_pick_valid;
  logic [5:0]  select_pick_pixel;
  logic        broadcast_valid;
  logic [7:0]  broadcast_address;
  logic        broadcast_centroid;
  logic        broadcast_project;
  logic        read_sweep;
  logic        read_gather;
  logic [5:0]  read_pixel;
  logic [5:0]  read_band;
  logic        read_first;
  logic        read_last;
  logic        read_project;
  logic        coef_read_valid;
  logic [8:0]  coef_read_address;
  logic [31:0] coef_rdata;
  logic        coefficient_valid;
  logic [15:0] coefficient_value;
  logic [3:0]  slot;
  logic        coef_write_valid;
  logic [8:0]  coef_write_address;
  logic [3:0]  coef_write_mask;
  logic [31:0] coef_write_data;

  logic [LANES-1:0]       lane_done;
  logic [LANES-1:0]       lane_done_project;

  hsc_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                   (clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .cfg_request           (cfg_request),
    .cfg_done              (cfg_done),
    .cfg_enable            (cfg_enable),
    .cfg_pixels            (cfg_pixels),
    .cfg_width             (cfg_width),
    .block_valid           (block_valid),
    .block_pixels          (block_pixels),
    .block_width           (block_width),
    .block_index           (block_index),
    .centroid_ready        (centroid_ready),
    .pick_valid            (pick_valid),
    .pick_pass             (pick_pass),
    .pick_pixel            (pick_pixel),
    .centroid_free         (centroid_free),
    .refetch_done          (refetch_done),
    .slot_free             (slot_free),
    .slot_free_index       (slot_free_index),
    .vector_valid          (vector_valid),
    .vector_slot           (vector_slot),
    .busy                  (transform_busy),
    .load_start            (load_start),
    .centroid_done         (centroid_done),
    .select_pick_valid     (select_pick_valid),
    .select_pick_pixel     (select_pick_pixel),
    .spectrum_read_valid   (broadcast_valid),
    .spectrum_read_address (broadcast_address),
    .broadcast_centroid    (broadcast_centroid),
    .broadcast_project     (broadcast_project),
    .read_sweep            (read_sweep),
    .read_gather           (read_gather),
    .read_pixel            (read_pixel),
    .read_band             (read_band),
    .read_first            (read_first),
    .read_last             (read_last),
    .read_project          (read_project),
    .coef_read_valid       (coef_read_valid),
    .coef_read_address     (coef_read_address),
    .coef_rdata            (coef_rdata),
    .coefficient_valid     (coefficient_valid),
    .coefficient_value     (coefficient_value),
    .slot                  (slot),
    .lane_done             (lane_done[0]),
    .lane_done_project     (lane_done_project[0]),
    .coef_write_valid      (coef_write_valid),
    .coef_write_address    (coef_write_address)
  );

  // LOAD
  logic                load_write_valid;
  logic [5:0]          load_write_pixel;
  logic [5:0]          load_write_band;
  logic [3:0][11:0]    load_write_samples;
  logic                load_spectrum_valid;
  logic [7:0]          load_spectrum_address;
  logic [11:0]         load_spectrum_data;

  hsc_load u_load (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .start                  (load_start),
    .block_index            (block_index),
    .centroid_done          (centroid_done),
    .load_req_valid         (load_req_valid),
    .load_req_ready         (load_req_ready),
    .load_req_block         (load_req_block),
    .load_beat_valid        (load_beat_valid),
    .load_beat_ready        (load_beat_ready),
    .load_beat_data         (load_beat_data),
    .write_valid            (load_write_valid),
    .write_pixel            (load_write_pixel),
    .write_band             (load_write_band),
    .write_samples          (load_write_samples),
    .spectrum_write_valid   (load_spectrum_valid),
    .spectrum_write_address (load_spectrum_address),
    .spectrum_write_data    (load_spectrum_data)
  );

  // RESIDUAL STORE
  logic [LANES-1:0]       lane_valid;
  logic                   lane_first;
  logic                   lane_last;
  logic                   lane_project;
  logic [LANES-1:0][23:0] lane_residual;
  logic                   coefficient_load;
  logic                   gather_valid;
  logic [5:0]             gather_band;
  logic [LANES-1:0]       lane_write_valid;
  logic [LANES-1:0][23:0] lane_write_data;

  hsc_residual_store #(
    .LANES (LANES)
  ) u_residual_store (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .read_sweep         (read_sweep),
    .read_gather        (read_gather),
    .read_pixel         (read_pixel),
    .read_band          (read_band),
    .read_first         (read_first),
    .read_last          (read_last),
    .read_project       (read_project),
    .lane_valid         (lane_valid),
    .lane_first         (lane_first),
    .lane_last          (lane_last),
    .lane_project       (lane_project),
    .lane_residual      (lane_residual),
    .coefficient_load   (coefficient_load),
    .gather_valid       (gather_valid),
    .gather_band        (gather_band),
    .lane_write_valid   (lane_write_valid),
    .lane_write_data    (lane_write_data),
    .load_write_valid   (load_write_valid),
    .load_write_pixel   (load_write_pixel),
    .load_write_band    (load_write_band),
    .load_write_samples (load_write_samples)
  );

  // LANES
  // Results shift towards lane 0 and coefficients towards the top lane's neighbours, so both chains end at
  // lane 0 and at the sequencer respectively.
  logic [23:0]            operand;
  logic [LANES:0]         chain_valid;
  logic [LANES:0]         chain_project;
  logic [LANES:0][55:0]   chain_value;
  logic [LANES:0][15:0]   coefficient_chain;

  assign chain_valid[LANES] = 1'b0;
  assign chain_project[LANES] = 1'b0;
  assign chain_value[LANES] = '0;
  assign coefficient_chain[LANES] = coefficient_value;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    hsc_lane u_lane (
      .clk               (clk),
      .reset_n           (reset_n),
      .scan_en           (scan_en),
      .in_valid          (lane_valid[lane]),
      .in_first          (lane_first),
      .in_last           (lane_last),
      .in_project        (lane_project),
      .in_residual       (lane_residual[lane]),
      .operand           (operand),
      .coefficient_shift (coefficient_valid),
      .coefficient_in    (coefficient_chain[lane+1]),
      .coefficient_out   (coefficient_chain[lane]),
      .coefficient_load  (coefficient_load),
      .write_valid       (lane_write_valid[lane]),
      .write_data        (lane_write_data[lane]),
      .result_done       (lane_done[lane]),
      .result_project    (lane_done_project[lane]),
      .chain_in_valid    (chain_valid[lane+1]),
      .chain_in_project  (chain_project[lane+1]),
      .chain_in_value    (chain_value[lane+1]),
      .chain_valid       (chain_valid[lane]),
      .chain_project     (chain_project[lane]),
      .chain_value       (chain_value[lane])
    );
  end

  // SELECTION
  logic        select_spectrum_valid;
  logic [7:0]  select_spectrum_address;
  logic [23:0] select_spectrum_data;
  logic [5:0]  exponent;
  logic [31:0] broadcast_rdata;

  hsc_select u_select (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .chain_valid            (chain_valid[0]),
    .chain_project          (chain_project[0]),
    .chain_value            (chain_value[0]),
    .pick_valid             (select_pick_valid),
    .pick_pixel             (select_pick_pixel),
    .gather_valid           (gather_valid),
    .gather_band            (gather_band),
    .gather_residual        (lane_residual[0]),
    .spectrum_write_valid   (select_spectrum_valid),
    .spectrum_write_address (select_spectrum_address),
    .spectrum_write_data    (select_spectrum_data),
    .broadcast_valid        (broadcast_valid),
    .broadcast_centroid     (broadcast_centroid),
    .broadcast_project      (broadcast_project),
    .spectrum_rdata         (broadcast_rdata),
    .operand                (operand),
    .exponent               (exponent)
  );

  // QUANTIZATION
  hsc_quantize u_quantize (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .chain_valid        (chain_valid[0]),
    .chain_project      (chain_project[0]),
    .chain_value        (chain_value[0]),
    .exponent           (exponent),
    .width              (block_width),
    .slot               (slot),
    .coef_write_valid   (coef_write_valid),
    .coef_write_address (coef_write_address),
    .coef_write_mask    (coef_write_mask),
    .coef_write_data    (coef_write_data),
    .vector_valid       (vector_valid),
    .vector_slot        (vector_slot)
  );

  // CODER
  logic        coder_s_request;
  logic        coder_s_write;
  logic [7:0]  coder_s_address;
  logic [11:0] coder_s_wdata;
  logic        coder_s_grant;
  logic [31:0] spectrum_rdata;
  logic        coder_c_request;
  logic [8:0]  coder_c_address;
  logic        coder_c_grant;

  hsc_coder u_coder (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .block_valid        (block_valid),
    .block_pixels       (block_pixels),
    .block_width        (block_width),
    .block_index        (block_index),
    .centroid_ready     (centroid_ready),
    .pick_valid         (pick_valid),
    .pick_pass          (pick_pass),
    .pick_pixel         (pick_pixel),
    .vector_valid       (vector_valid),
    .vector_slot        (vector_slot),
    .centroid_free      (centroid_free),
    .refetch_done       (refetch_done),
    .slot_free          (slot_free),
    .slot_free_index    (slot_free_index),
    .coder_busy         (coder_busy),
    .blocks_sent        (blocks_sent),
    .coder_s_request    (coder_s_request),
    .coder_s_write      (coder_s_write),
    .coder_s_address    (coder_s_address),
    .coder_s_wdata      (coder_s_wdata),
    .coder_s_grant      (coder_s_grant),
    .spectrum_rdata     (spectrum_rdata),
    .coder_c_request    (coder_c_request),
    .coder_c_address    (coder_c_address),
    .coder_c_grant      (coder_c_grant),
    .coef_rdata         (coef_rdata),
    .refetch_req_valid  (refetch_req_valid),
    .refetch_req_ready  (refetch_req_ready),
    .refetch_req_block  (refetch_req_block),
    .refetch_req_pixel  (refetch_req_pixel),
    .refetch_beat_valid (refetch_beat_valid),
    .refetch_beat_ready (refetch_beat_ready),
    .refetch_beat_data  (refetch_beat_data),
    .dl_valid           (dl_valid),
    .dl_ready           (dl_ready),
    .dl_data            (dl_data),
    .dl_last            (dl_last)
  );

  // SPECTRUM MEMORY
  // Port 0 serves the load and the gather first. Their requests are registered, so the coder's grant is a
  // single gate, and the regions are disjoint, so only the order of accesses changes.
  logic        spectrum_transform;
  logic        spectrum_enable;
  logic        spectrum_write;
  logic [7:0]  spectrum_address;
  logic [31:0] spectrum_wdata;

  assign spectrum_transform = load_spectrum_valid || select_spectrum_valid;
  assign coder_s_grant = !spectrum_transform;
  assign spectrum_enable = spectrum_transform || coder_s_request;
  assign spectrum_write = spectrum_transform || coder_s_write;

  always_comb begin
    if (load_spectrum_valid) begin
      spectrum_address = load_spectrum_address;
      spectrum_wdata = {20'h00000, load_spectrum_data};
    end else if (select_spectrum_valid) begin
      spectrum_address = select_spectrum_address;
      spectrum_wdata = {8'h00, select_spectrum_data};
    end else begin
      spectrum_address = coder_s_address;
      spectrum_wdata = {20'h00000, coder_s_wdata};
    end
  end

  hsc_sram_256x32 u_spectrum_mem (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .port0_enable  (spectrum_enable),
    .port0_write   (spectrum_write),
    .port0_mask    (4'hf),
    .port0_address (spectrum_address),
    .port0_wdata   (spectrum_wdata),
    .port0_rdata   (spectrum_rdata),
    .port1_enable  (broadcast_valid),
    .port1_address (broadcast_address),
    .port1_rdata   (broadcast_rdata)
  );

  // COEFFICIENT MEMORY
  // Port 1 serves the deflation's coefficient reads first and the coder otherwise.
  assign coder_c_grant = !coef_read_valid;

  hsc_sram_512x32 u_coef_mem (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .port0_enable  (coef_write_valid),
    .port0_write   (1'b1),
    .port0_mask    (coef_write_mask),
    .port0_address (coef_write_address),
    .port0_wdata   (coef_write_data),
    .port0_rdata   (),
    .port1_enable  (coef_read_valid || coder_c_request),
    .port1_address (coef_read_valid ? coef_read_address : coder_c_address),
    .port1_rdata   (coef_rdata)
  );

endmodule
