diff -ruN a/model/sge_model.py b/model/sge_model.py
--- a/model/sge_model.py
+++ b/model/sge_model.py
@@ -465,6 +465,46 @@
     return hits
 
 
+# first-fault record
+
+# flags of a slice accepted at edge n are on the east pins after n + 8 and count at n + 9
+RECORD_DEPTH = DEPTH_OUT + 1
+
+
+@dataclass
+class FirstFault:
+    valid: int = 0
+    multiple: int = 0
+    overflow: int = 0
+    tile: int = 0
+    weight_set: int = 0
+    bank: int = 0
+
+    def read_value(self):
+        return (self.valid | self.multiple << 1 | self.overflow << 2 | self.tile << 4 | self.weight_set << 8
+                | self.bank << 16)
+
+    # one core edge: flags and mask as they stood before it, weight_set and bank those of the slice
+    # that the flags belong to, and clear for a write of 1 to VALID served at it
+    def step(self, flags, mask, clear=False, reset=False, weight_set=0, bank=0):
+        if reset:
+            self.valid = self.multiple = self.overflow = self.tile = self.weight_set = self.bank = 0
+            return
+        counted = flags & mask & ((1 << TILES) - 1)
+        if counted and (not self.valid or clear):
+            self.valid = 1
+            self.multiple = int(counted & (counted - 1) != 0)
+            self.overflow = 0
+            self.tile = (counted & -counted).bit_length() - 1
+            self.weight_set = weight_set & ((1 << SET_W) - 1)
+            self.bank = bank & 1
+        elif counted:
+            self.overflow = 1
+        elif clear:
+            self.valid = 0
+            self.overflow = 0
+
+
 # package constants
 
 def package_constants(path):
diff -ruN a/rtl/sge_apb.sv b/rtl/sge_apb.sv
--- a/rtl/sge_apb.sv
+++ b/rtl/sge_apb.sv
@@ -37,6 +37,7 @@
   localparam logic [9:0] ADDR_FAULT_STATUS = 10'd7;
   localparam logic [9:0] ADDR_FAULT_MASK = 10'd8;
   localparam logic [9:0] ADDR_ID = 10'd9;
+  localparam logic [9:0] ADDR_FIRST_FAULT = 10'd10;
   localparam logic [31:0] ID_VALUE = 32'h5347_0104;
 
   logic [9:0]  index;
@@ -74,7 +75,7 @@
       ADDR_SET_FIRST: read_value = 32'(set_first);
       ADDR_SET_LAST: read_value = 32'(set_last);
       ADDR_ROWS_PER_SET: read_value = 32'(rows_per_set);
-      ADDR_FILL_PTR, ADDR_FAULT_STATUS, ADDR_FAULT_MASK: crossing = 1'b1;
+      ADDR_FILL_PTR, ADDR_FAULT_STATUS, ADDR_FAULT_MASK, ADDR_FIRST_FAULT: crossing = 1'b1;
       ADDR_ID: read_value = ID_VALUE;
       default: local_error = 1'b1;
     endcase
diff -ruN a/rtl/sge_core_regs.sv b/rtl/sge_core_regs.sv
--- a/rtl/sge_core_regs.sv
+++ b/rtl/sge_core_regs.sv
@@ -18,6 +18,8 @@
   input  logic [SET_W-1:0]      set,
   input  logic                  bank,
   input  logic [TILES-1:0]      fault_flag,
+  input  logic [SET_W-1:0]      fault_set,
+  input  logic                  fault_bank,
   output logic                  irq
 );
 
@@ -26,6 +28,7 @@
   localparam logic [3:0] INDEX_FILL_PTR = 4'd6;
   localparam logic [3:0] INDEX_FAULT_STATUS = 4'd7;
   localparam logic [3:0] INDEX_FAULT_MASK = 4'd8;
+  localparam logic [3:0] INDEX_FIRST_FAULT = 4'd10;
 
   logic [TILES-1:0] fault_status;
   logic [TILES-1:0] fault_mask;
@@ -33,6 +36,18 @@
   logic             write;
   logic [31:0]      read_value;
 
+  // first-fault record
+  logic [TILES-1:0] record_flags;
+  logic             record_clear;
+  logic             record_load;
+  logic             record_valid;
+  logic             record_multiple;
+  logic             record_overflow;
+  logic [3:0]       record_tile;
+  logic [SET_W-1:0] record_set;
+  logic             record_bank;
+  logic [3:0]       lowest_tile;
+
   assign start_request = request & (request_index == INDEX_CTRL) & request_data[0];
   assign stop_request = request & (request_index == INDEX_CTRL) & ~request_data[0];
   assign write = request & request_write;
@@ -44,6 +59,8 @@
       INDEX_FILL_PTR: read_value = 32'(fill_ptr);
       INDEX_FAULT_STATUS: read_value = 32'(fault_status);
       INDEX_FAULT_MASK: read_value = 32'(fault_mask);
+      INDEX_FIRST_FAULT: read_value = {15'b0, record_bank, 3'b0, record_set, record_tile, 1'b0, record_overflow,
+                                       record_multiple, record_valid};
       default: read_value = '0;
     endcase
   end
@@ -92,4 +109,41 @@
     end
   end
 
