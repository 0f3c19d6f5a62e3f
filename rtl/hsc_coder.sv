// Golomb-Rice coder: refetches the selected spectra, codes each block and packs it onto the downlink.
module hsc_coder (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        block_valid,
  input  logic [4:0]  block_pixels,
  input  logic [4:0]  block_width,
  input  logic [15:0] block_index,
  input  logic        centroid_ready,
  input  logic        pick_valid,
  input  logic [3:0]  pick_pass,
  input  logic [5:0]  pick_pixel,
  input  logic        vector_valid,
  input  logic [3:0]  vector_slot,
  output logic        centroid_free,
  output logic        refetch_done,
  output logic        slot_free,
  output logic [3:0]  slot_free_index,
  output logic        coder_busy,
  output logic [15:0] blocks_sent,
  output logic        coder_s_request,
  output logic        coder_s_write,
  output logic [7:0]  coder_s_address,
  output logic [11:0] coder_s_wdata,
  input  logic        coder_s_grant,
  input  logic [31:0] spectrum_rdata,
  output logic        coder_c_request,
  output logic [8:0]  coder_c_address,
  input  logic        coder_c_grant,
  input  logic [31:0] coef_rdata,
  output logic        refetch_req_valid,
  input  logic        refetch_req_ready,
  output logic [15:0] refetch_req_block,
  output logic [5:0]  refetch_req_pixel,
  input  logic        refetch_beat_valid,
  output logic        refetch_beat_ready,
  input  logic [63:0] refetch_beat_data,
  output logic        dl_valid,
  input  logic        dl_ready,
  output logic [31:0] dl_data,
  output logic        dl_last
);

  localparam int PICK_DEPTH = 16;
  localparam int READ_DEPTH = 4;
  localparam logic [7:0] HEADER_MARK = 8'hB5;
  localparam logic [4:0] SPECTRUM_ESCAPE = 5'd13;

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_REQUESTED,
    BUFFER_SUMMING,
    BUFFER_FULL
  } buffer_state_t;

  typedef enum logic [1:0] {
    ITEM_RAW,
    ITEM_SAMPLE,
    ITEM_COEF
  } item_t;

  typedef enum logic [1:0] {
    RELEASE_NONE,
    RELEASE_CENTROID,
    RELEASE_BUFFER,
    RELEASE_SLOT
  } release_t;

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_HEADER,
    PHASE_CENTROID_WAIT,
    PHASE_CENTROID_SUM,
    PHASE_CENTROID_K,
    PHASE_CENTROID_CODE,
    PHASE_INDEX,
    PHASE_SPECTRUM_K,
    PHASE_SPECTRUM_CODE,
    PHASE_VECTOR_WAIT,
    PHASE_VECTOR_SUM,
    PHASE_VECTOR_K,
    PHASE_VECTOR_CODE,
    PHASE_FINISH
  } phase_t;

  // Parameter k from the sum of a field's mapped values: 0 below 128, else
  // the position of the leading one less 6 (at most 15 for a 22-bit sum).
  function automatic logic [3:0] golomb_parameter(input logic [21:0] sum);
    golomb_parameter = 4'd0;
    for (int bit_index = 7; bit_index < 22; bit_index++) begin
      if (sum[bit_index]) begin
        golomb_parameter = 4'(bit_index - 6);
      end
    end
  endfunction

  // Sign mapping: 2e for e >= 0, -2e - 1 for e < 0
  function automatic logic [15:0] map_signed(input logic [15:0] value);
    map_signed = {value[14:0], 1'b0} ^ {16{value[15]}};
  endfunction

  logic       run;           // the coding pipeline advances
  logic       retire;        // the last word of the head block has transferred
  logic [3:0] pass;          // pass - 1 being coded, also its coefficient slot
  logic       pass_buffer;

  // BLOCK RECORDS

  logic [1:0]  record_valid;
  logic [1:0]  record_centroid;   // c(63) of the entry's block is in S
  logic [4:0]  record_pixels [2];
  logic [4:0]  record_width [2];
  logic [15:0] record_index [2];
  logic        record_write;
  logic        record_head;
  logic [1:0]  record_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      record_valid <= '0;
      record_centroid <= '0;
      record_write <= 1'b0;
      record_head <= 1'b0;
    end else begin
      if (block_valid) begin
        record_valid[record_write] <= 1'b1;
        record_centroid[record_write] <= 1'b0;
        record_write <= !record_write;
      end
      if (centroid_ready) begin
        record_centroid[!record_write] <= 1'b1;
      end
      if (retire) begin
        record_valid[record_head] <= 1'b0;
        record_head <= !record_head;
      end
      assert (!(block_valid && record_valid[record_write]));
      assert (!(centroid_ready && !record_valid[!record_write]));
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_record
    hsc_clock_gate u_gate_record (
      .clk       (clk),
      .enable    (block_valid && record_write == 1'(entry) || !reset_n),
      .scan_en   (scan_en),
      .gated_clk (record_clk[entry])
    );

    logic [4:0]  pixels;
    logic [4:0]  width;
    logic [15:0] index;

    always_ff @(posedge record_clk[entry]) begin
      pixels <= block_pixels;
      width <= block_width;
      index <= block_index;
    end

    assign record_pixels[entry] = pixels;
    assign record_width[entry] = width;
    assign record_index[entry] = index;
  end

  logic [4:0]  head_pixels;
  logic [4:0]  head_width;
  logic [15:0] head_index;

  assign head_pixels = record_pixels[record_head];
  assign head_width = record_width[record_head];
  assign head_index = record_index[record_head];
  assign coder_busy = |record_valid;

  // PICKED PIXELS

  // Picks wait here until their refetch buffer is free. The transform can run
  // at most one pass ahead of the coder's slot reads in the next block, so
  // sixteen entries cover every pick that can be waiting.
  logic [5:0]              pick_entry_pixel [PICK_DEPTH];
  logic [PICK_DEPTH-1:0]   pick_entry_parity;
  logic [3:0]              pick_write;
  logic [3:0]              pick_read;
  logic [4:0]              pick_count;
  logic [PICK_DEPTH-1:0]   pick_clk;
  logic                    refetch_issue;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pick_write <= '0;
      pick_read <= '0;
      pick_count <= '0;
    end else begin
      if (pick_valid) begin
        pick_write <= pick_write + 4'd1;
      end
      if (refetch_issue) begin
        pick_read <= pick_read + 4'd1;
      end
      pick_count <= pick_count + 5'(pick_valid) - 5'(refetch_issue);
      assert (!(pick_valid && pick_count == 5'(PICK_DEPTH)));
    end
  end

  for (genvar entry = 0; entry < PICK_DEPTH; entry++) begin : g_pick
    hsc_clock_gate u_gate_pick (
      .clk       (clk),
      .enable    (pick_valid && pick_write == 4'(entry) || !reset_n),
      .scan_en   (scan_en),
      .gated_clk (pick_clk[entry])
    );

    logic [5:0] pixel;
    logic       parity;

    always_ff @(posedge pick_clk[entry]) begin
      pixel <= pick_pixel;
      parity <= pick_pass[0];
    end

    assign pick_entry_pixel[entry] = pixel;
    assign pick_entry_parity[entry] = parity;
  end

  // REFETCH REQUESTS

  // Buffer 0 (S 0x80) takes the odd passes and buffer 1 (S 0xC0) the even ones
  buffer_state_t buffer_state [2];
  logic [5:0]    buffer_pixel [2];
  logic [3:0]    buffer_k [2];
  logic          refetch_record;    // record entry of the next refetch
  logic [3:0]    refetch_pass;      // pass - 1 of the next refetch in its block
  logic          issue_buffer;
  logic          request_clk;

  assign issue_buffer = pick_entry_parity[pick_read];
  assign refetch_issue = pick_count != 5'd0 && !refetch_req_valid && buffer_state[issue_buffer] == BUFFER_FREE;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      refetch_req_valid <= 1'b0;
      refetch_record <= 1'b0;
      refetch_pass <= '0;
    end else begin
      if (refetch_issue) begin
        refetch_req_valid <= 1'b1;
        if (refetch_pass == 4'(record_pixels[refetch_record] - 5'd1)) begin
          refetch_pass <= '0;
          refetch_record <= !refetch_record;
        end else begin
          refetch_pass <= refetch_pass + 4'd1;
        end
      end else if (refetch_req_ready) begin
        refetch_req_valid <= 1'b0;
      end
      assert (!(refetch_issue && !record_valid[refetch_record]));
      assert (!(refetch_issue && issue_buffer != refetch_pass[0]));
    end
  end

  hsc_clock_gate u_gate_request (
    .clk       (clk),
    .enable    (refetch_issue || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    refetch_req_block <= record_index[refetch_record];
    refetch_req_pixel <= pick_entry_pixel[pick_read];
  end

  // The next block request waits for this. The controller answers in order and may hold a block
  // request until that block exists, so a refetch queued behind it could wait for ever. The record
  // pointers meet once every pick of every held block has been requested.
  assign refetch_done = refetch_record == record_write && !refetch_req_valid && buffer_state[0] != BUFFER_REQUESTED && buffer_state[1] != BUFFER_REQUESTED;

  // REFETCH BEATS

  logic        beat_held;
  logic [47:0] beat_samples;
  logic        beat_clk;
  logic        beat_accept;

  assign refetch_beat_ready = !beat_held;
  assign beat_accept = refetch_beat_valid && !beat_held;

  hsc_clock_gate u_gate_beat (
    .clk       (clk),
    .enable    (beat_accept || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_samples <= {refetch_beat_data[59:48], refetch_beat_data[43:32], refetch_beat_data[27:16], refetch_beat_data[11:0]};
  end

  // S PORT

  logic        s_open;            // the access register can take a new access
  logic        c_open;
  logic        write_issue;
  logic        read_issue_s;
  logic        read_issue_c;
  logic [1:0]  sample_index;
  logic [5:0]  fill_band;
  logic        fill_buffer;       // buffer that the next beats fill
  logic        fill_done;
  logic [11:0] write_sample;

  logic        job_active;
  logic        job_coef;          // the job reads C, else S
  logic [8:0]  job_address;
  logic [6:0]  job_remaining;
  release_t    job_release;
  logic        read_credit;
  logic        job_done;          // the last read of the job is granted
  logic [2:0]  job_done_delay;
  logic        job_released;      // its word has arrived

  assign s_open = !coder_s_request || coder_s_grant;
  assign c_open = !coder_c_request || coder_c_grant;
  assign write_issue = s_open && beat_held;
  assign read_issue_s = s_open && !beat_held && job_active && !job_coef && job_remaining != 7'd0 && read_credit;
  assign read_issue_c = c_open && job_active && job_coef && job_remaining != 7'd0 && read_credit;
  assign write_sample = beat_samples[12 * sample_index +: 12];
  assign fill_done = write_issue && fill_band == 6'd63;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      coder_s_request <= 1'b0;
      coder_s_write <= 1'b0;
      coder_c_request <= 1'b0;
    end else begin
      if (s_open) begin
        coder_s_request <= write_issue || read_issue_s;
        coder_s_write <= write_issue;
      end
      if (c_open) begin
        coder_c_request <= read_issue_c;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue) begin
      coder_s_address <= {1'b1, fill_buffer, fill_band};
      coder_s_wdata <= write_sample;
    end else if (read_issue_s) begin
      coder_s_address <= job_address[7:0];
    end
    if (read_issue_c) begin
      coder_c_address <= job_address;
    end
  end

  // REFETCH WRITES

  logic fill_pending;
  logic other_pending;

  assign fill_pending = buffer_state[fill_buffer] == BUFFER_REQUESTED && !fill_done;
  assign other_pending = buffer_state[!fill_buffer] == BUFFER_REQUESTED;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat_held <= 1'b0;
      sample_index <= '0;
      fill_band <= '0;
      fill_buffer <= 1'b0;
    end else begin
      if (beat_accept) begin
        beat_held <= 1'b1;
      end else if (write_issue && sample_index == 2'd3) begin
        beat_held <= 1'b0;
      end
      if (write_issue) begin
        sample_index <= sample_index + 2'd1;
        fill_band <= fill_band + 6'd1;
      end
      if (fill_done && other_pending) begin
        fill_buffer <= !fill_buffer;
      end else if (refetch_issue && !fill_pending && !other_pending) begin
        fill_buffer <= issue_buffer;
      end
      assert (!(beat_accept && buffer_state[fill_buffer] != BUFFER_REQUESTED));
      assert (!(write_issue && buffer_state[fill_buffer] != BUFFER_REQUESTED));
    end
  end

  // REFETCH PARAMETER

  // The spectrum field's parameter is summed while the refetch writes S, so
  // the buffer is read only once, to code it.
  logic        spectrum_valid;
  logic        spectrum_first;
  logic        spectrum_last;
  logic [11:0] spectrum_sample;
  logic [11:0] spectrum_previous;
  logic        difference_valid;
  logic        difference_first;
  logic        difference_last;
  logic [12:0] difference;
  logic [12:0] difference_mapped;
  logic [11:0] spectrum_low_next;
  logic [10:0] spectrum_sum_low;
  logic [7:0]  spectrum_sum_high;
  logic        spectrum_sum_carry;
  logic        spectrum_sum_last;
  logic        spectrum_sum_final;
  logic        summing_buffer;
  logic        spectrum_clk;
  logic        difference_clk;
  logic        spectrum_sum_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      spectrum_valid <= 1'b0;
      spectrum_first <= 1'b0;
      spectrum_last <= 1'b0;
      difference_valid <= 1'b0;
      difference_first <= 1'b0;
      difference_last <= 1'b0;
      spectrum_sum_last <= 1'b0;
      spectrum_sum_final <= 1'b0;
      summing_buffer <= 1'b0;
    end else begin
      spectrum_valid <= write_issue;
      spectrum_first <= write_issue && fill_band == 6'd0;
      spectrum_last <= fill_done;
      difference_valid <= spectrum_valid;
      difference_first <= spectrum_first;
      difference_last <= spectrum_last;
      spectrum_sum_last <= difference_last;
      spectrum_sum_final <= spectrum_sum_last;
      if (fill_done) begin
        summing_buffer <= fill_buffer;
      end
    end
  end

  hsc_clock_gate u_gate_spectrum (
    .clk       (clk),
    .enable    (write_issue || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (spectrum_clk)
  );

  always_ff @(posedge spectrum_clk) begin
    spectrum_sample <= write_sample;
  end

  hsc_clock_gate u_gate_difference (
    .clk       (clk),
    .enable    (spectrum_valid || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference <= {1'b0, spectrum_sample} - {1'b0, spectrum_previous};
    spectrum_previous <= spectrum_sample;
  end

  // The sum is held as an 11-bit low half whose carry reaches the high half a
  // cycle later, so that no adder is longer than 11 bits. The last carry is
  // absorbed in the cycle after the last difference.
  assign difference_mapped = 13'(map_signed({{3{difference[12]}}, difference}));
  assign spectrum_low_next = {1'b0, spectrum_sum_low} + {1'b0, difference_mapped[10:0]};

  hsc_clock_gate u_gate_spectrum_sum (
    .clk       (clk),
    .enable    (difference_valid || spectrum_sum_last || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (spectrum_sum_clk)
  );

  // The first band is sent as it is and stays out of the sum
  always_ff @(posedge spectrum_sum_clk) begin
    if (difference_valid && difference_first) begin
      spectrum_sum_low <= '0;
      spectrum_sum_high <= '0;
      spectrum_sum_carry <= 1'b0;
    end else if (difference_valid) begin
      spectrum_sum_low <= spectrum_low_next[10:0];
      spectrum_sum_carry <= spectrum_low_next[11];
      spectrum_sum_high <= spectrum_sum_high + {6'd0, difference_mapped[12:11]} + {7'd0, spectrum_sum_carry};
    end else begin
      spectrum_sum_carry <= 1'b0;
      spectrum_sum_high <= spectrum_sum_high + {7'd0, spectrum_sum_carry};
    end
  end

  // BUFFER STATE

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (refetch_issue && issue_buffer == 1'(buffer)) begin
          buffer_state[buffer] <= BUFFER_REQUESTED;
        end else if (fill_done && fill_buffer == 1'(buffer)) begin
          buffer_state[buffer] <= BUFFER_SUMMING;
        end else if (spectrum_sum_final && summing_buffer == 1'(buffer)) begin
          buffer_state[buffer] <= BUFFER_FULL;
        end else if (job_released && job_release == RELEASE_BUFFER && pass_buffer == 1'(buffer)) begin
          buffer_state[buffer] <= BUFFER_FREE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (refetch_issue && issue_buffer == 1'(buffer)) begin
        buffer_pixel[buffer] <= pick_entry_pixel[pick_read];
      end
      if (spectrum_sum_final && summing_buffer == 1'(buffer)) begin
        buffer_k[buffer] <= golomb_parameter({3'd0, spectrum_sum_high, spectrum_sum_low});
      end
    end
  end

  // SLOT OWNERSHIP

  logic [15:0] vector_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      vector_ready <= '0;
      centroid_free <= 1'b0;
      slot_free <= 1'b0;
      slot_free_index <= '0;
    end else begin
      centroid_free <= job_released && job_release == RELEASE_CENTROID;
      slot_free <= job_released && job_release == RELEASE_SLOT;
      if (job_released && job_release == RELEASE_SLOT) begin
        slot_free_index <= pass;
        vector_ready[pass] <= 1'b0;
      end
      if (vector_valid) begin
        vector_ready[vector_slot] <= 1'b1;
      end
      assert (!(vector_valid && vector_ready[vector_slot]));
    end
  end

  // READ JOBS

  // Every read, from its request to its word leaving the read buffer, holds a
  // credit, so a stalled downlink never loses read data.
  logic [2:0] read_count;
  logic [2:0] read_used;         // reads requested and not yet taken from the read buffer
  logic       read_pop;
  logic       read_delay1;
  logic       read_delay2;
  logic       read_delay3;
  logic       job_start;
  logic       job_start_coef;
  logic [8:0] job_start_address;
  logic [6:0] job_start_count;
  release_t   job_start_release;

  assign read_credit = read_used != 3'(READ_DEPTH);
  assign job_done = job_active && job_remaining == 7'd0 && (job_coef ? c_open : s_open);
  assign job_released = job_done_delay[2];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      job_active <= 1'b0;
      job_coef <= 1'b0;
      job_address <= '0;
      job_remaining <= '0;
      job_release <= RELEASE_NONE;
      read_delay1 <= 1'b0;
      read_delay2 <= 1'b0;
      read_delay3 <= 1'b0;
      read_used <= '0;
      job_done_delay <= '0;
    end else begin
      read_used <= read_used + 3'(read_issue_s || read_issue_c) - 3'(read_pop);
      job_done_delay <= {job_done_delay[1:0], job_done};
      read_delay1 <= (coder_s_request && !coder_s_write && coder_s_grant) || (coder_c_request && coder_c_grant);
      read_delay2 <= read_delay1;
      read_delay3 <= read_delay2;
      if (job_start) begin
        job_active <= 1'b1;
        job_coef <= job_start_coef;
        job_address <= job_start_address;
        job_remaining <= job_start_count;
        job_release <= job_start_release;
      end else begin
        if (read_issue_s || read_issue_c) begin
          job_address <= job_address + 9'd1;
          job_remaining <= job_remaining - 7'd1;
        end
        if (job_done) begin
          job_active <= 1'b0;
        end
      end
      assert (!(job_start && job_active));
      assert (!(read_issue_s && job_release == RELEASE_BUFFER && buffer_state[pass_buffer] != BUFFER_FULL));
    end
  end

  // READ BUFFER

  logic [31:0]           read_word [READ_DEPTH];
  logic [1:0]            read_write;
  logic [1:0]            read_read;
  logic [READ_DEPTH-1:0] read_clk;
  logic [31:0]           read_head;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_write <= '0;
      read_read <= '0;
      read_count <= '0;
    end else begin
      if (read_delay3) begin
        read_write <= read_write + 2'd1;
      end
      if (read_pop) begin
        read_read <= read_read + 2'd1;
      end
      read_count <= read_count + 3'(read_delay3) - 3'(read_pop);
    end
  end

  for (genvar entry = 0; entry < READ_DEPTH; entry++) begin : g_read
    hsc_clock_gate u_gate_read (
      .clk       (clk),
      .enable    (read_delay3 && read_write == 2'(entry) || !reset_n),
      .scan_en   (scan_en),
      .gated_clk (read_clk[entry])
    );

    logic [31:0] word;

    always_ff @(posedge read_clk[entry]) begin
      word <= job_coef ? coef_rdata : spectrum_rdata;
    end

    assign read_word[entry] = word;
  end

  assign read_head = read_word[read_read];

  // FIELD SEQUENCE

  phase_t      phase;
  logic [5:0]  value_count;
  logic        value_half;        // odd pixel of a coefficient word
  logic [3:0]  field_k;
  logic [3:0]  sum_k;
  logic        sum_k_valid;
  logic        sum_clear;
  logic        header_second;
  logic        last_pass;
  logic        word_ready;

  logic        emit;
  item_t       emit_type;
  logic [15:0] emit_value;
  logic [4:0]  emit_width;
  logic [3:0]  emit_k;
  logic        emit_sum;
  logic        emit_first;
  logic        emit_sum_last;
  logic        emit_last;
  phase_t      phase_next;

  assign pass_buffer = pass[0];
  assign last_pass = pass == 4'(head_pixels - 5'd1);
  assign word_ready = read_count != 3'd0;

  always_comb begin
    phase_next = phase;
    emit = 1'b0;
    emit_type = ITEM_RAW;
    emit_value = '0;
    emit_width = 5'd16;
    emit_k = field_k;
    emit_sum = 1'b0;
    emit_first = value_count == 6'd0;
    emit_sum_last = value_count == 6'd63;
    emit_last = 1'b0;
    read_pop = 1'b0;
    job_start = 1'b0;
    job_start_coef = 1'b0;
    job_start_address = '0;
    job_start_count = 7'd64;
    job_start_release = RELEASE_NONE;
    sum_clear = 1'b0;

    case (phase)
      PHASE_IDLE: begin
        if (record_valid[record_head]) begin
          phase_next = PHASE_HEADER;
        end
      end

      PHASE_HEADER: begin
        emit = 1'b1;
        if (header_second) begin
          emit_value = head_index;
          phase_next = PHASE_CENTROID_WAIT;
        end else begin
          emit_value = {HEADER_MARK, 4'(head_pixels - 5'd1), 4'(head_width - 5'd8)};
        end
      end

      PHASE_CENTROID_WAIT: begin
        if (record_centroid[record_head]) begin
          job_start = 1'b1;
          sum_clear = 1'b1;
          phase_next = PHASE_CENTROID_SUM;
        end
      end

      PHASE_CENTROID_SUM: begin
        if (word_ready) begin
          emit = 1'b1;
          emit_type = ITEM_SAMPLE;
          emit_value = {4'd0, read_head[11:0]};
          emit_sum = 1'b1;
          read_pop = 1'b1;
          if (value_count == 6'd63) begin
            phase_next = PHASE_CENTROID_K;
          end
        end
      end

      PHASE_CENTROID_K: begin
        if (sum_k_valid) begin
          emit = 1'b1;
          emit_value = {12'd0, sum_k};
          emit_width = 5'd4;
          job_start = 1'b1;
          job_start_release = RELEASE_CENTROID;
          phase_next = PHASE_CENTROID_CODE;
        end
      end

      PHASE_CENTROID_CODE: begin
        if (word_ready) begin
          emit = 1'b1;
          emit_type = ITEM_SAMPLE;
          emit_value = {4'd0, read_head[11:0]};
          read_pop = 1'b1;
          if (value_count == 6'd63) begin
            phase_next = PHASE_INDEX;
          end
        end
      end

      PHASE_INDEX: begin
        if (buffer_state[pass_buffer] == BUFFER_FULL) begin
          emit = 1'b1;
          emit_value = {10'd0, buffer_pixel[pass_buffer]};
          emit_width = 5'd6;
          phase_next = PHASE_SPECTRUM_K;
        end
      end

      PHASE_SPECTRUM_K: begin
        emit = 1'b1;
        emit_value = {12'd0, buffer_k[pass_buffer]};
        emit_width = 5'd4;
        job_start = 1'b1;
        job_start_address = {2'b01, pass_buffer, 6'd0};
        job_start_release = RELEASE_BUFFER;
        phase_next = PHASE_SPECTRUM_CODE;
      end

      PHASE_SPECTRUM_CODE: begin
        if (word_ready) begin
          emit = 1'b1;
          emit_type = ITEM_SAMPLE;
          emit_value = {4'd0, read_head[11:0]};
          read_pop = 1'b1;
          if (value_count == 6'd63) begin
            phase_next = PHASE_VECTOR_WAIT;
          end
        end
      end

      PHASE_VECTOR_WAIT: begin
        if (vector_ready[pass]) begin
          job_start = 1'b1;
          job_start_coef = 1'b1;
          job_start_address = {pass, 5'd0};
          job_start_count = 7'd32;
          sum_clear = 1'b1;
          phase_next = PHASE_VECTOR_SUM;
        end
      end

      PHASE_VECTOR_SUM: begin
        if (word_ready) begin
          emit = 1'b1;
          emit_type = ITEM_COEF;
          emit_value = value_half ? read_head[31:16] : read_head[15:0];
          emit_sum = 1'b1;
          read_pop = value_half;
          if (value_count == 6'd63) begin
            phase_next = PHASE_VECTOR_K;
          end
        end
      end

      PHASE_VECTOR_K: begin
        if (sum_k_valid) begin
          emit = 1'b1;
          emit_value = {12'd0, sum_k};
          emit_width = 5'd4;
          job_start = 1'b1;
          job_start_coef = 1'b1;
          job_start_address = {pass, 5'd0};
          job_start_count = 7'd32;
          job_start_release = RELEASE_SLOT;
          phase_next = PHASE_VECTOR_CODE;
        end
      end

      PHASE_VECTOR_CODE: begin
        if (word_ready) begin
          emit = 1'b1;
          emit_type = ITEM_COEF;
          emit_value = value_half ? read_head[31:16] : read_head[15:0];
          emit_last = last_pass && value_count == 6'd63;
          read_pop = value_half;
          if (value_count == 6'd63 && last_pass) begin
            phase_next = PHASE_FINISH;
          end else if (value_count == 6'd63) begin
            phase_next = PHASE_INDEX;
          end
        end
      end

      PHASE_FINISH: begin
        if (retire) begin
          phase_next = PHASE_IDLE;
        end
      end

      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase

    // Nothing moves while the packer is held by the downlink
    if (!run) begin
      phase_next = phase;
      emit = 1'b0;
      read_pop = 1'b0;
      job_start = 1'b0;
      sum_clear = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= PHASE_IDLE;
      value_count <= '0;
      value_half <= 1'b0;
      pass <= '0;
      field_k <= '0;
      header_second <= 1'b0;
    end else begin
      phase <= phase_next;
      if (phase == PHASE_HEADER && run) begin
        header_second <= !header_second;
      end
      if (emit && emit_type != ITEM_RAW) begin
        value_count <= value_count + 6'd1;
        value_half <= !value_half;
      end
      if (phase == PHASE_CENTROID_K && phase_next != phase) begin
        field_k <= sum_k;
      end
      if (phase == PHASE_VECTOR_K && phase_next != phase) begin
        field_k <= sum_k;
      end
      if (phase == PHASE_SPECTRUM_K && phase_next != phase) begin
        field_k <= buffer_k[pass_buffer];
      end
      if (phase == PHASE_VECTOR_CODE && phase_next != phase) begin
        pass <= last_pass ? 4'd0 : pass + 4'd1;
      end
    end
  end

  // CODING PIPELINE

  // Stage X: the item as emitted
  logic        x_valid;
  item_t       x_type;
  logic [15:0] x_value;
  logic [4:0]  x_width;
  logic [3:0]  x_k;
  logic        x_sum;
  logic        x_first;
  logic        x_sum_last;
  logic        x_last;
  logic        x_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      x_valid <= 1'b0;
    end else if (run) begin
      x_valid <= emit;
    end
  end

  hsc_clock_gate u_gate_x (
    .clk       (clk),
    .enable    (emit || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_type <= emit_type;
    x_value <= emit_value;
    x_width <= emit_width;
    x_k <= emit_k;
    x_sum <= emit_sum;
    x_first <= emit_first;
    x_sum_last <= emit_sum_last;
    x_last <= emit_last;
  end

  // Stage Y: band difference, or the first band sent raw in 12 bits
  logic        y_valid;
  logic        y_raw;
  logic        y_coef;
  logic [15:0] y_value;
  logic [4:0]  y_width;
  logic [3:0]  y_k;
  logic        y_sum;
  logic        y_sum_last;
  logic        y_last;
  logic [11:0] sample_previous;
  logic        y_load;
  logic        y_clk;
  logic [12:0] sample_difference;

  assign y_load = run && x_valid;
  assign sample_difference = {1'b0, x_value[11:0]} - {1'b0, sample_previous};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      y_valid <= 1'b0;
    end else if (run) begin
      y_valid <= x_valid && !(x_sum && x_first && x_type == ITEM_SAMPLE);
    end
  end

  hsc_clock_gate u_gate_y (
    .clk       (clk),
    .enable    (y_load || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (y_clk)
  );

  always_ff @(posedge y_clk) begin
    y_raw <= x_type == ITEM_RAW || (x_type == ITEM_SAMPLE && x_first);
    y_coef <= x_type == ITEM_COEF;
    y_width <= x_type == ITEM_RAW ? x_width : 5'd12;
    y_k <= x_k;
    y_sum <= x_sum;
    y_sum_last <= x_sum_last;
    y_last <= x_last;
    if (x_type == ITEM_SAMPLE && !x_first) begin
      y_value <= {{3{sample_difference[12]}}, sample_difference};
    end else begin
      y_value <= x_value;
    end
    if (x_type == ITEM_SAMPLE) begin
      sample_previous <= x_value[11:0];
    end
  end

  // Stage Z: mapped value, quotient and escape
  logic        z_valid;
  logic        z_raw;
  logic        z_coef;
  logic [15:0] z_mapped;
  logic [3:0]  z_quotient;
  logic        z_escape;
  logic [4:0]  z_width;
  logic [3:0]  z_k;
  logic        z_sum;
  logic        z_sum_last;
  logic        z_last;
  logic [15:0] y_mapped;
  logic [15:0] y_quotient;
  logic        z_load;
  logic        z_clk;

  assign y_mapped = y_raw ? y_value : map_signed(y_value);
  assign y_quotient = y_mapped >> y_k;
  assign z_load = run && y_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      z_valid <= 1'b0;
    end else if (run) begin
      z_valid <= y_valid;
    end
  end

  hsc_clock_gate u_gate_z (
    .clk       (clk),
    .enable    (z_load || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (z_clk)
  );

  always_ff @(posedge z_clk) begin
    z_raw <= y_raw;
    z_coef <= y_coef;
    z_mapped <= y_mapped;
    z_quotient <= y_quotient[3:0];
    z_escape <= y_quotient[15:4] != 12'd0;
    z_width <= y_width;
    z_k <= y_k;
    z_sum <= y_sum;
    z_sum_last <= y_sum_last;
    z_last <= y_last;
  end

  // FIELD PARAMETER

  // Split like the refetch sum: 11-bit halves with the carry a cycle behind
  logic        sum_add;
  logic [11:0] field_low_next;
  logic [10:0] field_sum_low;
  logic [10:0] field_sum_high;
  logic        field_sum_carry;
  logic        field_sum_last;
  logic        field_sum_final;
  logic        sum_clk;

  assign sum_add = run && z_valid && z_sum;
  assign field_low_next = {1'b0, field_sum_low} + {1'b0, z_mapped[10:0]};

  hsc_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (sum_clear || sum_add || field_sum_carry || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (sum_clear) begin
      field_sum_low <= '0;
      field_sum_high <= '0;
      field_sum_carry <= 1'b0;
    end else if (sum_add) begin
      field_sum_low <= field_low_next[10:0];
      field_sum_carry <= field_low_next[11];
      field_sum_high <= field_sum_high + {6'd0, z_mapped[15:11]} + {10'd0, field_sum_carry};
    end else begin
      field_sum_carry <= 1'b0;
      field_sum_high <= field_sum_high + {10'd0, field_sum_carry};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      field_sum_last <= 1'b0;
      field_sum_final <= 1'b0;
      sum_k_valid <= 1'b0;
      sum_k <= '0;
    end else begin
      field_sum_last <= sum_add && z_sum_last;
      field_sum_final <= field_sum_last;
      if (sum_clear) begin
        sum_k_valid <= 1'b0;
      end else if (field_sum_final) begin
        sum_k_valid <= 1'b1;
        sum_k <= golomb_parameter({field_sum_high, field_sum_low});
      end
    end
  end

  // Stage G: code bits aligned for the length
  logic        g_valid;
  logic        g_raw;
  logic        g_escape;
  logic [3:0]  g_quotient;
  logic [31:0] g_aligned;
  logic [5:0]  g_length;
  logic        g_last;
  logic [4:0]  escape_width;
  logic [4:0]  align_width;
  logic        g_load;
  logic        g_clk;

  assign escape_width = z_coef ? head_width : SPECTRUM_ESCAPE;
  assign g_load = run && z_valid && !z_sum;

  // The low align_width bits of the value end up at the top of g_aligned
  always_comb begin
    if (z_raw) begin
      align_width = z_width;
    end else if (z_escape) begin
      align_width = escape_width;
    end else begin
      align_width = {1'b0, z_k};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      g_valid <= 1'b0;
    end else if (run) begin
      g_valid <= z_valid && !z_sum;
    end
  end

  hsc_clock_gate u_gate_g (
    .clk       (clk),
    .enable    (g_load || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (g_clk)
  );

  always_ff @(posedge g_clk) begin
    g_raw <= z_raw;
    g_escape <= z_escape;
    g_quotient <= z_quotient;
    g_last <= z_last;
    g_aligned <= {z_mapped, 16'd0} << (5'd16 - align_width);
    if (z_raw) begin
      g_length <= {1'b0, z_width};
    end else if (z_escape) begin
      g_length <= 6'd16 + {1'b0, escape_width};
    end else begin
      g_length <= {2'b00, z_quotient} + {2'b00, z_k} + 6'd1;
    end
  end

  // Stage H: code word, most significant bit first
  logic        h_valid;
  logic [31:0] h_code;
  logic [5:0]  h_length;
  logic        h_last;
  logic [31:0] unary;
  logic        h_load;
  logic        h_clk;

  assign unary = ~(32'hFFFF_FFFF >> g_quotient);
  assign h_load = run && g_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      h_valid <= 1'b0;
    end else if (run) begin
      h_valid <= g_valid;
    end
  end

  hsc_clock_gate u_gate_h (
    .clk       (clk),
    .enable    (h_load || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (h_clk)
  );

  always_ff @(posedge h_clk) begin
    h_length <= g_length;
    h_last <= g_last;
    if (g_raw) begin
      h_code <= g_aligned;
    end else if (g_escape) begin
      h_code <= {16'hFFFF, g_aligned[31:16]};
    end else begin
      h_code <= unary | (g_aligned >> ({1'b0, g_quotient} + 5'd1));
    end
  end

  // BIT PACKER

  logic [31:0] pack_hold;          // bits not yet in a word, from bit 31 down
  logic [4:0]  pack_fill;
  logic        flush_pending;
  logic [63:0] pack_window;
  logic [5:0]  pack_total;
  logic        pack_take;
  logic        push;
  logic [31:0] push_data;
  logic        push_last;
  logic        out_space;

  assign pack_window = {pack_hold, 32'd0} | ({h_code, 32'd0} >> pack_fill);
  assign pack_total = {1'b0, pack_fill} + h_length;
  assign pack_take = run && h_valid;
  assign run = out_space && !flush_pending;

  always_comb begin
    push = 1'b0;
    push_data = pack_window[63:32];
    push_last = 1'b0;
    if (pack_take) begin
      push = pack_total[5];
      push_last = h_last && pack_total == 6'd32;
    end else if (flush_pending && out_space) begin
      push = 1'b1;
      push_data = pack_hold;
      push_last = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pack_hold <= '0;
      pack_fill <= '0;
      flush_pending <= 1'b0;
    end else if (pack_take) begin
      pack_fill <= pack_total[4:0];
      pack_hold <= pack_total[5] ? pack_window[31:0] : pack_window[63:32];
      flush_pending <= h_last && pack_total != 6'd32;
    end else if (flush_pending && out_space) begin
      pack_fill <= '0;
      pack_hold <= '0;
      flush_pending <= 1'b0;
    end
  end

  // DOWNLINK PORT

  // A second word register lets the pipeline stall on a registered signal,
  // so that dl_ready only steers the port register.
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        port_open;

  assign out_space = !skid_valid;
  assign port_open = !dl_valid || dl_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dl_valid <= 1'b0;
      dl_data <= '0;
      dl_last <= 1'b0;
      skid_valid <= 1'b0;
    end else if (port_open) begin
      dl_valid <= skid_valid || push;
      skid_valid <= skid_valid && push;
      if (skid_valid) begin
        dl_data <= skid_data;
        dl_last <= skid_last;
      end else if (push) begin
        dl_data <= push_data;
        dl_last <= push_last;
      end
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // Every pushed word is written here, and it counts only while skid_valid
  always_ff @(posedge clk) begin
    if (push) begin
      skid_data <= push_data;
      skid_last <= push_last;
    end
  end

  // The record is released a cycle after its last word, so that dl_ready
  // reaches only the port registers.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      retire <= 1'b0;
      blocks_sent <= '0;
    end else begin
      retire <= dl_valid && dl_ready && dl_last;
      if (retire) begin
        blocks_sent <= blocks_sent + 16'd1;
      end
    end
  end

endmodule
