`timescale 1ps / 1ps

// Scan shift through all sixteen chains of a stitched kgen netlist, traced for scripts/scan_shift.py
module kgen_scan_tb;

  localparam int PERIOD = 10000;
  localparam int CHAINS = 16;

  // Bits compared on each chain once its first pattern bit has come out
  localparam int PATTERN_BITS = 512;

  logic        core_clk = 0;
  logic        ctrl_clk = 0;
  logic        core_rst_n = 1;
  logic        ctrl_rst_n = 1;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 0;
  logic        s_axis_tlast = 0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 0;
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 0;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 0;
  logic        irq;
  logic        scan_en = 1;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  kgen dut (.*);

  // Shift clocks: both pins at the tester period, in phase
  always #(PERIOD / 2) begin
    core_clk = !core_clk;
    ctrl_clk = core_clk;
  end

  // One 32-bit LFSR a chain, each from its own seed
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // trace
  int trace;
  int max_cycles = 10000;
  string trace_file = "scan_trace.txt";
  int arrived [CHAINS];
  bit done;

  initial begin
    void'($value$plusargs("trace=%s", trace_file));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "scan: cannot write %s", trace_file);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h9e37_79b9 * (chain + 1) + 1;
      arrived[chain] = -1;
    end
    $fdisplay(trace, "# cycle scan_in scan_out, scan_out sampled just before the rising edge");

    // The edge before the first cycle takes scan_in as unknown, so that no chain fills early.
    // scan_in moves at the falling edge. scan_out is read 100 ps before the next rising edge.
    for (int cycle = 0; cycle < max_cycles; cycle++) begin
      done = 1;
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][31];
        lfsr[chain] = lfsr_step(lfsr[chain]);
      end
      #(PERIOD / 2 - 100);
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (arrived[chain] < 0 && !$isunknown(scan_out[chain])) begin
          arrived[chain] = cycle;
        end
        if (arrived[chain] < 0 || cycle < arrived[chain] + PATTERN_BITS) begin
          done = 0;
        end
      end
      if (done) begin
        break;
      end
    end
    $fclose(trace);
    $display("scan: trace written to %s", trace_file);
    $finish;
  end

endmodule
