// Pivot mask unit, one per lane channel.
// It keeps the channel's copy of the pivot column v and hands its lanes the indices p and q, where q is the first
// row below p with v[q] = 1; row q is added into row p when v[p] = 0. Only the unit with SEARCH set looks for q, in
// three register stages (16-row groups, first group, rows of that group), and every unit copies its result per band.
module kgen_mask_unit #(
  parameter bit SEARCH = 1'b1
) (
  input  logic            clock,

  // pivot column from the central register
  input  logic [767:0]    pivot_central,
  input  logic [9:0]      pass_index,

  // mask registers of the searching unit
  output logic [9:0]      mask_pivot,
  output logic [9:0]      mask_add,
  output logic            mask_add_enable,
  output logic            rank_fail,

  // the same, as shared by every unit
  input  logic [9:0]      shared_pivot,
  input  logic [9:0]      shared_add,
  input  logic            shared_add_enable,

  // to the lanes of this channel
  output logic [767:0]    pivot_column,
  output logic [2:0][9:0] pivot_index,
  output logic [2:0][9:0] add_index,
  output logic            add_enable
);

  // The central register changes only when a pivot is captured, so this copy needs no enable.
  always_ff @(posedge clock) begin
    pivot_column <= pivot_central;
  end

  if (SEARCH) begin : gen_search
    // index of the lowest one
    function automatic logic [5:0] lowest_one(input logic [47:0] bits);
      logic [47:0] lowest;
      lowest = bits & (~bits + 48'd1);
      lowest_one[0] = |(lowest & 48'haaaa_aaaa_aaaa);
      lowest_one[1] = |(lowest & 48'hcccc_cccc_cccc);
      lowest_one[2] = |(lowest & 48'hf0f0_f0f0_f0f0);
      lowest_one[3] = |(lowest & 48'hff00_ff00_ff00);
      lowest_one[4] = |(lowest & 48'h0000_ffff_0000);
      lowest_one[5] = |(lowest & 48'hffff_0000_0000);
    endfunction

    // Rows 768 to 1023 read as zero, so that no index passes the end.
    logic [1023:0] rows;
    logic [15:0]   partial_group;

    assign rows = {256'd0, pivot_column};
    assign partial_group = 16'hfffe << pass_index[3:0];

    // stage A: groups of 16 rows with a one below p, and the bit of row p in every group
    logic [47:0] group_any;
    logic [47:0] group_pivot_bit;

    always_ff @(posedge clock) begin
      for (int group = 0; group < 48; group++) begin
        if (6'(group) > pass_index[9:4]) begin
          group_any[group] <= rows[16 * group +: 16] != 16'h0000;
        end else if (6'(group) == pass_index[9:4]) begin
          group_any[group] <= (rows[16 * group +: 16] & partial_group) != 16'h0000;
        end else begin
          group_any[group] <= 1'b0;
        end
        group_pivot_bit[group] <= rows[16 * group + 32'(pass_index[3:0])];
      end
    end

    // stage B: first such group, and v[p]
    logic [63:0] pivot_bits;
    logic [5:0]  first_group;
    logic        found_b;
    logic        pivot_one_b;

    assign pivot_bits = {16'd0, group_pivot_bit};

    always_ff @(posedge clock) begin
      first_group <= lowest_one(group_any);
      found_b <= group_any != 48'd0;
      pivot_one_b <= pivot_bits[pass_index[9:4]];
    end

    // stage C: rows of that group below p
    logic [5:0]  group_c;
    logic [15:0] rows_c;
    logic        found_c;
    logic        pivot_one_c;

    always_ff @(posedge clock) begin
      group_c <= first_group;
      if (first_group == pass_index[9:4]) begin
        rows_c <= rows[16 * first_group +: 16] & partial_group;
      end else begin
        rows_c <= rows[16 * first_group +: 16];
      end
      found_c <= found_b;
      pivot_one_c <= pivot_one_b;
    end

    // mask registers, with the first row of the group
    logic [5:0] first_row;

    assign first_row = lowest_one({32'd0, rows_c});

    always_ff @(posedge clock) begin
      mask_pivot <= pass_index;
      mask_add <= {group_c, first_row[3:0]};
      mask_add_enable <= !pivot_one_c;
      rank_fail <= !pivot_one_c && !found_c;
    end
  end else begin : gen_no_search
    assign mask_pivot = 10'd0;
    assign mask_add = 10'd0;
    assign mask_add_enable = 1'b0;
    assign rank_fail = 1'b0;
  end

  // first fan-out level, one copy per band
  always_ff @(posedge clock) begin
    pivot_index <= {3{shared_pivot}};
    add_index <= {3{shared_add}};
    add_enable <= shared_add_enable;
  end

endmodule
