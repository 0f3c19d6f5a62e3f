// Fetch port: request registers and in-order beat routing for the load and the coder.
module hsc_fetch_arbiter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        load_req_valid,
  output logic        load_req_ready,
  input  logic [15:0] load_req_block,
  output logic        load_beat_valid,
  input  logic        load_beat_ready,
  output logic [63:0] load_beat_data,
  input  logic        refetch_req_valid,
  output logic        refetch_req_ready,
  input  logic [15:0] refetch_req_block,
  input  logic [5:0]  refetch_req_pixel,
  output logic        refetch_beat_valid,
  input  logic        refetch_beat_ready,
  output logic [63:0] refetch_beat_data,
  output logic        fetch_req_valid,
  input  logic        fetch_req_ready,
  output logic        fetch_req_kind,
  output logic [21:0] fetch_req_addr,
  input  logic        fetch_rvalid,
  output logic        fetch_rready,
  input  logic [63:0] fetch_rdata
);

  localparam int MAX_OUTSTANDING = 4;
  localparam logic KIND_BLOCK = 1'b0;
  localparam logic KIND_PIXEL = 1'b1;

  // REQUEST INTAKE

  logic [2:0] outstanding;       // requests offered or not fully answered
  logic       request_open;
  logic       take_load;
  logic       take_refetch;
  logic       take_request;

  // No choice is made. The sequencer raises a block request only once every refetch of the earlier
  // blocks is answered, and a block's own refetches follow its load, so the two never wait together.
  assign request_open = !fetch_req_valid && outstanding != 3'(MAX_OUTSTANDING);
  assign load_req_ready = request_open;
  assign refetch_req_ready = request_open;
  assign take_load = load_req_valid && load_req_ready;
  assign take_refetch = refetch_req_valid && refetch_req_ready;
  assign take_request = take_load || take_refetch;

  // REQUEST PORT

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fetch_req_valid <= 1'b0;
      fetch_req_kind <= KIND_BLOCK;
      fetch_req_addr <= '0;
    end else if (take_request) begin
      fetch_req_valid <= 1'b1;
      fetch_req_kind <= take_refetch ? KIND_PIXEL : KIND_BLOCK;
      fetch_req_addr <= take_refetch ? {refetch_req_block, refetch_req_pixel} : {load_req_block, 6'd0};
    end else if (fetch_req_ready) begin
      fetch_req_valid <= 1'b0;
    end
  end

  load_request_alone: assert property (@(posedge clk) disable iff (!reset_n) !(load_req_valid && refetch_req_valid));

  // ORDER OF REQUESTS

  logic [MAX_OUTSTANDING-1:0] order_kind;
  logic [1:0] order_write;
  logic [1:0] order_read;
  logic [9:0] beat_count;
  logic       receive_kind;
  logic       beat_accept;
  logic       last_beat;
  logic [2:0] outstanding_next;

  assign receive_kind = order_kind[order_read];
  assign beat_accept = fetch_rvalid && fetch_rready;
  assign last_beat = receive_kind == KIND_PIXEL ? beat_count == 10'd15 : beat_count == 10'd1023;
  assign outstanding_next = outstanding + 3'(take_request) - 3'(beat_accept && last_beat);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      order_kind <= '0;
      order_write <= '0;
      order_read <= '0;
      beat_count <= '0;
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
      if (take_request) begin
        order_kind[order_write] <= take_refetch;
        order_write <= order_write + 2'd1;
      end
      if (beat_accept) begin
        if (last_beat) begin
          beat_count <= '0;
          order_read <= order_read + 2'd1;
        end else begin
          beat_count <= beat_count + 10'd1;
        end
      end
    end
  end

  // BEAT BUFFER

  // Two entries let fetch_rready come from a register and still take a beat
  // every cycle: it is raised only while an entry will be free at the next edge.
  logic [63:0] entry_data [2];
  logic [1:0]  entry_kind;
  logic        buffer_write;
  logic        buffer_read;
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        head_kind;
  logic        beat_pop;
  logic [1:0]  entry_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
      buffer_count <= '0;
      entry_kind <= '0;
      fetch_rready <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      fetch_rready <= buffer_count_next != 2'd2 && outstanding_next != 3'd0;
      if (beat_accept) begin
        entry_kind[buffer_write] <= receive_kind;
        buffer_write <= !buffer_write;
      end
      if (beat_pop) begin
        buffer_read <= !buffer_read;
      end
    end
  end

  assign buffer_count_next = buffer_count + 2'(beat_accept) - 2'(beat_pop);

  for (genvar index = 0; index < 2; index++) begin : g_entry
    hsc_clock_gate u_gate_entry (
      .clk       (clk),
      .enable    (beat_accept && buffer_write == 1'(index) || !reset_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );

    logic [63:0] data;

    always_ff @(posedge entry_clk[index]) begin
      data <= fetch_rdata;
    end

    assign entry_data[index] = data;
  end

  // BEAT ROUTING

  assign head_kind = entry_kind[buffer_read];
  assign load_beat_valid = buffer_count != 2'd0 && head_kind == KIND_BLOCK;
  assign refetch_beat_valid = buffer_count != 2'd0 && head_kind == KIND_PIXEL;
  assign load_beat_data = entry_data[buffer_read];
  assign refetch_beat_data = entry_data[buffer_read];
  assign beat_pop = (load_beat_valid && load_beat_ready) || (refetch_beat_valid && refetch_beat_ready);

endmodule
