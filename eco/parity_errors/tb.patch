--- a/tb/tsp_tb.sv
+++ b/tb/tsp_tb.sv
@@ -18,6 +18,7 @@
   localparam int CLK_SIDE_CYCLES = 4;
   localparam int RELEASE_CYCLES = 3;
   localparam realtime NS = 1ns;
+  localparam logic [11:0] PARITY_ERRORS_ADDRESS = 12'hF28;
 
   // Ports
 
@@ -294,6 +295,73 @@
     end
   endfunction
 
+  // Misplaced stubs, each stamped with the clk edge that samples it
+
+  realtime misplaced_history [LAYERS][$];
+  longint event_start = -1;
+
+  // Stubs that a test puts on the pins in given cycles, beside the frames
+  class planned_stub;
+    longint cycle;
+    int layer;
+    bit misplaced;
+    logic [31:0] data;
+    bit taken;
+    bit seen_misplaced;
+    realtime sample_time;
+  endclass
+
+  planned_stub stub_plan [$];
+
+  function automatic int slot_at(longint drive_cycle);
+    return int'(((drive_cycle - event_start) % SLOTS + SLOTS) % SLOTS);
+  endfunction
+
+  function automatic longint event_start_after(longint first);
+    longint start = event_start;
+    while (start < first) start += SLOTS;
+    return start;
+  endfunction
+
+  function automatic planned_stub plan_stub(longint drive_cycle, int layer, bit misplaced, logic [31:0] data);
+    planned_stub stub = new();
+    int position = stub_plan.size();
+    stub.cycle = drive_cycle;
+    stub.layer = layer;
+    stub.misplaced = misplaced;
+    stub.data = data;
+    stub.taken = 1'b0;
+    stub.seen_misplaced = 1'b0;
+    stub.sample_time = -1.0;
+    while (position > 0 && stub_plan[position - 1].cycle > drive_cycle) position--;
+    stub_plan.insert(position, stub);
+    return stub;
+  endfunction
+
+  // Plan a stub of a layer in the first slot of the wrong parity from a cycle on
+  function automatic planned_stub misplace(int layer, longint drive_cycle);
+    if (slot_at(drive_cycle) % 2 == layer % 2) drive_cycle++;
+    return plan_stub(drive_cycle, layer, 1'b1, random32());
+  endfunction
+
+  // Note what the input stage made of this cycle's stubs
+  function automatic void note_misplaced(logic [7:0] valid, bit live);
+    realtime sample_time = now_ns() + clk_period / 2.0;
+    if (live && input_model.running && input_model.slot == 0) event_start = cycle;
+    if (!live) event_start = -1;
+    for (int layer = 0; layer < LAYERS; layer++) begin
+      if (live && valid[layer] && input_model.running && !input_model.accepted_now[layer]) begin
+        misplaced_history[layer].push_back(sample_time);
+      end
+    end
+    while (stub_plan.size() > 0 && stub_plan[0].cycle <= cycle) begin
+      planned_stub stub = stub_plan.pop_front();
+      stub.taken = stub.cycle == cycle && live;
+      stub.sample_time = sample_time;
+      stub.seen_misplaced = live && input_model.running && !input_model.accepted_now[stub.layer];
+    end
+  endfunction
+
   // Record prediction with every allowed order of table writes
 
   function automatic bit event_uses(tsp_event ev, logic [11:0] addr);
@@ -743,6 +811,90 @@
     endfunction
   endclass
 
+  // Reads of PARITY_ERRORS. A misplaced stub sampled before reg_req of the read rises must be in the
+  // value, and one sampled after reg_ack rises must not. A clearing write acts between its own reg_req
+  // and reg_ack, so it surely clears the stubs sampled before the first and none after the second.
+  // rst_n clears every bit by the end of its reset.
+
+  class parity_clear;
+    bit [7:0] mask;
+    bit sure;
+    realtime first;
+    realtime last;
+  endclass
+
+  parity_clear parity_clears [$];
+  int parity_reads = 0;
+  int parity_reads_refused = 0;
+
+  class parity_checks;
+    static function realtime reset_end(reset_span span);
+      if (span.rise == NEVER) return NEVER;
+      return span.rise + (RELEASE_CYCLES + 1) * clk_period;
+    endfunction
+
+    // Some stub of the layer that no clear can have reached before the read
+    static function bit surely_set(int layer, realtime req_time, realtime ack_time);
+      foreach (misplaced_history[layer][i]) begin
+        realtime sample_time = misplaced_history[layer][i];
+        bit kept = 1'b1;
+        if (sample_time >= req_time) continue;
+        foreach (parity_clears[j]) begin
+          parity_clear c = parity_clears[j];
+          if (c.mask[layer] && c.first < ack_time && sample_time <= c.last) kept = 1'b0;
+        end
+        foreach (reset_spans[j]) begin
+          reset_span span = reset_spans[j];
+          if (span.clk_side && span.fall < ack_time && sample_time <= reset_end(span)) kept = 1'b0;
+        end
+        if (kept) return 1'b1;
+      end
+      return 1'b0;
+    endfunction
+
+    // Some stub of the layer that the read may see and that no clear surely removed before it
+    static function bit maybe_set(int layer, realtime req_time, realtime ack_time);
+      foreach (misplaced_history[layer][i]) begin
+        realtime sample_time = misplaced_history[layer][i];
+        bit gone = 1'b0;
+        if (sample_time > ack_time) continue;
+        foreach (parity_clears[j]) begin
+          parity_clear c = parity_clears[j];
+          if (c.sure && c.mask[layer] && c.last < req_time && sample_time < c.first) gone = 1'b1;
+        end
+        foreach (reset_spans[j]) begin
+          reset_span span = reset_spans[j];
+          if (span.clk_side && span.rise != NEVER && reset_end(span) < req_time && sample_time < span.rise) gone = 1'b1;
+        end
+        if (!gone) return 1'b1;
+      end
+      return 1'b0;
+    endfunction
+
+    static function void judge_read(reg_access_record access, string what);
+      bit effect_allowed;
+      outcome_t rule = register_checks::access_rule(access, effect_allowed);
+      bit [7:0] surely = '0;
+      bit [7:0] maybe = '0;
+
+      if (rule == MUST_COMPLETE) check(!access.error, $sformatf("%s: read of PARITY_ERRORS ended with reg_error", what));
+      if (rule == MUST_FAIL) check(access.error, $sformatf("%s: read of PARITY_ERRORS completed although a reset should have ended it", what));
+      parity_reads++;
+      if (access.error) begin
+        parity_reads_refused++;
+        check(access.rdata == '0, $sformatf("%s: read of PARITY_ERRORS with reg_error returned %h", what, access.rdata));
+        return;
+      end
+      for (int layer = 0; layer < LAYERS; layer++) begin
+        surely[layer] = surely_set(layer, access.req_time, access.ack_time);
+        maybe[layer] = maybe_set(layer, access.req_time, access.ack_time);
+      end
+      check(access.rdata[31:8] == '0 && (access.rdata[7:0] & surely) == surely && (access.rdata[7:0] & ~maybe) == '0,
+            $sformatf("%s: PARITY_ERRORS reads %h, bits that must be set %b, bits that may be set %b", what, access.rdata,
+                      surely, maybe));
+    endfunction
+  endclass
+
   // Clk side, once a cycle
 
   function automatic void drive_inputs();
@@ -775,6 +927,11 @@
       valid = 8'(noise32());
       strobe = (noise32() % 100) < junk_strobe_percent;
     end
+    foreach (stub_plan[i]) begin
+      if (stub_plan[i].cycle != cycle) continue;
+      valid[stub_plan[i].layer] = 1'b1;
+      data[32 * stub_plan[i].layer +: 32] = stub_plan[i].data;
+    end
     stub_strobe = strobe;
     stub_valid = valid;
     stub_data = data;
@@ -786,6 +943,7 @@
         if (input_model.accepted_now[layer]) note_count(layer, now_ns() + clk_period / 2.0, input_model.layer_stubs[layer]);
       end
     end
+    note_misplaced(valid, cycle >= model_live_cycle);
   endfunction
 
   always @(negedge clk) begin
@@ -948,6 +1106,14 @@
       c.error = access.error;
       clear_log.push_back(c);
     end
+    if (access.write && access.addr == PARITY_ERRORS_ADDRESS) begin
+      parity_clear c = new();
+      c.mask = access.wdata[7:0];
+      c.sure = !access.error;
+      c.first = access.req_time;
+      c.last = access.ack_time;
+      parity_clears.push_back(c);
+    end
   endtask
 
   task automatic reg_write_word(logic [11:0] addr, logic [31:0] data, input bit aligned = 1'b1);
@@ -2839,6 +3005,487 @@
     check_layers("at the end", counts);
   endtask
 
+  // Per-layer parity errors
+
+  logic [63:0] headers_seen [longint];
+  bit headers_on = 1'b0;
+
+  always @(negedge clk) begin
+    if (headers_on && trk_valid === 1'b1 && trk_data[63:62] === 2'b01) headers_seen[cycle] = trk_data;
+  end
+
+  function automatic void check_planned(planned_stub stub, string what);
+    check(stub.taken && stub.seen_misplaced == stub.misplaced,
+          $sformatf("bench: %s: the stub of layer %0d planned for cycle %0d was %s", what, stub.layer, stub.cycle,
+                    !stub.taken ? "not driven" : (stub.seen_misplaced ? "misplaced" : "accepted")));
+  endfunction
+
+  function automatic logic [31:0] clear_word(logic [7:0] bits);
+    logic [31:0] junk = random32();
+    return {junk[31:8], bits};
+  endfunction
+
+  task automatic read_parity(string what, output reg_access_record access, input bit aligned = 1'b1);
+    access = new();
+    access.write = 1'b0;
+    access.addr = PARITY_ERRORS_ADDRESS;
+    access.wdata = random32();
+    reg_access(access, aligned);
+    parity_checks::judge_read(access, what);
+  endtask
+
+  // Read PARITY_ERRORS where its value is known exactly
+  task automatic expect_parity(logic [7:0] bits, string what);
+    reg_access_record access;
+    read_parity(what, access);
+    check(!access.error && access.rdata === {24'h000000, bits},
+          $sformatf("%s: PARITY_ERRORS reads %h with reg_error %b, expected %h", what, access.rdata, access.error,
+                    {24'h000000, bits}));
+  endtask
+
+  task automatic write_parity(logic [31:0] data, string what);
+    reg_access_record access = new();
+    access.write = 1'b1;
+    access.addr = PARITY_ERRORS_ADDRESS;
+    access.wdata = data;
+    reg_access(access);
+    check(!access.error, $sformatf("%s: write of %h to PARITY_ERRORS ended with reg_error", what, data));
+  endtask
+
+  task automatic expect_status_parity(bit flagged, string what);
+    logic [31:0] status;
+    reg_read_word(STATUS_ADDR, status);
+    check(status[FLAG_PARITY_ERROR] === flagged,
+          $sformatf("%s: STATUS reads %h, parity_error expected %b", what, status, flagged));
+  endtask
+
+  // Wait for a falling clk edge while events run, so that the slots of later cycles are known
+  task automatic running_edge();
+    while (event_start < 0) @(negedge clk);
+    @(negedge clk);
+  endtask
+
+  // Put one misplaced stub of each layer of a mask on the pins and wait until all are sampled
+  task automatic set_misplaced(logic [7:0] mask, string what);
+    planned_stub stubs [$];
+    longint last = 0;
+    running_edge();
+    for (int layer = 0; layer < LAYERS; layer++) begin
+      planned_stub stub;
+      if (!mask[layer]) continue;
+      stub = misplace(layer, cycle + 2 + random_range(0, 20));
+      stubs.push_back(stub);
+      if (stub.cycle > last) last = stub.cycle;
+    end
+    while (cycle <= last + 1) @(negedge clk);
+    foreach (stubs[i]) check_planned(stubs[i], what);
+  endtask
+
+  // One event with a misplaced stub of each layer of the mask, among accepted stubs. Its header, STATUS
+  // and PARITY_ERRORS must agree, and clearing either register must leave the other as it is.
+  task automatic parity_round(logic [7:0] mask, int round, string what);
+    planned_stub stubs [$];
+    bit used [LAYERS][SLOTS];
+    longint start;
+    longint header_cycle;
+    bit flagged = mask != '0;
+
+    foreach (used[layer, k]) used[layer][k] = 1'b0;
+    running_edge();
+    start = event_start_after(cycle + 2);
+    for (int layer = 0; layer < LAYERS; layer++) begin
+      if (mask[layer]) stubs.push_back(misplace(layer, start + random_range(0, SLOTS - 2)));
+    end
+    for (int n = random_range(0, 6); n > 0; n--) begin
+      int layer = random_range(0, LAYERS - 1);
+      int slot = 2 * random_range(0, SLOTS / 2 - 1) + layer % 2;
+      int index = loaded[layer / 2][layer % 2][random_range(0, loaded[layer / 2][layer % 2].size() - 1)];
+      if (used[layer][slot]) continue;
+      used[layer][slot] = 1'b1;
+      stubs.push_back(plan_stub(start + slot, layer, 1'b0, stimulus::stub_at(index, random_range(0, 4095))));
+    end
+
+    header_cycle = start + SLOTS - 1 + HEADER_CYCLE;
+    while (cycle <= header_cycle) @(negedge clk);
+    foreach (stubs[i]) check_planned(stubs[i], what);
+    check(headers_seen.exists(header_cycle) && headers_seen[header_cycle][43] === flagged,
+          $sformatf("%s: event header at cycle %0d %s, parity_error expected %b", what, header_cycle,
+                    headers_seen.exists(header_cycle) ? $sformatf("is %h", headers_seen[header_cycle]) : "not seen", flagged));
+    while (cycle <= start + SLOTS - 1 + LAST_CYCLE + 2) @(negedge clk);
+    expect_parity(mask, what);
+    expect_status_parity(flagged, what);
+
+    if (round % 2 == 0) begin
+      write_parity(clear_word(8'hFF), what);
+      expect_parity(8'h00, {what, ", PARITY_ERRORS cleared"});
+      expect_status_parity(flagged, {what, ", PARITY_ERRORS cleared"});
+      reg_write_word(STATUS_ADDR, 32'(1 << FLAG_PARITY_ERROR));
+      expect_status_parity(1'b0, {what, ", both cleared"});
+    end else begin
+      reg_write_word(STATUS_ADDR, 32'(1 << FLAG_PARITY_ERROR));
+      expect_status_parity(1'b0, {what, ", STATUS cleared"});
+      expect_parity(mask, {what, ", STATUS cleared"});
+      write_parity(clear_word(8'hFF), what);
+      expect_parity(8'h00, {what, ", both cleared"});
+    end
+  endtask
+
+  // Write 1 to clear, bit by bit
+  task automatic clear_bits();
+    logic [7:0] remaining = 8'hFF;
+    int order [LAYERS];
+
+    set_misplaced(8'hFF, "all layers");
+    expect_parity(8'hFF, "all layers");
+    write_parity(32'h0000_0000, "zeros");
+    expect_parity(8'hFF, "after a write of zeros");
+    write_parity(32'hFFFF_FF00, "zeros below ones");
+    expect_parity(8'hFF, "after a write of zeros in bits 7:0 and ones above");
+    write_parity(clear_word(8'h00), "zeros below random bits");
+    expect_parity(8'hFF, "after a write of zeros in bits 7:0 and random bits above");
+
+    // Clear the bits one at a time in random order
+    foreach (order[i]) order[i] = i;
+    for (int i = LAYERS - 1; i > 0; i--) begin
+      int pick = random_range(0, i);
+      int held = order[i];
+      order[i] = order[pick];
+      order[pick] = held;
+    end
+    foreach (order[i]) begin
+      int layer = order[i];
+      write_parity(clear_word(8'(1 << layer)), $sformatf("bit %0d", layer));
+      remaining[layer] = 1'b0;
+      expect_parity(remaining, $sformatf("after a write of 1 to bit %0d", layer));
+    end
+
+    set_misplaced(8'hFF, "all layers again");
+    write_parity(clear_word(8'hA5), "bits 7, 5, 2 and 0");
+    expect_parity(8'h5A, "after a write of A5");
+    write_parity(clear_word(8'h5A), "bits 6, 4, 3 and 1");
+    expect_parity(8'h00, "after a write of 5A");
+    write_parity(clear_word(8'hFF), "ones on clear bits");
+    expect_parity(8'h00, "after a write of ones to clear bits");
+  endtask
+
+  // Pick a request point between two clk edges and away from every edge of reg_clk
+  function automatic realtime request_time(realtime start_time);
+    realtime choice = start_time + clk_period / 2.0;
+    for (int attempt = 0; attempt < 50; attempt++) begin
+      realtime phase;
+      choice = start_time + 0.5 + real'(random_range(0, int'((clk_period - 1.0) * 1000.0))) / 1000.0;
+      phase = choice - last_reg_edge;
+      phase = phase - (REG_PERIOD / 2.0) * $floor(phase / (REG_PERIOD / 2.0));
+      if (phase > 0.5 && phase < REG_PERIOD / 2.0 - 0.5) break;
+    end
+    return choice;
+  endfunction
+
+  // A clearing write of one bit with a misplaced stub of that layer offset clk cycles from its reg_req.
+  // The bit is set well before the write, so the write always has a bit to clear.
+  task automatic clear_sweep(int first_offset, int last_offset);
+    int lead = 12;
+    int early_count = 0;
+    int middle_count = 0;
+    int late_count = 0;
+    for (int offset = first_offset; offset <= last_offset; offset++) begin
+      reg_access_record write = new();
+      reg_access_record read;
+      planned_stub early;
+      planned_stub other;
+      planned_stub late;
+      longint late_cycle;
+      realtime request;
+      int layer;
+      int other_layer;
+      string what = $sformatf("clear sweep, stub %0d clk cycles from reg_req", offset);
+
+      write_parity(clear_word(8'hFF), what);
+      running_edge();
+      late_cycle = cycle + lead + offset;
+      layer = 2 * random_range(0, PAIRS - 1) + 1 - slot_at(late_cycle) % 2;
+      other_layer = (layer + 2 * random_range(1, PAIRS - 1)) % LAYERS;
+      early = misplace(layer, cycle + 2);
+      other = misplace(other_layer, cycle + 2);
+      late = plan_stub(late_cycle, layer, 1'b1, random32());
+
+      // Raise reg_req between the rising edges that sample drive cycles cycle + lead and cycle + lead + 1
+      request = request_time(now_ns() + clk_period / 2.0 + real'(lead) * clk_period);
+      #((request - now_ns()) * NS);
+      write.write = 1'b1;
+      write.addr = PARITY_ERRORS_ADDRESS;
+      write.wdata = clear_word(8'(1 << layer));
+      reg_access(write, 1'b0);
+      check(!write.error, $sformatf("%s: write of %h ended with reg_error", what, write.wdata));
+
+      while (cycle <= late_cycle + 2) @(negedge clk);
+      check_planned(early, what);
+      check_planned(other, what);
+      check_planned(late, what);
+      read_parity(what, read);
+      if (late.sample_time < write.req_time) begin
+        early_count++;
+        check(!read.error && read.rdata[layer] === 1'b0,
+              $sformatf("%s: bit %0d reads %b after the clear, its stub was sampled %0.1f ns before reg_req", what, layer,
+                        read.rdata[layer], write.req_time - late.sample_time));
+      end else if (late.sample_time > write.ack_time) begin
+        late_count++;
+        check(!read.error && read.rdata[layer] === 1'b1,
+              $sformatf("%s: bit %0d reads %b after the clear, its stub was sampled %0.1f ns after reg_ack", what, layer,
+                        read.rdata[layer], late.sample_time - write.ack_time));
+      end else begin
+        middle_count++;
+      end
+      check(!read.error && read.rdata[other_layer] === 1'b1,
+            $sformatf("%s: the write of bit %0d cleared bit %0d (reads %h)", what, layer, other_layer, read.rdata));
+    end
+    $display("[%0.1f ns] parity: clear sweep, %0d stubs before reg_req, %0d between, %0d after reg_ack", now_ns(), early_count,
+             middle_count, late_count);
+    check(early_count >= 2 && late_count >= 2, $sformatf("clear sweep: %0d stubs before reg_req and %0d after reg_ack, too few for both bounds",
+                                               early_count, late_count));
+  endtask
+
+  // A read with a misplaced stub offset clk cycles from its reg_req, on a clear register
+  task automatic read_sweep(int first_offset, int last_offset);
+    int lead = 12;
+    int early_count = 0;
+    int middle_count = 0;
+    int late_count = 0;
+    for (int offset = first_offset; offset <= last_offset; offset++) begin
+      reg_access_record read = new();
+      reg_access_record again;
+      planned_stub late;
+      longint late_cycle;
+      realtime request;
+      int layer;
+      string what = $sformatf("read sweep, stub %0d clk cycles from reg_req", offset);
+
+      write_parity(clear_word(8'hFF), what);
+      running_edge();
+      late_cycle = cycle + lead + offset;
+      layer = 2 * random_range(0, PAIRS - 1) + 1 - slot_at(late_cycle) % 2;
+      late = plan_stub(late_cycle, layer, 1'b1, random32());
+      request = request_time(now_ns() + clk_period / 2.0 + real'(lead) * clk_period);
+      #((request - now_ns()) * NS);
+      read.write = 1'b0;
+      read.addr = PARITY_ERRORS_ADDRESS;
+      read.wdata = random32();
+      reg_access(read, 1'b0);
+      parity_checks::judge_read(read, what);
+
+      while (cycle <= late_cycle + 2) @(negedge clk);
+      check_planned(late, what);
+      if (late.sample_time < read.req_time) begin
+        early_count++;
+        check(!read.error && read.rdata === {24'h000000, 8'(1 << layer)},
+              $sformatf("%s: read %h, the stub of layer %0d was sampled %0.1f ns before reg_req", what, read.rdata, layer,
+                        read.req_time - late.sample_time));
+      end else if (late.sample_time > read.ack_time) begin
+        late_count++;
+        check(!read.error && read.rdata === '0,
+              $sformatf("%s: read %h, the stub of layer %0d was sampled %0.1f ns after reg_ack", what, read.rdata, layer,
+                        late.sample_time - read.ack_time));
+      end else begin
+        middle_count++;
+        check(!read.error && (read.rdata === '0 || read.rdata === {24'h000000, 8'(1 << layer)}),
+              $sformatf("%s: read %h, expected 0 or bit %0d", what, read.rdata, layer));
+      end
+      read_parity({what, ", read again"}, again);
+      check(!again.error && again.rdata === {24'h000000, 8'(1 << layer)},
+            $sformatf("%s: the next read gives %h, expected bit %0d", what, again.rdata, layer));
+    end
+    $display("[%0.1f ns] parity: read sweep, %0d stubs before reg_req, %0d between, %0d after reg_ack", now_ns(), early_count,
+             middle_count, late_count);
+    check(early_count >= 2 && late_count >= 2, $sformatf("read sweep: %0d stubs before reg_req and %0d after reg_ack, too few for both bounds",
+                                               early_count, late_count));
+  endtask
+
+  task automatic test_parity();
+    logic [7:0] mask;
+    int refused;
+    headers_on = 1'b1;
+    load_tables(4);
+
+    $display("[%0.1f ns] parity: phase 1, misplaced stubs before the first strobe and in its cycle", now_ns());
+    junk_strobe_percent = 0;
+    junk_on = 1'b1;
+    wait_cycles(40);
+    expect_parity(8'h00, "stubs before the first strobe");
+    begin
+      stub_frame frame = new();
+      int layer = 2 * random_range(0, PAIRS - 1) + 1;
+      frame.put(0, layer, random32());
+      frames.push_back(frame);
+      start_traffic();
+      junk_on = 1'b0;
+      wait_frames_done();
+      expect_parity(8'(1 << layer), $sformatf("stub of layer %0d in slot 0 of the first event", layer));
+    end
+
+    $display("[%0.1f ns] parity: phase 2, stubs in slots of their own parity", now_ns());
+    write_parity(clear_word(8'hFF), "before the accepted stubs");
+    expect_parity(8'h00, "before the accepted stubs");
+    for (int i = 0; i < 8; i++) begin
+      stub_frame frame = stimulus::random_frame(3, 20);
+      if (i % 2 == 0) stimulus::fill_frame(frame);
+      frames.push_back(frame);
+    end
+    while (frames.size() > 0) begin
+      reg_access_record access;
+      read_parity("read during accepted stubs", access);
+      wait_cycles(random_range(10, 40));
+    end
+    wait_frames_done();
+    expect_parity(8'h00, "after events of accepted stubs");
+
+    $display("[%0.1f ns] parity: phase 3, one misplaced stub of each layer", now_ns());
+    reg_write_word(STATUS_ADDR, 32'(1 << FLAG_PARITY_ERROR));
+    expect_status_parity(1'b0, "STATUS cleared before the rounds");
+    for (int layer = 0; layer < LAYERS; layer++) parity_round(8'(1 << layer), layer, $sformatf("layer %0d alone", layer));
+
+    $display("[%0.1f ns] parity: phase 4, events with misplaced stubs of several layers", now_ns());
+    for (int round = 0; round < 8; round++) begin
+      case (round)
+        0: mask = 8'h00;
+        1: mask = 8'hFF;
+        default: mask = 8'(random32());
+      endcase
+      parity_round(mask, round, $sformatf("layers %b", mask));
+    end
+
+    $display("[%0.1f ns] parity: phase 5, write 1 to clear", now_ns());
+    clear_bits();
+
+    $display("[%0.1f ns] parity: phase 6, a misplaced stub in each clk cycle around a clearing write", now_ns());
+    clear_sweep(-4, 46);
+
+    $display("[%0.1f ns] parity: phase 7, a misplaced stub in each clk cycle around a read", now_ns());
+    read_sweep(-4, 46);
+
+    $display("[%0.1f ns] parity: phase 8, reg_rst_n alone, and accesses in the first reg_clk cycle after it", now_ns());
+    begin
+      reg_access_record access = new();
+      logic [7:0] kept = (8'(random32()) & 8'h7F) | 8'h01;
+      planned_stub late;
+      write_parity(clear_word(8'hFF), "before reg_rst_n");
+      set_misplaced(kept, "before reg_rst_n");
+      expect_parity(kept, "before reg_rst_n");
+      reg_reset_fall();
+      @(negedge clk);
+      late = misplace(7, cycle + 4);
+      #(RESET_MIN * NS);
+      reg_reset_rise();
+      wait_port_ready();
+      check_planned(late, "during reg_rst_n");
+      kept[7] = 1'b1;
+      expect_parity(kept, "after reg_rst_n, with a misplaced stub of layer 7 during it");
+
+      // A request in the first reg_clk cycle after reg_rst_n is refused and not passed on
+      reg_reset_fall();
+      #(RESET_MIN * NS);
+      reg_reset_rise();
+      #((REG_PERIOD / 2.0) * NS);
+      access.write = 1'b1;
+      access.addr = PARITY_ERRORS_ADDRESS;
+      access.wdata = clear_word(8'hFF);
+      reg_access(access, 1'b0);
+      judge_access(access, "write to PARITY_ERRORS in the first reg_clk cycle after reg_rst_n");
+      check(access.error, "write to PARITY_ERRORS in the first reg_clk cycle after reg_rst_n completed without reg_error");
+      repeat (ARM_CYCLES) @(negedge reg_clk);
+      expect_parity(kept, "after the refused write");
+
+      reg_reset_fall();
+      #(RESET_MIN * NS);
+      reg_reset_rise();
+      #((REG_PERIOD / 2.0) * NS);
+      access.write = 1'b0;
+      access.wdata = random32();
+      reg_access(access, 1'b0);
+      parity_checks::judge_read(access, "read of PARITY_ERRORS in the first reg_clk cycle after reg_rst_n");
+      check(access.error, "read of PARITY_ERRORS in the first reg_clk cycle after reg_rst_n completed without reg_error");
+      repeat (ARM_CYCLES) @(negedge reg_clk);
+      expect_parity(kept, "after the refused read");
+      write_parity(clear_word(8'hFF), "after reg_rst_n");
+      expect_parity(8'h00, "after reg_rst_n, cleared");
+    end
+
+    $display("[%0.1f ns] parity: phase 9, rst_n in each second clk cycle of a read", now_ns());
+    refused = 0;
+    for (int step = 0; step <= 46; step += 2) begin
+      reg_access_record access = new();
+      logic [7:0] bits = 8'(random32()) | 8'(1 << (step % LAYERS));
+      string what = $sformatf("rst_n %0d clk cycles into a read of PARITY_ERRORS", step);
+      set_misplaced(bits, what);
+      expect_parity(bits, {what, ", before"});
+      access.write = 1'b0;
+      access.addr = PARITY_ERRORS_ADDRESS;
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
+      parity_checks::judge_read(access, what);
+      if (access.error) refused++;
+      if (!access.error) begin
+        check(access.rdata === {24'h000000, bits} || access.rdata === '0,
+              $sformatf("%s: read %h, expected %h from before the reset or 0", what, access.rdata, {24'h000000, bits}));
+      end
+      resume_after_clk_reset();
+      wait_port_ready();
+      expect_parity(8'h00, {what, ", after rst_n"});
+    end
+    $display("[%0.1f ns] parity: %0d of 24 reads cut by rst_n ended with reg_error", now_ns(), refused);
+
+    $display("[%0.1f ns] parity: phase 10, accesses in the first clk cycle after rst_n, stubs before the first strobe after it",
+             now_ns());
+    for (int round = 0; round < 2; round++) begin
+      reg_access_record access = new();
+      logic [7:0] bits = 8'(random32()) | 8'h80;
+      string what = $sformatf("%s PARITY_ERRORS in the first clk cycle after rst_n", round == 0 ? "read of" : "write to");
+      set_misplaced(bits, what);
+      expect_parity(bits, {what, ", before"});
+      clear_of_clk_edge();
+      clk_reset_fall();
+      junk_strobe_percent = 10;
+      junk_on = 1'b1;
+      #(RESET_MIN * NS);
+      clk_reset_rise();
+
+      // Strobes reach the pins up to cycle 3 after the release, which are ignored, and stubs without them later
+      junk_last_cycle = cycle + RELEASE_CYCLES;
+      fork
+        begin
+          wait_cycles(LIVE_DELAY);
+          junk_strobe_percent = 0;
+          junk_last_cycle = NEVER;
+        end
+      join_none
+      #(1.0 * NS);
+      access.write = round == 1;
+      access.addr = PARITY_ERRORS_ADDRESS;
+      access.wdata = round == 1 ? clear_word(8'hFF) : random32();
+      reg_access(access, 1'b0);
+      if (round == 0) parity_checks::judge_read(access, what);
+      else judge_access(access, what);
+      check(access.error, $sformatf("%s completed without reg_error", what));
+      wait_port_ready();
+      wait_cycles(LIVE_DELAY + 20);
+      expect_parity(8'h00, "after rst_n, stubs before the first strobe");
+      junk_on = 1'b0;
+      start_traffic();
+    end
+    set_misplaced(8'h3C, "after the first strobe that follows rst_n");
+    expect_parity(8'h3C, "after the first strobe that follows rst_n");
+    wait_frames_done();
+    $display("[%0.1f ns] parity: %0d reads of PARITY_ERRORS, %0d refused", now_ns(), parity_reads, parity_reads_refused);
+  endtask
+
   // Watchdog
 
   initial begin
@@ -2887,6 +3534,7 @@
       "counters": test_counters();
       "counter_order": test_counter_order();
       "counter_resets": test_counter_resets();
+      "parity": test_parity();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
