diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -16,6 +16,8 @@
     "rtl/kgen_lane.sv",
     "rtl/kgen_product_slice.sv",
     "rtl/kgen_staging.sv",
+    "rtl/kgen_sweep_interval.sv",
+    "rtl/kgen_zeroizer.sv",
     "rtl/kgen.sv"
   ],
   "inc": [],
diff -ruN a/model/kgen_model.py b/model/kgen_model.py
--- a/model/kgen_model.py
+++ b/model/kgen_model.py
@@ -272,6 +272,314 @@
     return mismatches
 
 
+# Zeroization, in core clock edges
+#
+# Cycle c lies between edges c and c + 1, and a register or SRAM write of cycle c is taken on edge
+# c + 1. The abandonment edge of a candidate is the edge that sets its result bit (key, retry), the
+# edge that takes the beat showing a format error, or the first edge that samples core_rst_n low.
+
+SUPPORT_WORDS = 2048
+POLY_WORDS = 64
+SWEEP_CYCLES = SUPPORT_WORDS
+CHECK_CYCLES = SUPPORT_WORDS + 2
+ZEROIZE_BOUND = 2100
+FILL_EDGES = 67666
+MATRIX_COLUMNS = TILES * TILE_COLUMNS
+POINTER_RANGE = 2 * SUPPORT_WORDS
+COLUMN_RANGE = 2048
+MATRIX_READS = TILE_COLUMNS
+MATRIX_STREAM_DELAY = 2
+MATRIX_CHECK_DELAY = 5
+MEMORY_CHECK_DELAY = 2
+
+# from the port edge to the edge that sets the result bit and starts the sweep
+END_OFFSETS = {"key": 2, "format": 3}
+
+# from R0, the first edge that samples core_rst_n low, to the first cycle in which the zeroizer sees the
+# core reset (through a register of its own, one cycle after the rest of the core), and from R, the
+# first edge that samples the pin high, to the first cycle in which it no longer sees it
+RESET_SEEN = 2
+RELEASE_SEEN = 2
+
+
+def pass_cycles(lanes):
+    return 3072 // lanes + 12
+
+
+def end_edge(kind, port_edge, pivot=None, lanes=3):
+    """Edge E that sets the result bit and starts the sweep, for an end seen at the ports.
+
+    port_edge is the edge that takes the key's last beat ("key"), the frame's last beat ("retry"),
+    or the beat that shows a format error ("format").
+    """
+    if kind == "retry":
+        if lanes != 3:
+            raise ValueError("the fill figure holds for three lanes")
+        return port_edge + FILL_EDGES + (pivot + 1) * pass_cycles(lanes)
+    return port_edge + END_OFFSETS[kind]
+
+
+def column_lane(column, lanes):
+    return (column // TILE_COLUMNS) % lanes
+
+
+def matrix_sweep_words(lanes=3):
+    """(column, word) of each column bus word of a sweep that no reset meets, in the order sent.
+
+    The first column of tiles 0 to lanes - 1 goes as all twelve words, which clear the lane's
+    write register; every other column goes as word 11 alone.
+    """
+    words = []
+    for column in range(MATRIX_COLUMNS):
+        tile, address = divmod(column, TILE_COLUMNS)
+        first = 0 if address == 0 and tile < lanes else BEATS_PER_COLUMN - 1
+        words += [(column, word) for word in range(first, BEATS_PER_COLUMN)]
+    return words
+
+
+def matrix_sweep(lanes=3, start_words=None, words=None):
+    """Follow each lane's write register through a stream of bus words.
+
+    Returns {(tile, address): (sweep cycle of the write, band words written)}. start_words gives
+    the write registers' contents at the start (three band words a lane), and words another stream
+    of (column, word) than the sweep's own, one word a cycle from cycle MATRIX_STREAM_DELAY on.
+    """
+    registers = [list(start_words[lane]) if start_words else [0, 0, 0] for lane in range(lanes)]
+    band_mask = (1 << BAND_ROWS) - 1
+    writes = {}
+    for number, (column, word) in enumerate(words or matrix_sweep_words(lanes)):
+        tile, address = divmod(column, TILE_COLUMNS)
+        lane = tile % lanes
+        band = word // 4
+        registers[lane][band] = registers[lane][band] >> 64
+        if word == BEATS_PER_COLUMN - 1:
+            cycle = number + MATRIX_STREAM_DELAY + 2 + lane % 3
+            assert (tile, address) not in writes
+            writes[(tile, address)] = (cycle, tuple(value & band_mask for value in registers[lane]))
+    return writes
+
+
+def sweep_schedule(lanes=3):
+    """Sweep cycles of the writes and the edges of the phases, relative to edge E, with no reset."""
+    writes = matrix_sweep(lanes)
+    return {
+        "support_writes": (0, SUPPORT_WORDS - 1),
+        "poly_writes": (0, SWEEP_CYCLES - 1),
+        "matrix_words": len(matrix_sweep_words(lanes)),
+        "matrix_writes": (min(cycle for cycle, _ in writes.values()),
+                          max(cycle for cycle, _ in writes.values())),
+        "zeroized_edge": SWEEP_CYCLES,
+        "check_end_edge": SWEEP_CYCLES + CHECK_CYCLES,
+        "held_start_edge": SWEEP_CYCLES + CHECK_CYCLES + 1,
+        "last_matrix_check_edge": SWEEP_CYCLES + MATRIX_READS + MATRIX_CHECK_DELAY,
+        "last_memory_check_edge": SWEEP_CYCLES + SUPPORT_WORDS + MEMORY_CHECK_DELAY,
+    }
+
+
+class Interval:
+    """Addresses still to be written: one interval on a circle of size addresses, low up to high,
+    and after a restart the rest of the circle, which takes the interval's place once it is empty."""
+
+    def __init__(self, size, low=0, high=None, empty=False, rest=None, count=None):
+        self.size = size
+        self.low = low % size
+        self.high = (size - 1 if high is None else high) % size
+        self.empty = empty
+        self.rest = rest
+        self.count = size if count is None else count
+
+    def fresh(self):
+        self.low, self.high, self.empty, self.rest, self.count = 0, self.size - 1, False, None, self.size
+
+    def restart(self):
+        """Every address once more, the pending ones first."""
+        self.rest = ((self.high + 1) % self.size, (self.low - 1) % self.size)
+        self.count = self.size
+        if self.empty:
+            self.next_part()
+
+    def next_part(self):
+        (self.low, self.high), self.rest, self.empty = self.rest, None, False
+
+    def take(self, top):
+        """The next address, from the top of the interval or from its bottom."""
+        last = self.low == self.high
+        if top:
+            address = self.high
+            self.high = (self.high - 1) % self.size
+        else:
+            address = self.low
+            self.low = (self.low + 1) % self.size
+        self.count = max(self.count - 1, 0)
+        if last:
+            self.empty = True
+            if self.rest is not None:
+                self.next_part()
+        return address
+
+
+class Zeroizer:
+    """The zeroizer cycle by cycle, with the SRAM writes that it causes.
+
+    Call cycle() once a cycle with the levels of that cycle: the synchronized core reset, the
+    control reset as the core's own synchronizer gives it, and the sequencer's end and start of a
+    candidate. The registers may start from any values, as at power-up. The object keeps the edge
+    of the first zero write of every support, polynomial and matrix address since the data was
+    abandoned (None where an address still holds data), and the edges at which ZEROIZED and
+    ZEROIZE_CHECKED were set.
+    """
+
+    def __init__(self, lanes=3, state="IDLE", support=None, columns=None, clear=None, dirty=True,
+                 reset_copy=False, ctrl_seen=False):
+        self.lanes = lanes
+        self.state = state
+        self.addresses = support or Interval(SUPPORT_WORDS, count=0)
+        self.columns = columns or Interval(MATRIX_COLUMNS, count=0)
+        self.clear = list(clear) if clear else [False] * lanes
+        self.bus = None
+        self.bus_full = False
+        self.wait = False
+        self.reset_copy = reset_copy
+        self.ctrl_seen = ctrl_seen
+        self.step = 0
+        self.zeroized = self.checked = False
+        self.edge = 0
+        self.support = [None] * SUPPORT_WORDS
+        self.poly = [None] * POLY_WORDS
+        self.matrix = {(tile, address): None for tile in range(TILES) for address in range(TILE_COLUMNS)}
+        self.registers_zero = [not dirty] * lanes
+        self.pipeline = []
+        self.zeroized_edges = []
+        self.checked_edges = []
+
+    def abandon(self):
+        """A candidate's data has been written: every address holds it until swept again."""
+        self.support = [None] * SUPPORT_WORDS
+        self.poly = [None] * POLY_WORDS
+        self.matrix = dict.fromkeys(self.matrix)
+        self.registers_zero = [False] * self.lanes
+
+    def zero_edge(self):
+        """The edge by which every swept address had been written with zeros, or None."""
+        edges = self.support + self.poly + list(self.matrix.values())
+        return None if None in edges else max(edges)
+
+    def cycle(self, reset, ctrl_reset=False, candidate_end=False, candidate_start=False):
+        edge = self.edge + 1
+        release = not reset and self.reset_copy
+        restart = release and self.ctrl_seen
+        sweeping = self.state == "SWEEP"
+
+        # support and polynomial writes of this cycle, none in the cycle of a restart
+        if sweeping and not restart:
+            address = self.addresses.take(reset)
+            self.support[address] = self.support[address] or edge
+            self.poly[address % POLY_WORDS] = self.poly[address % POLY_WORDS] or edge
+
+        # the bus word of this cycle reaches its tile's write a few cycles later
+        if self.bus is not None:
+            column, word = self.bus
+            tile, address = divmod(column, TILE_COLUMNS)
+            lane = tile % self.lanes
+            if word == 0:
+                self.registers_zero[lane] = False
+            if word == BEATS_PER_COLUMN - 1:
+                if self.bus_full:
+                    self.registers_zero[lane] = True
+                if tile < TILES:
+                    self.pipeline.append((edge + 2 + lane % 3, (tile, address), self.registers_zero[lane]))
+        landed = [item for item in self.pipeline if item[0] == edge]
+        self.pipeline = [item for item in self.pipeline if item[0] != edge]
+        for write_edge, key, zero in landed:
+            self.matrix[key] = (self.matrix[key] or write_edge) if zero else None
+
+        # next bus word; outside SWEEP the stream stops at once
+        if not sweeping:
+            self.bus = None
+        elif not restart and not self.wait and (self.bus is None or self.bus[1] == BEATS_PER_COLUMN - 1):
+            if self.columns.count:
+                column = self.columns.take(reset)
+                lane = (column // TILE_COLUMNS) % self.lanes
+                self.bus_full = not self.clear[lane]
+                self.clear[lane] = True
+                self.bus = (column, 0 if self.bus_full else BEATS_PER_COLUMN - 1)
+            else:
+                self.bus = None
+        elif self.bus is not None and self.bus[1] != BEATS_PER_COLUMN - 1:
+            self.bus = (self.bus[0], self.bus[1] + 1)
+        self.wait = False
+
+        # state
+        fresh = (self.state in ("IDLE", "CHECK") and reset) or (self.state == "HELD" and reset and not self.reset_copy) \
+            or (self.state == "IDLE" and candidate_end)
+        set_zeroized = False
+        if restart:
+            self.state = "SWEEP"
+            self.addresses.restart()
+            self.columns.restart()
+            self.clear = [False] * self.lanes
+        elif fresh:
+            self.state = "SWEEP"
+            self.addresses.fresh()
+            self.columns.fresh()
+            self.clear = [False] * self.lanes
+            self.bus = None
+            self.wait = True
+        elif sweeping and self.addresses.count == 0:
+            self.state = "HELD" if reset else "CHECK"
+            set_zeroized = not reset
+            self.step = 0
+        elif self.state == "HELD" and not reset:
+            self.state = "CHECK"
+            set_zeroized = True
+            self.step = 0
+        elif self.state == "CHECK":
+            if self.step == CHECK_CYCLES - 1:
+                self.state = "IDLE"
+                self.checked = True
+                self.checked_edges.append(edge)
+            self.step += 1
+
+        # status
+        if reset or candidate_start or restart:
+            self.zeroized = False
+        elif set_zeroized:
+            self.zeroized = True
+            self.zeroized_edges.append(edge)
+        if reset or candidate_start:
+            self.checked = False
+
+        self.ctrl_seen = reset and (self.ctrl_seen or ctrl_reset)
+        self.reset_copy = reset
+        self.edge = edge
+
+    def busy(self):
+        return self.state != "IDLE"
+
+    def start_outcome(self):
+        """What a START that the register file judges now becomes: refused, held or taken."""
+        if not self.zeroized:
+            return "refused"
+        return "taken" if self.state == "IDLE" else "held"
+
+
+def run_reset(zeroizer, assert_edge, release_edge, ctrl_edges=(), end_edges=(), until=None):
+    """Drive a core reset whose pin is sampled low from edge R0 = assert_edge to edge R = release_edge.
+
+    The zeroizer sees the reset in the cycles from R0 + RESET_SEEN to R + RELEASE_SEEN - 1.
+    ctrl_edges gives (first, last) cycles in which the core's copy of the control reset is asserted,
+    end_edges the cycles in which the sequencer ends a candidate. Runs to edge until.
+    """
+    until = until or release_edge + 2 * SWEEP_CYCLES + CHECK_CYCLES
+    ends = set(end_edges)
+    while zeroizer.edge < until:
+        cycle = zeroizer.edge
+        reset = assert_edge + RESET_SEEN <= cycle < release_edge + RELEASE_SEEN
+        ctrl = any(first <= cycle <= last for first, last in ctrl_edges)
+        zeroizer.cycle(reset, ctrl, cycle in ends)
+    return zeroizer
+
+
 # Hex files
 
 def read_hex(path):
diff -ruN a/rtl/kgen.sv b/rtl/kgen.sv
--- a/rtl/kgen.sv
+++ b/rtl/kgen.sv
@@ -83,6 +83,9 @@
   logic [9:0]  fail_pivot;
   logic [31:0] elim_cycles;
   logic [31:0] product_cycles;
+  logic        zeroized;
+  logic        zeroize_error;
+  logic        zeroize_checked;
 
   kgen_regs #(
     .LANES(LANES)
@@ -119,7 +122,10 @@
     .candidates         (candidates),
     .fail_pivot         (fail_pivot),
     .elim_cycles        (elim_cycles),
-    .product_cycles     (product_cycles)
+    .product_cycles     (product_cycles),
+    .status_zeroized    (zeroized),
+    .status_zeroize_error(zeroize_error),
+    .status_zeroize_checked(zeroize_checked)
   );
 
   // sequencer
@@ -154,6 +160,12 @@
   logic        reserve;
   logic        space;
   logic        key_sent;
+  logic        candidate_start;
+  logic        candidate_end;
+  logic        check_read;
+  logic [7:0]  check_address;
+  logic        zeroize_busy;
+  logic        frame_dropping;
 
   // column bus: source register, then one register per channel
   logic        bus_valid [4];
@@ -167,7 +179,7 @@
   ) u_sequencer (
     .clock              (core_clk),
     .reset              (core_reset),
-    .start_request      (start_request),
+    .start_request      (start_request && !zeroize_busy && !frame_dropping),
     .start_acknowledge  (start_acknowledge),
     .core_busy          (core_busy),
     .status_key_done    (status_key_done),
@@ -212,7 +224,11 @@
     .key_start          (key_start),
     .reserve            (reserve),
     .space              (space),
-    .key_sent           (key_sent)
+    .key_sent           (key_sent),
+    .candidate_start    (candidate_start),
+    .candidate_end      (candidate_end),
+    .check_read         (check_read),
+    .check_address      (check_address)
   );
 
   // The loader and the evaluator share the polynomial and support memories by phase, which also keeps the enables
