`timescale 1ps / 1ps

// Power-up from an unknown state: after both resets no control output of kgen may be unknown
module kgen_reset_tb;

  localparam int CORE_PERIOD = 1176;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CTRL_RESET_CYCLES = 8;

  // The synchronizer takes two cycles, and the specification needs 7 core and 3 control cycles of
  // synchronized reset. Checks start at the edge after that.
  localparam int CORE_ACTED = 2 + 7 + 1;
  localparam int CTRL_ACTED = 2 + 3 + 1;

  localparam int CORE_CYCLES = 600;

  logic        core_clk = 0;
  logic        ctrl_clk = 0;
  logic        core_rst_n = 0;
  logic        ctrl_rst_n = 0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 0;
  logic        s_axis_tlast = 0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1;
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1;
  logic        irq;
  logic        scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  kgen dut (.*);

  // clocks
  // Both edges are set in one step, so that the control clock rises with every second core edge
  // and neither domain sees the other's registers change first.
  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = 1;
      ctrl_clk = !ctrl_clk;
      #(CORE_PERIOD / 2);
      core_clk = 0;
    end
  end

  // edge counts
  int core_edges = 0;
  int ctrl_edges = 0;
  int errors = 0;
  bit core_in_reset = 1;
  bit ctrl_in_reset = 1;

  always @(posedge core_clk) core_edges++;
  always @(posedge ctrl_clk) ctrl_edges++;

  task automatic complain(string message);
    errors++;
    if (errors <= 20) begin
      $display("fourstate: ERROR at %0t ps: %s", $time, message);
    end
  endtask

  // On a stitched netlist scan_out shows the last flop of each chain, and the chains end in
  // datapath flops that have no reset, so +no_scan_out leaves it out of the compared outputs.
  bit check_scan_out = 1;

  initial begin
    if ($test$plusargs("no_scan_out")) begin
      check_scan_out = 0;
      $display("fourstate: scan_out is not compared (stitched netlist)");
    end
  end

  // core outputs, sampled mid-cycle
  always @(negedge core_clk) begin
    if (core_edges >= CORE_ACTED) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast}) || (check_scan_out && $isunknown(scan_out))) begin
        complain($sformatf("core output unknown: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b scan_out %b",
                           s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out));
      end
      if (m_axis_tvalid === 0 && m_axis_tdata !== '0) begin
        complain($sformatf("m_axis_tdata %h while m_axis_tvalid is 0", m_axis_tdata));
      end
      if (core_in_reset && (s_axis_tready !== 0 || m_axis_tvalid !== 0)) begin
        complain("s_axis_tready or m_axis_tvalid high in a core reset");
      end
    end
  end

  // control outputs, sampled mid-cycle
  always @(negedge ctrl_clk) begin
    if (ctrl_edges >= CTRL_ACTED) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
                      s_axil_rvalid, s_axil_rresp, irq})) begin
        complain($sformatf({"control output unknown: awready %b wready %b bvalid %b bresp %b arready %b",
                            " rvalid %b rresp %b irq %b"}, s_axil_awready, s_axil_wready, s_axil_bvalid,
                           s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp, irq));
      end
      if (s_axil_rvalid === 0 && s_axil_rdata !== '0) begin
        complain($sformatf("s_axil_rdata %h while s_axil_rvalid is 0", s_axil_rdata));
      end
      if (ctrl_in_reset && (s_axil_awready | s_axil_wready | s_axil_bvalid | s_axil_arready | s_axil_rvalid | irq) !== 0) begin
        complain("AXI4-Lite ready, valid or irq high in a control reset");
      end
    end
  end

  // AXI4-Lite master
  // Inputs change at the falling edge. Handshakes are judged 100 ps before the rising edge, which
  // avoids a race with zero-delay cell models whose outputs move in the same step as the clock.
  localparam int JUDGE = CORE_PERIOD - 100;

  task automatic control_write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_taken = 0;
    bit data_taken = 0;
    @(negedge ctrl_clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1;
    while (!(address_taken && data_taken)) begin
      #JUDGE;
      address_taken |= s_axil_awvalid && s_axil_awready === 1;
      data_taken |= s_axil_wvalid && s_axil_wready === 1;
      @(negedge ctrl_clk);
      if (address_taken) s_axil_awvalid = 0;
      if (data_taken) s_axil_wvalid = 0;
    end
    forever begin
      #JUDGE;
      if (s_axil_bvalid === 1) break;
      @(negedge ctrl_clk);
    end
    response = s_axil_bresp;
  endtask

  task automatic control_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    bit taken = 0;
    @(negedge ctrl_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    while (!taken) begin
      #JUDGE;
      taken = s_axil_arready === 1;
      @(negedge ctrl_clk);
    end
    s_axil_arvalid = 0;
    forever begin
      #JUDGE;
      if (s_axil_rvalid === 1) break;
      @(negedge ctrl_clk);
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
  endtask

  // With the zeroization ECO the core sweeps its SRAMs after reset and refuses START until the
  // read-back has ended, so +zeroize waits for STATUS.ZEROIZE_CHECKED before START and runs longer.
  // After the power-up the sweep's addresses come from pointers that are unknown in four states,
  // so its verdict is too. A core reset alone then starts a sweep from known pointers, and that
  // sweep must end clean.
  localparam int ZEROIZE_CYCLES = 4300;
  bit zeroize = 0;
  int run_cycles = CORE_CYCLES;

  // watchdog
  initial begin
    if ($test$plusargs("zeroize")) begin
      zeroize = 1;
      run_cycles = CORE_CYCLES + 2 * ZEROIZE_CYCLES;
    end
    repeat (run_cycles * 4) @(posedge core_clk);
    $display("fourstate: ERROR: the sequence did not finish within %0d core cycles", run_cycles * 4);
    $fatal(1);
  end

  // sequence
  logic [31:0] data;
  logic [1:0]  response;
  bit          taken;

  initial begin
    // Both pins low from time 0 for their minimum lengths, released together mid-cycle
    wait (core_edges == CORE_RESET_CYCLES);
    @(negedge core_clk);
    core_rst_n = 1;
    ctrl_rst_n = 1;
    if (ctrl_edges != CTRL_RESET_CYCLES) begin
      complain($sformatf("control reset held %0d cycles, not %0d", ctrl_edges, CTRL_RESET_CYCLES));
    end
    core_in_reset = 0;
    ctrl_in_reset = 0;

    // An access in the first control cycle after the release
    control_read(8'h04, data, response);
    if ($isunknown(data) || response !== 2'b00) begin
      complain($sformatf("STATUS read gave %h, response %b", data, response));
    end
    control_read(8'h20, data, response);
    if ($isunknown(data) || data[15:8] !== 8'h01 || response !== 2'b00) begin
      complain($sformatf("CONFIG read gave %h, response %b", data, response));
    end
    control_write(8'h0c, 32'h7, response);
    if (response !== 2'b00) begin
      complain($sformatf("IRQ_ENABLE write gave response %b", response));
    end

    if (zeroize) begin
      do begin
        control_read(8'h04, data, response);
      end while (data[7] !== 1 && core_edges < ZEROIZE_CYCLES);
      if (data[7] !== 1 || data[5] !== 1) begin
        complain($sformatf("STATUS %h: the sweep after power-up did not end", data));
      end
      $display("fourstate: STATUS %h after the power-up sweep (ZEROIZE_ERROR %b)", data, data[6]);

      // core reset alone, its minimum length
      @(negedge core_clk);
      core_rst_n = 0;
      core_in_reset = 1;
      repeat (CORE_RESET_CYCLES) @(posedge core_clk);
      @(negedge core_clk);
      core_rst_n = 1;
      core_in_reset = 0;
      do begin
        control_read(8'h04, data, response);
      end while (data[7] !== 1 && core_edges < 2 * ZEROIZE_CYCLES);
      if (data[7] !== 1 || data[5] !== 1 || data[6] !== 0) begin
        complain($sformatf("STATUS %h: the sweep after a core reset did not end clean", data));
      end
    end

    // START, then a few polynomial beats
    control_write(8'h00, 32'h1, response);
    if (response !== 2'b00) begin
      complain($sformatf("START gave response %b", response));
    end
    for (int beat = 0; beat < 4; beat++) begin
      @(negedge core_clk);
      s_axis_tdata = 64'(beat + 1);
      s_axis_tvalid = 1;
      do begin
        #(CORE_PERIOD / 2 - 100);
        taken = s_axis_tready === 1;
        @(negedge core_clk);
      end while (!taken);
      s_axis_tvalid = 0;
    end
    control_read(8'h04, data, response);
    if (data[0] !== 1 || response !== 2'b00) begin
      complain($sformatf("STATUS read after START gave %h, response %b", data, response));
    end

    wait (core_edges >= run_cycles);
    if (errors != 0) begin
      $display("fourstate: FAIL, %0d errors", errors);
      $fatal(1);
    end
    $display("fourstate: PASS, %0d core cycles from an unknown start, no control output unknown after reset",
             core_edges);
    $finish;
  end

endmodule
