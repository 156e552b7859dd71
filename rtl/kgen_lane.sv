// Elimination lane.
// A lane owns tiles INDEX, INDEX + LANES, ... and rewrites one column word every two cycles during a pivot pass. The
// pivot-row bits w[p] and w[q] are picked out of the read data per band, their sum b is the new row p, and the word
// is written back five cycles after its read, so that reads take even and writes odd cycles of the single-port tiles.
// During fill the write register assembles column bus words into band words instead.
module kgen_lane #(
  parameter int LANES = 3,
  parameter int INDEX = 0,
  localparam int TILES = 6 / LANES
) (
  input  logic                         clock,
  input  logic                         reset,

  // command for the memory access in the next cycle
  input  logic [5:0]                   command_read,
  input  logic                         command_capture,
  input  logic                         command_eliminate,
  input  logic [7:0]                   command_address,

  // column bus
  input  logic                         bus_valid,
  input  logic                         bus_fill,
  input  logic [3:0]                   bus_word,
  input  logic [10:0]                  bus_column,
  input  logic [63:0]                  bus_data,

  // pass masks
  input  logic [2:0][255:0]            pivot_column,
  input  logic [2:0][9:0]              pivot_index,
  input  logic [2:0][9:0]              add_index,
  input  logic                         add_enable,

  // tiles
  output logic [TILES-1:0][2:0]        tile_read_enable,
  output logic [TILES-1:0][2:0]        tile_write_enable,
  output logic [TILES-1:0][2:0][7:0]   tile_address,
  input  logic [TILES-1:0][2:0][255:0] tile_read_data,

  // registers seen by the pivot path
  output logic [2:0][255:0]            read_word,
  output logic [2:0][255:0]            write_word
);

  // tiles of this lane
  logic [TILES-1:0] read_tile;
  logic [TILES-1:0] fill_tile;

  for (genvar slot = 0; slot < TILES; slot++) begin : gen_slot
    assign read_tile[slot] = command_read[INDEX + LANES * slot];
    assign fill_tile[slot] = bus_column[10:8] == 3'(INDEX + LANES * slot);
  end

  // fill words for this lane
  logic fill_hit;
  logic fill_write;

  assign fill_hit = bus_valid && bus_fill && (fill_tile != '0);
  assign fill_write = fill_hit && bus_word == 4'd11;

  // stage registers, named after the cycle they act in
  logic                  access_capture;
  logic                  access_eliminate;
  logic [TILES-1:0]      access_tile;
  logic [7:0]            access_address;
  logic                  data_capture;
  logic                  data_eliminate;
  logic [TILES-1:0]      data_tile;
  logic [2:0][TILES-1:0] data_band_tile;
  logic [7:0]            data_address;
  logic                  sum_eliminate;
  logic [TILES-1:0]      sum_tile;
  logic [7:0]            sum_address;
  logic                  update_eliminate;
  logic [TILES-1:0]      update_tile;
  logic [7:0]            update_address;
  logic                  store_eliminate;
  logic [TILES-1:0]      store_tile;
  logic [7:0]            store_address;

  always_ff @(posedge clock) begin
    if (reset) begin
      access_capture <= 1'b0;
      access_eliminate <= 1'b0;
      data_capture <= 1'b0;
      data_eliminate <= 1'b0;
      sum_eliminate <= 1'b0;
      update_eliminate <= 1'b0;
      store_eliminate <= 1'b0;
    end else begin
      access_capture <= command_capture && (read_tile != '0);
      access_eliminate <= command_eliminate && (read_tile != '0);
      data_capture <= access_capture;
      data_eliminate <= access_eliminate;
      sum_eliminate <= data_eliminate;
      update_eliminate <= sum_eliminate;
      store_eliminate <= update_eliminate;
    end
  end

  always_ff @(posedge clock) begin
    access_tile <= read_tile;
    access_address <= command_address;
    data_tile <= access_tile;
    data_address <= access_address;
    data_band_tile <= {3{access_tile}};
    sum_tile <= data_tile;
    sum_address <= data_address;
    update_tile <= sum_tile;
    update_address <= sum_address;
    store_tile <= update_tile;
    store_address <= update_address;
  end

  // Memory controls beside each macro. A write masks a read in the same cycle, so that the enables stay
  // exclusive even from a random power-up state.
  logic [TILES-1:0][2:0] read_request;

  for (genvar slot = 0; slot < TILES; slot++) begin : gen_control
    for (genvar band = 0; band < 3; band++) begin : gen_band
      always_ff @(posedge clock) begin
        if (reset) begin
          read_request[slot][band] <= 1'b0;
          tile_write_enable[slot][band] <= 1'b0;
        end else begin
          read_request[slot][band] <= read_tile[slot];
          tile_write_enable[slot][band] <= (store_eliminate && store_tile[slot]) || (fill_write && fill_tile[slot]);
        end
      end

      assign tile_read_enable[slot][band] = read_request[slot][band] && !tile_write_enable[slot][band];

      always_ff @(posedge clock) begin
        if (read_tile[slot]) begin
          tile_address[slot][band] <= command_address;
        end else if (store_eliminate) begin
          tile_address[slot][band] <= store_address;
        end else begin
          tile_address[slot][band] <= bus_column[7:0];
        end
      end
    end
  end

  // mask indices, second fan-out level
  logic [2:0][9:0] pivot_row;
  logic [2:0][9:0] add_row;
  logic            add_used;

  always_ff @(posedge clock) begin
    pivot_row <= pivot_index;
    add_row <= add_index;
    add_used <= add_enable;
  end

  // R1: read data, with the tile select copied per band, and the pivot-row bits
  logic [2:0][255:0] read_band;
  logic [2:0]        pivot_bit;
  logic [2:0]        add_bit;

  always_comb begin
    read_band = '0;
    for (int slot = 0; slot < TILES; slot++) begin
      for (int band = 0; band < 3; band++) begin
        if (data_band_tile[band][slot]) begin
          read_band[band] = read_band[band] | tile_read_data[slot][band];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (data_capture) begin
      read_word <= read_band;
    end
  end

  for (genvar band = 0; band < 3; band++) begin : gen_select
    always_ff @(posedge clock) begin
      pivot_bit[band] <= read_band[band][pivot_row[band][7:0]];
      add_bit[band] <= read_band[band][add_row[band][7:0]];
    end
  end

  // R2: new row p of this column, one copy per band; band 3 reads as zero
  logic [3:0] pivot_bits;
  logic [3:0] add_bits;
  logic       row_sum;
  logic [2:0] sum_bit;

  assign pivot_bits = {1'b0, pivot_bit};
  assign add_bits = {1'b0, add_bit};
  assign row_sum = pivot_bits[pivot_row[1][9:8]] ^ (add_used && add_bits[add_row[1][9:8]]);

  always_ff @(posedge clock) begin
    sum_bit <= {3{row_sum}};
  end

  // R3: row p takes b, every other row adds v[r] & b
  for (genvar band = 0; band < 3; band++) begin : gen_update
    logic [255:0] pivot_one_hot;
    logic [255:0] updated;
    logic         fill_shift;

    assign pivot_one_hot = (pivot_row[band][9:8] == 2'(band)) ? (256'd1 << pivot_row[band][7:0]) : 256'd0;
    assign updated = (read_word[band] & ~pivot_one_hot)
                     ^ ((pivot_column[band] | pivot_one_hot) & {256{sum_bit[band]}});
    assign fill_shift = fill_hit && bus_word[3:2] == 2'(band);

    always_ff @(posedge clock) begin
      if (update_eliminate) begin
        write_word[band] <= updated;
      end else if (fill_shift) begin
        write_word[band] <= {bus_data, write_word[band][255:64]};
      end
    end
  end

endmodule