@@ -245,7 +261,8 @@
     .support_address     (loader_support_address),
     .support_write_data  (loader_support_write_data),
     .load_done           (load_done),
-    .load_error          (load_error)
+    .load_error          (load_error),
+    .dropping            (frame_dropping)
   );
 
   kgen_evaluator u_evaluator (
@@ -266,21 +283,46 @@
     .word_last          (word_last)
   );
 
+  // The zeroizer takes both memories while it is busy, when the sequencer starts no candidate.
+  logic        memory_select;
+  logic        zeroize_write_enable;
+  logic        zeroize_read_enable;
+  logic [10:0] zeroize_address;
+  logic        poly_read_enable;
+  logic        poly_write_enable;
+  logic [5:0]  poly_address;
+  logic [20:0] poly_write_data;
+  logic        support_read_enable;
+  logic        support_write_enable;
+  logic [10:0] support_address;
+  logic [38:0] support_write_data;
+
+  assign poly_read_enable = memory_select ? zeroize_read_enable : evaluator_poly_read_enable && !loading;
+  assign poly_write_enable = memory_select ? zeroize_write_enable : loader_poly_write_enable && loading;
+  assign poly_address = memory_select ? zeroize_address[5:0]
+                        : (loading ? loader_poly_address : evaluator_poly_address);
+  assign poly_write_data = memory_select ? 21'd0 : loader_poly_write_data;
+  assign support_read_enable = memory_select ? zeroize_read_enable : evaluator_support_read_enable && !loading;
+  assign support_write_enable = memory_select ? zeroize_write_enable : loader_support_write_enable && loading;
+  assign support_address = memory_select ? zeroize_address
+                           : (loading ? loader_support_address : evaluator_support_address);
+  assign support_write_data = memory_select ? 39'd0 : loader_support_write_data;
+
   kgen_sram_64x21 u_poly_sram (
     .clock       (core_clk),
-    .read_enable (evaluator_poly_read_enable && !loading),
-    .write_enable(loader_poly_write_enable && loading),
-    .address     (loading ? loader_poly_address : evaluator_poly_address),
-    .write_data  (loader_poly_write_data),
+    .read_enable (poly_read_enable),
+    .write_enable(poly_write_enable),
+    .address     (poly_address),
+    .write_data  (poly_write_data),
     .read_data   (poly_read_data)
   );
 
   kgen_sram_2048x39 u_support_sram (
     .clock       (core_clk),
-    .read_enable (evaluator_support_read_enable && !loading),
-    .write_enable(loader_support_write_enable && loading),
-    .address     (loading ? loader_support_address : evaluator_support_address),
-    .write_data  (loader_support_write_data),
+    .read_enable (support_read_enable),
+    .write_enable(support_write_enable),
+    .address     (support_address),
+    .write_data  (support_write_data),
     .read_data   (support_read_data)
   );
 