+  // first-fault record. only flags of tiles whose FAULT_MASK bit is set count. with VALID clear, or
+  // cleared at this edge, the flags load the record of their slice (a new fault wins over the
+  // clear, as in FAULT_STATUS); with VALID set they set OVERFLOW instead.
+  assign record_flags = fault_flag & fault_mask;
+  assign record_clear = write & (request_index == INDEX_FIRST_FAULT) & request_data[0];
+  assign record_load = |record_flags & (~record_valid | record_clear);
+
+  always_comb begin
+    lowest_tile = '0;
+    for (int t = TILES - 1; t >= 0; t--) begin
+      if (record_flags[t]) lowest_tile = 4'(t);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      record_valid <= 1'b0;
+      record_multiple <= 1'b0;
+      record_overflow <= 1'b0;
+      record_tile <= '0;
+      record_set <= '0;
+      record_bank <= 1'b0;
+    end else if (record_load) begin
+      record_valid <= 1'b1;
+      record_multiple <= |(record_flags & (record_flags - 1'b1));
+      record_overflow <= 1'b0;
+      record_tile <= lowest_tile;
+      record_set <= fault_set;
+      record_bank <= fault_bank;
+    end else if (record_clear) begin
+      record_valid <= 1'b0;
+      record_overflow <= 1'b0;
+    end else if (|record_flags) begin
+      record_overflow <= 1'b1;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/sge_output.sv b/rtl/sge_output.sv
--- a/rtl/sge_output.sv
+++ b/rtl/sge_output.sv
@@ -5,6 +5,10 @@
   input  logic                                reset,
   input  logic                                scan_en,
   input  logic                                start,
+  input  logic                                accept,
+  input  logic [SET_W-1:0]                    set,
+  input  logic                                bank,
+  input  logic                                a0_valid,
   input  logic                                a1_valid,
   input  logic [TILES-1:0]                    tile_valid,
   input  logic [TILES-1:0][TILE_LANE_BITS-1:0] tile_data,
@@ -12,7 +16,9 @@
   output logic                                busy,
   output logic                                psum_valid,
   output logic [LANE_BITS-1:0]                psum_data,
-  output logic [TILES-1:0]                    fault_flag
+  output logic [TILES-1:0]                    fault_flag,
+  output logic [SET_W-1:0]                    fault_set,
+  output logic                                fault_bank
 );
 
   localparam int LINE = DEPTH_OUT - 1;
@@ -57,6 +63,42 @@
     assign psum_data[t*TILE_LANE_BITS +: TILE_LANE_BITS] = lanes;
   end
 
+  // set and bank tags, one gated stage for each edge from acceptance to the fault flags. no stage
+  // shares a gate with the lanes or the a1 rows, because those gates follow the tile enables.
+  localparam int TAG_STAGES = DEPTH_OUT + 1;
+
+  logic [TAG_STAGES-1:0] tag_open;
+
+  assign tag_open = {valid_line[TAG_STAGES-4:0], a1_valid, a0_valid, accept};
+
+  for (genvar k = 0; k < TAG_STAGES; k++) begin : g_tag
+    logic             tag_clk;
+    logic [SET_W-1:0] set_tag;
+    logic             bank_tag;
+
+    sge_clock_gate u_gate (
+      .clk        (clk),
+      .enable     (tag_open[k]),
+      .test_enable(scan_en),
+      .gated_clk  (tag_clk)
+    );
+
+    if (k == 0) begin : g_first
+      always_ff @(posedge tag_clk) begin
+        set_tag <= set;
+        bank_tag <= bank;
+      end
+    end else begin : g_next
+      always_ff @(posedge tag_clk) begin
+        set_tag <= g_tag[k-1].set_tag;
+        bank_tag <= g_tag[k-1].bank_tag;
+      end
+    end
+  end
+
+  assign fault_set = g_tag[TAG_STAGES-1].set_tag;
+  assign fault_bank = g_tag[TAG_STAGES-1].bank_tag;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       fault_flag <= '0;
diff -ruN a/rtl/sge_top.sv b/rtl/sge_top.sv
--- a/rtl/sge_top.sv
+++ b/rtl/sge_top.sv
@@ -96,6 +96,8 @@
   logic                                 a0_valid;
   logic                                 a1_valid;
   logic                                 output_busy;
+  logic [SET_W-1:0]                     fault_set;
+  logic                                 fault_bank;
   logic [TILES-1:0]                     act_tile_valid;
   logic [TILE_ROWS-1:0]                 act_row_bank;
   logic [TILE_ROWS-1:0][SLICE_W-1:0]    act_row_data;
@@ -204,6 +206,8 @@
     .set          (set),
     .bank         (bank),
     .fault_flag   (fault_flag),
+    .fault_set    (fault_set),
+    .fault_bank   (fault_bank),
     .irq          (irq)
   );
 
@@ -590,6 +594,10 @@
     .reset     (core_reset),
     .scan_en   (scan_en),
     .start     (start),
+    .accept    (accept),
+    .set       (set),
+    .bank      (bank),
+    .a0_valid  (a0_valid),
     .a1_valid  (a1_valid),
     .tile_valid(tile_psum_valid),
     .tile_data (tile_psum_data),
@@ -597,7 +605,9 @@
     .busy      (output_busy),
     .psum_valid(psum_valid),
     .psum_data (psum_data),
-    .fault_flag(fault_flag)
+    .fault_flag(fault_flag),
+    .fault_set (fault_set),
+    .fault_bank(fault_bank)
   );
 
   // chains are stitched in the layout
