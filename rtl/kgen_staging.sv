// Output staging.
// Beats from the reduction chain are packed four to a 256-bit word and written to the staging memory, which the
// output stream reads back and sends one beat at a time. Every batch reserves its six words when it starts, so a
// batch waits for room at its start and the drain, which has no back-pressure, always finds its words free.
module kgen_staging (
  input  logic         clock,
  input  logic         reset,

  // sequencer
  input  logic         key_start,
  input  logic         reserve,
  output logic         space,
  output logic         key_sent,

  // reduction chain
  input  logic         chain_valid,
  input  logic [63:0]  chain_data,

  // staging memory
  output logic         memory_read_enable,
  output logic         memory_write_enable,
  output logic [5:0]   memory_address,
  output logic [255:0] memory_write_data,
  input  logic [255:0] memory_read_data,

  // output stream
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready
);

  localparam logic [12:0] LAST_WORD = 13'd8159;

  // word assembly
  logic [1:0] assembly_beat;
  logic       write_now;

  assign write_now = chain_valid && assembly_beat == 2'd3;

  always_ff @(posedge clock) begin
    if (reset) begin
      assembly_beat <= 2'd0;
    end else if (chain_valid) begin
      assembly_beat <= assembly_beat + 2'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (chain_valid) begin
      memory_write_data <= {chain_data, memory_write_data[255:64]};
    end
  end

  // memory port: a finished word is written in the next cycle, reads take the other cycles
  logic       read_request;
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] stored;
  logic [6:0] unreserved;
  logic [6:0] next_unreserved;
  logic       read_data_valid;
  logic       read_now;
  logic       out_valid;
  logic       word_taken;

  assign read_now = !write_now && stored != 7'd0 && !out_valid && !read_request && !read_data_valid;
  assign word_taken = read_data_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_request <= 1'b0;
      memory_write_enable <= 1'b0;
      read_data_valid <= 1'b0;
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      stored <= 7'd0;
    end else begin
      read_request <= read_now;
      memory_write_enable <= write_now;
      read_data_valid <= read_request;
      if (write_now) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 6'd1;
      end
      stored <= stored + 7'(write_now) - 7'(read_now);
    end
  end

  // A write masks a read, so that the enables stay exclusive even from a random power-up state.
  assign memory_read_enable = read_request && !memory_write_enable;

  always_ff @(posedge clock) begin
    memory_address <= write_now ? write_pointer : read_pointer;
  end

  // reservations
  assign next_unreserved = unreserved + 7'(word_taken) - (reserve ? 7'd6 : 7'd0);

  always_ff @(posedge clock) begin
    if (reset) begin
      unreserved <= 7'd64;
      space <= 1'b1;
    end else begin
      unreserved <= next_unreserved;
      space <= next_unreserved >= 7'd6;
    end
  end

  // Output stream. The pins are driven from registers, masked in reset so that no beat leaves in the reset's first
  // cycle. Every next value is prepared from registers, and tready only picks between holding the beat and taking
  // the prepared one, to keep the 590 ps input budget. Words are counted rather than beats, so that no counter
  // waits for tready.
  logic [255:0] out_word;
  logic [1:0]   out_beat;
  logic [1:0]   following_beat;
  logic [12:0]  key_word;
  logic         final_word;
  logic [63:0]  out_data;
  logic         out_last;
  logic         handshake;
  logic         taken_valid;
  logic [63:0]  taken_data;
  logic         taken_last;

  assign m_axis_tvalid = out_valid && !reset;
  assign m_axis_tdata = reset ? 64'd0 : out_data;
  assign m_axis_tlast = out_last && !reset;

  assign handshake = m_axis_tvalid && m_axis_tready;
  assign following_beat = out_beat + 2'd1;
  assign taken_valid = out_beat != 2'd3;
  assign taken_data = taken_valid ? out_word[64 * following_beat +: 64] : 64'd0;
  assign taken_last = final_word && out_beat == 2'd2;

  always_ff @(posedge clock) begin
    if (word_taken) begin
      out_word <= memory_read_data;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_data <= 64'd0;
      out_last <= 1'b0;
      out_beat <= 2'd0;
    end else if (word_taken) begin
      out_valid <= 1'b1;
      out_data <= memory_read_data[63:0];
      out_last <= 1'b0;
      out_beat <= 2'd0;
    end else if (handshake) begin
      out_valid <= taken_valid;
      out_data <= taken_data;
      out_last <= taken_last;
      out_beat <= following_beat;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      key_word <= 13'd0;
      final_word <= 1'b0;
      key_sent <= 1'b0;
    end else begin
      if (key_start) begin
        key_word <= 13'd0;
        final_word <= 1'b0;
      end else if (word_taken) begin
        key_word <= key_word + 13'd1;
        final_word <= key_word == LAST_WORD;
      end
      key_sent <= handshake && out_last;
    end
  end

endmodule
