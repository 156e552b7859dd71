// Candidate sequencer.
// A candidate runs load, fill, eliminate and product in turn and ends with one of three events. The sequencer drives
// every memory access of the matrix as a command one cycle ahead of the access: the pivot read and the lane reads of
// each pass, and the batch reads of the product. Pass and batch lengths are fixed, so the elimination and product
// timing never depends on the key.
module kgen_sequencer #(
  parameter int LANES = 3
) (
  input  logic        clock,
  input  logic        reset,

  // register file
  input  logic        start_request,
  output logic        start_acknowledge,
  output logic        core_busy,
  output logic        status_key_done,
  output logic        status_retry,
  output logic        status_format_error,
  output logic [2:0]  event_request,
  input  logic [2:0]  event_acknowledge,
  output logic [31:0] candidates,
  output logic [9:0]  fail_pivot,
  output logic [31:0] elim_cycles,
  output logic [31:0] product_cycles,

  // loader
  output logic        load_start,
  output logic        loading,
  input  logic        load_done,
  input  logic        load_error,

  // evaluator
  output logic        column_request,
  output logic [11:0] column_index,
  input  logic        column_ready,
  input  logic        word_valid,
  input  logic        word_last,

  // column bus source and tail
  output logic        source_identity,
  output logic        source_fill,
  output logic [3:0]  source_word,
  output logic [10:0] source_column,
  input  logic        tail_valid,
  input  logic        tail_fill,
  input  logic [3:0]  tail_word,
  input  logic [10:0] tail_column,

  // lane commands
  output logic [5:0]  command_read,
  output logic        command_capture,
  output logic        command_eliminate,
  output logic [7:0]  command_address,

  // pivot path
  output logic        pivot_capture,
  output logic [1:0]  pivot_tile,
  output logic        pivot_forward,
  output logic [9:0]  pass_index,
  input  logic        rank_fail,

  // product
  output logic        product_enable,
  output logic        column_valid,
  output logic        column_first,
  output logic        column_last,
  output logic        key_start,
  output logic        reserve,
  input  logic        space,
  input  logic        key_sent
);

  localparam int PASS_CYCLES = 3072 / LANES + 12;
  localparam int ROWS = 768;
  localparam int KEY_COLUMNS = 2720;
  localparam int BATCHES = KEY_COLUMNS / 2;
  localparam logic [5:0] ROUND_TILES = 6'((1 << LANES) - 1);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    FILL,
    ELIMINATE,
    PRODUCT,
    DONE
  } phase_t;

  phase_t phase;

  // start handshake: an idle core follows the request, so a rising request starts a candidate
  logic start_take;

  assign start_take = phase == IDLE && start_request && !start_acknowledge;

  always_ff @(posedge clock) begin
    if (reset) begin
      start_acknowledge <= 1'b0;
    end else if (phase == IDLE) begin
      start_acknowledge <= start_request;
    end
  end

  // fill progress
  logic [3:0]  identity_word;
  logic [9:0]  identity_column;
  logic        identity_done;
  logic        fill_done;

  assign identity_done = identity_column == 10'(ROWS);
  assign fill_done = tail_valid && tail_fill && tail_word == 4'd11 && tail_column == 11'(ROWS - 1);

  // Pass progress. Commands are registered and act one cycle later, so a memory access in pass cycle c is decided
  // in cycle c - 2: the pivot read in cycle 2 and the lane reads in cycles 12, 14, .. PASS_CYCLES - 2.
  logic [10:0] pass_cycle;
  logic        pass_end;
  logic [10:0] lane_step;
  logic        lane_read;

  assign pass_end = pass_cycle == 11'(PASS_CYCLES - 1);
  assign lane_step = pass_cycle - 11'd10;
  assign lane_read = pass_cycle >= 11'd10 && !pass_cycle[0] && pass_cycle <= 11'(PASS_CYCLES - 4);

  // product progress
  logic        batch_active;
  logic [7:0]  batch_address;
  logic [10:0] batches_started;
  logic [10:0] pairs_received;
  logic        batch_start;
  logic        pair_arrived;
  logic        product_counting;
  logic [31:0] elim_count;
  logic [31:0] product_count;

  assign pair_arrived = tail_valid && !tail_fill && tail_word == 4'd11 && tail_column[0];
  assign batch_start = phase == PRODUCT && (!batch_active || batch_address == 8'd255)
                       && batches_started != 11'(BATCHES) && pairs_received != batches_started && space;

  // Evaluator requests. The registered request is masked with column_ready, which it never meets low after reset,
  // so that a random power-up state cannot present a request to a busy evaluator.
  logic [11:0] request_count;
  logic        request_allowed;
  logic        request_pending;

  always_comb begin
    request_allowed = 1'b0;
    if (phase == FILL) begin
      request_allowed = identity_done && request_count != 12'(ROWS);
    end else if (phase == PRODUCT) begin
      request_allowed = request_count != 12'(KEY_COLUMNS) && request_count < {batches_started, 1'b0} + 12'd2;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      request_pending <= 1'b0;
    end else begin
      request_pending <= request_allowed && column_ready && !request_pending;
    end
  end

  assign column_request = request_pending && column_ready;

  always_ff @(posedge clock) begin
    if (reset) begin
      request_count <= 12'd0;
    end else if (phase == LOAD || phase == ELIMINATE) begin
      request_count <= 12'd0;
    end else if (request_allowed && column_ready && !request_pending) begin
      request_count <= request_count + 12'd1;
    end
  end

  always_ff @(posedge clock) begin
    column_index <= phase == PRODUCT ? request_count + 12'(ROWS) : request_count;
  end

  // words arriving from the evaluator
  logic [3:0]  receive_word;
  logic [11:0] receive_column;

  always_ff @(posedge clock) begin
    if (reset) begin
      receive_word <= 4'd0;
      receive_column <= 12'd0;
    end else if (phase == LOAD || phase == ELIMINATE) begin
      receive_word <= 4'd0;
      receive_column <= 12'd0;
    end else if (word_valid) begin
      receive_word <= word_last ? 4'd0 : receive_word + 4'd1;
      if (word_last) begin
        receive_column <= receive_column + 12'd1;
      end
    end
  end

  // Column bus source. The identity columns of the I tiles go first, as one-hot words, because a lane assembles
  // both kinds of column in the same write register.
  assign source_identity = phase == FILL && !identity_done;
  assign source_fill = phase == FILL;
  assign source_word = source_identity ? identity_word : receive_word;

  always_comb begin
    if (source_identity) begin
      source_column = 11'(ROWS) + 11'(identity_column);
    end else if (phase == FILL) begin
      source_column = receive_column[10:0];
    end else begin
      source_column = {10'd0, receive_column[0]};
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      identity_word <= 4'd0;
      identity_column <= 10'd0;
    end else if (phase == LOAD) begin
      identity_word <= 4'd0;
      identity_column <= 10'd0;
    end else if (source_identity) begin
      identity_word <= identity_word == 4'd11 ? 4'd0 : identity_word + 4'd1;
      if (identity_word == 4'd11) begin
        identity_column <= identity_column + 10'd1;
      end
    end
  end

  // phases
  logic candidate_end;
  logic [2:0] end_event;

  always_ff @(posedge clock) begin
    if (reset) begin
      phase <= IDLE;
      pass_cycle <= 11'd0;
      pass_index <= 10'd0;
      end_event <= 3'b000;
    end else begin
      case (phase)
        IDLE: begin
          if (start_take) begin
            phase <= LOAD;
          end
        end
        LOAD: begin
          if (load_error) begin
            phase <= DONE;
            end_event <= 3'b100;
          end else if (load_done) begin
            phase <= FILL;
          end
        end
        FILL: begin
          pass_cycle <= 11'd0;
          pass_index <= 10'd0;
          if (fill_done) begin
            phase <= ELIMINATE;
          end
        end
        ELIMINATE: begin
          pass_cycle <= pass_end ? 11'd0 : pass_cycle + 11'd1;
          if (pass_end) begin
            if (rank_fail) begin
              phase <= DONE;
              end_event <= 3'b010;
            end else if (pass_index == 10'(ROWS - 1)) begin
              phase <= PRODUCT;
            end else begin
              pass_index <= pass_index + 10'd1;
            end
          end
        end
        PRODUCT: begin
          if (key_sent) begin
            phase <= DONE;
            end_event <= 3'b001;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign candidate_end = phase == DONE;

  // loader
  always_ff @(posedge clock) begin
    if (reset) begin
      load_start <= 1'b0;
    end else begin
      load_start <= start_take;
    end
  end

  assign loading = phase == LOAD;

  // lane commands
  always_ff @(posedge clock) begin
    if (reset) begin
      command_read <= 6'b000000;
      command_capture <= 1'b0;
      command_eliminate <= 1'b0;
    end else if (phase == ELIMINATE && pass_cycle == 11'd0) begin
      command_read <= 6'b000001 << pass_index[9:8];
      command_capture <= 1'b1;
      command_eliminate <= 1'b0;
    end else if (phase == ELIMINATE && lane_read) begin
      command_read <= ROUND_TILES << (LANES * 32'(lane_step[10:9]));
      command_capture <= 1'b1;
      command_eliminate <= 1'b1;
    end else if (phase == PRODUCT && batch_active) begin
      command_read <= 6'b111000;
      command_capture <= 1'b0;
      command_eliminate <= 1'b0;
    end else begin
      command_read <= 6'b000000;
      command_capture <= 1'b0;
      command_eliminate <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (phase == ELIMINATE && pass_cycle == 11'd0) begin
      command_address <= pass_index[7:0];
    end else if (phase == ELIMINATE) begin
      command_address <= lane_step[8:1];
    end else begin
      command_address <= batch_address;
    end
  end

  // pivot path: read in cycle 2 of the pass, central register in 4
  always_ff @(posedge clock) begin
    if (reset) begin
      pivot_capture <= 1'b0;
    end else begin
      pivot_capture <= phase == ELIMINATE && pass_cycle == 11'd3;
    end
  end

  // With six lanes the last column of a lane is written in cycle 3 of the next pass, after the pivot read, so the
  // pivot is taken from the lane's write register instead.
  always_ff @(posedge clock) begin
    pivot_tile <= pass_index[9:8];
    pivot_forward <= LANES > 3 && pass_index[7:0] == 8'd255;
  end

  // product batches
  always_ff @(posedge clock) begin
    if (reset) begin
      batch_active <= 1'b0;
      batch_address <= 8'd0;
      batches_started <= 11'd0;
      pairs_received <= 11'd0;
      reserve <= 1'b0;
    end else begin
      reserve <= batch_start;
      if (phase != PRODUCT) begin
        batch_active <= 1'b0;
        batch_address <= 8'd0;
        batches_started <= 11'd0;
        pairs_received <= 11'd0;
      end else begin
        if (pair_arrived) begin
          pairs_received <= pairs_received + 11'd1;
        end
        if (batch_start) begin
          batch_active <= 1'b1;
          batch_address <= 8'd0;
          batches_started <= batches_started + 11'd1;
        end else if (batch_active) begin
          batch_active <= batch_address != 8'd255;
          batch_address <= batch_address + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      column_valid <= 1'b0;
      column_first <= 1'b0;
      column_last <= 1'b0;
      product_enable <= 1'b0;
      key_start <= 1'b0;
    end else begin
      column_valid <= phase == PRODUCT && batch_active;
      column_first <= batch_address == 8'd0;
      column_last <= batch_address == 8'd255;
      product_enable <= phase == PRODUCT;
      key_start <= phase == ELIMINATE && pass_end && !rank_fail && pass_index == 10'(ROWS - 1);
    end
  end

  // status and events
  logic [2:0] event_pending;
  logic [2:0] event_raise;

  assign event_raise = (event_pending | ({3{candidate_end}} & end_event)) & ~event_request & ~event_acknowledge;

  always_ff @(posedge clock) begin
    if (reset) begin
      core_busy <= 1'b0;
      status_key_done <= 1'b0;
      status_retry <= 1'b0;
      status_format_error <= 1'b0;
      event_request <= 3'b000;
      event_pending <= 3'b000;
    end else begin
      core_busy <= (phase != IDLE && !candidate_end) || start_take;
      if (start_take) begin
        status_key_done <= 1'b0;
        status_retry <= 1'b0;
        status_format_error <= 1'b0;
      end else if (candidate_end) begin
        status_key_done <= end_event[0];
        status_retry <= end_event[1];
        status_format_error <= end_event[2];
      end
      event_request <= (event_request & ~event_acknowledge) | event_raise;
      event_pending <= (event_pending | ({3{candidate_end}} & end_event)) & ~event_raise;
    end
  end

  // counters
  always_ff @(posedge clock) begin
    if (reset) begin
      candidates <= 32'd0;
      fail_pivot <= 10'd0;
      elim_cycles <= 32'd0;
      product_cycles <= 32'd0;
      elim_count <= 32'd0;
      product_count <= 32'd0;
      product_counting <= 1'b0;
    end else begin
      if (start_take) begin
        candidates <= candidates + 32'd1;
      end
      if (phase == ELIMINATE && pass_end && rank_fail) begin
        fail_pivot <= pass_index;
      end

      // The read registers take the count on the edge that ends their phase, and hold it through the next one.
      if (phase == FILL && fill_done) begin
        elim_count <= 32'd0;
      end else if (phase == ELIMINATE) begin
        elim_count <= elim_count + 32'd1;
      end
      if (phase == ELIMINATE && pass_end && (rank_fail || pass_index == 10'(ROWS - 1))) begin
        elim_cycles <= elim_count + 32'd1;
      end
      if (batch_start && batches_started == 11'd0) begin
        product_count <= 32'd1;
        product_counting <= 1'b1;
      end else if (product_counting) begin
        product_count <= product_count + 32'd1;
        product_counting <= !key_sent;
        if (key_sent) begin
          product_cycles <= product_count + 32'd1;
        end
      end
    end
  end

endmodule
