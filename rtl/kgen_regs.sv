// AXI4-Lite register file, control clock domain.
// A write takes effect at the clock edge on which the later of its address and data handshakes completes, and a
// read samples the registers at its address handshake, so a read meeting a write in that cycle returns the old
// value. Start requests and candidate events cross to and from the core clock as four-phase handshakes on held
// levels, and the counters are core registers read directly, since the two clocks come from one root.
module kgen_regs #(
  parameter int LANES = 3
) (
  input  logic        clock,
  input  logic        reset,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,
  output logic        start_request,
  input  logic        start_acknowledge,
  input  logic        core_busy,
  input  logic        core_in_reset,
  input  logic        status_key_done,
  input  logic        status_retry,
  input  logic        status_format_error,
  input  logic [2:0]  event_request,
  output logic [2:0]  event_acknowledge,
  input  logic [31:0] candidates,
  input  logic [9:0]  fail_pivot,
  input  logic [31:0] elim_cycles,
  input  logic [31:0] product_cycles
);

  // word offsets
  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] STATUS = 6'h01;
  localparam logic [5:0] IRQ_STATUS = 6'h02;
  localparam logic [5:0] IRQ_ENABLE = 6'h03;
  localparam logic [5:0] CANDIDATES = 6'h04;
  localparam logic [5:0] FAIL_PIVOT = 6'h05;
  localparam logic [5:0] ELIM_CYCLES = 6'h06;
  localparam logic [5:0] PRODUCT_CYCLES = 6'h07;
  localparam logic [5:0] CONFIG = 6'h08;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [7:0] VERSION = 8'h01;

  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic       start_pending;
  logic       busy;

  // A start stays pending until the core has dropped its acknowledge too, so that a new start never meets the
  // tail of the last handshake.
  assign busy = core_busy || start_pending || start_acknowledge;

  // write address and data, in either order
  logic        address_held;
  logic [5:0]  held_index;
  logic        data_held;
  logic [2:0]  held_data;
  logic        held_strobe;
  logic        address_taken;
  logic        data_taken;

  // Responses and irq are registers masked in reset, so that none is taken in the reset's first cycle.
  logic        write_valid;
  logic [1:0]  write_response;
  logic        read_valid;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  logic        interrupt;

  assign s_axil_bvalid = write_valid && !reset;
  assign s_axil_bresp = reset ? OKAY : write_response;
  assign s_axil_rvalid = read_valid && !reset;
  assign s_axil_rdata = reset ? 32'd0 : read_data;
  assign s_axil_rresp = reset ? OKAY : read_response;
  assign irq = interrupt && !reset;

  assign s_axil_awready = !reset && !address_held && !write_valid;
  assign s_axil_wready = !reset && !data_held && !write_valid;
  assign address_taken = s_axil_awvalid && s_axil_awready;
  assign data_taken = s_axil_wvalid && s_axil_wready;

  always_ff @(posedge clock) begin
    if (address_taken) begin
      held_index <= s_axil_awaddr[7:2];
    end
    if (data_taken) begin
      held_data <= s_axil_wdata[2:0];
      held_strobe <= s_axil_wstrb[0];
    end
  end

  logic        write;
  logic [5:0]  write_index;
  logic [2:0]  write_data;
  logic        write_low_byte;
  logic        start_asked;
  logic        start_refused;
  logic        start_accepted;
  logic        write_error;

  assign write = (address_held || address_taken) && (data_held || data_taken);
  assign write_index = address_held ? held_index : s_axil_awaddr[7:2];
  assign write_data = data_held ? held_data : s_axil_wdata[2:0];
  assign write_low_byte = write && (data_held ? held_strobe : s_axil_wstrb[0]);

  assign start_asked = write_low_byte && write_index == CTRL && write_data[0];
  assign start_refused = busy || core_in_reset;
  assign start_accepted = start_asked && !start_refused;
  assign write_error = write_index > CONFIG || (start_asked && start_refused);

  always_ff @(posedge clock) begin
    if (reset) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_valid <= 1'b0;
      write_response <= OKAY;
    end else begin
      if (write) begin
        address_held <= 1'b0;
        data_held <= 1'b0;
      end else begin
        if (address_taken) begin
          address_held <= 1'b1;
        end
        if (data_taken) begin
          data_held <= 1'b1;
        end
      end
      if (write) begin
        write_valid <= 1'b1;
        write_response <= write_error ? SLVERR : OKAY;
      end else if (s_axil_bready) begin
        write_valid <= 1'b0;
        write_response <= OKAY;
      end
    end
  end

  // Start handshake toward the core. The register clears one cycle after core_in_reset rises, so the output is
  // masked as well.
  assign start_request = start_pending && !core_in_reset;

  always_ff @(posedge clock) begin
    if (reset || core_in_reset) begin
      start_pending <= 1'b0;
    end else if (start_accepted) begin
      start_pending <= 1'b1;
    end else if (start_acknowledge) begin
      start_pending <= 1'b0;
    end
  end

  // events from the core, and the interrupt
  logic [2:0] event_arrived;
  logic [2:0] event_cleared;

  // The acknowledge repeats the request a cycle later, so a request not yet acknowledged is a new event.
  assign event_arrived = event_request & ~event_acknowledge;
  assign event_cleared = (write_low_byte && write_index == IRQ_STATUS) ? write_data : 3'd0;

  always_ff @(posedge clock) begin
    if (reset) begin
      event_acknowledge <= 3'd0;
      irq_status <= 3'd0;
      irq_enable <= 3'd0;
      interrupt <= 1'b0;
    end else begin
      event_acknowledge <= event_request;
      irq_status <= (irq_status & ~event_cleared) | event_arrived;
      if (write_low_byte && write_index == IRQ_ENABLE) begin
        irq_enable <= write_data;
      end
      interrupt <= |(irq_status & irq_enable);
    end
  end

  // reads
  logic        read_taken;
  logic [5:0]  read_index;
  logic [31:0] read_value;

  assign s_axil_arready = !reset && !read_valid;
  assign read_taken = s_axil_arvalid && s_axil_arready;
  assign read_index = s_axil_araddr[7:2];

  always_comb begin
    case (read_index)
      STATUS:         read_value = {27'd0, core_in_reset, status_format_error, status_retry, status_key_done, busy};
      IRQ_STATUS:     read_value = {29'd0, irq_status};
      IRQ_ENABLE:     read_value = {29'd0, irq_enable};
      CANDIDATES:     read_value = candidates;
      FAIL_PIVOT:     read_value = {22'd0, fail_pivot};
      ELIM_CYCLES:    read_value = elim_cycles;
      PRODUCT_CYCLES: read_value = product_cycles;
      CONFIG:         read_value = {16'd0, VERSION, 4'd0, 4'(LANES)};
      default:        read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_data <= 32'd0;
      read_response <= OKAY;
    end else if (read_taken) begin
      read_valid <= 1'b1;
      read_data <= read_value;
      read_response <= read_index > CONFIG ? SLVERR : OKAY;
    end else if (s_axil_rready) begin
      read_valid <= 1'b0;
      read_data <= 32'd0;
      read_response <= OKAY;
    end
  end

endmodule
