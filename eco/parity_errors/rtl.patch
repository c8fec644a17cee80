diff -ru a/rtl/tsp.sv b/rtl/tsp.sv
--- a/rtl/tsp.sv	2026-12-25 13:18:12.120117644 +0000
+++ b/rtl/tsp.sv	2026-12-25 13:18:12.125431268 +0000
@@ -45,6 +45,7 @@
   logic [6:0] event_stubs;
   logic [2:0] input_flags;
   logic [LAYERS-1:0] layer_accept;
+  logic [LAYERS-1:0] layer_parity_error;
 
   logic [PAIRS-1:0] lookup_enable;
   logic [PAIRS-1:0][8:0] lookup_address;
@@ -145,7 +146,8 @@
     .event_flags(event_flags),
     .event_stubs(event_stubs),
     .flag_set(input_flags),
-    .layer_accept(layer_accept)
+    .layer_accept(layer_accept),
+    .layer_parity_error(layer_parity_error)
   );
 
   // Look up the road maps and vote
@@ -501,7 +503,8 @@
     .flag_set({record_flags, input_flags}),
     .record_start(record_start),
     .event_number(event_number),
-    .layer_accept(layer_accept)
+    .layer_accept(layer_accept),
+    .layer_parity_error(layer_parity_error)
   );
 
   // Tie the top's own chains until the flow stitches them
diff -ru a/rtl/tsp_config.sv b/rtl/tsp_config.sv
--- a/rtl/tsp_config.sv	2026-12-25 13:18:12.120269229 +0000
+++ b/rtl/tsp_config.sv	2026-12-25 13:18:12.125516999 +0000
@@ -32,7 +32,8 @@
   input  logic [4:0] flag_set,
   input  logic record_start,
   output logic [11:0] event_number,
-  input  logic [LAYERS-1:0] layer_accept
+  input  logic [LAYERS-1:0] layer_accept,
+  input  logic [LAYERS-1:0] layer_parity_error
 );
 
   typedef enum logic [1:0] {
@@ -61,6 +62,7 @@
   logic is_status;
   logic is_events;
   logic is_stubs;
+  logic is_parity;
   logic mapped;
   logic first_step;
   logic read_step;
@@ -90,6 +92,9 @@
   logic [31:0] stubs_read;
   logic read_zero;
   logic read_error;
+  logic [LAYERS-1:0] parity_errors;
+  logic [LAYERS-1:0] parity_clear;
+  logic [31:0] parity_read;
 
   // Synchronize the request and the reset state
   bit_sync u_request_sync (
@@ -178,7 +183,8 @@
   assign is_status = (access_address == 12'hF01);
   assign is_events = (access_address == 12'hF02);
   assign is_stubs = (access_address[11:3] == 9'b1111_0010_0);
-  assign mapped = is_map | is_shift | is_window | is_id | is_status | is_events | is_stubs;
+  assign is_parity = (access_address == 12'hF28);
+  assign mapped = is_map | is_shift | is_window | is_id | is_status | is_events | is_stubs | is_parity;
 
   // Steps of an access: act, road-map read returns, read data taken, acknowledge
   // The acting step also waits for the reset state, which reaches this side no later than a request
@@ -284,6 +290,18 @@
     end
   end
 
+  // Set and clear the parity errors of each layer, setting first (release 2.3)
+  // Only rst_n resets them, as it does the status flags, so they keep their value through reg_rst_n.
+  assign parity_clear = (first_step && is_parity && access_write) ? access_wdata[LAYERS-1:0] : '0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      parity_errors <= '0;
+    end else begin
+      parity_errors <= (parity_errors & ~parity_clear) | layer_parity_error;
+    end
+  end
+
   // Count the records, which also numbers the events
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -367,10 +385,15 @@
   // which are all zero when read_stubs is set.
   assign stubs_read = read_stubs ? layer_stubs[access_address[2:0]] : 32'd0;
 
+  // Select the parity errors (release 2.3)
+  // The decode of the held address stands in for a registered select, which would cost a ninth
+  // flip-flop. Every other source is zero at 0xF28.
+  assign parity_read = is_parity ? {24'd0, parity_errors} : 32'd0;
+
   // Hold the response for the reg_clk side
   always_ff @(posedge clk) begin
     if (last_step) begin
-      response_rdata <= read_zero ? 32'd0 : (read_data | stubs_read);
+      response_rdata <= read_zero ? 32'd0 : (read_data | stubs_read | parity_read);
       response_error <= read_error;
     end
   end
diff -ru a/rtl/tsp_input.sv b/rtl/tsp_input.sv
--- a/rtl/tsp_input.sv	2026-12-25 13:18:12.120387621 +0000
+++ b/rtl/tsp_input.sv	2026-12-25 13:18:12.125638307 +0000
@@ -17,7 +17,8 @@
   output logic [2:0] event_flags,
   output logic [6:0] event_stubs,
   output logic [2:0] flag_set,
-  output logic [LAYERS-1:0] layer_accept
+  output logic [LAYERS-1:0] layer_accept,
+  output logic [LAYERS-1:0] layer_parity_error
 );
 
   logic [LAYERS-1:0][31:0] stub_q;
@@ -115,7 +116,9 @@
   // Check the strobe and the parity
   assign misplaced = running & strobe_q & (slot != 5'd0);
   assign missing = running & ~strobe_q & (slot == 5'd0);
-  assign parity_error = in_event & (|(valid_q & (odd_slot ? 8'h55 : 8'hAA)));
+  // The flag of each layer also sets its bit of the parity errors (release 2.3)
+  assign layer_parity_error = {LAYERS{in_event}} & valid_q & (odd_slot ? 8'h55 : 8'hAA);
+  assign parity_error = |layer_parity_error;
   assign flag_set = {parity_error, missing, misplaced};
 
   // Count the accepted stubs
