diff -ru a/rtl/tsp.sv b/rtl/tsp.sv
--- a/rtl/tsp.sv	2026-12-24 06:17:59.438765021 +0000
+++ b/rtl/tsp.sv	2026-12-24 06:17:59.592102581 +0000
@@ -44,6 +44,7 @@
   logic [2:0] event_flags;
   logic [6:0] event_stubs;
   logic [2:0] input_flags;
+  logic [LAYERS-1:0] layer_accept;
 
   logic [PAIRS-1:0] lookup_enable;
   logic [PAIRS-1:0][8:0] lookup_address;
@@ -142,7 +143,8 @@
     .vote_start(vote_start),
     .event_flags(event_flags),
     .event_stubs(event_stubs),
-    .flag_set(input_flags)
+    .flag_set(input_flags),
+    .layer_accept(layer_accept)
   );
 
   // Look up the road maps and vote
@@ -473,7 +475,8 @@
     .window_half(window_half),
     .flag_set({record_flags, input_flags}),
     .record_start(record_start),
-    .event_number(event_number)
+    .event_number(event_number),
+    .layer_accept(layer_accept)
   );
 
   // Tie the top's own chains until the flow stitches them
diff -ru a/rtl/tsp_config.sv b/rtl/tsp_config.sv
--- a/rtl/tsp_config.sv	2026-12-24 06:17:59.438904393 +0000
+++ b/rtl/tsp_config.sv	2026-12-24 06:17:59.591836101 +0000
@@ -29,7 +29,8 @@
   output logic [LAYERS-1:0][7:0] window_half,
   input  logic [4:0] flag_set,
   input  logic record_start,
-  output logic [11:0] event_number
+  output logic [11:0] event_number,
+  input  logic [LAYERS-1:0] layer_accept
 );
 
   typedef enum logic [1:0] {
@@ -54,6 +55,7 @@
   logic is_id;
   logic is_status;
   logic is_events;
+  logic is_stubs;
   logic mapped;
   logic first_step;
   logic read_step;
@@ -79,6 +81,9 @@
   logic read_id;
   logic read_status;
   logic read_events;
+  logic read_stubs;
+  logic [LAYERS-1:0][31:0] layer_stubs;
+  logic [31:0] stubs_read;
   logic read_zero;
   logic read_error;
 
@@ -157,7 +162,8 @@
   assign is_id = (access_address == 12'hF00);
   assign is_status = (access_address == 12'hF01);
   assign is_events = (access_address == 12'hF02);
-  assign mapped = is_map | is_shift | is_window | is_id | is_status | is_events;
+  assign is_stubs = (access_address[11:3] == 9'b1111_0010_0);
+  assign mapped = is_map | is_shift | is_window | is_id | is_status | is_events | is_stubs;
 
   // Steps of an access: act, road-map read returns, read data taken, acknowledge
   // The acting step also waits for the reset state, which reaches this side no later than a request
@@ -260,6 +266,18 @@
 
   assign event_number = events[11:0];
 
+  // Count the accepted stubs of each layer (release 1.1)
+  // The counters wrap, no write reaches them, and only rst_n clears them.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      layer_stubs <= '0;
+    end else begin
+      for (int layer = 0; layer < LAYERS; layer++) begin
+        layer_stubs[layer] <= layer_stubs[layer] + 32'(layer_accept[layer]);
+      end
+    end
+  end
+
   // Register the table reads ahead of the response
   // The address is held from the start of an access and the response is taken in its last step,
   // so a read that passes these registers returns the same word. They split the path through the
@@ -284,6 +302,7 @@
       read_id <= is_id;
       read_status <= is_status;
       read_events <= is_events;
+      read_stubs <= is_stubs;
       read_zero <= access_write || !mapped;
       read_error <= ~mapped;
     end
@@ -314,10 +333,15 @@
     end
   end
 
+  // Select a layer counter (release 1.1)
+  // The address is held for the whole access. The counter's word is joined to the other sources,
+  // which are all zero when read_stubs is set.
+  assign stubs_read = read_stubs ? layer_stubs[access_address[2:0]] : 32'd0;
+
   // Hold the response for the reg_clk side
   always_ff @(posedge clk) begin
     if (last_step) begin
-      response_rdata <= read_zero ? 32'd0 : read_data;
+      response_rdata <= read_zero ? 32'd0 : (read_data | stubs_read);
       response_error <= read_error;
     end
   end
diff -ru a/rtl/tsp_input.sv b/rtl/tsp_input.sv
--- a/rtl/tsp_input.sv	2026-12-24 06:17:59.438850873 +0000
+++ b/rtl/tsp_input.sv	2026-12-24 06:17:59.591512544 +0000
@@ -16,7 +16,8 @@
   output logic vote_start,
   output logic [2:0] event_flags,
   output logic [6:0] event_stubs,
-  output logic [2:0] flag_set
+  output logic [2:0] flag_set,
+  output logic [LAYERS-1:0] layer_accept
 );
 
   logic [LAYERS-1:0][31:0] stub_q;
@@ -98,6 +99,19 @@
     assign pair_stub[pair] = stub_q[2*pair + 32'(odd_slot)];
   end
 
+  // Register the stubs that are accepted, one bit for each layer (release 1.1)
+  // A layer's stub is accepted, as pair_valid accepts it, when its valid bit is set in a slot of the
+  // layer's parity while an event runs. The bits cross to the layer counters beside the register port.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      layer_accept <= '0;
+    end else begin
+      for (int layer = 0; layer < LAYERS; layer++) begin
+        layer_accept[layer] <= in_event & valid_q[layer] & (odd_slot == layer[0]);
+      end
+    end
+  end
+
   // Check the strobe and the parity
   assign misplaced = running & strobe_q & (slot != 5'd0);
   assign missing = running & ~strobe_q & (slot == 5'd0);
