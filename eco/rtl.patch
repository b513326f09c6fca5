diff -ruN a/rtl/correlation_table.sv b/rtl/correlation_table.sv
--- a/rtl/correlation_table.sv	2026-12-22 06:33:17.799062649 +0000
+++ b/rtl/correlation_table.sv	2026-12-22 06:33:17.958890849 +0000
@@ -12,6 +12,7 @@
   // S1 lookup
   input  logic        lookup_valid,
   input  logic [8:0]  lookup_id,
+  input  logic        lookup_off,
 
   // S2 update
   input  logic        update_valid,
@@ -143,7 +144,7 @@
   always_ff @(posedge update_clock) begin
     update_entry      <= merged_entry;
     update_seen_valid <= lookup_entry_valid;
-    update_dropped    <= lookup_dropped;
+    update_dropped    <= lookup_dropped | lookup_off;
   end
 
   assign entry_valid = update_seen_valid & ~update_dropped;
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-22 06:33:17.800286804 +0000
+++ b/rtl/register_file.sv	2026-12-22 07:23:51.325968986 +0000
@@ -27,6 +27,9 @@
 
   // configuration
   output logic                       trace_enable,
+  output logic                       request_off,
+  output logic                       response_off,
+  output logic                       directory_off,
   output logic [FILTER_COUNT*40-1:0] filter_base,
   output logic [FILTER_COUNT*40-1:0] filter_limit,
   output logic [FILTER_COUNT*6-1:0]  filter_value,
@@ -41,7 +44,8 @@
   localparam logic [15:0] ADDRESS_COMMAND = 16'h0002;
   localparam logic [15:0] ADDRESS_FILTER  = 16'h0100;
 
