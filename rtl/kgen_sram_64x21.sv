// Goppa polynomial memory, one coefficient a word
module kgen_sram_64x21 (
  input  logic        clock,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [5:0]  address,
  input  logic [20:0] write_data,
  output logic [20:0] read_data
);

  fakeram7_64x21 u_macro (
    .rd_out (read_data),
    .addr_in(address),
    .we_in  (write_enable),
    .wd_in  (write_data),
    .clk    (clock),
    .ce_in  (read_enable | write_enable)
  );

  // one access a cycle
  always_ff @(posedge clock) begin
    if (read_enable) begin
      assert (!write_enable);
    end
  end

endmodule
