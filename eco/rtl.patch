diff -ru a/rtl/amrum_spf.sv b/rtl/amrum_spf.sv
--- a/rtl/amrum_spf.sv
+++ b/rtl/amrum_spf.sv
@@ -57,6 +57,8 @@
   logic        in_ready_core;
   logic        beat_take;
   logic        protocol_error;
+  logic        stall;
+  logic        enable;
   logic [7:0]  lane_read;
   logic [63:0] lane_bytes;
   logic        capture_valid;
@@ -83,8 +85,10 @@
     .in_sop         (in_sop),
     .in_eop         (in_eop),
     .in_ctx         (in_ctx),
+    .enable         (enable),
     .beat_take      (beat_take),
     .protocol_error (protocol_error),
+    .stall          (stall),
     .lane_read      (lane_read),
     .lane_bytes     (lane_bytes),
     .beat_valid     (capture_valid),
@@ -199,7 +203,6 @@
   );
 
   // Candidate queue
-  logic                enable;
   logic                count_valid;
   logic [8:0]          count_value;
   logic                count_sop;
@@ -413,6 +416,7 @@
     .enable            (enable),
     .idle              (idle),
     .protocol_error    (protocol_error),
+    .stall             (stall),
     .count_valid       (count_valid),
     .count_value       (count_value),
     .count_sop         (count_sop),
diff -ru a/rtl/spf_regs.sv b/rtl/spf_regs.sv
--- a/rtl/spf_regs.sv
+++ b/rtl/spf_regs.sv
@@ -14,6 +14,7 @@
   output logic         enable,
   input                idle,
   input                protocol_error,
+  input                stall,
   input                count_valid,
   input        [8:0]   count_value,
   input                count_sop,
@@ -58,6 +59,7 @@
   logic [2:0]  write_index;
   logic [7:0]  channel_select [10];
   logic [7:0]  local_select;
+  logic        stall_select;
   logic        data_from_bank;
   logic        data_from_lane;
   logic        is_row_cmd;
@@ -70,6 +72,7 @@
   logic        is_status;
   logic        is_flood_limit;
   logic        is_max;
+  logic        is_stall_cycles;
   logic        is_row_data;
   logic        command_legal;
   logic        command_run;
@@ -104,6 +107,8 @@
   logic        flood_armed;
   logic        flood_set;
   logic        max_write;
+  logic        stall_seen;
+  logic [31:0] stall_cycles;
 
   logic [9:0]  result_source;
   logic [31:0] local_word;
@@ -173,6 +178,7 @@
       for (int a = 0; a < 8; a++) begin
         local_select[a] <= held_addr == 8'(a);
       end
+      stall_select <= held_addr == 8'h09;
       data_from_bank <= held_addr[7:2] == 6'b000100;
       data_from_lane <= held_addr[7:2] == 6'b000101;
       is_row_cmd <= held_addr == 8'h08;
@@ -211,6 +217,7 @@
   assign is_status = local_select[2];
   assign is_flood_limit = local_select[3];
   assign is_max = local_select[6];
+  assign is_stall_cycles = stall_select;
   assign is_row_data = data_from_bank || data_from_lane;
 
   assign write_now = state == STATE_ACCESS && step == 4'd0 && access_we;
@@ -364,6 +371,21 @@
     end
   end
 
+  // Count the cycles in which a beat waited
+  // The stall bit is registered beside the input stage and again here, so the count lags the stream by three cycles.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stall_seen <= 1'b0;
+      stall_cycles <= 32'd0;
+    end else begin
+      stall_seen <= stall;
+      if (write_now && is_stall_cycles)
+        stall_cycles <= access_wdata;
+      else if (stall_seen && stall_cycles != 32'hFFFF_FFFF)
+        stall_cycles <= stall_cycles + 32'd1;
+    end
+  end
+
   // Report idle once the counts have settled
   always_ff @(posedge clk) begin
     if (!rst_n)
@@ -374,7 +396,7 @@
 
   // Select the read words
   always_comb begin
-    local_word = {16'h5350, 8'h01, 8'(GROUPS)} & {32{local_select[0]}};
+    local_word = {16'h5350, 8'h02, 8'(GROUPS)} & {32{local_select[0]}};
     local_word = local_word | ({31'd0, enable} & {32{local_select[1]}});
     local_word = local_word | ({28'd0, command_error, protocol_flag, flood_flag, settled} & {32{local_select[2]}});
     local_word = local_word | (flood_limit & {32{local_select[3]}});
@@ -382,6 +404,7 @@
     local_word = local_word | (last_unit_count & {32{local_select[5]}});
     local_word = local_word | (max_unit_count & {32{local_select[6]}});
     local_word = local_word | ({20'd0, flood_context} & {32{local_select[7]}});
+    local_word = local_word | (stall_cycles & {32{stall_select}});
   end
 
   always_comb begin
diff -ru a/rtl/spf_stream_in.sv b/rtl/spf_stream_in.sv
--- a/rtl/spf_stream_in.sv
+++ b/rtl/spf_stream_in.sv
@@ -11,9 +11,11 @@
   input  logic        in_sop,
   input  logic        in_eop,
   input  logic [11:0] in_ctx,
+  input  logic        enable,
 
   output logic        beat_take,
   output logic        protocol_error,
+  output logic        stall,
 
   output logic [7:0]  lane_read,
   output logic [63:0] lane_bytes,
@@ -54,6 +56,14 @@
     end
   end
 
+  // Register a waiting beat for the stall count
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      stall <= 1'b0;
+    else
+      stall <= in_valid & ~in_ready & enable;
+  end
+
   // Advance valid bits and lane reads
   always_ff @(posedge clk) begin
     if (!rst_n) begin
