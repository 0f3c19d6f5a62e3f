// Eight residual banks with the address map and the read and write crossbars of the lanes, gather and load.
module hsc_residual_store #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic                   read_sweep,
  input  logic                   read_gather,
  input  logic [5:0]             read_pixel,
  input  logic [5:0]             read_band,
  input  logic                   read_first,
  input  logic                   read_last,
  input  logic                   read_project,

  output logic [LANES-1:0]       lane_valid,
  output logic                   lane_first,
  output logic                   lane_last,
  output logic                   lane_project,
  output logic [LANES-1:0][23:0] lane_residual,
  output logic                   coefficient_load,
  output logic                   gather_valid,
  output logic [5:0]             gather_band,

  input  logic [LANES-1:0]       lane_write_valid,
  input  logic [LANES-1:0][23:0] lane_write_data,

  input  logic                   load_write_valid,
  input  logic [5:0]             load_write_pixel,
  input  logic [5:0]             load_write_band,
  input  logic [3:0][11:0]       load_write_samples
);

  // Residuals leave a lane this many cycles after they reach it.
  localparam int WRITE_LATENCY = 3;
  localparam int WRITERS = LANES > 4 ? LANES : 4;

  logic                   request_clk;
  logic                   tag_clk;
  logic                   output_clk;
  logic                   write_tag_clk;
  logic                   write_clk;

  logic                   request_sweep;
  logic                   request_gather;
  logic [5:0]             request_pixel;
  logic [5:0]             request_band;
  logic                   request_first;
  logic                   request_last;
  logic                   request_project;
  logic [2:0]             request_rotation;
  logic [LANES-1:0]       request_lanes;

  logic [LANES-1:0]       tag_lanes [2:4];
  logic                   tag_gather [2:4];
  logic [5:0]             tag_pixel [2:4];
  logic [5:0]             tag_band [2:4];
  logic                   tag_first [2:4];
  logic                   tag_last [2:4];
  logic                   tag_project [2:4];
  logic [2:0]             tag_rotation;
  logic [LANES-1:0][23:0] returned;
  logic                   tag_active;

  logic [5:0]             lane_pixel;
  logic [5:0]             lane_band;
  logic                   write_tag_valid [1:WRITE_LATENCY];
  logic [5:0]             write_tag_pixel [1:WRITE_LATENCY];
  logic [5:0]             write_tag_band [1:WRITE_LATENCY];
  logic                   write_tag_active;

  logic [WRITERS-1:0]       write_valid;
  logic [7:0][5:0]          write_pixel;    // one copy for each bank
  logic [7:0][5:0]          write_band;
  logic [WRITERS-1:0][23:0] write_data;
  logic [WRITERS-1:0]       write_valid_next;

  logic [7:0]             bank_read;
  logic [7:0][8:0]        bank_read_address;
  logic [7:0]             bank_write;
  logic [7:0][8:0]        bank_write_address;
  logic [7:0][31:0]       bank_write_data;
  logic [7:0][31:0]       bank_read_data;

  // READ REQUEST
  hsc_clock_gate u_request_gate (.clk(clk), .enable(read_sweep || read_gather || !reset_n), .scan_en(scan_en), .gated_clk(request_clk));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_sweep <= 1'b0;
      request_gather <= 1'b0;
    end else begin
      request_sweep <= read_sweep;
      request_gather <= read_gather;
    end
  end

  always_ff @(posedge request_clk) begin
    request_pixel <= read_pixel;
    request_band <= read_band;
    request_first <= read_first;
    request_last <= read_last;
    request_project <= read_project;
  end

  // READ CROSSBAR
  // Lane l reads pixel + l, which sits in bank (pixel + l + band) mod 8. Lanes past pixel 63 stay idle, and a
  // gather uses lane 0 alone.
  assign request_rotation = request_pixel[2:0] + request_band[2:0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      request_lanes[lane] = (request_sweep && 7'(request_pixel) + 7'(lane) < 7'd64) || (request_gather && lane == 0);
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [2:0] lane;
      lane = 3'(bank) - request_rotation;
      bank_read[bank] = 1'b0;
      bank_read_address[bank] = {request_pixel + 6'(lane), request_band[5:3]};
      for (int reader = 0; reader < LANES; reader++) begin
        if (32'(lane) == reader) begin
          bank_read[bank] = request_lanes[reader];
        end
      end
    end
  end

  // READ TAG
  // The tag follows each read through the bank wrapper, so that the data returns to the right lane.
  assign tag_active = request_sweep || request_gather || (|tag_lanes[2]) || tag_gather[2] || (|tag_lanes[3]) || tag_gather[3] || (|tag_lanes[4]) || tag_gather[4];

  hsc_clock_gate u_tag_gate (.clk(clk), .enable(tag_active || !reset_n), .scan_en(scan_en), .gated_clk(tag_clk));

  always_ff @(posedge tag_clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int stage = 2; stage <= 4; stage++) begin
        tag_lanes[stage] <= '0;
        tag_gather[stage] <= 1'b0;
      end
    end else begin
      tag_lanes[2] <= request_lanes & {LANES{request_sweep}};
      tag_gather[2] <= request_gather;
      for (int stage = 3; stage <= 4; stage++) begin
        tag_lanes[stage] <= tag_lanes[stage-1];
        tag_gather[stage] <= tag_gather[stage-1];
      end
    end
  end

  always_ff @(posedge tag_clk) begin
    tag_pixel[2] <= request_pixel;
    tag_band[2] <= request_band;
    tag_first[2] <= request_first;
    tag_last[2] <= request_last;
    tag_project[2] <= request_project;
    for (int stage = 3; stage <= 4; stage++) begin
      tag_pixel[stage] <= tag_pixel[stage-1];
      tag_band[stage] <= tag_band[stage-1];
      tag_first[stage] <= tag_first[stage-1];
      tag_last[stage] <= tag_last[stage-1];
      tag_project[stage] <= tag_project[stage-1];
    end
  end

  // Deflation coefficients move into the lanes one cycle before the first band reaches them.
  assign coefficient_load = (|tag_lanes[4]) && tag_first[4] && !tag_project[4];

  // RETURN CROSSBAR
  assign tag_rotation = tag_pixel[4][2:0] + tag_band[4][2:0];

  hsc_clock_gate u_output_gate (.clk(clk), .enable((|tag_lanes[4]) || tag_gather[4] || (|lane_valid) || gather_valid || !reset_n), .scan_en(scan_en), .gated_clk(output_clk));

  always_ff @(posedge output_clk or negedge reset_n) begin
    if (!reset_n) begin
      lane_valid <= '0;
      gather_valid <= 1'b0;
    end else begin
      lane_valid <= tag_lanes[4];
      gather_valid <= tag_gather[4];
    end
  end

  always_ff @(posedge output_clk) begin
    lane_first <= tag_first[4];
    lane_last <= tag_last[4];
    lane_project <= tag_project[4];
    lane_pixel <= tag_pixel[4];
    lane_band <= tag_band[4];
    lane_residual <= returned;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0]  bank;
      logic [31:0] word;
      bank = tag_rotation + 3'(lane);
      word = bank_read_data[bank];
      returned[lane] = word[23:0];
    end
  end

  assign gather_band = lane_band;

  // WRITE-BACK TAG
  assign write_tag_active = (|lane_valid) || write_tag_valid[1] || write_tag_valid[2] || write_tag_valid[3];

  hsc_clock_gate u_write_tag_gate (.clk(clk), .enable(write_tag_active || !reset_n), .scan_en(scan_en), .gated_clk(write_tag_clk));

  always_ff @(posedge write_tag_clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int stage = 1; stage <= WRITE_LATENCY; stage++) begin
        write_tag_valid[stage] <= 1'b0;
      end
    end else begin
      write_tag_valid[1] <= (|lane_valid) && !lane_project;
      for (int stage = 2; stage <= WRITE_LATENCY; stage++) begin
        write_tag_valid[stage] <= write_tag_valid[stage-1];
      end
    end
  end

  always_ff @(posedge write_tag_clk) begin
    write_tag_pixel[1] <= lane_pixel;
    write_tag_band[1] <= lane_band;
    for (int stage = 2; stage <= WRITE_LATENCY; stage++) begin
      write_tag_pixel[stage] <= write_tag_pixel[stage-1];
      write_tag_band[stage] <= write_tag_band[stage-1];
    end
  end

  // WRITE REQUEST
  // Lane write-backs and load beats never overlap, because the load runs only between blocks.
  always_comb begin
    write_valid_next = '0;
    for (int writer = 0; writer < WRITERS; writer++) begin
      if (writer < LANES) begin
        write_valid_next[writer] = lane_write_valid[writer];
      end
      if (writer < 4) begin
        write_valid_next[writer] = write_valid_next[writer] || load_write_valid;
      end
    end
  end

  hsc_clock_gate u_write_gate (.clk(clk), .enable(|write_valid_next || !reset_n), .scan_en(scan_en), .gated_clk(write_clk));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= write_valid_next;
    end
  end

  // Each bank gets its own copy of the write address, so that the rotation and the address are formed beside
  // it. With one copy, that register drove the crossbars of all eight banks, up to 2.6 mm apart, and held the
  // worst setup path of run F1. The keep attribute stops synthesis from merging the copies again.
  for (genvar bank = 0; bank < 8; bank++) begin : g_write_address
    (* keep *) always_ff @(posedge write_clk) begin
      if (load_write_valid) begin
        write_pixel[bank] <= load_write_pixel;
        write_band[bank] <= load_write_band;
      end else begin
        write_pixel[bank] <= write_tag_pixel[WRITE_LATENCY];
        write_band[bank] <= write_tag_band[WRITE_LATENCY];
      end
    end
  end

  always_ff @(posedge write_clk) begin
    for (int writer = 0; writer < WRITERS; writer++) begin
      if (load_write_valid && writer < 4) begin
        write_data[writer] <= {4'h0, load_write_samples[writer], 8'h00};
      end else if (writer < LANES) begin
        write_data[writer] <= lane_write_data[writer];
      end
    end
  end

  // WRITE CROSSBAR
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [2:0] writer;
      writer = 3'(bank) - (write_pixel[bank][2:0] + write_band[bank][2:0]);
      bank_write[bank] = 1'b0;
      bank_write_address[bank] = {write_pixel[bank] + 6'(writer), write_band[bank][5:3]};
      bank_write_data[bank] = {8'h00, write_data[0]};
      for (int source = 0; source < WRITERS; source++) begin
        if (32'(writer) == source) begin
          bank_write[bank] = write_valid[source];
          bank_write_data[bank] = {8'h00, write_data[source]};
        end
      end
    end
  end

  // BANKS
  hsc_sram_512x32 u_bank_0 (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .port0_enable  (bank_write[0]),
    .port0_write   (1'b1),
    .port0_mask    (4'hf),
    .port0_address (bank_write_address[0]),
    .port0_wdata   (bank_write_data[0]),
    .port0_rdata   (),
    .port1_enable  (bank_read[0]),
    .port1_address (bank_read_address[0]),
    .port1_rdata   (bank_read_data[0])
  );

  hsc_sram_512x32 u_bank_1 (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .port0_enable  (bank_write[1]),
    .port0_write   (1'b1),
    .port0_mask    (4'hf),
    .port0_address (bank_write_address[1]),
    .port0_wdata   (bank_write_data[1]),
    .port0_rdata   (),
    .port1_enable  (bank_read[1]),
    .port1_address (bank_read_address[1]),
    .port1_rdata   (bank_read_data[1])
  );

  hsc_sram_512x32 u_bank_2 (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .port0_enable  (bank_write[2]),
    .port0_write   (1'b1),
    .port0_mask    (4'hf),
    .port0_address (bank_write_address[2]),
    .port0_wdata   (bank_write_data[2]),
    .port0_rdata   (),
    .port1_enable  (bank_read[2]),
    .port1_address (bank_read_address[2]),
    .port1_rdata   (bank_read_data[2])
  );

  hsc_sram_512x32 u_bank_3 (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .port0_enable  (bank_write[3]),
    .port0_write   (1'b1),
    .port0_mask    (4'hf),
    .port0_address (bank_write_address[3]),
    .port0_wdata   (bank_write_data[3]),
    .port0_rdata   (),
    .port1_enable  (bank_read[3]),
    .port1_address (bank_read_address[3]),
    .port1_rdata   (bank_read_data[3])
  );

  hsc_sram_512x32 u_bank_4 (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .port0_enable  (bank_write[4]),
    .port0_write   (1'b1),
    .port0_mask    (4'hf),
    .port0_address (bank_write_address[4]),
    .port0_wdata   (bank_write_data[4]),
    .port0_rdata   (),
    .port1_enable  (bank_read[4]),
    .port1_address (bank_read_address[4]),
    .port1_rdata   (bank_read_data[4])
  );

  hsc_sram_512x32 u_bank_5 (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .port0_enable  (bank_write[5]),
    .port0_write   (1'b1),
    .port0_mask    (4'hf),
    .port0_address (bank_write_address[5]),
    .port0_wdata   (bank_write_data[5]),
    .port0_rdata   (),
    .port1_enable  (bank_read[5]),
    .port1_address (bank_read_address[5]),
    .port1_rdata   (bank_read_data[5])
  );

  hsc_sram_512x32 u_bank_6 (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .port0_enable  (bank_write[6]),
    .port0_write   (1'b1),
    .port0_mask    (4'hf),
    .port0_address (bank_write_address[6]),
    .port0_wdata   (bank_write_data[6]),
    .port0_rdata   (),
    .port1_enable  (bank_read[6]),
    .port1_address (bank_read_address[6]),
    .port1_rdata   (bank_read_data[6])
  );

  hsc_sram_512x32 u_bank_7 (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .port0_enable  (bank_write[7]),
    .port0_write   (1'b1),
    .port0_mask    (4'hf),
    .port0_address (bank_write_address[7]),
    .port0_wdata   (bank_write_data[7]),
    .port0_rdata   (),
    .port1_enable  (bank_read[7]),
    .port1_address (bank_read_address[7]),
    .port1_rdata   (bank_read_data[7])
  );

  // CHECKS
  write_collision: assert property (@(posedge clk) disable iff (!reset_n) !(load_write_valid && (|lane_write_valid)));

endmodule
