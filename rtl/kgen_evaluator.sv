// Parity-check column evaluator.
// For each requested column j we read a_j from the support memory, evaluate g(a_j) by Horner's rule with one
// coefficient a cycle from the polynomial memory, and invert it with a five-multiply addition chain. A second
// unit then multiplies by a_j 63 times, shifting each 12-bit power into a 768-bit column register, and shifts
// the column out as 12 words. The two units overlap, so the next column's Horner pass runs during this one's
// powers, and back-to-back requests get one column every 76 cycles.
module kgen_evaluator (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        column_request,
  input  logic [11:0] column_index,
  output logic        column_ready,
  output logic        poly_read_enable,
  output logic [5:0]  poly_address,
  input  logic [20:0] poly_read_data,
  output logic        support_read_enable,
  output logic [10:0] support_address,
  input  logic [38:0] support_read_data,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_last
);

  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_ADDRESS,
    FRONT_FETCH,
    FRONT_HORNER,
    FRONT_INVERT,
    FRONT_DONE
  } front_state_t;

  front_state_t front_state;
  logic         power_filling;
  logic         power_emitting;

  // Squaring is linear over GF(2), so any power x^(2^k) is a small XOR network.
  function automatic logic [11:0] square(input logic [11:0] x);
    logic [22:0] spread;
    logic [13:0] folded;
    spread = '0;
    for (int i = 0; i < 12; i++) begin
      spread[2*i] = x[i];
    end
    folded = {2'b00, spread[11:0]} ^ {3'b000, spread[22:12]} ^ {spread[22:12], 3'b000};
    return folded[11:0] ^ {10'b0, folded[13:12]} ^ {7'b0, folded[13:12], 3'b000};
  endfunction

  // Every register below runs on the gated clock. The gate is held open in reset so that the synchronous
  // reset sees edges, and by the request itself, which is taken on the edge where it is first seen.
  logic gated_clock;
  logic clock_enable;

  assign clock_enable = reset | column_request | (front_state != FRONT_IDLE) | power_filling | power_emitting;

  kgen_clock_gate u_clock_gate (
    .clock      (clock),
    .enable     (clock_enable),
    .test_enable(scan_enable),
    .gated_clock(gated_clock)
  );

  // request and support address
  logic [11:0] index;
  logic [23:0] index_scaled;
  logic [10:0] word_number;
  logic [1:0]  field_number;
  logic [1:0]  field;
  logic        support_valid;
  logic [11:0] element;

  assign column_ready = front_state == FRONT_IDLE;

  always_ff @(posedge gated_clock) begin
    if (column_ready && column_request) begin
      index <= column_index;
    end
  end

  // j / 3 as (j * 2731) >> 13, exact for every 12-bit j
  assign index_scaled = index * 12'd2731;
  assign word_number = index_scaled[23:13];
  assign field_number = index[1:0] - word_number[1:0] - {word_number[0], 1'b0};

  always_ff @(posedge gated_clock) begin
    if (front_state == FRONT_ADDRESS) begin
      support_address <= word_number;
      field <= field_number;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      support_read_enable <= 1'b0;
      support_valid <= 1'b0;
    end else begin
      support_read_enable <= front_state == FRONT_ADDRESS;
      support_valid <= support_read_enable;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (support_valid) begin
      case (field)
        2'd0:    element <= support_read_data[11:0];
        2'd1:    element <= support_read_data[23:12];
        default: element <= support_read_data[35:24];
      endcase
    end
  end

  // coefficient reads, g_63 first
  logic horner_step;
  logic horner_first;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      poly_read_enable <= 1'b0;
      horner_step <= 1'b0;
      horner_first <= 1'b0;
    end else begin
      if (front_state == FRONT_FETCH) begin
        poly_read_enable <= 1'b1;
      end else if (poly_read_enable && poly_address == 6'd0) begin
        poly_read_enable <= 1'b0;
      end
      horner_step <= poly_read_enable;
      horner_first <= support_valid;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (front_state == FRONT_FETCH) begin
      poly_address <= 6'd63;
    end else if (poly_read_enable) begin
      poly_address <= poly_address - 6'd1;
    end
  end

  // Horner steps and the inversion chain share one multiplier
  logic [11:0] value;
  logic [11:0] goppa;
  logic [2:0]  invert_step;
  logic [11:0] left;
  logic [11:0] right;
  logic [11:0] product;
  logic [11:0] coefficient;
  logic        invert_last;

  assign invert_last = invert_step == 3'd4;

  // g^4094 = (g^(2^11 - 1))^2, with the exponents 2^k - 1 built as 1, 2, 4, 5, 10, 11
  always_comb begin
    left = square(value);
    right = value;
    if (horner_step) begin
      left = horner_first ? 12'd1 : value;
      right = element;
    end else begin
      case (invert_step)
        3'd1:    left = square(square(value));
        3'd2:    right = goppa;
        3'd3:    left = square(square(square(square(square(value)))));
        3'd4:    right = goppa;
        default: left = square(value);
      endcase
    end
  end

  kgen_gf_mul u_front_multiplier (
    .a      (left),
    .b      (right),
    .product(product)
  );

  assign coefficient = horner_step ? poly_read_data[11:0] : 12'd0;

  always_ff @(posedge gated_clock) begin
    if (horner_step || front_state == FRONT_INVERT) begin
      value <= product ^ coefficient;
    end
    if (front_state == FRONT_INVERT && invert_step == 3'd0) begin
      goppa <= value;
    end
  end

  // front sequence
  logic power_accept;
  logic power_load;

  assign power_load = front_state == FRONT_DONE && power_accept;

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      front_state <= FRONT_IDLE;
      invert_step <= 3'd0;
    end else begin
      case (front_state)
        FRONT_IDLE: begin
          if (column_request) begin
            front_state <= FRONT_ADDRESS;
          end
        end
        FRONT_ADDRESS: begin
          front_state <= FRONT_FETCH;
        end
        FRONT_FETCH: begin
          front_state <= FRONT_HORNER;
        end
        FRONT_HORNER: begin
          if (horner_step && !poly_read_enable) begin
            front_state <= FRONT_INVERT;
          end
        end
        FRONT_INVERT: begin
          invert_step <= invert_step + 3'd1;
          if (invert_last) begin
            front_state <= FRONT_DONE;
            invert_step <= 3'd0;
          end
        end
        default: begin
          if (power_accept) begin
            front_state <= FRONT_IDLE;
          end
        end
      endcase
    end
  end

  // powers a^i / g(a), one a cycle
  logic [11:0] power;
  logic [11:0] power_element;
  logic [11:0] power_next;
  logic [5:0]  power_count;

  kgen_gf_mul u_power_multiplier (
    .a      (power),
    .b      (power_element),
    .product(power_next)
  );

  always_ff @(posedge gated_clock) begin
    if (power_load) begin
      power <= square(value);
      power_element <= element;
    end else begin
      power <= power_next;
    end
  end

  // The next column may load in the cycle of the last word, because its first shift comes one cycle later.
  assign power_accept = !power_filling && (!power_emitting || power_count == 6'd11);

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      power_filling <= 1'b0;
      power_emitting <= 1'b0;
      power_count <= 6'd0;
    end else if (power_load) begin
      power_filling <= 1'b1;
      power_emitting <= 1'b0;
      power_count <= 6'd0;
    end else if (power_filling) begin
      power_count <= power_count + 6'd1;
      if (power_count == 6'd63) begin
        power_filling <= 1'b0;
        power_emitting <= 1'b1;
      end
    end else if (power_emitting) begin
      power_count <= power_count + 6'd1;
      if (power_count == 6'd11) begin
        power_emitting <= 1'b0;
      end
    end
  end

  // Value i ends up in bits 12i + 11 .. 12i after 64 fill shifts, so the column leaves low word first.
  logic [767:0] column;

  always_ff @(posedge gated_clock) begin
    if (power_emitting) begin
      column <= {64'd0, column[767:64]};
    end else begin
      column <= {power, column[767:12]};
    end
  end

  assign word_valid = power_emitting;
  assign word_data = column[63:0];
  assign word_last = power_emitting && power_count == 6'd11;

  always_ff @(posedge gated_clock) begin
    if (!reset) begin
      assert (!column_request || column_ready);
    end
  end

endmodule