@@ -291,28 +333,37 @@
   assign identity_row = source_column[9:0] - 10'd768;
   assign identity_data = (source_word == identity_row[9:6]) ? (64'd1 << identity_row[5:0]) : 64'd0;
 
+  // The zeroizer's sweep words are fill words of zeros.
+  logic        sweep_valid;
+  logic [3:0]  sweep_word;
+  logic [10:0] sweep_column;
+
+  // During a core reset the bus carries the zeroizer's words alone.
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
-      bus_valid[0] <= 1'b0;
+      bus_valid[0] <= sweep_valid;
     end else begin
-      bus_valid[0] <= word_valid || source_identity;
+      bus_valid[0] <= word_valid || source_identity || sweep_valid;
     end
   end
 
   always_ff @(posedge core_clk) begin
-    bus_fill[0] <= source_fill;
-    bus_word[0] <= source_word;
-    bus_column[0] <= source_column;
-    bus_data[0] <= source_identity ? identity_data : word_data;
+    if (sweep_valid) begin
+      bus_fill[0] <= 1'b1;
+      bus_word[0] <= sweep_word;
+      bus_column[0] <= sweep_column;
+      bus_data[0] <= 64'd0;
+    end else begin
+      bus_fill[0] <= source_fill;
+      bus_word[0] <= source_word;
+      bus_column[0] <= source_column;
+      bus_data[0] <= source_identity ? identity_data : word_data;
+    end
   end
 
   for (genvar stage = 1; stage < 4; stage++) begin : gen_bus
     always_ff @(posedge core_clk) begin
-      if (core_reset) begin
-        bus_valid[stage] <= 1'b0;
-      end else begin
-        bus_valid[stage] <= bus_valid[stage-1];
-      end
+      bus_valid[stage] <= bus_valid[stage-1];
     end
 
     always_ff @(posedge core_clk) begin
@@ -432,6 +483,33 @@
     end
   end
 
+  // zeroizer
+  kgen_zeroizer #(
+    .LANES(LANES)
+  ) u_zeroizer (
+    .clock              (core_clk),
+    .reset              (core_reset),
+    .control_reset_n    (ctrl_rst_n),
+    .candidate_start    (candidate_start),
+    .candidate_end      (candidate_end),
+    .busy               (zeroize_busy),
+    .memory_select      (memory_select),
+    .memory_write_enable(zeroize_write_enable),
+    .memory_read_enable (zeroize_read_enable),
+    .memory_address     (zeroize_address),
+    .support_read_data  (support_read_data),
+    .poly_read_data     (poly_read_data),
+    .sweep_valid        (sweep_valid),
+    .sweep_word         (sweep_word),
+    .sweep_column       (sweep_column),
+    .check_read         (check_read),
+    .check_address      (check_address),
+    .lane_read_word     (lane_read_word),
+    .zeroized           (zeroized),
+    .zeroize_error      (zeroize_error),
+    .zeroize_checked    (zeroize_checked)
+  );
+
   // matrix memories, band b of tile t
   kgen_sram_256x256 u_band0_tile0 (
     .clock       (core_clk),
diff -ruN a/rtl/kgen_lane.sv b/rtl/kgen_lane.sv
--- a/rtl/kgen_lane.sv
+++ b/rtl/kgen_lane.sv
@@ -118,9 +118,10 @@
   for (genvar slot = 0; slot < TILES; slot++) begin : gen_control
     for (genvar band = 0; band < 3; band++) begin : gen_band
       always_ff @(posedge clock) begin
+        // The zeroizer's fill words still write the tiles during a core reset.
         if (reset) begin
           read_request[slot][band] <= 1'b0;
-          tile_write_enable[slot][band] <= 1'b0;
+          tile_write_enable[slot][band] <= fill_write && fill_tile[slot];
         end else begin
           read_request[slot][band] <= read_tile[slot];
           tile_write_enable[slot][band] <= (store_eliminate && store_tile[slot]) || (fill_write && fill_tile[slot]);
diff -ruN a/rtl/kgen_loader.sv b/rtl/kgen_loader.sv
--- a/rtl/kgen_loader.sv
+++ b/rtl/kgen_loader.sv
@@ -2,8 +2,8 @@
 // After load_start we take 22 polynomial beats and 1,163 support beats and write them to the two memories. The
 // stream pins go straight into flops, so every decision is made one cycle after the beat, and tready is formed
 // from registers only. Each polynomial beat holds tready low for two cycles while its three coefficients are
-// written one a cycle. From a malformed beat on, the frame is read to its tlast with no more writes, and then
-// load_error is raised.
+// written one a cycle. A malformed beat raises load_error at once, and the rest of the frame is read to its
+// tlast with no more writes.
 module kgen_loader (
   input  logic        clock,
   input  logic        reset,
@@ -19,7 +19,8 @@
   output logic [10:0] support_address,
   output logic [38:0] support_write_data,
   output logic        load_done,
-  output logic        load_error
+  output logic        load_error,
+  output logic        dropping
 );
 
   // beat numbers from 0
@@ -83,7 +84,7 @@
       load_error <= 1'b0;
     end else begin
       load_done <= frame_end && !failed && !beat_error;
-      load_error <= frame_end && (failed || beat_error);
+      load_error <= beat && beat_error && !failed;
       if (load_start) begin
         loading <= 1'b1;
         poly_phase <= 1'b1;
@@ -107,6 +108,8 @@
     end
   end
 
+  assign dropping = loading && failed;
+
   // Polynomial writes, one coefficient a cycle. Both addresses start at all ones, so the first write goes to 0.
   logic [23:0] pending;
   logic [1:0]  pending_count;
diff -ruN a/rtl/kgen_regs.sv b/rtl/kgen_regs.sv
--- a/rtl/kgen_regs.sv
+++ b/rtl/kgen_regs.sv
@@ -38,7 +38,10 @@
   input  logic [31:0] candidates,
   input  logic [9:0]  fail_pivot,
   input  logic [31:0] elim_cycles,
-  input  logic [31:0] product_cycles
+  input  logic [31:0] product_cycles,
+  input  logic        status_zeroized,
+  input  logic        status_zeroize_error,
+  input  logic        status_zeroize_checked
 );
 
   // word offsets