-  localparam logic [31:0] BLOCK_ID = {8'h53, 8'h54, 8'h01, 8'(FILTER_COUNT)};
+  localparam logic [31:0] BLOCK_ID_1_0 = {8'h53, 8'h54, 8'h01, 8'(FILTER_COUNT)};
+  localparam logic [7:0]  RELEASE      = 8'h02;
 
   // Counter addresses in map order, past the reserved word 0x0013
   localparam logic [COUNTER_COUNT*16-1:0] ADDRESS_COUNTER = {
@@ -63,12 +67,16 @@
   logic [4:0]                 read_offset;
   logic [31:0]                counter_read;
   logic [31:0]                filter_read;
+  (* keep *) logic [31:0]     read_data_1_0;
+  (* keep *) logic [3:1]      read_switches;
+  (* keep *) logic            read_id_n;
+  (* keep *) logic [31:0]     read_data;
 
   // Decode the write targets
   assign control_write = access_write & (access_address == ADDRESS_CONTROL);
   assign counter_clear = access_write & (access_address == ADDRESS_COMMAND) & access_write_data[0];
 
-  // Hold the trace enable
+  // Hold the trace enable and the channel switches
   clock_gate control_gate (
     .clk         (clk),
     .enable      (control_write | reset),
@@ -78,9 +86,15 @@
 
   always_ff @(posedge control_clock) begin
     if (reset) begin
-      trace_enable <= 1'b0;
+      trace_enable  <= 1'b0;
+      request_off   <= 1'b0;
+      response_off  <= 1'b0;
+      directory_off <= 1'b0;
     end else begin
-      trace_enable <= access_write_data[0];
+      trace_enable  <= access_write_data[0];
+      request_off   <= access_write_data[1];
+      response_off  <= access_write_data[2];
+      directory_off <= access_write_data[3];
     end
   end
 
@@ -236,15 +250,29 @@
     end
   end
 
-  // Combine the read sources
+  // Combine the read sources as in release 1.0
   always_comb begin
     if (read_id) begin
-      access_read_data = BLOCK_ID;
+      read_data_1_0 = BLOCK_ID_1_0;
     end else if (read_control) begin
-      access_read_data = {31'd0, trace_enable};
+      read_data_1_0 = {31'd0, trace_enable};
     end else begin
-      access_read_data = counter_read | filter_read;
+      read_data_1_0 = counter_read | filter_read;
     end
   end
 
+  // Lay the switches and the release field over the 1.0 read data
+  // The 1.0 read data and the switches' term stay named nets, so that the functional ECO changes only the last
+  // gate of each changed bit.
+  assign read_switches = {3{read_control & ~read_id}} & {directory_off, response_off, request_off};
+  assign read_id_n     = ~read_id;
+
+  always_comb begin
+    read_data       = read_data_1_0;
+    read_data[3:1]  = read_data_1_0[3:1] | read_switches;
+    read_data[15:8] = read_id ? RELEASE : read_data_1_0[15:8];
+  end
+
+  assign access_read_data = read_data;
+
 endmodule
diff -ruN a/rtl/ste.sv b/rtl/ste.sv
--- a/rtl/ste.sv	2026-12-22 06:33:17.800566679 +0000
+++ b/rtl/ste.sv	2026-12-22 06:33:17.956572363 +0000
@@ -104,6 +104,9 @@
 
   // configuration
   logic                       trace_enable;
+  logic                       request_off;
+  logic                       response_off;
+  logic                       directory_off;
   logic [FILTER_COUNT*40-1:0] filter_base;
   logic [FILTER_COUNT*40-1:0] filter_limit;
   logic [FILTER_COUNT*6-1:0]  filter_value;
@@ -255,6 +258,9 @@
     .issue_kind         (issue_kind),
     .issue_selected     (issue_selected),
     .issue_data         (issue_data),
+    .request_off        (request_off),
+    .response_off       (response_off),
+    .directory_off      (directory_off),
     .issue_time         (issue_time),
     .queue_drop_count   (queue_drop_count),
     .fifo_write         (fifo_write),
@@ -327,6 +333,9 @@
     .count_traced         (count_traced),
     .count_word           (count_word),
     .trace_enable         (trace_enable),
+    .request_off          (request_off),
+    .response_off         (response_off),
+    .directory_off        (directory_off),
     .filter_base          (filter_base),
     .filter_limit         (filter_limit),
     .filter_value         (filter_value),
diff -ruN a/rtl/trace_pipeline.sv b/rtl/trace_pipeline.sv
--- a/rtl/trace_pipeline.sv	2026-12-22 06:33:17.801120748 +0000
+++ b/rtl/trace_pipeline.sv	2026-12-22 07:19:57.400468920 +0000
@@ -12,6 +12,11 @@
   input  logic [63:0] issue_data,
   input  logic [31:0] issue_time,
 
+  // channel switches
+  input  logic        request_off,
+  input  logic        response_off,
+  input  logic        directory_off,
+
   // queue drops
   input  logic [1:0]  queue_drop_count,
 
@@ -28,8 +33,10 @@
   output logic [1:0]  count_packer_drops
 );
 
-  localparam logic [1:0] KIND_REQUEST  = 2'd0;
-  localparam logic [1:0] KIND_RESPONSE = 2'd1;
+  localparam logic [1:0] KIND_REQUEST   = 2'd0;
+  localparam logic [1:0] KIND_RESPONSE  = 2'd1;
+  localparam logic [1:0] KIND_DIRECTORY = 2'd2;
+  localparam logic [1:0] KIND_OFF       = 2'd3;
 
   localparam logic [2:0] PACKET_HIT       = 3'd0;
   localparam logic [2:0] PACKET_MISS      = 3'd1;
@@ -70,7 +77,10 @@
   logic         update_traced;
   logic         update_packet_possible;
   logic         update_untraced;
-  logic         drop_cancels;
+  logic         issue_off;
+  (* keep *) logic drop_cancels_1_0;
+  (* keep *) logic cancel_allowed;
+  (* keep *) logic drop_cancels;
   logic         cancel;
   logic         drop_request;
   logic [2:0]   packet_kind;
@@ -123,9 +133,12 @@
     .gated_clk   (lookup_clock)
   );
 
+  // A switched-off request goes on unselected, and a switched-off response or directory event as kind 3
+  assign issue_off = ((issue_kind == KIND_RESPONSE) & response_off) | ((issue_kind == KIND_DIRECTORY) & directory_off);
+
   always_ff @(posedge lookup_clock) begin
-    lookup_kind     <= issue_kind;
-    lookup_selected <= issue_selected;
+    lookup_kind     <= issue_off ? KIND_OFF : issue_kind;
+    lookup_selected <= issue_selected & ~request_off;
     lookup_data     <= issue_data;
     lookup_time     <= issue_time;
   end
@@ -179,6 +192,7 @@
     .read_id         (issue_data[8:0]),
     .lookup_valid    (lookup_valid),
     .lookup_id       (lookup_data[8:0]),
+    .lookup_off      (lookup_kind == KIND_OFF),
     .update_valid    (update_state),
     .update_kind     (update_kind),
     .update_selected (update_selected),
@@ -202,9 +216,12 @@
   assign update_correlated = update_valid & (update_kind != KIND_REQUEST);
   assign update_state      = update_valid & ~stale_update;
 
-  // Cancel a response or directory event behind a dropped request of its ID
-  assign drop_request = packet_dropped & pack_request & ~stale_pack;
-  assign drop_cancels = update_correlated & pack_request & ~stale_pack & (update_data[8:0] == pack_id);
+  // Cancel a response or directory event behind a dropped request of its ID, unless it is switched off
+  // The 1.0 condition stays a named net, so that the functional ECO finds its counterpart in the 1.0 netlist.
+  assign drop_request     = packet_dropped & pack_request & ~stale_pack;
+  assign drop_cancels_1_0 = update_correlated & pack_request & ~stale_pack & (update_data[8:0] == pack_id);
+  assign cancel_allowed   = update_kind != KIND_OFF;
+  assign drop_cancels     = drop_cancels_1_0 & cancel_allowed;
   assign cancel       = drop_cancels & packet_dropped;
 
   // Decide whether S2 forms a packet
