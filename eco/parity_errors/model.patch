--- a/tb/tsp_model.sv	2026-12-25 13:18:12.121182812 +0000
+++ b/tb/tsp_model.sv	2026-12-25 13:18:12.126538294 +0000
@@ -18,6 +18,7 @@
   localparam logic [11:0] STATUS_ADDR = 12'hF01;
   localparam logic [11:0] EVENTS_ADDR = 12'hF02;
   localparam logic [11:0] LAYER_STUBS_ADDR = 12'hF20;
+  localparam logic [11:0] PARITY_ERRORS_ADDR = 12'hF28;
   localparam logic [15:0] ID_MAGIC = 16'h5453;
 
   localparam int FLAG_STROBE_MISPLACED = 0;
@@ -34,7 +35,8 @@
     REG_ID,
     REG_STATUS,
     REG_EVENTS,
-    REG_LAYER_STUBS
+    REG_LAYER_STUBS,
+    REG_PARITY_ERRORS
   } reg_kind_t;
 
   // A road-map write seen by the stubs of an event from switch_cycle on
@@ -71,6 +73,7 @@
     if (addr == STATUS_ADDR) return REG_STATUS;
     if (addr == EVENTS_ADDR) return REG_EVENTS;
     if (addr >= LAYER_STUBS_ADDR && addr <= LAYER_STUBS_ADDR + 12'(LAYERS - 1)) return REG_LAYER_STUBS;
+    if (addr == PARITY_ERRORS_ADDR) return REG_PARITY_ERRORS;
     return REG_UNMAPPED;
   endfunction
 
@@ -210,6 +213,8 @@
     tsp_event current;
     logic [31:0] layer_stubs [LAYERS];
     bit [7:0] accepted_now;
+    bit [7:0] parity_errors;
+    bit [7:0] misplaced_now;
 
     function new();
       reset();
@@ -222,6 +227,17 @@
       current = null;
       foreach (layer_stubs[layer]) layer_stubs[layer] = '0;
       accepted_now = '0;
+      parity_errors = '0;
+      misplaced_now = '0;
+    endfunction
+
+    // Read and clear PARITY_ERRORS (release 2.3)
+    function logic [31:0] parity_errors_word();
+      return {24'd0, parity_errors};
+    endfunction
+
+    function void clear_parity_errors(logic [31:0] data);
+      parity_errors &= ~data[7:0];
     endfunction
 
     // Take the pins of one clk cycle and return the event that ends in it
@@ -230,6 +246,7 @@
 
       // Start or advance the event count
       accepted_now = '0;
+      misplaced_now = '0;
       if (!running) begin
         if (!strobe) return null;
         running = 1'b1;
@@ -255,6 +272,8 @@
           accepted_now[layer] = 1'b1;
         end else begin
           current.parity_error = 1'b1;
+          parity_errors[layer] = 1'b1;
+          misplaced_now[layer] = 1'b1;
         end
       end
 