@@ -119,7 +122,7 @@
   assign write_low_byte = write && (data_held ? held_strobe : s_axil_wstrb[0]);
 
   assign start_asked = write_low_byte && write_index == CTRL && write_data[0];
-  assign start_refused = busy || core_in_reset;
+  assign start_refused = busy || core_in_reset || !status_zeroized;
   assign start_accepted = start_asked && !start_refused;
   assign write_error = write_index > CONFIG || (start_asked && start_refused);
 
@@ -200,7 +203,8 @@
 
   always_comb begin
     case (read_index)
-      STATUS:         read_value = {27'd0, core_in_reset, status_format_error, status_retry, status_key_done, busy};
+      STATUS:         read_value = {24'd0, status_zeroize_checked, status_zeroize_error, status_zeroized,
+                                    core_in_reset, status_format_error, status_retry, status_key_done, busy};
       IRQ_STATUS:     read_value = {29'd0, irq_status};
       IRQ_ENABLE:     read_value = {29'd0, irq_enable};
       CANDIDATES:     read_value = candidates;
diff -ruN a/rtl/kgen_sequencer.sv b/rtl/kgen_sequencer.sv
--- a/rtl/kgen_sequencer.sv
+++ b/rtl/kgen_sequencer.sv
@@ -67,7 +67,13 @@
   output logic        key_start,
   output logic        reserve,
   input  logic        space,
-  input  logic        key_sent
+  input  logic        key_sent,
+
+  // zeroizer
+  output logic        candidate_start,
+  output logic        candidate_end,
+  input  logic        check_read,
+  input  logic [7:0]  check_address
 );
 
   localparam int PASS_CYCLES = 3072 / LANES + 12;
@@ -91,6 +97,7 @@
   logic start_take;
 
   assign start_take = phase == IDLE && start_request && !start_acknowledge;
+  assign candidate_start = start_take;
 
   always_ff @(posedge clock) begin
     if (reset) begin
@@ -225,7 +232,6 @@
   end
 
   // phases
-  logic candidate_end;
   logic [2:0] end_event;
 
   always_ff @(posedge clock) begin
@@ -313,6 +319,10 @@
       command_read <= 6'b111000;
       command_capture <= 1'b0;
       command_eliminate <= 1'b0;
+    end else if (check_read) begin
+      command_read <= 6'b111111;
+      command_capture <= 1'b1;
+      command_eliminate <= 1'b0;
     end else begin
       command_read <= 6'b000000;
       command_capture <= 1'b0;
@@ -325,6 +335,8 @@
       command_address <= pass_index[7:0];
     end else if (phase == ELIMINATE) begin
       command_address <= lane_step[8:1];
+    end else if (check_read) begin
+      command_address <= check_address;
     end else begin
       command_address <= batch_address;
     end
diff -ruN a/rtl/kgen_sweep_interval.sv b/rtl/kgen_sweep_interval.sv
--- a/rtl/kgen_sweep_interval.sv
+++ b/rtl/kgen_sweep_interval.sv
@@ -0,0 +1,127 @@
+// Addresses still to be swept: one interval on a circle of SIZE addresses, from low up to high, and
+// after a restart the rest of the circle, which takes the interval's place once it is empty. Each take
+// writes one address from the top or the bottom, and the count of writes still owed falls by one.
+module kgen_sweep_interval #(
+  parameter int SIZE = 2048,
+  localparam int WIDTH = $clog2(SIZE),
+  localparam int COUNT_WIDTH = $clog2(SIZE + 1)
+) (
+  input  logic                   clock,
+  input  logic                   fresh,
+  input  logic                   restart,
+  input  logic                   take,
+  input  logic                   top,
+  output logic [WIDTH-1:0]       address,
+  output logic                   owed,
+  output logic                   last
+);
+
+  localparam logic [WIDTH-1:0] LAST_ADDRESS = WIDTH'(SIZE - 1);
+  localparam bit WRAPS = SIZE == 2 ** WIDTH;
+
+  function automatic logic [WIDTH-1:0] increment(input logic [WIDTH-1:0] value);
+    if (WRAPS) begin
+      return value + 1'b1;
+    end
+    return value == LAST_ADDRESS ? '0 : value + 1'b1;
+  endfunction
+
+  function automatic logic [WIDTH-1:0] decrement(input logic [WIDTH-1:0] value);
+    if (WRAPS) begin
+      return value - 1'b1;
+    end
+    return value == '0 ? LAST_ADDRESS : value - 1'b1;
+  endfunction
+
+  // addresses from first up to last on the circle, SIZE where last is just below first
+  function automatic logic [COUNT_WIDTH-1:0] span(input logic [WIDTH-1:0] first, input logic [WIDTH-1:0] last);
+    logic [COUNT_WIDTH-1:0] difference;
+    difference = COUNT_WIDTH'(last) - COUNT_WIDTH'(first) + 1'b1;
+    if (last < first) begin
+      difference = difference + COUNT_WIDTH'(SIZE);
+    end
+    return difference == '0 ? COUNT_WIDTH'(SIZE) : difference;
+  endfunction
+
+  // No reset: a fresh sweep or a restart sets every register that decides the schedule. The flags
+  // hold compares of the sizes and the count, so that no compare lies on the pointers' own paths.
+  logic [WIDTH-1:0]       low;
+  logic [WIDTH-1:0]       high;
+  logic [COUNT_WIDTH-1:0] size;
+  logic                   single;
+  logic                   empty;
+  logic [WIDTH-1:0]       rest_low;
+  logic [WIDTH-1:0]       rest_high;
+  logic                   rest_valid;
+  logic [COUNT_WIDTH-1:0] count;
+  logic                   count_owed;
+  logic                   count_last;
+
+  assign address = top ? high : low;
+
+  // pointers as a restart takes them, inside the circle whatever a power-up left in them
+  logic [WIDTH-1:0] circle_low;
+  logic [WIDTH-1:0] circle_high;
+
+  assign circle_low = WRAPS || low <= LAST_ADDRESS ? low : '0;
+  assign circle_high = WRAPS || high <= LAST_ADDRESS ? high : LAST_ADDRESS;
+  assign owed = count_owed;
+  assign last = count_last;
+
+  always_ff @(posedge clock) begin
+    if (fresh) begin
+      low <= '0;
+      high <= LAST_ADDRESS;
+      size <= COUNT_WIDTH'(SIZE);
+      single <= 1'b0;
+      empty <= 1'b0;
+      rest_valid <= 1'b0;
+      count <= COUNT_WIDTH'(SIZE);
+      count_owed <= 1'b1;
+      count_last <= 1'b0;
+    end else if (restart) begin
+      // The rest is the complement of the interval, or the whole circle once the interval is empty.
+      // The size is taken afresh from the pointers, because after a power-up nothing else says it.
+      rest_low <= increment(circle_high);
+      rest_high <= decrement(circle_low);
+      if (empty) begin
+        low <= increment(circle_high);
+        high <= decrement(circle_low);
+        size <= COUNT_WIDTH'(SIZE);
+        single <= 1'b0;
+      end else begin
+        low <= circle_low;
+        high <= circle_high;
+        size <= span(circle_low, circle_high);
+        single <= circle_low == circle_high;
+      end
+      empty <= 1'b0;
+      rest_valid <= !empty;
+      count <= COUNT_WIDTH'(SIZE);
+      count_owed <= 1'b1;
+      count_last <= 1'b0;
+    end else if (take) begin
+      count <= count_owed ? count - 1'b1 : count;
+      count_owed <= !count_last;
+      count_last <= count <= COUNT_WIDTH'(2);
+      if (single && rest_valid) begin
+        low <= rest_low;
+        high <= rest_high;
+        size <= count - 1'b1;
+        single <= count == COUNT_WIDTH'(2);
+        empty <= count <= COUNT_WIDTH'(1);
+        rest_valid <= 1'b0;
+      end else begin
+        if (top) begin
+          high <= decrement(high);
+        end else begin
+          low <= increment(low);
+        end
+        size <= empty ? size : size - 1'b1;
+        single <= size == COUNT_WIDTH'(2);
+        empty <= size <= COUNT_WIDTH'(1);
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/kgen_zeroizer.sv b/rtl/kgen_zeroizer.sv
--- a/rtl/kgen_zeroizer.sv
+++ b/rtl/kgen_zeroizer.sv
@@ -0,0 +1,275 @@
+// Memory zeroizer.
+// After every candidate and at every core reset we write zeros to every address of the support,
+// polynomial and matrix SRAMs (SWEEP), then read every address back and OR each bit into a sticky error
+// (CHECK). The sweep keeps running through a core reset: it writes the top of the pending interval while
+// the reset is held and the bottom otherwise, one support address and at most one matrix column a cycle.
+module kgen_zeroizer #(
+  parameter int LANES = 3
+) (
+  input  logic              clock,
+  input  logic              reset,
+  input  logic              control_reset_n,
+
+  // sequencer
+  input  logic              candidate_start,
+  input  logic              candidate_end,
+  output logic              busy,
+
+  // support and polynomial memories
+  output logic              memory_select,
+  output logic              memory_write_enable,
+  output logic              memory_read_enable,
+  output logic [10:0]       memory_address,
+  input  logic [38:0]       support_read_data,
+  input  logic [20:0]       poly_read_data,
+
+  // column bus source
+  output logic              sweep_valid,
+  output logic [3:0]        sweep_word,
+  output logic [10:0]       sweep_column,
+
+  // matrix read-back through the lanes
+  output logic              check_read,
+  output logic [7:0]        check_address,
+  input  logic [2:0][255:0] lane_read_word [LANES],
+
+  // status
+  output logic              zeroized,
+  output logic              zeroize_error,
+  output logic              zeroize_checked
+);
+
+  localparam logic [11:0] LAST_CHECK_STEP = 12'd2049;
+  localparam logic [3:0]  LAST_WORD = 4'd11;
+
+  typedef enum logic [1:0] {
+    IDLE,
+    SWEEP,
+    CHECK,
+    HELD
+  } state_t;
+
+  // The core reset reaches the zeroizer through registers of its own, one cycle later than the rest of
+  // the core, which keeps the reset tree's delay off the pointer paths, with a copy for each interval's
+  // direction. The control reset is synchronized
+  // here a second time. Seen during a core reset, it makes the sweep restart at the release, because at
+  // power-up both pins are low and these flops hold anything.
+  logic held_reset;
+  logic support_top;
+  logic column_top;
+  logic control_reset;
+  logic reset_copy;
+  logic ctrl_seen;
+
+  kgen_sync u_control_reset_sync (
+    .clock(clock),
+    .d    (!control_reset_n),
+    .q    (control_reset)
+  );
+
+  always_ff @(posedge clock) begin
+    held_reset <= reset;
+    support_top <= reset;
+    column_top <= reset;
+    reset_copy <= held_reset;
+    ctrl_seen <= held_reset && (ctrl_seen || control_reset);
+  end
+
+  // State, with no reset of its own. A reset that finds no sweep starts one, a reset that finds one
+  // carries it on, and HELD waits for the release once a sweep has ended inside a reset.
+  state_t      state;
+  logic [11:0] step;
+  logic        restart;
+  logic        fresh;
+  logic        sweeping;
+  logic        sweep_end;
+
+  assign sweeping = state == SWEEP;
+  assign restart = !held_reset && reset_copy && ctrl_seen;
+  assign fresh = !restart && (held_reset ? (state == IDLE || state == CHECK || (state == HELD && !reset_copy))
+                                    : (state == IDLE && candidate_end));
+
+  always_ff @(posedge clock) begin
+    if (restart || fresh) begin
+      state <= SWEEP;
+      busy <= 1'b1;
+    end else begin
+      case (state)
+        SWEEP: begin
+          if (sweep_end) begin
+            state <= held_reset ? HELD : CHECK;
+          end
+          busy <= 1'b1;
+        end
+        HELD: begin
+          if (!held_reset) begin
+            state <= CHECK;
+          end
+          busy <= 1'b1;
+        end
+        CHECK: begin
+          if (step == LAST_CHECK_STEP) begin
+            state <= IDLE;
+          end
+          busy <= step != LAST_CHECK_STEP;
+        end
+        default: begin
+          busy <= 1'b0;
+        end
+      endcase
+    end
+  end
+
+  always_ff @(posedge clock) begin
+    if (state == CHECK) begin
+      step <= step + 12'd1;
+    end else begin
+      step <= 12'd0;
+    end
+  end
+
+  // support and polynomial addresses, one a cycle in SWEEP
+  logic [10:0] support_address;
+  logic        support_last;
+
+  kgen_sweep_interval #(
+    .SIZE(2048)
+  ) u_support_interval (
+    .clock  (clock),
+    .fresh  (fresh),
+    .restart(restart),
+    .take   (sweeping && !restart),
+    .top    (support_top),
+    .address(support_address),
+    .owed   (),
+    .last   (support_last)
+  );
+
+  assign sweep_end = sweeping && !restart && support_last;
+
+  assign memory_select = state != IDLE;
+  assign memory_write_enable = sweeping && !restart;
+  assign memory_read_enable = state == CHECK && !restart && !step[11];
+  assign memory_address = state == CHECK ? step[10:0] : support_address;
+
+  // Matrix sweep words. After a fresh sweep the stream waits, so that the last writes of a failed pass
+  // have left the lanes' write registers before the first zero word shifts into them. A lane's first
+  // column goes as all twelve words to clear its write register, every other column as word 11 alone.
+  logic             stream_wait;
+  logic             column_pick;
+  logic             column_owed;
+  logic [10:0]      column_address;
+  logic [2:0]       column_tile;
+  logic [LANES-1:0] lane_clear;
+  logic [LANES-1:0] column_lane;
+  logic             full_column;
+
+  // word_done says that no word is in flight or that the word in flight is the column's last. A restart
+  // keeps these registers, which a power-up can leave with word_done low on word 11, so word 11 sets it
+  // again.
+  logic word_done;
+
+  assign column_pick = sweeping && !restart && !stream_wait && word_done;
+  assign column_tile = column_address[10:8];
+
+  always_comb begin
+    column_lane = '0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int tile = lane; tile < 8; tile += LANES) begin
+        if (column_tile == 3'(tile)) begin
+          column_lane[lane] = 1'b1;
+        end
+      end
+    end
+  end
+
+  assign full_column = (column_lane & lane_clear) == '0;
+
+  kgen_sweep_interval #(
+    .SIZE(1536)
+  ) u_column_interval (
+    .clock  (clock),
+    .fresh  (fresh),
+    .restart(restart),
+    .take   (column_pick && column_owed),
+    .top    (column_top),
+    .address(column_address),
+    .owed   (column_owed),
+    .last   ()
+  );
+
+  // Outside SWEEP the stream stops at once. The matrix ends at least 450 cycles before the support
+  // SRAM, so this never cuts a column, and it makes the valid flop known from the sweep's end on.
+  always_ff @(posedge clock) begin
+    stream_wait <= fresh;
+    if (fresh || !sweeping) begin
+      sweep_valid <= 1'b0;
+      sweep_word <= LAST_WORD;
+      word_done <= 1'b1;
+    end else if (column_pick) begin
+      sweep_valid <= column_owed;
+      sweep_column <= column_address;
+      sweep_word <= full_column ? 4'd0 : LAST_WORD;
+      word_done <= !(column_owed && full_column);
+    end else if (sweep_word != LAST_WORD) begin
+      sweep_word <= sweep_word + 4'd1;
+      word_done <= sweep_word == LAST_WORD - 4'd1;
+    end else begin
+      word_done <= 1'b1;
+    end
+    if (fresh || restart) begin
+      lane_clear <= '0;
+    end else if (column_pick && column_owed) begin
+      lane_clear <= lane_clear | column_lane;
+    end
+  end
+
+  // Matrix read-back: a read of every tile, with capture, at one address a cycle. A restart comes in the
+  // first cycle after a reset, when the state can still be the random one of a power-up, so no read
+  // starts in that cycle.
+  assign check_read = state == CHECK && !restart && step[11:8] == 4'd0;
+  assign check_address = step[7:0];
+
+  // Read-back checks. A support and polynomial read is valid one cycle after it, a matrix read four
+  // cycles after its command, when the lanes' read registers hold it.
+  logic             memory_check;
+  logic             memory_nonzero;
+  logic [3:0]       check_delay;
+  logic [LANES-1:0] lane_nonzero;
+
+  always_ff @(posedge clock) begin
+    if (held_reset) begin
+      memory_check <= 1'b0;
+      memory_nonzero <= 1'b0;
+      check_delay <= 4'd0;
+      lane_nonzero <= '0;
+    end else begin
+      memory_check <= memory_read_enable;
+      memory_nonzero <= memory_check && (support_read_data != 39'd0 || poly_read_data != 21'd0);
+      check_delay <= {check_delay[2:0], check_read};
+      for (int lane = 0; lane < LANES; lane++) begin
+        lane_nonzero[lane] <= check_delay[3] && lane_read_word[lane] != '0;
+      end
+    end
+  end
+
+  // status
+  always_ff @(posedge clock) begin
+    if (held_reset || candidate_start || restart) begin
+      zeroized <= 1'b0;
+    end else if (sweep_end || state == HELD) begin
+      zeroized <= 1'b1;
+    end
+    if (held_reset || candidate_start || restart) begin
+      zeroize_checked <= 1'b0;
+    end else if (state == CHECK && step == LAST_CHECK_STEP) begin
+      zeroize_checked <= 1'b1;
+    end
+    if (held_reset) begin
+      zeroize_error <= 1'b0;
+    end else begin
+      zeroize_error <= zeroize_error || memory_nonzero || lane_nonzero != '0;
+    end
+  end
+
+endmodule
