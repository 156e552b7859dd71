// Product slice for A^-1 tile 3 + INDEX.
// In a batch the slice reads the 256 columns of its tile, one a cycle, and adds each into two 768-bit accumulators
// under the matching bits of the batch's two H columns. The H bits arrive over the column bus during the previous
// batch and wait in a second buffer. At the batch end the sums move to a drain register, which is shifted out 64 bits
// a beat along the reduction chain while the next batch accumulates.
module kgen_product_slice #(
  parameter int INDEX = 0
) (
  input  logic              clock,
  input  logic              reset,
  input  logic              scan_enable,
  input  logic              enable,

  // column bus
  input  logic              bus_valid,
  input  logic              bus_fill,
  input  logic [3:0]        bus_word,
  input  logic [10:0]       bus_column,
  input  logic [63:0]       bus_data,

  // batch columns, in step with the read commands
  input  logic              column_valid,
  input  logic              column_first,
  input  logic              column_last,
  input  logic [2:0][255:0] tile_read_data,

  // reduction chain
  input  logic              chain_in_valid,
  input  logic [63:0]       chain_in_data,
  output logic              chain_out_valid,
  output logic [63:0]       chain_out_data
);

  // clock gate
  logic gated_clock;

  kgen_clock_gate u_clock_gate (
    .clock      (clock),
    .enable     (enable | reset),
    .test_enable(scan_enable),
    .gated_clock(gated_clock)
  );

  // H bits of the next batch
  logic         bus_take;
  logic [255:0] next_first;
  logic [255:0] next_second;

  assign bus_take = bus_valid && !bus_fill && bus_word[3:2] == 2'(INDEX);

  always_ff @(posedge gated_clock) begin
    if (bus_take && !bus_column[0]) begin
      next_first <= {bus_data, next_first[255:64]};
    end
    if (bus_take && bus_column[0]) begin
      next_second <= {bus_data, next_second[255:64]};
    end
  end

  // stage registers
  logic access_first;
  logic access_last;
  logic data_first;
  logic data_last;
  logic drain_load;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      access_first <= 1'b0;
      access_last <= 1'b0;
      data_first <= 1'b0;
      data_last <= 1'b0;
      drain_load <= 1'b0;
    end else begin
      access_first <= column_valid && column_first;
      access_last <= column_valid && column_last;
      data_first <= access_first;
      data_last <= access_last;
      drain_load <= data_last;
    end
  end

  // H bits of the current batch, one bit a column; batch columns are back to back, so the shift never stops
  logic [255:0] current_first;
  logic [255:0] current_second;
  logic [2:0]   select_first;
  logic [2:0]   select_second;

  always_ff @(posedge gated_clock) begin
    if (column_valid && column_first) begin
      current_first <= next_first;
      current_second <= next_second;
    end else begin
      current_first <= current_first >> 1;
      current_second <= current_second >> 1;
    end
  end

  always_ff @(posedge gated_clock) begin
    select_first <= {3{current_first[0]}};
    select_second <= {3{current_second[0]}};
  end

  // Accumulators, per band. Between batches they gather junk, which the first column of the next batch clears.
  logic [2:0][255:0] sum_first;
  logic [2:0][255:0] sum_second;

  for (genvar band = 0; band < 3; band++) begin : gen_band
    always_ff @(posedge gated_clock) begin
      sum_first[band] <= (data_first ? 256'd0 : sum_first[band])
                         ^ (tile_read_data[band] & {256{select_first[band]}});
      sum_second[band] <= (data_first ? 256'd0 : sum_second[band])
                          ^ (tile_read_data[band] & {256{select_second[band]}});
    end
  end

  // The drain shifts every cycle and empties to zero. Slice k sends its beats k cycles late, in step with the
  // partial sums that arrive along the chain.
  logic [1535:0] drain;
  logic [63:0]   beat;

  always_ff @(posedge gated_clock) begin
    if (drain_load) begin
      drain <= {sum_second, sum_first};
    end else begin
      drain <= {64'd0, drain[1535:64]};
    end
  end

  if (INDEX == 0) begin : gen_first
    logic [4:0] drain_beats;

    always_ff @(posedge gated_clock) begin
      if (reset) begin
        drain_beats <= 5'd0;
      end else if (drain_load) begin
        drain_beats <= 5'd24;
      end else if (drain_beats != 5'd0) begin
        drain_beats <= drain_beats - 5'd1;
      end
    end

    always_ff @(posedge gated_clock) begin
      if (reset) begin
        chain_out_valid <= 1'b0;
      end else begin
        chain_out_valid <= drain_beats != 5'd0;
      end
    end

    assign beat = drain[63:0];
  end else begin : gen_follow
    logic [INDEX-1:0][63:0] beat_delay;

    always_ff @(posedge gated_clock) begin
      if (reset) begin
        chain_out_valid <= 1'b0;
      end else begin
        chain_out_valid <= chain_in_valid;
      end
    end

    always_ff @(posedge gated_clock) begin
      beat_delay[0] <= drain[63:0];
      for (int stage = 1; stage < INDEX; stage++) begin
        beat_delay[stage] <= beat_delay[stage-1];
      end
    end

    assign beat = beat_delay[INDEX-1];
  end

  always_ff @(posedge gated_clock) begin
    chain_out_data <= chain_in_data ^ beat;
  end

endmodule
