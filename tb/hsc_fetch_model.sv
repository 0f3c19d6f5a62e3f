`timescale 1ns/1ps

module hsc_fetch_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_kind,
  input  logic [21:0] req_addr,
  output logic        rvalid,
  input  logic        rready,
  output logic [63:0] rdata,
  input  int          open_block,        // oldest block whose stream is not complete
  output int          next_block,        // block index expected in the next block request
  output int          load_block,        // block whose beats were delivered last
  output int          load_beats         // beats of that block delivered so far
);

  localparam realtime HOLD = 1.0;
  localparam int MAX_OUTSTANDING = 4;
  localparam int SAMPLES = 64 * 64;

  // SETTINGS
  int ready_percent = 100;
  int latency_min = 4;
  int latency_max = 4;
  int gap_percent = 0;
  int last_block = -1;                   // last block of the acquisition, none when negative

  // SCENE
  logic [15:0] samples [0:16*SAMPLES-1];
  int blocks = 0;

  task automatic load_scene(input string folder);
    int count;
    foreach (samples[i]) samples[i] = 16'hFFFF;
    $readmemh({folder, "/samples.hex"}, samples);
    count = 0;
    while (count < 16 * SAMPLES && samples[count] != 16'hFFFF) count++;
    if (count == 0 || count % SAMPLES != 0)
      fail($sformatf("%s/samples.hex holds %0d samples, not whole blocks", folder, count));
    blocks = count / SAMPLES;
  endtask

  function automatic logic [15:0] sample(int block, int band, int pixel);
    return samples[((block % blocks) * 64 + band) * 64 + pixel];
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL: fetch port: %s at %0.3f ns", message, $realtime);
    $finish;
  endfunction

  // REQUEST QUEUE
  typedef struct {
    bit     kind;
    int     block;
    int     pixel;
    longint due;
  } request_t;

  request_t queue[$];
  longint cycle = 0;
  int beat = 0;
  int reset_edges = 0;
  bit offered = 0;
  logic [22:0] offered_request = '0;

  initial begin
    req_ready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    next_block = 0;
    load_block = -1;
    load_beats = 0;
  end

  function automatic int beats_of(request_t request);
    return request.kind ? 16 : 1024;
  endfunction

  // A block past the end of the acquisition never arrives, so its request stays at the head of the queue and
  // holds back every request behind it, as in an in-order controller.
  function automatic bit answerable(request_t request);
    return request.kind || last_block < 0 || request.block <= last_block;
  endfunction

  function automatic logic [63:0] beat_data(request_t request, int number);
    logic [63:0] data;
    logic [15:0] value;

    // Bits [15:12] of a sample are ignored, so they carry junk here. A freed block has been overwritten by
    // the next one, so its spectra read as junk too.
    for (int s = 0; s < 4; s++) begin
      if (request.kind && request.block != next_block - 1)
        value = 16'($urandom);
      else if (request.kind)
        value = sample(request.block, 4 * number + s, request.pixel);
      else
        value = sample(request.block, number >> 4, 4 * (number % 16) + s);
      data[16*s +: 16] = {4'($urandom), value[11:0]};
    end
    return data;
  endfunction

  function automatic void accept_request();
    request_t request;
    request.kind = req_kind;
    request.block = int'(req_addr[21:6]);
    request.pixel = int'(req_addr[5:0]);
    request.due = cycle + longint'($urandom_range(latency_max, latency_min));

    // The controller keeps only the latest requested block readable and frees the one before it when it
    // accepts the next block request.
    if (!req_kind) begin
      if (req_addr[5:0] != 6'd0)
        fail($sformatf("block request with pixel field %0d", req_addr[5:0]));
      if (request.block != (next_block & 16'hFFFF))
        fail($sformatf("block request for block %0d, expected %0d", request.block, next_block));
      foreach (queue[i])
        if (queue[i].kind)
          fail($sformatf("block %0d requested while pixel %0d of block %0d is still owed", request.block,
                         queue[i].pixel, queue[i].block));
      next_block++;
    end else begin
      if (request.block < open_block || request.block >= next_block)
        fail($sformatf("pixel request for block %0d, blocks under way are %0d to %0d",
                       request.block, open_block, next_block - 1));
      else if (request.block != next_block - 1)
        fail($sformatf("pixel request for block %0d, freed when block %0d was requested", request.block,
                       next_block - 1));
    end

    queue.push_back(request);
    if (queue.size() > MAX_OUTSTANDING)
      fail($sformatf("%0d requests outstanding", queue.size()));
  endfunction

  // PORT
  // The controller is reset with the compressor and drops its queue.
  always @(negedge rst_n) begin
    queue.delete();
    beat = 0;
    offered = 0;
    next_block = 0;
    load_block = -1;
    load_beats = 0;
  end

  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      reset_edges++;
      if (reset_edges > 1 && (req_valid || rready))
        fail("fetch_req_valid or fetch_rready high during rst_n");
      queue.delete();
      beat = 0;
      offered = 0;
      rvalid <= #HOLD 1'b0;
      rdata <= #HOLD {$urandom, $urandom};
    end else begin
      reset_edges = 0;

      // response beats
      if (rvalid && rready) begin
        if (queue.size() == 0)
          fail("beat taken with no request outstanding");
        beat++;
        if (!queue[0].kind) begin
          load_block = queue[0].block;
          load_beats = beat;
        end
        if (beat == beats_of(queue[0])) begin
          void'(queue.pop_front());
          beat = 0;
        end
      end

      // request channel, after the beats so that a request may replace one completing at the same edge
      if (offered) begin
        if (!req_valid)
          fail("fetch_req_valid fell before fetch_req_ready");
        else if ({req_kind, req_addr} != offered_request)
          fail("request changed while offered");
      end
      if (req_valid && req_ready)
        accept_request();
      offered = req_valid && !req_ready;
      offered_request = {req_kind, req_addr};

      if (rvalid && !rready) begin
        // beat stays on offer
      end else if (queue.size() != 0 && queue[0].due <= cycle && answerable(queue[0]) &&
                   $urandom_range(99) >= gap_percent) begin
        rvalid <= #HOLD 1'b1;
        rdata <= #HOLD beat_data(queue[0], beat);
      end else begin
        rvalid <= #HOLD 1'b0;
        rdata <= #HOLD {$urandom, $urandom};
      end
    end

    req_ready <= #HOLD ($urandom_range(99) < ready_percent);
  end

endmodule
