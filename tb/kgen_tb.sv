`timescale 1ns/1ps

// Kanab-KGEN top-level testbench
module kgen_tb;

  // frame, key and phase sizes
  localparam int POLY_BEATS = 22;
  localparam int FRAME_BEATS = 1185;
  localparam int FRAME_SPACE = 1200;
  localparam int KEY_BEATS = 32640;
  localparam int PAIR_BEATS = 24;
  localparam int PASSES = 768;
  localparam int BATCH_CYCLES = 256;
  localparam int FILL_CYCLES = 768 * 85;
  localparam int FILL_LIMIT = 768 * 12 + 768 * 76 + 256;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CTRL_RESET_CYCLES = 8;

  // register offsets
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] IRQ_STATUS = 8'h08;
  localparam logic [7:0] IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] CANDIDATES = 8'h10;
  localparam logic [7:0] FAIL_PIVOT = 8'h14;
  localparam logic [7:0] ELIM_CYCLES = 8'h18;
  localparam logic [7:0] PRODUCT_CYCLES = 8'h1C;
  localparam logic [7:0] CONFIG = 8'h20;

  // STATUS and IRQ_STATUS bits
  localparam logic [31:0] BUSY = 32'h01;
  localparam logic [31:0] KEY_DONE = 32'h02;
  localparam logic [31:0] RETRY = 32'h04;
  localparam logic [31:0] FORMAT_ERROR = 32'h08;
  localparam logic [31:0] CORE_RESET = 32'h10;
  localparam logic [31:0] EVENT_KEY_DONE = 32'h1;
  localparam logic [31:0] EVENT_RETRY = 32'h2;
  localparam logic [31:0] EVENT_FORMAT_ERROR = 32'h4;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] LOST = 2'b11;

  // ports
  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic irq;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  kgen dut (.*);

  // run control
  longint core_cycle = 0;
  longint ctrl_cycle = 0;
  string test_name = "workload";
  int seed = 1;
  longint cycle_limit = 2_000_000;
  int errors = 0;
  bit checks_on = 1'b0;

  task automatic finish_run();
    $display("test %s: %0d core cycles", test_name, core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at core cycle %0d: %s", core_cycle, message);
    if (errors >= 10)
      finish_run();
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition)
      fail(message);
  endtask

  // Clocks. The control clock toggles on every core rising edge, so its rising
  // edges fall on every second core rising edge.
  //
  // The bench drives inputs at falling core edges (ctrl_tick marks the one
  // after each control rising edge) and samples outputs in this process just
  // before each rising edge. At the rising edge itself a simulator may let
  // that edge take a new input, or show what the edge produced.
  real period_ns = 1.176;
  logic core_tick = 1'b0;
  logic ctrl_tick = 1'b0;
  realtime core_tick_time = -1.0;
  realtime ctrl_tick_time = -1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      sample_outputs();
      count_reset_edges();
      watch_input_stream();
      watch_output_stream();
      if (!ctrl_clk)
        watch_control();
      if (core_cycle == cycle_limit) begin
        fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, cycle_limit));
        finish_run();
      end
      core_cycle++;
      if (!ctrl_clk)
        ctrl_cycle++;
      core_tick = 1'b0;
      core_clk = 1'b1;
      ctrl_clk = ~ctrl_clk;

      #(period_ns / 2.0);
      core_tick_time = $realtime;
      if (ctrl_clk)
        ctrl_tick_time = $realtime;
      core_clk = 1'b0;
      core_tick = 1'b1;
      ctrl_tick = ctrl_clk;
    end
  end

  task automatic align_core();
    if ($realtime != core_tick_time)
      @(posedge core_tick);
  endtask

  task automatic align_ctrl();
    if ($realtime != ctrl_tick_time)
      @(posedge ctrl_tick);
  endtask

  // outputs as the next rising edge takes them
  logic s_axis_tready_seen = 1'b0;
  logic m_axis_tvalid_seen = 1'b0;
  logic s_axil_awready_seen = 1'b0;
  logic s_axil_wready_seen = 1'b0;
  logic s_axil_bvalid_seen = 1'b0;
  logic [1:0] s_axil_bresp_seen = '0;
  logic s_axil_arready_seen = 1'b0;
  logic s_axil_rvalid_seen = 1'b0;
  logic [31:0] s_axil_rdata_seen = '0;
  logic [1:0] s_axil_rresp_seen = '0;
  logic irq_seen = 1'b0;

  task automatic sample_outputs();
    s_axis_tready_seen = s_axis_tready;
    m_axis_tvalid_seen = m_axis_tvalid;
    s_axil_awready_seen = s_axil_awready;
    s_axil_wready_seen = s_axil_wready;
    s_axil_bvalid_seen = s_axil_bvalid;
    s_axil_bresp_seen = s_axil_bresp;
    s_axil_arready_seen = s_axil_arready;
    s_axil_rvalid_seen = s_axil_rvalid;
    s_axil_rdata_seen = s_axil_rdata;
    s_axil_rresp_seen = s_axil_rresp;
    irq_seen = irq;
  endtask

  // test data
  logic [63:0] full_rank_frame [0:FRAME_BEATS-1];
  logic [63:0] deficient_frame [0:FRAME_BEATS-1];
  logic [63:0] key_beats [0:KEY_BEATS-1];
  logic [11:0] deficient_pivot [0:0];
  logic [63:0] distant_frame [0:FRAME_BEATS-1];
  logic [11:0] distant_pivot [0:0];

  localparam int FULL_RANK = 0;
  localparam int RANK_DEFICIENT = 1;
  localparam int DISTANT_ROW = 2;

  task automatic load_cases();
    full_rank_frame[FRAME_BEATS-1] = '1;
    deficient_frame[FRAME_BEATS-1] = '1;
    distant_frame[FRAME_BEATS-1] = '1;
    key_beats[0] = '1;
    key_beats[KEY_BEATS-1] = '1;
    deficient_pivot[0] = '1;
    distant_pivot[0] = '1;
    $readmemh("tests/cases/full_rank_frame.hex", full_rank_frame);
    $readmemh("tests/cases/full_rank_key.hex", key_beats);
    $readmemh("tests/cases/rank_deficient_frame.hex", deficient_frame);
    $readmemh("tests/cases/rank_deficient_pivot.hex", deficient_pivot);
    $readmemh("tests/cases/distant_row_frame.hex", distant_frame);
    $readmemh("tests/cases/distant_row_pivot.hex", distant_pivot);
    check(full_rank_frame[FRAME_BEATS-1][63:36] == 0, "full_rank_frame.hex is missing or short");
    check(deficient_frame[FRAME_BEATS-1][63:36] == 0, "rank_deficient_frame.hex is missing or short");
    check(distant_frame[FRAME_BEATS-1][63:36] == 0, "distant_row_frame.hex is missing or short");
    check(key_beats[0] != '1 && key_beats[KEY_BEATS-1] != '1, "full_rank_key.hex is missing or short");
    check(deficient_pivot[0] < PASSES, "rank_deficient_pivot.hex is missing or out of range");
    check(distant_pivot[0] < PASSES, "distant_row_pivot.hex is missing or out of range");
  endtask

  // Rising edges taken with each reset pin low, counting the coming one. The
  // synchronized reset is asserted from the second, so from the third on no
  // port behind it may offer or take a transfer. From the fifth on, the reset
  // has passed every register behind it.
  localparam int RESET_ASSERTED = 3;
  localparam int RESET_SETTLED = 5;
  int core_reset_edges = 0;
  int ctrl_reset_edges = 0;

  task automatic count_reset_edges();
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    if (!ctrl_clk)
      ctrl_reset_edges = ctrl_rst_n ? 0 : ctrl_reset_edges + 1;
  endtask

  // Input stream monitor. tready is low for exactly two cycles after each
  // polynomial beat, otherwise high until the beat with tlast, and then low
  // until the next START.
  int in_count = 0;
  longint in_last_cycle = 0;
  bit in_forbidden = 1'b1;
  int ready_gap = 0;
  bit ready_high = 1'b0;

  task automatic watch_input_stream();
    if (checks_on) begin
      if ($isunknown(s_axis_tready))
        fail("s_axis_tready is unknown");
      if (core_reset_edges >= RESET_ASSERTED && s_axis_tready)
        fail($sformatf("s_axis_tready high while the core is in reset, before edge R0 + %0d", core_reset_edges - 1));
      if (in_forbidden && s_axis_tready)
        fail("s_axis_tready high while no frame is being loaded");

      if (core_reset_edges > 0) begin
        ready_gap = 0;
        ready_high = 1'b0;
      end else if (ready_gap > 0) begin
        if (s_axis_tready)
          fail($sformatf("s_axis_tready high within two cycles of polynomial beat %0d", in_count));
        ready_gap--;
        ready_high = (ready_gap == 0);
      end else if (ready_high && !s_axis_tready) begin
        fail($sformatf("s_axis_tready low after beat %0d of the frame", in_count));
        ready_high = 1'b0;
      end

      if (s_axis_tvalid && s_axis_tready) begin
        in_count++;
        ready_high = 1'b0;
        if (s_axis_tlast) begin
          in_forbidden = 1'b1;
          in_last_cycle = core_cycle;
        end
        else if (in_count <= POLY_BEATS)
          ready_gap = 2;
        else if (in_count < FRAME_BEATS)
          ready_high = 1'b1;
      end
    end
  endtask

  // input stream source
  logic [63:0] frame_data [0:FRAME_SPACE-1];
  logic frame_last [0:FRAME_SPACE-1];
  int frame_length = 0;
  bit source_abort = 1'b0;

  task automatic idle_source();
    s_axis_tvalid <= 1'b0;
    s_axis_tdata <= {$urandom, $urandom};
    s_axis_tlast <= 1'($urandom);
  endtask

  task automatic send_beats(input int first, input int count, input int gap_percent);
    align_core();
    for (int index = first; index < first + count && !source_abort; index++) begin
      while (gap_percent > 0 && !source_abort && $urandom_range(99) < gap_percent) begin
        idle_source();
        @(posedge core_tick);
      end
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= frame_data[index];
      s_axis_tlast <= frame_last[index];
      do @(posedge core_tick); while (!s_axis_tready_seen && !source_abort);
    end
    if (!source_abort)
      idle_source();
  endtask

  task automatic send_frame(input int gap_percent);
    send_beats(0, frame_length, gap_percent);
  endtask

  // Frames. The unused fields of beats 22 and 1,185 carry noise, which the
  // loader must ignore.
  task automatic take_frame(input int kind);
    for (int index = 0; index < FRAME_BEATS; index++) begin
      case (kind)
        RANK_DEFICIENT: frame_data[index] = deficient_frame[index];
        DISTANT_ROW: frame_data[index] = distant_frame[index];
        default: frame_data[index] = full_rank_frame[index];
      endcase
      frame_last[index] = 1'b0;
    end
    frame_data[POLY_BEATS-1][35:12] = 24'($urandom) | 24'h801001;
    frame_data[FRAME_BEATS-1][35:24] = 12'($urandom) | 12'h801;
    frame_last[FRAME_BEATS-1] = 1'b1;
    frame_length = FRAME_BEATS;
  endtask

  // Shuffling a_0..a_767 permutes the columns of A, so column j of the new A
  // is column order[j] of the old one. The new inverse is the old one with
  // its rows permuted alike, and so is every key column: row j of the new
  // key is row order[j] of the key in full_rank_key.hex.
  int order [0:PASSES-1];

  task automatic take_shuffled_frame();
    logic [11:0] support [0:PASSES-1];
    take_frame(FULL_RANK);
    for (int index = 0; index < PASSES; index++) begin
      order[index] = index;
      support[index] = frame_data[POLY_BEATS + index / 3][12 * (index % 3) +: 12];
    end
    for (int index = PASSES - 1; index > 0; index--) begin
      int other = $urandom_range(index);
      int held = order[index];
      order[index] = order[other];
      order[other] = held;
    end
    for (int index = 0; index < PASSES; index++)
      frame_data[POLY_BEATS + index / 3][12 * (index % 3) +: 12] = support[order[index]];
  endtask

  task automatic shuffle_key_rows();
    logic [767:0] column;
    logic [767:0] shuffled;
    for (int first = 0; first < KEY_BEATS; first += 12) begin
      for (int word = 0; word < 12; word++)
        column[64 * word +: 64] = key_beats[first + word];
      for (int row = 0; row < PASSES; row++)
        shuffled[row] = column[order[row]];
      for (int word = 0; word < 12; word++)
        key_beats[first + word] = shuffled[64 * word +: 64];
    end
  endtask

  task automatic take_reserved_bit_frame(input int beat, input int bit_index);
    take_frame(FULL_RANK);
    frame_data[beat-1][bit_index] = 1'b1;
  endtask

  task automatic take_early_last_frame(input int beat);
    take_frame(FULL_RANK);
    frame_last[FRAME_BEATS-1] = 1'b0;
    frame_last[beat-1] = 1'b1;
    frame_length = beat;
  endtask

  task automatic take_late_last_frame(input int extra);
    take_frame(FULL_RANK);
    frame_last[FRAME_BEATS-1] = 1'b0;
    for (int index = FRAME_BEATS; index < FRAME_BEATS + extra; index++) begin
      frame_data[index] = {28'h0, 36'($urandom)};
      frame_last[index] = (index == FRAME_BEATS + extra - 1);
    end
    frame_length = FRAME_BEATS + extra;
  endtask

  // Output stream monitor. Every accepted beat is compared with the key, and
  // the first beats of consecutive column pairs give the batch distance.
  int out_count = 0;
  bit out_expected = 1'b0;
  longint out_offered_cycle = 0;
  longint out_last_cycle = 0;
  longint out_pair_cycle = 0;
  longint pair_distance_min = 0;
  longint pair_distance_max = 0;
  int out_mismatches = 0;
  bit out_held = 1'b0;
  logic [63:0] out_held_data;
  logic out_held_last;

  task automatic expect_key();
    out_count = 0;
    out_mismatches = 0;
    pair_distance_min = 64'h7fff_ffff;
    pair_distance_max = 0;
    out_expected = 1'b1;
  endtask

  task automatic watch_output_stream();
    if (checks_on) begin
      if ($isunknown({m_axis_tvalid, m_axis_tdata, m_axis_tlast}))
        fail("m_axis output is unknown");
      if (!m_axis_tvalid && (m_axis_tdata != '0 || m_axis_tlast))
        fail("m_axis_tdata or m_axis_tlast not 0 while m_axis_tvalid is low");
      if (core_reset_edges >= RESET_ASSERTED && m_axis_tvalid)
        fail($sformatf("m_axis_tvalid high while the core is in reset, before edge R0 + %0d", core_reset_edges - 1));
      if (m_axis_tvalid && !out_held && out_count == 0)
        out_offered_cycle = core_cycle;
      if (m_axis_tvalid && (!out_expected || out_count >= KEY_BEATS))
        fail($sformatf("m_axis_tvalid high where no key beat is due (%0d beats taken)", out_count));
      if (out_held && core_reset_edges == 0
          && (!m_axis_tvalid || m_axis_tdata != out_held_data || m_axis_tlast != out_held_last))
        fail($sformatf("output beat %0d changed or withdrawn before m_axis_tready", out_count));

      if (m_axis_tvalid && m_axis_tready && out_expected && out_count < KEY_BEATS) begin
        if (m_axis_tdata != key_beats[out_count]) begin
          out_mismatches++;
          if (out_mismatches <= 4)
            fail($sformatf("key beat %0d (column %0d, word %0d) is %016h, expected %016h",
                           out_count, out_count / 12, out_count % 12, m_axis_tdata, key_beats[out_count]));
        end
        if (m_axis_tlast != (out_count == KEY_BEATS - 1))
          fail($sformatf("m_axis_tlast is %0b on key beat %0d", m_axis_tlast, out_count));
        if (out_count % PAIR_BEATS == 0) begin
          if (out_count > 0) begin
            if (core_cycle - out_pair_cycle < pair_distance_min)
              pair_distance_min = core_cycle - out_pair_cycle;
            if (core_cycle - out_pair_cycle > pair_distance_max)
              pair_distance_max = core_cycle - out_pair_cycle;
          end
          out_pair_cycle = core_cycle;
        end
        out_last_cycle = core_cycle;
        out_count++;
      end

      out_held = m_axis_tvalid && !m_axis_tready;
      out_held_data = m_axis_tdata;
      out_held_last = m_axis_tlast;
    end
  endtask

  // Key store. Random stalls, and long stalls that start when the given
  // number of beats has been taken and a beat is waiting.
  int sink_stall_percent = 0;
  int sink_long_beats[$];
  int sink_long_cycles = 3000;
  int sink_long_done = 0;
  int sink_hold = 0;

  always @(posedge core_tick) begin
    if (sink_hold > 0)
      sink_hold--;
    else if (sink_long_beats.size() > 0 && m_axis_tvalid_seen && out_count >= sink_long_beats[0]) begin
      void'(sink_long_beats.pop_front());
      sink_hold = sink_long_cycles + $urandom_range(500);
      sink_long_done++;
    end
    m_axis_tready <= sink_hold == 0
                     && (sink_stall_percent == 0 || $urandom_range(99) >= sink_stall_percent);
  end

  // AXI4-Lite monitor: quiet outputs, held responses, no response without a
  // request, and every ready low while the control domain is in reset
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  longint aw_cycle = 0;
  longint w_cycle = 0;
  longint ar_cycle = 0;
  bit b_held = 1'b0;
  logic [1:0] b_held_resp;
  bit r_held = 1'b0;
  logic [31:0] r_held_data;
  logic [1:0] r_held_resp;
  bit irq_quiet = 1'b0;
  logic irq_before = 1'b0;
  longint irq_rise_cycle = 0;

  task automatic watch_control();
    if (checks_on) begin
      if (irq && !irq_before)
        irq_rise_cycle = core_cycle;
      irq_before = irq;
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
                      s_axil_rvalid, s_axil_rdata, s_axil_rresp, irq}))
        fail("AXI4-Lite output or irq is unknown");
      if (!s_axil_rvalid && (s_axil_rdata != '0 || s_axil_rresp != '0))
        fail("s_axil_rdata or s_axil_rresp not 0 while s_axil_rvalid is low");
      if (!s_axil_bvalid && s_axil_bresp != '0)
        fail("s_axil_bresp not 0 while s_axil_bvalid is low");
      if (irq_quiet && irq)
        fail("irq high where no event is due");

      if (ctrl_reset_edges > 0) begin
        if (ctrl_reset_edges >= RESET_ASSERTED
            && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid || irq))
          fail($sformatf("%s, before edge Q0 + %0d: awready, wready, arready, bvalid, rvalid and irq %06b",
                         "AXI4-Lite ready, valid or irq high while the control domain is in reset",
                         2 * (ctrl_reset_edges - 1),
                         {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq}));
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
        b_held = 1'b0;
        r_held = 1'b0;
      end else begin
        if (s_axil_bvalid && b_count >= ((aw_count < w_count) ? aw_count : w_count))
          fail("s_axil_bvalid with no write outstanding");
        if (s_axil_rvalid && r_count >= ar_count)
          fail("s_axil_rvalid with no read outstanding");
        if (b_held && (!s_axil_bvalid || s_axil_bresp != b_held_resp))
          fail("write response changed or withdrawn before s_axil_bready");
        if (r_held && (!s_axil_rvalid || s_axil_rdata != r_held_data || s_axil_rresp != r_held_resp))
          fail("read response changed or withdrawn before s_axil_rready");

        if (s_axil_awvalid && s_axil_awready && aw_count > b_count)
          fail("write address taken before the previous write response");
        if (s_axil_arvalid && s_axil_arready && ar_count > r_count)
          fail("read address taken before the previous read response");
        if (s_axil_awvalid && s_axil_awready) begin
          aw_count++;
          aw_cycle = ctrl_cycle;
        end
        if (s_axil_wvalid && s_axil_wready) begin
          w_count++;
          w_cycle = ctrl_cycle;
        end
        if (s_axil_arvalid && s_axil_arready) begin
          ar_count++;
          ar_cycle = ctrl_cycle;
        end
        if (s_axil_bvalid && s_axil_bready)
          b_count++;
        if (s_axil_rvalid && s_axil_rready)
          r_count++;
        b_held = s_axil_bvalid && !s_axil_bready;
        b_held_resp = s_axil_bresp;
        r_held = s_axil_rvalid && !s_axil_rready;
        r_held_data = s_axil_rdata;
        r_held_resp = s_axil_rresp;
      end
    end
  endtask

  // AXI4-Lite master
  int ready_delay_max = 0;

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, input int aw_delay = 0, input int w_delay = 0);
    align_ctrl();
    fork
      begin
        repeat (aw_delay) @(posedge ctrl_tick);
        s_axil_awaddr <= address;
        s_axil_awvalid <= 1'b1;
        do @(posedge ctrl_tick); while (!s_axil_awready_seen);
        s_axil_awvalid <= 1'b0;
        s_axil_awaddr <= 8'($urandom);
      end
      begin
        repeat (w_delay) @(posedge ctrl_tick);
        s_axil_wdata <= data;
        s_axil_wstrb <= strobe;
        s_axil_wvalid <= 1'b1;
        do @(posedge ctrl_tick); while (!s_axil_wready_seen);
        s_axil_wvalid <= 1'b0;
        s_axil_wdata <= $urandom;
        s_axil_wstrb <= 4'($urandom);
      end
    join
    repeat ($urandom_range(ready_delay_max)) @(posedge ctrl_tick);
    s_axil_bready <= 1'b1;
    do @(posedge ctrl_tick); while (!s_axil_bvalid_seen && ctrl_rst_n);
    response = s_axil_bvalid_seen ? s_axil_bresp_seen : LOST;
    s_axil_bready <= 1'b0;
  endtask

  // the address channel and the response of a write whose data goes alone
  task automatic axil_address_and_response(input logic [7:0] address, output logic [1:0] response);
    align_ctrl();
    s_axil_awaddr <= address;
    s_axil_awvalid <= 1'b1;
    do @(posedge ctrl_tick); while (!s_axil_awready_seen);
    s_axil_awvalid <= 1'b0;
    s_axil_bready <= 1'b1;
    do @(posedge ctrl_tick); while (!s_axil_bvalid_seen);
    response = s_axil_bresp_seen;
    s_axil_bready <= 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                           input int ar_delay = 0);
    align_ctrl();
    repeat (ar_delay) @(posedge ctrl_tick);
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    do @(posedge ctrl_tick); while (!s_axil_arready_seen);
    s_axil_arvalid <= 1'b0;
    s_axil_araddr <= 8'($urandom);
    repeat ($urandom_range(ready_delay_max)) @(posedge ctrl_tick);
    s_axil_rready <= 1'b1;
    do @(posedge ctrl_tick); while (!s_axil_rvalid_seen);
    data = s_axil_rdata_seen;
    response = s_axil_rresp_seen;
    s_axil_rready <= 1'b0;
  endtask

  // register access
  function automatic string register_name(input logic [7:0] address);
    case (address & 8'hFC)
      CTRL: return "CTRL";
      STATUS: return "STATUS";
      IRQ_STATUS: return "IRQ_STATUS";
      IRQ_ENABLE: return "IRQ_ENABLE";
      CANDIDATES: return "CANDIDATES";
      FAIL_PIVOT: return "FAIL_PIVOT";
      ELIM_CYCLES: return "ELIM_CYCLES";
      PRODUCT_CYCLES: return "PRODUCT_CYCLES";
      CONFIG: return "CONFIG";
      default: return $sformatf("offset 0x%02h", address);
    endcase
  endfunction

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response != OKAY)
      fail($sformatf("read of %s answered %02b", register_name(address), response));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string when);
    logic [31:0] value;
    read_register(address, value);
    if (value != expected)
      fail($sformatf("%s reads 0x%08h %s, expected 0x%08h", register_name(address), value, when, expected));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axil_write(address, data, strobe, response);
    if (response != OKAY)
      fail($sformatf("write of %s answered %02b", register_name(address), response));
  endtask

  // Polls until the register holds the value, for at most the given
  // number of control cycles.
  task automatic await_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                input int limit, input int stride, input string when);
    logic [31:0] value;
    longint deadline = ctrl_cycle + limit;
    read_register(address, value);
    while ((value & mask) != expected && ctrl_cycle < deadline) begin
      repeat (stride) @(posedge ctrl_tick);
      read_register(address, value);
    end
    if ((value & mask) != expected)
      fail($sformatf("%s reads 0x%08h %s, expected 0x%08h under mask 0x%08h",
                     register_name(address), value, when, expected, mask));
  endtask

  // Reads of a cycle counter through the next phase of its kind. Only the
  // first wrong read of a phase is reported, so that one phase does not use
  // up the run's errors.
  task automatic expect_counter(input logic [7:0] counter, input logic [31:0] expected, input string when,
                                inout bit reported);
    logic [31:0] value;
    read_register(counter, value);
    if (value != expected && !reported) begin
      reported = 1'b1;
      fail($sformatf("%s reads %0d %s, expected %0d", register_name(counter), value, when, expected));
    end
  endtask

  // Polls STATUS until BUSY falls, as await_register does, and reads a cycle
  // counter beside each poll. The counter must keep the value it had before
  // the candidate until the phase of its kind ends, and then read the new one.
  task automatic await_end_holding(input logic [7:0] counter, input logic [31:0] old_value,
                                   input logic [31:0] new_value, input int limit, input int stride, input string when);
    logic [31:0] status;
    logic [31:0] value;
    bit ended = 1'b0;
    bit reported = 1'b0;
    longint deadline = ctrl_cycle + limit;
    forever begin
      read_register(counter, value);
      if (value == new_value)
        ended = 1'b1;
      else if ((ended || value != old_value) && !reported) begin
        reported = 1'b1;
        fail($sformatf("%s reads %0d %s, expected %0d until its phase ends and %0d from then on",
                       register_name(counter), value, when, old_value, new_value));
      end
      read_register(STATUS, status);
      if (!status[0] || ctrl_cycle >= deadline)
        break;
      repeat (stride) @(posedge ctrl_tick);
    end
    if (status[0])
      fail($sformatf("STATUS reads 0x%08h %s, BUSY still set", status, when));
  endtask

  task automatic await_irq(input logic level, input string when);
    int waited = 0;
    while (irq_seen != level && waited < 8) begin
      @(posedge ctrl_tick);
      waited++;
    end
    if (irq_seen != level)
      fail($sformatf("irq is %0b %s", irq_seen, when));
  endtask

  // Clears the events and checks that none comes back, so that an event is
  // never delivered twice.
  task automatic clear_events(input logic [31:0] events);
    write_register(IRQ_STATUS, events);
    repeat (16) @(posedge ctrl_tick);
    expect_register(IRQ_STATUS, 32'h0, "after its events were cleared");
  endtask

  // Candidates. A candidate whose first beat is already offered may end
  // before the STATUS read, so its caller skips the BUSY check.
  task automatic start_candidate(input bit check_busy = 1'b1);
    logic [1:0] response;
    logic [31:0] status;
    in_count = 0;
    in_forbidden = 1'b0;
    axil_write(CTRL, 32'h1, 4'hF, response);
    if (response != OKAY)
      fail($sformatf("START refused with %02b while idle", response));
    if (!check_busy)
      return;
    read_register(STATUS, status);
    if (!status[0])
      fail($sformatf("STATUS reads 0x%08h right after an accepted START, BUSY expected", status));
  endtask

  task automatic start_refused(input string when);
    logic [1:0] response;
    axil_write(CTRL, 32'h1, 4'hF, response);
    if (response != SLVERR)
      fail($sformatf("START answered %02b %s, SLVERR expected", response, when));
  endtask

  task automatic await_loading();
    int waited = 0;
    while (!s_axis_tready_seen && waited < 200) begin
      @(posedge core_tick);
      waited++;
    end
    if (!s_axis_tready_seen)
      fail("s_axis_tready did not rise after an accepted START");
  endtask

  // A frame that ends at its first beat ends its candidate with a format error.
  task automatic end_with_format_error();
    take_early_last_frame(1);
    send_frame(0);
  endtask

  task automatic offer_unwanted_beats(input int cycles);
    align_core();
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= {28'h0, 36'($urandom)};
    s_axis_tlast <= 1'($urandom);
    repeat (cycles) @(posedge core_tick);
    idle_source();
  endtask

  function automatic int pass_cycles(input int lanes);
    return 3072 / lanes + 12;
  endfunction

  task automatic read_lanes(output int lanes);
    logic [31:0] value;
    read_register(CONFIG, value);
    lanes = int'(value[3:0]);
    if (value[31:16] != 0 || value[15:8] != 8'h01 || value[7:4] != 0 || !(lanes inside {2, 3, 6}))
      fail($sformatf("CONFIG reads 0x%08h, expected version 1 and 2, 3 or 6 lanes", value));
    if (!(lanes inside {2, 3, 6}))
      lanes = 3;
  endtask

  // The product phase runs from the first batch start to the last accepted
  // beat, so it covers the stream's span plus at least the first batch.
  task automatic check_product_cycles(input string when);
    logic [31:0] value;
    longint span = out_last_cycle - out_offered_cycle + 1;
    read_register(PRODUCT_CYCLES, value);
    if (value < span + BATCH_CYCLES || value > span + 2 * BATCH_CYCLES)
      fail($sformatf("PRODUCT_CYCLES reads %0d %s, the stream spanned %0d cycles", value, when, span));
  endtask

  // Every register that the core domain resets reads its reset value.
  task automatic check_core_registers_reset(input string when);
    expect_register(STATUS, 32'h0, when);
    expect_register(CANDIDATES, 32'h0, when);
    expect_register(FAIL_PIVOT, 32'h0, when);
    expect_register(ELIM_CYCLES, 32'h0, when);
    expect_register(PRODUCT_CYCLES, 32'h0, when);
  endtask

  task automatic pulse_core_reset(input int cycles);
    align_core();
    core_rst_n <= 1'b0;
    repeat (cycles) @(posedge core_tick);
    core_rst_n <= 1'b1;
  endtask

  task automatic pulse_ctrl_reset(input int cycles);
    align_core();
    ctrl_rst_n <= 1'b0;
    repeat (cycles) @(posedge ctrl_tick);
    ctrl_rst_n <= 1'b1;
  endtask

  // Both resets at their minimum length, released together.
  task automatic power_on_reset();
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    repeat (8) @(posedge core_tick);
    checks_on = 1'b1;
    repeat (CORE_RESET_CYCLES - 8) @(posedge core_tick);
    core_rst_n <= 1'b1;
    ctrl_rst_n <= 1'b1;
    repeat (4) @(posedge ctrl_tick);
  endtask

  // Sustained workload: one whole key with both streams never stalling. It
  // measures the pass and batch timing and gives the activity for power.
  task automatic test_workload();
    int lanes;
    longint start_cycle;
    logic [31:0] elim;

    read_lanes(lanes);
    write_register(IRQ_ENABLE, 32'h7);
    irq_quiet = 1'b1;
    take_frame(FULL_RANK);
    expect_key();
    start_candidate();
    start_cycle = core_cycle;
    send_frame(0);
    expect_register(STATUS, BUSY, "while the key is generated");
    expect_register(CANDIDATES, 32'h1, "during the first candidate");

    wait (out_count == KEY_BEATS);
    irq_quiet = 1'b0;
    await_register(STATUS, 32'hFFFF_FFFF, KEY_DONE, 64, 1, "after the last key beat");
    await_irq(1'b1, "after KEY_DONE with every event enabled");
    expect_register(IRQ_STATUS, EVENT_KEY_DONE, "after the key");
    expect_register(CANDIDATES, 32'h1, "after the key");
    expect_register(FAIL_PIVOT, 32'h0, "after a full-rank candidate");
    read_register(ELIM_CYCLES, elim);
    check(elim == PASSES * pass_cycles(lanes),
          $sformatf("ELIM_CYCLES reads %0d, expected %0d passes of %0d cycles", elim, PASSES, pass_cycles(lanes)));
    check_product_cycles("after the key");
    check(out_count == KEY_BEATS, $sformatf("%0d key beats, expected %0d", out_count, KEY_BEATS));
    check(pair_distance_min == BATCH_CYCLES && pair_distance_max == BATCH_CYCLES,
          $sformatf("column pairs %0d to %0d cycles apart, expected %0d",
                    pair_distance_min, pair_distance_max, BATCH_CYCLES));
    clear_events(EVENT_KEY_DONE);
    await_irq(1'b0, "after KEY_DONE was cleared");

    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE pivot_pass_cycles %0d", elim / PASSES);
    $display("FIGURE batch_cycles %0d", pair_distance_max);
    $display("FIGURE cycles %0d", out_last_cycle - start_cycle);
  endtask

  // A candidate that fails at the given pivot. Its RETRY event comes (pivot + 1) passes after the fill,
  // which moves the identity at 12 cycles a column and H at 76. FILL_LIMIT leaves 256 cycles on top
  // for the first H column, the column bus and the event's way to irq.
  task automatic rank_failure(input int kind, input int pivot, input int lanes, input int candidates,
                              input string what);
    longint fill;
    logic [31:0] elim;

    read_register(ELIM_CYCLES, elim);
    take_frame(kind);
    irq_quiet = 1'b1;
    start_candidate();
    send_frame(0);
    expect_register(STATUS, BUSY, $sformatf("while the candidate with %s runs", what));
    irq_quiet = 1'b0;
    irq_rise_cycle = 0;
    await_end_holding(ELIM_CYCLES, elim, 32'((pivot + 1) * pass_cycles(lanes)),
                      FILL_CYCLES + (pivot + 8) * pass_cycles(lanes), 256,
                      $sformatf("while the candidate with %s runs", what));
    expect_register(STATUS, RETRY, $sformatf("after a rank failure on %s", what));
    await_irq(1'b1, "after RETRY with its event enabled");
    expect_register(IRQ_STATUS, EVENT_RETRY, $sformatf("after a rank failure on %s", what));
    expect_register(FAIL_PIVOT, 32'(pivot), $sformatf("after a rank failure on %s", what));
    expect_register(ELIM_CYCLES, 32'((pivot + 1) * pass_cycles(lanes)), $sformatf("after a rank failure on %s", what));
    expect_register(CANDIDATES, 32'(candidates), $sformatf("after a rank failure on %s", what));

    fill = irq_rise_cycle - in_last_cycle - (pivot + 1) * pass_cycles(lanes);
    $display("rank failure at pivot %0d: %0d cycles from the last beat to irq, %0d left for the fill",
             pivot, irq_rise_cycle - in_last_cycle, fill);
    check(irq_rise_cycle > in_last_cycle && fill <= FILL_LIMIT,
          $sformatf("RETRY at pivot %0d came %0d cycles after the last beat, which leaves %0d for the fill, over %0d",
                    pivot, irq_rise_cycle - in_last_cycle, fill, FILL_LIMIT));
    clear_events(EVENT_RETRY);
    await_irq(1'b0, "after RETRY was cleared");
  endtask

  // Rank-deficient candidates, then a full-rank one with its support shuffled. The second deficient
  // one opens pass 63 with a zero at row 63 and a single one below it, at row 324, so the pivot search
  // has to reach seventeen 16-row groups down.
  task automatic test_retry();
    int lanes;
    int pivot = int'(deficient_pivot[0]);
    int cut;

    read_lanes(lanes);
    write_register(IRQ_ENABLE, EVENT_RETRY);
    out_expected = 1'b0;
    rank_failure(RANK_DEFICIENT, pivot, lanes, 1, "a repeated support element");
    expect_register(PRODUCT_CYCLES, 32'h0, "with no product phase since reset");
    pivot = int'(distant_pivot[0]);
    rank_failure(DISTANT_ROW, pivot, lanes, 2, "a distant row");

    write_register(IRQ_ENABLE, EVENT_KEY_DONE);
    take_shuffled_frame();
    shuffle_key_rows();
    expect_key();
    start_candidate();
    send_frame(10);
    expect_register(STATUS, BUSY, "after the next candidate started");
    expect_register(CANDIDATES, 32'h3, "during the full-rank candidate");
    expect_register(FAIL_PIVOT, 32'(pivot), "during the full-rank candidate");

    // Core reset in the middle of the key. The pin falls once the first beat
    // of a 256-bit word is taken, so that the word's last beats are still on
    // offer when the synchronized reset is asserted.
    cut = 200 + $urandom_range(KEY_BEATS - 2000);
    wait (out_count >= cut && out_count % 4 == 1);
    align_core();
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      begin
        repeat (RESET_SETTLED) @(posedge core_tick);
        out_expected = 1'b0;
      end
    join
    offer_unwanted_beats(40);
    check_core_registers_reset("after a core reset during the product phase");
    expect_register(IRQ_STATUS, 32'h0, "after a core reset during the product phase");
    expect_register(IRQ_ENABLE, EVENT_KEY_DONE, "after a core reset alone");
    check(irq_seen == 1'b0, "irq high after a core reset during the product phase");
    start_candidate();
    await_loading();
    expect_register(CANDIDATES, 32'h1, "after a START that follows a core reset");
    end_with_format_error();
    await_register(STATUS, 32'hFFFF_FFFF, FORMAT_ERROR, 64, 1, "after a frame cut short");
  endtask

  // malformed frames
  task automatic format_case(input string what, input int gap_percent, inout int candidates);
    logic [31:0] value;
    candidates++;
    start_candidate();
    send_beats(0, frame_length - 1, gap_percent);
    read_register(STATUS, value);
    if (value != BUSY)
      fail($sformatf("STATUS reads 0x%08h before the last beat of a frame with %s", value, what));
    send_beats(frame_length - 1, 1, gap_percent);
    await_register(STATUS, 32'hFFFF_FFFF, FORMAT_ERROR, 64, 1, $sformatf("after a frame with %s", what));
    await_register(IRQ_STATUS, 32'hFFFF_FFFF, EVENT_FORMAT_ERROR, 16, 1, $sformatf("after a frame with %s", what));
    await_irq(1'b1, "after FORMAT_ERROR with its event enabled");
    expect_register(CANDIDATES, 32'(candidates), $sformatf("after a frame with %s", what));
    offer_unwanted_beats(20 + $urandom_range(20));
    clear_events(EVENT_FORMAT_ERROR);
    await_irq(1'b0, "after FORMAT_ERROR was cleared");
  endtask

  task automatic test_format();
    int candidates = 0;
    logic [31:0] value;

    write_register(IRQ_ENABLE, EVENT_FORMAT_ERROR);

    // a beat offered before any START is not taken
    offer_unwanted_beats(30);

    take_reserved_bit_frame($urandom_range(1, POLY_BEATS), 36 + $urandom_range(27));
    format_case("a reserved bit in a polynomial beat", 0, candidates);
    take_reserved_bit_frame($urandom_range(POLY_BEATS + 1, FRAME_BEATS - 1), 36 + $urandom_range(27));
    format_case("a reserved bit in a support beat", 20, candidates);
    take_reserved_bit_frame(FRAME_BEATS, 63);
    format_case("a reserved bit in the last beat", 0, candidates);
    take_reserved_bit_frame(POLY_BEATS, 36);
    format_case("a reserved bit in the last polynomial beat", 0, candidates);

    take_early_last_frame(1);
    format_case("tlast on beat 1", 0, candidates);
    take_early_last_frame($urandom_range(2, POLY_BEATS));
    format_case("tlast on a polynomial beat", 10, candidates);
    take_early_last_frame($urandom_range(POLY_BEATS + 1, FRAME_BEATS - 1));
    format_case("tlast on a support beat", 0, candidates);
    take_early_last_frame(FRAME_BEATS - 1);
    format_case("tlast on beat 1,184", 0, candidates);

    take_late_last_frame(1);
    format_case("no tlast on beat 1,185", 0, candidates);
    take_late_last_frame($urandom_range(2, 12));
    format_case("tlast late by several beats", 30, candidates);

    // A well-formed frame after all of these is taken without an error.
    take_frame(FULL_RANK);
    out_expected = 1'b0;
    start_candidate();
    send_frame(5);
    repeat (200) @(posedge ctrl_tick);
    expect_register(STATUS, BUSY, "after a well-formed frame that follows malformed ones");
    expect_register(IRQ_STATUS, 32'h0, "after a well-formed frame that follows malformed ones");
    expect_register(CANDIDATES, 32'(candidates + 1), "after a well-formed frame");
    start_refused("while busy");
  endtask

  // Stalls on both streams, with long stalls at the product start and
  // in the middle of the key.
  task automatic test_backpressure();
    int lanes;
    int cut;
    logic [31:0] elim;
    logic [31:0] product;
    bit elim_reported = 1'b0;
    bit product_reported = 1'b0;

    read_lanes(lanes);
    write_register(IRQ_ENABLE, 32'h7);
    irq_quiet = 1'b1;
    take_frame(FULL_RANK);
    expect_key();
    sink_stall_percent = 25;
    sink_long_cycles = 3000;
    sink_long_beats.push_back(0);
    sink_long_beats.push_back($urandom_range(4000, 28000));
    start_candidate();
    send_frame(30);
    wait (out_count == KEY_BEATS);
    irq_quiet = 1'b0;
    await_register(STATUS, 32'hFFFF_FFFF, KEY_DONE, 64, 1, "after the last key beat");
    await_irq(1'b1, "after KEY_DONE with every event enabled");
    expect_register(IRQ_STATUS, EVENT_KEY_DONE, "after the key");
    expect_register(CANDIDATES, 32'h1, "after the key");
    read_register(ELIM_CYCLES, elim);
    check(elim == PASSES * pass_cycles(lanes), $sformatf("ELIM_CYCLES reads %0d under back-pressure", elim));
    check_product_cycles("after a key under back-pressure");
    read_register(PRODUCT_CYCLES, product);
    check(sink_long_done == 2, $sformatf("%0d long stalls taken, expected 2", sink_long_done));
    clear_events(EVENT_KEY_DONE);

    // The next candidate, with no reset between, eliminates another matrix
    // and streams the start of its key. Both counters keep the first key's
    // values through its phases, read every 5,000 core cycles.
    take_shuffled_frame();
    shuffle_key_rows();
    expect_key();
    start_candidate();
    send_frame(0);
    expect_register(STATUS, BUSY, "during the candidate after a key");
    expect_register(CANDIDATES, 32'h2, "during the candidate after a key");
    cut = 48 + $urandom_range(2000);
    while (out_count < cut) begin
      expect_counter(ELIM_CYCLES, elim, "during the candidate after a key", elim_reported);
      expect_counter(PRODUCT_CYCLES, product, "during the candidate after a key", product_reported);
      repeat (2500) @(posedge ctrl_tick);
    end
    expect_register(ELIM_CYCLES, 32'(PASSES * pass_cycles(lanes)), "in the product phase of the second key");
    expect_counter(PRODUCT_CYCLES, product, "in the product phase of the second key", product_reported);
  endtask

  // resets

  // Core reset with a one-beat frame offered through it and in the first
  // cycle after it. No candidate may take the beat until the next START,
  // which then ends at once with a format error. The one-beat frame comes
  // after the reset's first two edges, so that a load cut by the reset still
  // has tready high, and the source's beat offered, until its synchronized
  // reset is asserted.
  task automatic offer_beat_in_reset();
    repeat (2) @(posedge core_tick);
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= full_rank_frame[0];
    s_axis_tlast <= 1'b1;
  endtask

  task automatic core_reset_with_beat_offered(input string when);
    align_core();
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      offer_beat_in_reset();
      begin
        repeat (RESET_SETTLED) @(posedge core_tick);
        in_forbidden = 1'b1;
      end
    join
    repeat (40) @(posedge core_tick);
    check_core_registers_reset(when);
    start_candidate(1'b0);
    await_register(STATUS, 32'hFFFF_FFFF, FORMAT_ERROR, 64, 1, "after a one-beat frame offered early");
    idle_source();
    expect_register(CANDIDATES, 32'h1, when);
  endtask

  task automatic reset_during_load();
    int cut = $urandom_range(5, FRAME_BEATS - 10);

    write_register(IRQ_ENABLE, EVENT_FORMAT_ERROR);
    take_frame(FULL_RANK);
    out_expected = 1'b0;
    start_candidate();
    fork
      send_frame($urandom_range(20));
      begin
        wait (in_count >= cut);
        source_abort = 1'b1;
      end
    join
    source_abort = 1'b0;
    core_reset_with_beat_offered("after a core reset during the load");
    expect_register(IRQ_STATUS, EVENT_FORMAT_ERROR, "after a core reset and one frame cut short");
    expect_register(IRQ_ENABLE, EVENT_FORMAT_ERROR, "after a core reset alone");
    clear_events(EVENT_FORMAT_ERROR);
    write_register(IRQ_ENABLE, 32'h0);
  endtask

  task automatic reset_during_elimination(input int lanes);
    take_frame(FULL_RANK);
    out_expected = 1'b0;
    start_candidate();
    send_frame(0);
    repeat (FILL_CYCLES + 4 * pass_cycles(lanes) + $urandom_range(8000)) @(posedge core_tick);
    expect_register(STATUS, BUSY, "during the elimination");
    core_reset_with_beat_offered("after a core reset during the elimination");
    clear_events(EVENT_FORMAT_ERROR);
  endtask

  // A long core reset: STATUS shows CORE_RESET and START is refused. The
  // START right after the reset either is refused or starts a candidate.
  task automatic long_core_reset();
    logic [1:0] response;
    logic [31:0] value;

    core_rst_n <= 1'b0;
    repeat (24) @(posedge core_tick);
    expect_register(STATUS, CORE_RESET, "during a core reset");
    expect_register(CANDIDATES, 32'h0, "during a core reset");
    start_refused("during a core reset");
    @(posedge ctrl_tick);
    core_rst_n <= 1'b1;
    in_count = 0;
    in_forbidden = 1'b0;
    axil_write(CTRL, 32'h1, 4'hF, response);
    in_forbidden = (response != OKAY);
    repeat (40) @(posedge core_tick);
    read_register(CANDIDATES, value);
    if (response == OKAY)
      check(value == 1, "START accepted right after a core reset, but no candidate started");
    else begin
      check(response == SLVERR, $sformatf("START right after a core reset answered %02b", response));
      check(value == 0, "START refused right after a core reset, but a candidate started");
      start_candidate();
    end
    await_loading();
    end_with_format_error();
    await_register(STATUS, 32'hFFFF_FFFF, FORMAT_ERROR, 64, 1, "after a frame cut short");
    clear_events(EVENT_FORMAT_ERROR);
  endtask

  // Control reset with irq high and a write response and a read response
  // outstanding, then accesses in the first cycle after the reset.
  task automatic ctrl_reset_during_transfers();
    logic [1:0] response;
    logic [31:0] candidates;

    // an enabled event raises irq
    write_register(IRQ_ENABLE, 32'h5);
    start_candidate();
    await_loading();
    end_with_format_error();
    await_irq(1'b1, "after FORMAT_ERROR with its event enabled");
    read_register(CANDIDATES, candidates);

    // write performed, response not taken, irq still high
    s_axil_awaddr <= IRQ_ENABLE;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= 32'h6;
    s_axil_wstrb <= 4'hF;
    s_axil_wvalid <= 1'b1;
    fork
      begin
        do @(posedge ctrl_tick); while (!s_axil_awready_seen);
        s_axil_awvalid <= 1'b0;
      end
      begin
        do @(posedge ctrl_tick); while (!s_axil_wready_seen);
        s_axil_wvalid <= 1'b0;
      end
    join

    // read taken, data not taken
    s_axil_araddr <= IRQ_ENABLE;
    s_axil_arvalid <= 1'b1;
    do @(posedge ctrl_tick); while (!s_axil_arready_seen);
    s_axil_arvalid <= 1'b0;
    repeat ($urandom_range(3)) @(posedge ctrl_tick);

    // a read held through the reset waits for its end
    s_axil_araddr <= IRQ_ENABLE;
    s_axil_arvalid <= 1'b1;
    pulse_ctrl_reset(CTRL_RESET_CYCLES);
    do @(posedge ctrl_tick); while (!s_axil_arready_seen);
    s_axil_arvalid <= 1'b0;
    s_axil_rready <= 1'b1;
    do @(posedge ctrl_tick); while (!s_axil_rvalid_seen);
    s_axil_rready <= 1'b0;
    if (s_axil_rdata_seen != 0 || s_axil_rresp_seen != OKAY)
      fail($sformatf("IRQ_ENABLE read held through a control reset gave 0x%08h, %02b",
                     s_axil_rdata_seen, s_axil_rresp_seen));
    check(s_axil_bvalid_seen == 1'b0, "write response survived a control reset");

    // a write in the first cycle after the reset
    pulse_ctrl_reset(CTRL_RESET_CYCLES);
    axil_write(IRQ_ENABLE, 32'h3, 4'hF, response);
    check(response == OKAY, "write in the first cycle after a control reset refused");
    expect_register(IRQ_ENABLE, 32'h3, "after a write in the first cycle after a control reset");
    expect_register(IRQ_STATUS, 32'h0, "after a control reset");
    expect_register(CANDIDATES, candidates, "after a control reset alone");
    write_register(IRQ_ENABLE, 32'h0);
  endtask

  // An event that happens while the control domain is in reset reaches
  // IRQ_STATUS once the reset ends.
  task automatic event_during_ctrl_reset();
    logic [31:0] candidates;

    read_register(CANDIDATES, candidates);
    write_register(IRQ_ENABLE, EVENT_FORMAT_ERROR);
    start_candidate();
    await_loading();
    @(posedge ctrl_tick);
    fork
      pulse_ctrl_reset(CTRL_RESET_CYCLES + $urandom_range(6));
      begin
        repeat (4) @(posedge ctrl_tick);
        end_with_format_error();
      end
    join
    expect_register(IRQ_ENABLE, 32'h0, "after a control reset");
    await_register(IRQ_STATUS, 32'hFFFF_FFFF, EVENT_FORMAT_ERROR, 16, 1,
                   "after an event during a control reset");
    check(irq_seen == 1'b0, "irq high with IRQ_ENABLE cleared by the control reset");
    write_register(IRQ_ENABLE, EVENT_FORMAT_ERROR);
    await_irq(1'b1, "once the event is enabled");
    expect_register(STATUS, FORMAT_ERROR, "after a candidate ended during a control reset");
    expect_register(CANDIDATES, candidates + 1, "after a candidate ended during a control reset");
    clear_events(EVENT_FORMAT_ERROR);
    await_irq(1'b0, "after the event was cleared");
  endtask

  // Both resets from a random point of a load, and an event pending in a
  // control reset, which the core reset that follows drops.
  task automatic both_resets(input bit with_event);
    int offset = $urandom_range(12);

    write_register(IRQ_ENABLE, 32'h7);
    take_frame(FULL_RANK);
    out_expected = 1'b0;
    start_candidate();
    if (with_event) begin
      await_loading();
      @(posedge ctrl_tick);
      fork
        pulse_ctrl_reset(CTRL_RESET_CYCLES);
        begin
          repeat (4) @(posedge ctrl_tick);
          end_with_format_error();
          pulse_core_reset(CORE_RESET_CYCLES);
        end
      join
    end else begin
      fork
        send_frame($urandom_range(30));
        begin
          repeat ($urandom_range(100, 1500)) @(posedge core_tick);
          source_abort = 1'b1;
          align_core();
          fork
            pulse_core_reset(CORE_RESET_CYCLES);
            begin
              repeat (offset) @(posedge core_tick);
              pulse_ctrl_reset(CTRL_RESET_CYCLES);
            end
            begin
              repeat (RESET_SETTLED) @(posedge core_tick);
              in_forbidden = 1'b1;
            end
          join
        end
      join
      source_abort = 1'b0;
      idle_source();
    end
    in_forbidden = 1'b1;
    repeat (30) @(posedge core_tick);
    check_core_registers_reset("after both resets");
    expect_register(IRQ_STATUS, 32'h0, "after both resets");
    expect_register(IRQ_ENABLE, 32'h0, "after both resets");
    check(irq_seen == 1'b0, "irq high after both resets");
  endtask

  // waits for the control edge at which a write has both its address and data
  task automatic await_write_performed();
    int addresses = aw_count;
    int data = w_count;
    wait (aw_count > addresses && w_count > data);
    @(posedge ctrl_tick);
  endtask

  // Core reset in each core cycle of the START transfer. Whatever the core
  // had taken, it is idle after the reset.
  task automatic core_reset_in_start_transfer(input int offset);
    logic [1:0] response;

    in_forbidden = 1'b0;
    fork
      axil_write(CTRL, 32'h1, 4'hF, response);
      begin
        await_write_performed();
        repeat (offset) @(posedge core_tick);
        fork
          pulse_core_reset(CORE_RESET_CYCLES);
          begin
            repeat (RESET_SETTLED) @(posedge core_tick);
            in_forbidden = 1'b1;
          end
        join
      end
    join
    repeat (30) @(posedge core_tick);
    check(response == OKAY, $sformatf("START before a core reset answered %02b", response));
    check_core_registers_reset($sformatf("after a core reset %0d cycles into a START", offset));
    start_candidate();
    await_loading();
    end_with_format_error();
    await_register(STATUS, 32'hFFFF_FFFF, FORMAT_ERROR, 64, 1, "after a frame cut short");
    clear_events(EVENT_FORMAT_ERROR);
  endtask

  // START written in each core cycle after the core reset pin falls. Whether
  // it is refused or taken, no candidate survives the reset.
  task automatic start_in_core_reset(input int offset);
    logic [1:0] response;

    in_forbidden = 1'b0;
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      begin
        align_core();
        repeat (offset) @(posedge core_tick);
        axil_write(CTRL, 32'h1, 4'hF, response);
      end
    join
    in_forbidden = 1'b1;
    repeat (30) @(posedge core_tick);
    check(response inside {OKAY, SLVERR}, $sformatf("START during a core reset answered %02b", response));
    check_core_registers_reset($sformatf("after a START %0d cycles into a core reset", offset));
  endtask

  // Control reset in each core cycle of the START transfer. The START is
  // either taken by the core or lost, never both and never twice.
  task automatic ctrl_reset_in_start_transfer(input int offset);
    logic [1:0] response;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] status;

    read_register(CANDIDATES, count_before);
    in_count = 0;
    in_forbidden = 1'b0;
    fork
      axil_write(CTRL, 32'h1, 4'hF, response);
      begin
        await_write_performed();
        repeat (offset) @(posedge core_tick);
        pulse_ctrl_reset(CTRL_RESET_CYCLES);
      end
    join
    repeat (30) @(posedge core_tick);
    read_register(CANDIDATES, count_after);
    read_register(STATUS, status);
    if (count_after == count_before + 1) begin
      check(status == BUSY, $sformatf("STATUS reads 0x%08h after a START taken across a control reset", status));
      await_loading();
      end_with_format_error();
      await_register(IRQ_STATUS, 32'hFFFF_FFFF, EVENT_FORMAT_ERROR, 16, 1, "after a frame cut short");
      clear_events(EVENT_FORMAT_ERROR);
    end else begin
      check(count_after == count_before,
            $sformatf("CANDIDATES went from %0d to %0d after one START", count_before, count_after));
      check(status[0] == 1'b0, $sformatf("STATUS reads 0x%08h after a START lost to a control reset", status));
      in_forbidden = 1'b1;
    end
    start_candidate();
    await_loading();
    end_with_format_error();
    await_register(IRQ_STATUS, 32'hFFFF_FFFF, EVENT_FORMAT_ERROR, 16, 1, "after a frame cut short");
    clear_events(EVENT_FORMAT_ERROR);
  endtask

  // Control or core reset in each core cycle around an event transfer. The
  // beat that ends the candidate is taken 9 cycles after the fork, and the
  // reset pin falls offset cycles after that. An event that starts inside a
  // control reset must arrive; otherwise it arrives at most once.
  task automatic reset_in_event_transfer(input bit core, input int offset);
    logic [31:0] value;

    start_candidate();
    await_loading();
    take_early_last_frame(1);
    fork
      begin
        repeat (8) @(posedge core_tick);
        send_frame(0);
      end
      begin
        repeat (9 + offset) @(posedge core_tick);
        if (core)
          pulse_core_reset(CORE_RESET_CYCLES);
        else
          pulse_ctrl_reset(CTRL_RESET_CYCLES);
      end
    join
    repeat (40) @(posedge core_tick);
    read_register(IRQ_STATUS, value);
    if (!core && offset <= -6 && value != EVENT_FORMAT_ERROR)
      fail($sformatf("IRQ_STATUS reads 0x%08h after an event inside a control reset", value));
    if (value != 0 && value != EVENT_FORMAT_ERROR)
      fail($sformatf("IRQ_STATUS reads 0x%08h after one format error", value));
    if (value != 0)
      clear_events(EVENT_FORMAT_ERROR);
    else begin
      repeat (16) @(posedge ctrl_tick);
      expect_register(IRQ_STATUS, 32'h0, "well after an event lost to a reset");
    end
    expect_register(STATUS, core ? 32'h0 : FORMAT_ERROR, "after a reset around an event");
  endtask

  task automatic test_resets();
    int lanes;

    read_lanes(lanes);
    reset_during_load();
    long_core_reset();
    ctrl_reset_during_transfers();
    event_during_ctrl_reset();
    both_resets(1'b1);
    both_resets(1'b0);
    for (int offset = 0; offset <= 14; offset++)
      core_reset_in_start_transfer(offset);
    for (int offset = 0; offset <= 9; offset++)
      start_in_core_reset(offset);
    for (int offset = 0; offset <= 14; offset++)
      ctrl_reset_in_start_transfer(offset);
    for (int offset = -8; offset <= 12; offset++)
      reset_in_event_transfer(1'b0, offset);
    for (int offset = 0; offset <= 12; offset++)
      reset_in_event_transfer(1'b1, offset);
    reset_during_elimination(lanes);
  endtask

  // register file
  task automatic test_regs();
    int lanes;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [31:0] value;
    logic [31:0] previous;
    logic [7:0] read_only [6] = '{STATUS, CANDIDATES, FAIL_PIVOT, ELIM_CYCLES, PRODUCT_CYCLES, CONFIG};
    bit aligned = 1'b0;

    ready_delay_max = 3;

    // reset values
    expect_register(CTRL, 32'h0, "after reset");
    check_core_registers_reset("after reset");
    expect_register(IRQ_STATUS, 32'h0, "after reset");
    expect_register(IRQ_ENABLE, 32'h0, "after reset");
    read_lanes(lanes);
    check(irq_seen == 1'b0, "irq high after reset");

    // IRQ_ENABLE and its strobes
    write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(IRQ_ENABLE, 32'h7, "after writing all ones");
    write_register(IRQ_ENABLE, 32'h0, 4'hE);
    expect_register(IRQ_ENABLE, 32'h7, "after a write without wstrb[0]");
    write_register(IRQ_ENABLE, 32'h2, 4'h1);
    expect_register(IRQ_ENABLE, 32'h2, "after a write of 2");

    // AW before W, W before AW, and the low address bits
    axil_write(IRQ_ENABLE, 32'h5, 4'hF, response, 0, 3);
    check(response == OKAY, "write with AW before W refused");
    expect_register(IRQ_ENABLE, 32'h5, "after a write with AW before W");
    axil_write(IRQ_ENABLE | 8'h2, 32'h3, 4'hF, response, 4, 0);
    check(response == OKAY, "write with W before AW refused");
    expect_register(IRQ_ENABLE | 8'h1, 32'h3, "after a write with W before AW");

    // a read and a write of one register in the same cycle
    for (int delay = 0; delay < 4 && !aligned; delay++) begin
      write_register(IRQ_ENABLE, 32'h3);
      fork
        axil_write(IRQ_ENABLE, 32'h4, 4'hF, response);
        axil_read(IRQ_ENABLE, value, read_response, delay);
      join
      if (ar_cycle == ((aw_cycle > w_cycle) ? aw_cycle : w_cycle)) begin
        aligned = 1'b1;
        check(value == 32'h3, $sformatf("read beside a write of IRQ_ENABLE gave 0x%08h, expected the old 0x3", value));
      end
    end
    check(aligned, "no read and write of IRQ_ENABLE completed in the same cycle");
    expect_register(IRQ_ENABLE, 32'h4, "after a write beside a read");

    // Write data ahead of its address, with the next write's data queued
    // behind it, then two addresses ahead of their data. Each write lands
    // with its own data.
    fork
      begin
        s_axil_wdata <= 32'h1;
        s_axil_wstrb <= 4'hF;
        s_axil_wvalid <= 1'b1;
        do @(posedge ctrl_tick); while (!s_axil_wready_seen);
        s_axil_wdata <= 32'h6;
        do @(posedge ctrl_tick); while (!s_axil_wready_seen);
        s_axil_wvalid <= 1'b0;
      end
      begin
        repeat (4) @(posedge ctrl_tick);
        axil_address_and_response(IRQ_ENABLE, response);
        check(response == OKAY, "write with its data queued early refused");
        expect_register(IRQ_ENABLE, 32'h1, "after the first of two writes with early data");
        axil_address_and_response(IRQ_ENABLE, response);
        expect_register(IRQ_ENABLE, 32'h6, "after the second of two writes with early data");
      end
    join
    fork
      begin
        axil_address_and_response(IRQ_ENABLE, response);
        axil_address_and_response(IRQ_ENABLE | 8'h1, response);
      end
      begin
        repeat (6) @(posedge ctrl_tick);
        s_axil_wdata <= 32'h3;
        s_axil_wstrb <= 4'hF;
        s_axil_wvalid <= 1'b1;
        do @(posedge ctrl_tick); while (!s_axil_wready_seen);
        s_axil_wvalid <= 1'b0;
        repeat (6) @(posedge ctrl_tick);
        expect_register(IRQ_ENABLE, 32'h3, "after the first of two writes with early addresses");
        s_axil_wdata <= 32'h5;
        s_axil_wvalid <= 1'b1;
        do @(posedge ctrl_tick); while (!s_axil_wready_seen);
        s_axil_wvalid <= 1'b0;
      end
    join
    expect_register(IRQ_ENABLE, 32'h5, "after the second of two writes with early addresses");

    // read-only registers ignore writes
    foreach (read_only[index]) begin
      read_register(read_only[index], previous);
      write_register(read_only[index], $urandom | 32'h1);
      expect_register(read_only[index], previous, "after a write to a read-only register");
    end

    // writes to CTRL that do not start
    write_register(CTRL, 32'hFFFF_FFFE);
    write_register(CTRL, 32'h1, 4'hE);
    repeat (40) @(posedge core_tick);
    expect_register(STATUS, 32'h0, "after writes to CTRL without START");
    expect_register(CANDIDATES, 32'h0, "after writes to CTRL without START");
    expect_register(CTRL, 32'h0, "after writes");

    // unmapped offsets
    write_register(IRQ_ENABLE, 32'h0);
    for (int address = 8'h24; address <= 8'hFF; address += 4) begin
      logic [7:0] offset = 8'(address) | 8'($urandom_range(3));
      axil_read(offset, value, response);
      if (response != SLVERR || value != 0)
        fail($sformatf("read of unmapped offset 0x%02h gave 0x%08h, %02b", offset, value, response));
      axil_write(offset, 32'hFFFF_FFFF, 4'hF, response);
      if (response != SLVERR)
        fail($sformatf("write of unmapped offset 0x%02h answered %02b", offset, response));
    end
    expect_register(IRQ_ENABLE, 32'h0, "after writes to unmapped offsets");
    expect_register(STATUS, 32'h0, "after writes to unmapped offsets");

    // START, and START while busy
    start_candidate();
    start_refused("while busy");
    await_loading();
    expect_register(STATUS, BUSY, "while loading");
    expect_register(CANDIDATES, 32'h1, "after START while busy");
    end_with_format_error();
    await_register(STATUS, 32'hFFFF_FFFF, FORMAT_ERROR, 64, 1, "after a frame cut short");

    // IRQ_ENABLE gates irq, and W1C needs wstrb[0]
    await_register(IRQ_STATUS, 32'hFFFF_FFFF, EVENT_FORMAT_ERROR, 16, 1, "after a format error");
    repeat (4) @(posedge ctrl_tick);
    check(irq_seen == 1'b0, "irq high with IRQ_ENABLE 0");
    write_register(IRQ_ENABLE, 32'h3);
    repeat (4) @(posedge ctrl_tick);
    check(irq_seen == 1'b0, "irq high with only other events enabled");
    write_register(IRQ_ENABLE, 32'h4);
    await_irq(1'b1, "with its event enabled");
    write_register(IRQ_STATUS, 32'h4, 4'hE);
    expect_register(IRQ_STATUS, EVENT_FORMAT_ERROR, "after W1C without wstrb[0]");
    write_register(IRQ_STATUS, 32'hFFFF_FFFB);
    expect_register(IRQ_STATUS, EVENT_FORMAT_ERROR, "after W1C of other bits");
    write_register(IRQ_ENABLE, 32'h0);
    await_irq(1'b0, "after IRQ_ENABLE was cleared");
    write_register(IRQ_ENABLE, 32'h7);
    await_irq(1'b1, "after IRQ_ENABLE was set again");
    clear_events(EVENT_FORMAT_ERROR);
    await_irq(1'b0, "after W1C");

    // A W1C that meets the event: either the read beside it saw the event
    // or the event survives the clear, never neither.
    ready_delay_max = 0;
    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] seen;
      logic [31:0] left;
      start_candidate();
      await_loading();
      take_early_last_frame(1);
      fork
        send_frame(0);
        begin
          @(posedge ctrl_tick);
          repeat (offset) @(posedge ctrl_tick);
          fork
            axil_write(IRQ_STATUS, EVENT_FORMAT_ERROR, 4'hF, response);
            axil_read(IRQ_STATUS, seen, read_response);
          join
        end
      join
      check(ar_cycle == ((aw_cycle > w_cycle) ? aw_cycle : w_cycle),
            "read and W1C of IRQ_STATUS did not complete in the same cycle");
      repeat (20) @(posedge ctrl_tick);
      read_register(IRQ_STATUS, left);
      if ((seen ^ left) != EVENT_FORMAT_ERROR)
        fail($sformatf("W1C %0d cycles after the event: read beside it 0x%08h, left 0x%08h", offset, seen, left));
      if (left != 0)
        clear_events(EVENT_FORMAT_ERROR);
      expect_register(CANDIDATES, 32'(offset + 2), "after each frame cut short");
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "workload": cycle_limit = 1_300_000;
      "backpressure": cycle_limit = 2_600_000;
      "retry": cycle_limit = 1_500_000;
      default: cycle_limit = 300_000;
    endcase
    load_cases();
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "retry": test_retry();
      "format": test_format();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "regs": test_regs();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    repeat (8) @(posedge ctrl_tick);
    finish_run();
  end

endmodule
