// Input frame loader.
// After load_start we take 22 polynomial beats and 1,163 support beats and write them to the two memories. The
// stream pins go straight into flops, so every decision is made one cycle after the beat, and tready is formed
// from registers only. Each polynomial beat holds tready low for two cycles while its three coefficients are
// written one a cycle. From a malformed beat on, the frame is read to its tlast with no more writes, and then
// load_error is raised.
module kgen_loader (
  input  logic        clock,
  input  logic        reset,
  input  logic        load_start,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  output logic        poly_write_enable,
  output logic [5:0]  poly_address,
  output logic [20:0] poly_write_data,
  output logic        support_write_enable,
  output logic [10:0] support_address,
  output logic [38:0] support_write_data,
  output logic        load_done,
  output logic        load_error
);

  // beat numbers from 0
  localparam logic [10:0] LAST_POLY_BEAT = 11'd21;
  localparam logic [10:0] LAST_BEAT = 11'd1184;
  localparam logic [10:0] PAST_LAST_BEAT = 11'd1185;

  // input flops, no logic ahead of them
  logic [63:0] stream_data;
  logic        stream_valid;
  logic        stream_last;

  always_ff @(posedge clock) begin
    stream_data <= s_axis_tdata;
    stream_valid <= s_axis_tvalid;
    stream_last <= s_axis_tlast;
  end

  // beat taken in the previous cycle
  logic        ready_seen;
  logic        beat;
  logic        loading;
  logic        poly_phase;
  logic        gap;
  logic        failed;
  logic [10:0] count;

  assign beat = stream_valid && ready_seen;

  // low in reset, right after a polynomial beat and after the beat with tlast
  assign s_axis_tready = !reset && loading && !gap && !(beat && (stream_last || poly_phase));

  always_ff @(posedge clock) begin
    if (reset) begin
      ready_seen <= 1'b0;
      gap <= 1'b0;
    end else begin
      ready_seen <= s_axis_tready;
      gap <= beat && poly_phase;
    end
  end

  // format check
  logic final_number;
  logic beat_error;
  logic storing;
  logic frame_end;

  assign final_number = count == LAST_BEAT;
  assign beat_error = (stream_data[63:36] != 28'd0) || (stream_last != final_number);
  assign storing = beat && !failed && !beat_error;
  assign frame_end = beat && stream_last;

  always_ff @(posedge clock) begin
    if (reset) begin
      loading <= 1'b0;
      poly_phase <= 1'b0;
      failed <= 1'b0;
      count <= 11'd0;
      load_done <= 1'b0;
      load_error <= 1'b0;
    end else begin
      load_done <= frame_end && !failed && !beat_error;
      load_error <= frame_end && (failed || beat_error);
      if (load_start) begin
        loading <= 1'b1;
        poly_phase <= 1'b1;
        failed <= 1'b0;
        count <= 11'd0;
      end else if (beat) begin
        // stops past the last beat while a frame without tlast drains
        if (count != PAST_LAST_BEAT) begin
          count <= count + 11'd1;
        end
        if (count == LAST_POLY_BEAT) begin
          poly_phase <= 1'b0;
        end
        if (beat_error) begin
          failed <= 1'b1;
        end
        if (stream_last) begin
          loading <= 1'b0;
        end
      end
    end
  end

  // Polynomial writes, one coefficient a cycle. Both addresses start at all ones, so the first write goes to 0.
  logic [23:0] pending;
  logic [1:0]  pending_count;
  logic [11:0] coefficient;

  assign poly_write_data = {9'd0, coefficient};

  always_ff @(posedge clock) begin
    if (reset) begin
      poly_write_enable <= 1'b0;
      pending_count <= 2'd0;
    end else if (storing && poly_phase) begin
      poly_write_enable <= 1'b1;
      pending_count <= count == LAST_POLY_BEAT ? 2'd0 : 2'd2;
    end else if (pending_count != 2'd0) begin
      poly_write_enable <= 1'b1;
      pending_count <= pending_count - 2'd1;
    end else begin
      poly_write_enable <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (load_start) begin
      poly_address <= 6'd63;
    end else if (storing && poly_phase) begin
      poly_address <= poly_address + 6'd1;
      coefficient <= stream_data[11:0];
      pending <= stream_data[35:12];
    end else if (pending_count != 2'd0) begin
      poly_address <= poly_address + 6'd1;
      coefficient <= pending[11:0];
      pending <= {12'd0, pending[23:12]};
    end
  end

  // support writes, one word a beat
  logic [35:0] support_word;

  assign support_write_data = {3'd0, support_word};

  always_ff @(posedge clock) begin
    if (reset) begin
      support_write_enable <= 1'b0;
    end else begin
      support_write_enable <= storing && !poly_phase;
    end
  end

  always_ff @(posedge clock) begin
    if (load_start) begin
      support_address <= 11'h7ff;
    end else if (storing && !poly_phase) begin
      support_address <= support_address + 11'd1;
      support_word <= stream_data[35:0];
    end
  end

endmodule
