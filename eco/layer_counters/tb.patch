diff -ruN a/tb/layer_counters_wrap_tb.sv b/tb/layer_counters_wrap_tb.sv
--- a/tb/layer_counters_wrap_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/layer_counters_wrap_tb.sv	2026-12-24 07:02:41.934092560 +0000
@@ -0,0 +1,231 @@
+// Layer counter wrap-around testbench
+
+module layer_counters_wrap_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam int LAYERS = 8;
+  localparam int SLOTS = 28;
+  localparam real REG_PERIOD = 50.0;
+  localparam int REG_TIMEOUT = 60;
+  localparam logic [11:0] ID_ADDR = 12'hF00;
+  localparam logic [11:0] LAYER_STUBS_ADDR = 12'hF20;
+
+  // Start values and stubs per layer: layers 2 and 5 wrap, layers 0 and 7 carry into bits 31 and 16,
+  // and the others get no stub and must keep their values. A second round starts from the complements.
+  localparam logic [31:0] START [LAYERS] = '{32'h7FFF_FFFF, 32'hA5A5_5A5A, 32'hFFFF_FFFE, 32'hFFFF_FFFF,
+                                             32'h0123_4567, 32'hFFFF_FFF0, 32'h5A5A_A5A5, 32'h0000_FFFF};
+  localparam int STUBS [LAYERS] = '{3, 0, 4, 0, 0, 18, 0, 2};
+  localparam logic [31:0] FINAL [LAYERS] = '{32'h8000_0002, 32'hA5A5_5A5A, 32'h0000_0002, 32'hFFFF_FFFF,
+                                             32'h0123_4567, 32'h0000_0002, 32'h5A5A_A5A5, 32'h0001_0001};
+
+  // Ports
+
+  logic clk = 1'b0;
+  logic reg_clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic reg_rst_n = 1'b0;
+  logic [255:0] stub_data = '0;
+  logic [7:0] stub_valid = '0;
+  logic stub_strobe = 1'b0;
+  logic [63:0] trk_data;
+  logic trk_valid;
+  logic reg_req = 1'b0;
+  logic reg_write = 1'b0;
+  logic [11:0] reg_addr = '0;
+  logic [31:0] reg_wdata = '0;
+  logic reg_ack;
+  logic [31:0] reg_rdata;
+  logic reg_error;
+  logic scan_en = 1'b0;
+  logic [55:0] scan_in = '0;
+  logic [55:0] scan_out;
+
+  tsp dut (
+    .clk(clk),
+    .rst_n(rst_n),
+    .stub_data(stub_data),
+    .stub_valid(stub_valid),
+    .stub_strobe(stub_strobe),
+    .trk_data(trk_data),
+    .trk_valid(trk_valid),
+    .reg_clk(reg_clk),
+    .reg_rst_n(reg_rst_n),
+    .reg_req(reg_req),
+    .reg_write(reg_write),
+    .reg_addr(reg_addr),
+    .reg_wdata(reg_wdata),
+    .reg_ack(reg_ack),
+    .reg_rdata(reg_rdata),
+    .reg_error(reg_error),
+    .scan_en(scan_en),
+    .scan_in(scan_in),
+    .scan_out(scan_out)
+  );
+
+  real clk_period = 8.91;
+  int checks = 0;
+  int failures = 0;
+
+  function automatic void check(bit condition, string message);
+    checks++;
+    if (!condition) begin
+      failures++;
+      $display("[%0.1f ns] FAIL %s", $realtime, message);
+    end
+  endfunction
+
+  // Events and stubs
+
+  // Every event gets its strobe, and each layer sends its remaining stubs in the slots of its parity
+  bit events_on = 1'b0;
+  int slot = 0;
+  int remaining [LAYERS];
+  int sent [LAYERS];
+
+  initial foreach (remaining[layer]) begin
+    remaining[layer] = 0;
+    sent[layer] = 0;
+  end
+
+  always @(negedge clk) begin
+    stub_strobe = 1'b0;
+    stub_valid = '0;
+    stub_data = {8{$urandom()}};
+    if (events_on) begin
+      stub_strobe = slot == 0;
+      for (int layer = 0; layer < LAYERS; layer++) begin
+        if (remaining[layer] > 0 && layer % 2 == slot % 2) begin
+          stub_valid[layer] = 1'b1;
+          remaining[layer]--;
+          sent[layer]++;
+        end
+      end
+      slot = (slot + 1) % SLOTS;
+    end
+  end
+
+  // Register port
+
+  task automatic reg_read(logic [11:0] addr, output logic [31:0] value);
+    int waited = 0;
+    @(negedge reg_clk);
+    reg_write = 1'b0;
+    reg_addr = addr;
+    reg_wdata = $urandom();
+    reg_req = 1'b1;
+    do begin
+      @(negedge reg_clk);
+      waited++;
+    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
+    value = reg_rdata;
+    check(reg_ack === 1'b1, $sformatf("no reg_ack within %0d reg_clk cycles for a read of %h", REG_TIMEOUT, addr));
+    check(reg_error === 1'b0, $sformatf("read of %h ended with reg_error", addr));
+    reg_req = 1'b0;
+    waited = 0;
+    while (reg_ack === 1'b1 && waited < 6) begin
+      @(negedge reg_clk);
+      waited++;
+    end
+  endtask
+
+  task automatic check_counters(logic [31:0] expected [LAYERS], string what);
+    for (int layer = 0; layer < LAYERS; layer++) begin
+      logic [31:0] value;
+      reg_read(LAYER_STUBS_ADDR + 12'(layer), value);
+      check(value === expected[layer], $sformatf("%s: LAYER_STUBS %0d reads %h, expected %h", what, layer, value,
+                                                 expected[layer]));
+      $display("[%0.1f ns] %s: LAYER_STUBS %0d = %h", $realtime, what, layer, value);
+    end
+  endtask
+
+  // Watchdog
+
+  initial begin
+    #(200000.0 * 1ns);
+    $display("watchdog: the run did not finish within 200 us");
+    $display("BENCH FAIL");
+    $fatal(1, "watchdog");
+  end
+
+  // Main sequence
+
+  initial begin
+    logic [31:0] id_value;
+    logic [31:0] zeros [LAYERS];
+    logic [LAYERS-1:0][31:0] start_vector;
+    int total = 0;
+
+    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.91;
+    foreach (zeros[layer]) zeros[layer] = '0;
+    fork
+      forever #((clk_period / 2.0) * 1ns) clk = ~clk;
+      begin
+        #(13.7 * 1ns);
+        forever #((REG_PERIOD / 2.0) * 1ns) reg_clk = ~reg_clk;
+      end
+    join_none
+
+    // Reset both domains
+    #(300.0 * 1ns);
+    reg_rst_n = 1'b1;
+    #(2.3 * 1ns);
+    rst_n = 1'b1;
+    repeat (10) @(negedge reg_clk);
+    reg_read(ID_ADDR, id_value);
+    check(id_value[31:16] == 16'h5453, $sformatf("ID reads %h", id_value));
+    check_counters(zeros, "after reset");
+
+    // Start the events
+    @(negedge clk);
+    events_on = 1'b1;
+    repeat (2 * SLOTS) @(negedge clk);
+
+    // Run the start values, then their complements, so that every counter bit is seen at 0 and at 1
+    for (int round = 0; round < 2; round++) begin
+      logic [31:0] start [LAYERS];
+      logic [31:0] expected [LAYERS];
+      foreach (START[layer]) begin
+        start[layer] = round == 0 ? START[layer] : ~START[layer];
+        expected[layer] = start[layer] + 32'(STUBS[layer]);
+        start_vector[layer] = start[layer];
+      end
+      if (round == 0) foreach (FINAL[layer]) check(expected[layer] == FINAL[layer], $sformatf("layer %0d: final value %h in the table, %h from the start value",
+                                                                                              layer, FINAL[layer], expected[layer]));
+
+      // Load the counters with no stub in flight
+      $display("[%0.1f ns] round %0d: forcing the counters to their start values", $realtime, round);
+      force dut.u_config.layer_stubs = start_vector;
+      repeat (2) @(posedge clk);
+      @(negedge clk);
+      release dut.u_config.layer_stubs;
+      repeat (4) @(negedge clk);
+      check_counters(start, $sformatf("round %0d start", round));
+
+      // Send the stubs and let the last of them reach the counters
+      total = 0;
+      foreach (STUBS[layer]) begin
+        remaining[layer] = STUBS[layer];
+        sent[layer] = 0;
+        total += STUBS[layer];
+      end
+      $display("[%0.1f ns] round %0d: sending %0d stubs", $realtime, round, total);
+      while (remaining.sum() != 0) @(negedge clk);
+      repeat (16) @(negedge clk);
+      foreach (STUBS[layer]) check(sent[layer] == STUBS[layer], $sformatf("layer %0d sent %0d stubs of %0d", layer, sent[layer],
+                                                                          STUBS[layer]));
+      check_counters(expected, $sformatf("round %0d end", round));
+    end
+
+    $display("%0d checks, %0d failures", checks, failures);
+    if (failures == 0) begin
+      $display("BENCH PASS");
+      $finish;
+    end else begin
+      $display("BENCH FAIL");
+      $fatal(1, "%0d failures", failures);
+    end
+  end
+
+endmodule
diff -ruN a/tb/tsp_model.sv b/tb/tsp_model.sv
--- a/tb/tsp_model.sv	2026-12-24 06:20:00.674254925 +0000
+++ b/tb/tsp_model.sv	2026-12-24 06:26:07.124051873 +0000
@@ -17,6 +17,7 @@
   localparam logic [11:0] ID_ADDR = 12'hF00;
   localparam logic [11:0] STATUS_ADDR = 12'hF01;
   localparam logic [11:0] EVENTS_ADDR = 12'hF02;
+  localparam logic [11:0] LAYER_STUBS_ADDR = 12'hF20;
   localparam logic [15:0] ID_MAGIC = 16'h5453;
 
   localparam int FLAG_STROBE_MISPLACED = 0;
@@ -32,7 +33,8 @@
     REG_WINDOW,
     REG_ID,
     REG_STATUS,
-    REG_EVENTS
+    REG_EVENTS,
+    REG_LAYER_STUBS
   } reg_kind_t;
 
   // A road-map write seen by the stubs of an event from switch_cycle on
@@ -68,6 +70,7 @@
     if (addr == ID_ADDR) return REG_ID;
     if (addr == STATUS_ADDR) return REG_STATUS;
     if (addr == EVENTS_ADDR) return REG_EVENTS;
+    if (addr >= LAYER_STUBS_ADDR && addr <= LAYER_STUBS_ADDR + 12'(LAYERS - 1)) return REG_LAYER_STUBS;
     return REG_UNMAPPED;
   endfunction
 
@@ -88,6 +91,10 @@
     return 12'hA00 + 12'(layer * 8 + b);
   endfunction
 
+  function automatic logic [11:0] layer_stubs_addr(int layer);
+    return LAYER_STUBS_ADDR + 12'(layer);
+  endfunction
+
   function automatic int clamp_shift(logic [2:0] field);
     int value = int'($signed(field));
     if (value < -2) return -2;
@@ -201,6 +208,8 @@
     int slot;
     int next_number;
     tsp_event current;
+    logic [31:0] layer_stubs [LAYERS];
+    bit [7:0] accepted_now;
 
     function new();
       reset();
@@ -211,6 +220,8 @@
       slot = 0;
       next_number = 0;
       current = null;
+      foreach (layer_stubs[layer]) layer_stubs[layer] = '0;
+      accepted_now = '0;
     endfunction
 
     // Take the pins of one clk cycle and return the event that ends in it
@@ -218,6 +229,7 @@
       tsp_event done = null;
 
       // Start or advance the event count
+      accepted_now = '0;
       if (!running) begin
         if (!strobe) return null;
         running = 1'b1;
@@ -239,6 +251,8 @@
         if ((layer % 2) == (slot % 2)) begin
           current.valid[slot][layer] = 1'b1;
           current.stub[slot][layer] = data[32 * layer +: 32];
+          layer_stubs[layer] += 32'd1;
+          accepted_now[layer] = 1'b1;
         end else begin
           current.parity_error = 1'b1;
         end
diff -ruN a/tb/tsp_tb.sv b/tb/tsp_tb.sv
--- a/tb/tsp_tb.sv	2026-12-24 06:20:00.674315879 +0000
+++ b/tb/tsp_tb.sv	2026-12-24 06:48:31.326994817 +0000
@@ -273,6 +273,27 @@
 
   reset_span reset_spans [$];
 
+  // Layer counts of the model, each stamped with the clk edge that samples its stub
+
+  class count_step;
+    realtime time_ns;
+    logic [31:0] value;
+  endclass
+
+  count_step count_history [LAYERS][$];
+
+  function automatic void note_count(int layer, realtime time_ns, logic [31:0] value);
+    count_step step = new();
+    step.time_ns = time_ns;
+    step.value = value;
+    count_history[layer].push_back(step);
+
+    // Drop steps that no access can reach any more
+    while (count_history[layer].size() > 1 && count_history[layer][1].time_ns < time_ns - 20000.0) begin
+      void'(count_history[layer].pop_front());
+    end
+  endfunction
+
   // Record prediction with every allowed order of table writes
 
   function automatic bit event_uses(tsp_event ev, logic [11:0] addr);
@@ -668,6 +689,60 @@
     end
   endfunction
 
+  // Reads of LAYER_STUBS. Stubs sampled before reg_req rises must be in the value, stubs sampled after
+  // reg_ack rises must not, and any count in between may be returned.
+
+  int counter_reads = 0;
+  int counter_reads_low = 0;
+  int counter_reads_high = 0;
+  int counter_reads_inside = 0;
+  int counter_reads_refused = 0;
+  longint counter_span_sum = 0;
+  int counter_span_count = 0;
+
+  class counter_checks;
+    static function void judge_read(reg_access_record access, int layer, string what);
+      bit effect_allowed;
+      outcome_t rule = register_checks::access_rule(access, effect_allowed);
+      logic [31:0] low = '0;
+      logic [31:0] high;
+      bit allowed;
+      string label = $sformatf("%s, LAYER_STUBS %0d", what, layer);
+
+      if (rule == MUST_COMPLETE) check(!access.error, $sformatf("%s: read ended with reg_error", label));
+      if (rule == MUST_FAIL) check(access.error, $sformatf("%s: read completed although a reset should have ended it", label));
+      counter_reads++;
+      if (access.error) begin
+        counter_reads_refused++;
+        check(access.rdata == '0, $sformatf("%s: read with reg_error returned %h, expected 0", label, access.rdata));
+        return;
+      end
+
+      // Count at the request, then every count up to the acknowledge
+      foreach (count_history[layer][i]) begin
+        if (count_history[layer][i].time_ns < access.req_time) low = count_history[layer][i].value;
+      end
+      high = low;
+      allowed = access.rdata === low;
+      foreach (count_history[layer][i]) begin
+        count_step step = count_history[layer][i];
+        if (step.time_ns < access.req_time || step.time_ns > access.ack_time) continue;
+        high = step.value;
+        if (access.rdata === step.value) allowed = 1'b1;
+      end
+      check(allowed, $sformatf("%s: read %0d, expected a count from %0d at reg_req (%0.1f ns) to %0d at reg_ack (%0.1f ns)",
+                               label, access.rdata, low, access.req_time, high, access.ack_time));
+      if (high >= low) begin
+        counter_span_sum += longint'(high - low);
+        counter_span_count++;
+      end
+      if (low == high) return;
+      if (access.rdata === low) counter_reads_low++;
+      else if (access.rdata === high) counter_reads_high++;
+      else counter_reads_inside++;
+    endfunction
+  endclass
+
   // Clk side, once a cycle
 
   function automatic void drive_inputs();
@@ -707,6 +782,9 @@
     if (cycle >= model_live_cycle) begin
       tsp_event done = input_model.step(cycle, strobe, valid, data);
       if (done != null) pending_events.push_back(done);
+      for (int layer = 0; layer < LAYERS; layer++) begin
+        if (input_model.accepted_now[layer]) note_count(layer, now_ns() + clk_period / 2.0, input_model.layer_stubs[layer]);
+      end
     end
   endfunction
 
@@ -1338,6 +1416,7 @@
     grace_last = cycle + 2;
     model_live_cycle = NEVER;
     input_model.reset();
+    for (int layer = 0; layer < LAYERS; layer++) note_count(layer, span.fall + 3.0 * clk_period, '0);
     traffic_on = 1'b0;
     traffic_start = 1'b0;
     traffic_start_cycle = NEVER;
@@ -1436,6 +1515,11 @@
       if (max_header_latency >= 0) $display("FIGURE header_latency %0d", max_header_latency);
       if (max_record_latency >= 0) $display("FIGURE record_latency %0d", max_record_latency);
     end
+    if (counter_reads > 0) begin
+      $display("layer counter reads %0d, refused %0d, while counts changed %0d (count at reg_req %0d, at reg_ack %0d, in between %0d)",
+               counter_reads, counter_reads_refused, counter_reads_low + counter_reads_high + counter_reads_inside,
+               counter_reads_low, counter_reads_high, counter_reads_inside);
+    end
     if (checks == 0) fail("no check was made");
     if (records_checked == 0) fail("no record was checked");
     $display("%0d checks, %0d failures", checks, failures);
@@ -2347,6 +2431,414 @@
     overflow_sweep();
   endtask
 
+  // Layer counters
+
+  // Read one layer counter and judge the value against the counts around the access
+  task automatic read_layer(int layer, string what, output reg_access_record access, input bit aligned = 1'b1);
+    access = new();
+    access.write = 1'b0;
+    access.addr = layer_stubs_addr(layer);
+    access.wdata = random32();
+    reg_access(access, aligned);
+    counter_checks::judge_read(access, layer, what);
+  endtask
+
+  // Read every counter while no stub is accepted, so that each must equal the model's count
+  task automatic check_layers(string what, output logic [31:0] counts [LAYERS]);
+    string text = "";
+    for (int layer = 0; layer < LAYERS; layer++) begin
+      reg_access_record access;
+      read_layer(layer, what, access);
+      counts[layer] = access.rdata;
+      check(!access.error && access.rdata === input_model.layer_stubs[layer],
+            $sformatf("%s: LAYER_STUBS %0d reads %0d, the model counts %0d", what, layer, access.rdata,
+                      input_model.layer_stubs[layer]));
+      text = {text, $sformatf(" %0d", access.rdata)};
+    end
+    $display("[%0.1f ns] %s: layer counts%s", now_ns(), what, text);
+  endtask
+
+  // Read every counter during traffic
+  task automatic read_layers(string what);
+    for (int layer = 0; layer < LAYERS; layer++) begin
+      reg_access_record access;
+      read_layer(layer, what, access);
+    end
+  endtask
+
+  // Raise the next request at the falling edge of reg_clk, just before a rising edge, or anywhere
+  task automatic request_point(int style);
+    @(posedge reg_clk);
+    case (style)
+      0: @(negedge reg_clk);
+      1: #((REG_PERIOD - real'(random_range(300, 3000)) / 1000.0) * NS);
+      default: #((real'(random_range(500, 49500)) / 1000.0) * NS);
+    endcase
+  endtask
+
+  // Put stubs of the wrong parity into free slots
+  function automatic void add_wrong_parity(stub_frame frame, int count);
+    for (int n = 0; n < count; n++) begin
+      int slot = random_range(0, SLOTS - 1);
+      int layer = 2 * random_range(0, PAIRS - 1) + 1 - slot % 2;
+      if (!frame.valid[slot][layer]) frame.put(slot, layer, stimulus::stub_at(loaded[layer / 2][layer % 2][0], random_range(0, 4095)));
+    end
+  endfunction
+
+  task automatic test_counters();
+    logic [31:0] counts [LAYERS];
+    logic [31:0] earlier [LAYERS];
+    load_tables(4);
+
+    $display("[%0.1f ns] counters: phase 1, stubs before the first strobe", now_ns());
+    junk_strobe_percent = 0;
+    junk_on = 1'b1;
+    wait_cycles(60);
+    check_layers("stubs before the first strobe", counts);
+    foreach (counts[layer]) check(counts[layer] == '0, $sformatf("LAYER_STUBS %0d counted stubs before the first strobe", layer));
+    junk_on = 1'b0;
+
+    $display("[%0.1f ns] counters: phase 2, one stub on layer 0 up to eight on layer 7", now_ns());
+    begin
+      stub_frame frame = new();
+      for (int layer = 0; layer < LAYERS; layer++) begin
+        for (int n = 0; n <= layer; n++) begin
+          int slot = stimulus::free_slot(frame, layer);
+          int index = loaded[layer / 2][layer % 2][random_range(0, loaded[layer / 2][layer % 2].size() - 1)];
+          frame.put(slot, layer, stimulus::stub_at(index, random_range(0, 4095)));
+        end
+      end
+      frames.push_back(frame);
+    end
+    start_traffic();
+    wait_frames_done();
+    check_layers("first event", counts);
+    foreach (counts[layer]) check(counts[layer] == 32'(layer + 1), $sformatf("LAYER_STUBS %0d reads %0d after %0d stubs",
+                                                                            layer, counts[layer], layer + 1));
+
+    $display("[%0.1f ns] counters: phase 3, an event with stubs of the wrong parity only", now_ns());
+    earlier = counts;
+    begin
+      stub_frame frame = new();
+      for (int k = 0; k < SLOTS; k++) begin
+        for (int layer = 1 - k % 2; layer < LAYERS; layer += 2) begin
+          frame.put(k, layer, stimulus::stub_at(loaded[layer / 2][layer % 2][0], random_range(0, 4095)));
+        end
+      end
+      frames.push_back(frame);
+    end
+    wait_frames_done();
+    check_layers("stubs of the wrong parity", counts);
+    foreach (counts[layer]) check(counts[layer] == earlier[layer], $sformatf("LAYER_STUBS %0d went from %0d to %0d on stubs of the wrong parity",
+                                                                            layer, earlier[layer], counts[layer]));
+
+    $display("[%0.1f ns] counters: phase 4, missing and misplaced strobes with stubs of both parities", now_ns());
+    for (int i = 0; i < 9; i++) begin
+      stub_frame frame = stimulus::random_frame(3, 30);
+      if (i % 3 == 0) frame.strobe[0] = 1'b0;
+      if (i % 3 == 1) frame.strobe[random_range(1, SLOTS - 1)] = 1'b1;
+      add_wrong_parity(frame, random_range(1, 10));
+      frames.push_back(frame);
+    end
+    wait_frames_done();
+    check_layers("irregular events", counts);
+
+    $display("[%0.1f ns] counters: phase 5, workload with reads during traffic", now_ns());
+    for (int i = 0; i < 48; i++) begin
+      stub_frame frame;
+      case (i % 3)
+        0: begin
+          frame = new();
+          for (int t = random_range(2, 5); t > 0; t--) stimulus::add_any_track(frame);
+          stimulus::fill_frame(frame);
+        end
+        1: frame = stimulus::random_frame(6, 40);
+        default: frame = stimulus::random_frame(2, 10);
+      endcase
+      if (i % 8 == 5) add_wrong_parity(frame, random_range(1, 6));
+      frames.push_back(frame);
+    end
+    while (frames.size() > 0) begin
+      reg_access_record access;
+      read_layer(random_range(0, LAYERS - 1), "workload", access);
+      wait_cycles(random_range(20, 80));
+    end
+    wait_frames_done();
+    check_layers("after the workload", counts);
+
+    $display("[%0.1f ns] counters: phase 6, writes to every counter", now_ns());
+    for (int layer = 0; layer < LAYERS; layer++) begin
+      reg_access_record access = new();
+      logic [31:0] data [4] = '{32'h0000_0000, 32'hFFFF_FFFF, ~counts[layer], random32()};
+      access.write = 1'b1;
+      access.addr = layer_stubs_addr(layer);
+      access.wdata = data[layer % 4];
+      reg_access(access);
+      check(!access.error, $sformatf("write of %h to LAYER_STUBS %0d ended with reg_error", access.wdata, layer));
+      reg_check_table(12'h800 | (access.addr & 12'h01F));
+      reg_check_table(12'hA00 | (access.addr & 12'h03F));
+      if (tables.known[access.addr & 12'h7FF]) reg_check_table(access.addr & 12'h7FF);
+    end
+    earlier = counts;
+    check_layers("after writes", counts);
+    foreach (counts[layer]) check(counts[layer] == earlier[layer], $sformatf("LAYER_STUBS %0d went from %0d to %0d on a write",
+                                                                            layer, earlier[layer], counts[layer]));
+    reg_read_counter(1'b0);
+    reg_read_counter(1'b1);
+
+    $display("[%0.1f ns] counters: phase 7, addresses one bit away from the counters", now_ns());
+    for (int n = 0; n < LAYERS; n++) reg_write_word(road_map_addr(3, 12'h120 + n), random32(), 1'b0);
+    for (int bit_index = 0; bit_index < 12; bit_index++) begin
+      reg_access_record access = new();
+      logic [11:0] addr = layer_stubs_addr(random_range(0, LAYERS - 1)) ^ 12'(1 << bit_index);
+      access.write = 1'b0;
+      access.addr = addr;
+      access.wdata = random32();
+      reg_access(access);
+      case (decode(addr))
+        REG_UNMAPPED: begin
+          check(access.error && access.rdata == '0, $sformatf("read of unmapped %h: reg_error %b reg_rdata %h", addr,
+                                                              access.error, access.rdata));
+          access.write = 1'b1;
+          reg_access(access);
+          check(access.error, $sformatf("write to unmapped %h completed without reg_error", addr));
+        end
+        REG_LAYER_STUBS: counter_checks::judge_read(access, int'(addr[2:0]), "neighbour address");
+        REG_ROAD_MAP: check(!access.error && access.rdata === tables.word[addr],
+                            $sformatf("read of %h: reg_error %b reg_rdata %h, expected %h", addr, access.error, access.rdata,
+                                      tables.word[addr]));
+        default: check(!access.error, $sformatf("read of %h ended with reg_error", addr));
+      endcase
+    end
+    check_layers("after accesses next to the counters", counts);
+
+    $display("[%0.1f ns] counters: phase 8, writes to every counter during traffic", now_ns());
+    for (int i = 0; i < 12; i++) frames.push_back(stimulus::random_frame(4, 30));
+    for (int layer = 0; layer < LAYERS; layer++) begin
+      reg_access_record access = new();
+      wait_cycles(random_range(10, 40));
+      access.write = 1'b1;
+      access.addr = layer_stubs_addr(layer);
+      access.wdata = (layer % 2 == 0) ? 32'h0000_0000 : random32();
+      reg_access(access, 1'b0);
+      check(!access.error, $sformatf("write of %h to LAYER_STUBS %0d during traffic ended with reg_error", access.wdata, layer));
+    end
+    wait_frames_done();
+    check_layers("after writes during traffic", counts);
+  endtask
+
+  task automatic test_counter_order();
+    int events = 150;
+    logic [31:0] counts [LAYERS];
+    int reads = 0;
+    if ($value$plusargs("events=%d", events)) begin end
+    load_tables(4);
+    for (int i = 0; i < events; i++) begin
+      stub_frame frame = new();
+      if (i % 5 == 4) begin
+        frame = stimulus::random_frame(4, 30);
+      end else begin
+        stimulus::add_any_track(frame);
+        stimulus::fill_frame(frame);
+      end
+      frames.push_back(frame);
+    end
+    $display("[%0.1f ns] counter_order: %0d events, reads of every counter with requests at every phase of reg_clk",
+             now_ns(), events);
+    start_traffic();
+    while (frames.size() > 0) begin
+      reg_access_record access;
+      request_point(reads % 3);
+      read_layer(reads % LAYERS, $sformatf("read %0d during traffic", reads), access, 1'b0);
+      reads++;
+      if (reads % 16 == 0) reg_read_counter(1'b0);
+    end
+    wait_frames_done();
+    check_layers("after the traffic", counts);
+    $display("[%0.1f ns] counter_order: %0d reads while counts changed, %0d gave the count at reg_req, %0d the count at reg_ack, %0d one in between",
+             now_ns(), counter_reads_low + counter_reads_high + counter_reads_inside, counter_reads_low, counter_reads_high,
+             counter_reads_inside);
+    if (counter_span_count > 0) $display("[%0.1f ns] counter_order: mean %0.1f stubs between reg_req and reg_ack", now_ns(),
+                                         real'(counter_span_sum) / counter_span_count);
+    check(counter_reads_low + counter_reads_high + counter_reads_inside >= reads / 2,
+          $sformatf("only %0d of %0d reads met a changing count", counter_reads_low + counter_reads_high + counter_reads_inside, reads));
+  endtask
+
+  task automatic test_counter_resets();
+    logic [31:0] counts [LAYERS];
+    int sweep_last = 47;
+    int refused;
+    int delays [8] = '{0, 0, 1, 1, 2, 3, 4, 6};
+    load_tables(4);
+    reset_frames(8, 1'b1);
+    start_traffic();
+    wait_cycles(100);
+
+    $display("[%0.1f ns] counter_resets: phase 1, reg_rst_n alone keeps the counts", now_ns());
+    read_layers("before reg_rst_n");
+    reg_reset_fall();
+    #(RESET_MIN * NS);
+    reg_reset_rise();
+    wait_port_ready();
+    read_layers("after reg_rst_n");
+    wait_frames_done();
+    check_layers("after reg_rst_n", counts);
+
+    $display("[%0.1f ns] counter_resets: phase 2, rst_n clears the counts, stubs before the first strobe after it", now_ns());
+    reset_frames(4, 1'b1);
+    wait_cycles(random_range(40, 80));
+    clear_of_clk_edge();
+    clk_reset_fall();
+    junk_strobe_percent = 10;
+    junk_on = 1'b1;
+    #((RESET_MIN + 50.0) * NS);
+    clear_of_clk_edge();
+    clk_reset_rise();
+    junk_last_cycle = cycle + RELEASE_CYCLES;
+    wait_cycles(LIVE_DELAY);
+    junk_last_cycle = NEVER;
+    junk_strobe_percent = 0;
+    wait_port_ready();
+    check_layers("after rst_n, stubs without a strobe", counts);
+    foreach (counts[layer]) check(counts[layer] == '0, $sformatf("LAYER_STUBS %0d reads %0d after rst_n with no strobe",
+                                                                 layer, counts[layer]));
+    junk_on = 1'b0;
+    reset_frames(3, 1'b1);
+    start_traffic();
+    wait_frames_done();
+    check_layers("first events after rst_n", counts);
+
+    $display("[%0.1f ns] counter_resets: phase 3, rst_n in each clk cycle of a read", now_ns());
+    refused = counter_reads_refused;
+    for (int step = 0; step <= sweep_last; step++) begin
+      reg_access_record access = new();
+      int layer = step % LAYERS;
+      reset_frames(2, 1'b1);
+      wait_cycles(random_range(30, 50));
+      access.write = 1'b0;
+      access.addr = layer_stubs_addr(layer);
+      access.wdata = random32();
+      fork
+        reg_access(access);
+        begin
+          wait (reg_req === 1'b1);
+          #((real'(step) * clk_period) * NS);
+          clk_reset_fall();
+          #(RESET_MIN * NS);
+          clk_reset_rise();
+        end
+      join
+      counter_checks::judge_read(access, layer, $sformatf("rst_n %0d clk cycles into a read", step));
+      resume_after_clk_reset();
+    end
+    $display("[%0.1f ns] counter_resets: %0d of %0d reads cut by rst_n ended with reg_error", now_ns(),
+             counter_reads_refused - refused, sweep_last + 1);
+
+    $display("[%0.1f ns] counter_resets: phase 4, reg_rst_n in each reg_clk cycle of a read", now_ns());
+    reset_frames(12, 1'b0);
+    for (int step = 0; step <= 8; step++) begin
+      reg_access_record access = new();
+      int layer = (step + 3) % LAYERS;
+      access.write = 1'b0;
+      access.addr = layer_stubs_addr(layer);
+      access.wdata = random32();
+      fork
+        reg_access(access);
+        begin
+          wait (reg_req === 1'b1);
+          #((real'(step) * REG_PERIOD + real'(random_range(1, 40))) * NS);
+          reg_reset_fall();
+          #(RESET_MIN * NS);
+          reg_reset_rise();
+        end
+      join
+      repeat (ARM_CYCLES) @(negedge reg_clk);
+      counter_checks::judge_read(access, layer, $sformatf("reg_rst_n %0d reg_clk cycles into a read", step));
+      if (frames.size() < 4) reset_frames(8, 1'b0);
+    end
+    wait_frames_done();
+    check_layers("after the reads cut by resets", counts);
+
+    // Delay 0 is a request right after the release, in the clk cycle in which rst_n rises
+    $display("[%0.1f ns] counter_resets: phase 5, reads of a counter and of a road-map word in cycles 0 to 6 after rst_n",
+             now_ns());
+    for (int round = 0; round < 8; round++) begin
+      reg_access_record access = new();
+      longint release_cycle;
+      int delay = delays[round];
+      bit counter_read = round % 2 == 0;
+      int layer = random_range(0, LAYERS - 1);
+      logic [11:0] other = road_map_addr(0, loaded[0][0][0]);
+      reset_frames(3, 1'b1);
+      wait_cycles(random_range(40, 60));
+      clear_of_clk_edge();
+      clk_reset_fall();
+      #(RESET_MIN * NS);
+      clear_of_clk_edge();
+      clk_reset_rise();
+      release_cycle = cycle;
+      if (delay == 0) #(1.0 * NS);
+      else while (cycle < release_cycle + delay) @(negedge clk);
+      access.write = 1'b0;
+      access.addr = counter_read ? layer_stubs_addr(layer) : other;
+      access.wdata = random32();
+      reg_access(access, 1'b0);
+      if (counter_read) begin
+        counter_checks::judge_read(access, layer, $sformatf("read in clk cycle %0d after rst_n", delay));
+      end else begin
+        judge_access(access, $sformatf("read in clk cycle %0d after rst_n", delay));
+        if (!access.error) check(access.rdata === tables.word[other], $sformatf("read of %h in clk cycle %0d after rst_n returned %h, expected %h",
+                                                                               other, delay, access.rdata, tables.word[other]));
+        else check(access.rdata == '0, $sformatf("read of %h with reg_error returned %h", other, access.rdata));
+      end
+      if (delay <= 2) check(access.error, $sformatf("read of %h in clk cycle %0d after rst_n completed without reg_error",
+                                                    access.addr, delay));
+      resume_after_clk_reset();
+      wait_port_ready();
+      read_layer(layer, "after rst_n", access);
+      reg_check_table(other);
+    end
+    wait_frames_done();
+    check_layers("after the reads that followed rst_n", counts);
+
+    $display("[%0.1f ns] counter_resets: phase 6, reads of a counter and of a window in cycles 0 to 6 after reg_rst_n",
+             now_ns());
+    reset_frames(10, 1'b0);
+    for (int round = 0; round < 8; round++) begin
+      reg_access_record access = new();
+      longint release_cycle;
+      int delay = delays[round];
+      bit counter_read = round % 2 == 0;
+      int layer = random_range(0, LAYERS - 1);
+      logic [11:0] other = window_addr(random_range(0, LAYERS - 1), random_range(0, PT_BINS - 1));
+      reg_reset_fall();
+      #(RESET_MIN * NS);
+      reg_reset_rise();
+      release_cycle = reg_cycle;
+      if (delay == 0) #((REG_PERIOD / 2.0) * NS);
+      else while (reg_cycle < release_cycle + delay) @(negedge reg_clk);
+      access.write = 1'b0;
+      access.addr = counter_read ? layer_stubs_addr(layer) : other;
+      access.wdata = random32();
+      reg_access(access, 1'b0);
+      if (counter_read) begin
+        counter_checks::judge_read(access, layer, $sformatf("read in reg_clk cycle %0d after reg_rst_n", delay));
+      end else begin
+        judge_access(access, $sformatf("read in reg_clk cycle %0d after reg_rst_n", delay));
+        if (!access.error) check(access.rdata === tables.word[other], $sformatf("read of %h in reg_clk cycle %0d after reg_rst_n returned %h, expected %h",
+                                                                               other, delay, access.rdata, tables.word[other]));
+        else check(access.rdata == '0, $sformatf("read of %h with reg_error returned %h", other, access.rdata));
+      end
+      if (delay <= 2) check(access.error, $sformatf("read of %h in reg_clk cycle %0d after reg_rst_n completed without reg_error",
+                                                    access.addr, delay));
+      repeat (ARM_CYCLES) @(negedge reg_clk);
+      read_layer(layer, "after reg_rst_n", access);
+      reg_check_table(other);
+    end
+    wait_frames_done();
+    check_layers("at the end", counts);
+  endtask
+
   // Watchdog
 
   initial begin
@@ -2371,6 +2863,7 @@
     reg_phase = 1.0 + real'(random_range(0, 47000)) / 1000.0;
     tables = new();
     input_model = new();
+    for (int layer = 0; layer < LAYERS; layer++) note_count(layer, 0.0, '0);
     idle_frame = new();
     $display("[%0.1f ns] test %s, seed %0d, clk period %0.3f ns, reg_clk phase %0.3f ns", now_ns(), test_name, seed,
              clk_period, reg_phase);
@@ -2391,6 +2884,9 @@
       "resets": test_resets();
       "irregular": test_irregular();
       "review": test_review();
+      "counters": test_counters();
+      "counter_order": test_counter_order();
+      "counter_resets": test_counter_resets();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
