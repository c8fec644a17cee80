// SHIFT writes during an event

`timescale 1ns / 1ps

module shift_write_tb;
  import tsp_model::*;

  localparam realtime CLK_PERIOD = 8.91ns;
  localparam realtime REG_PERIOD = 50ns;
  localparam realtime RESET_LENGTH = 200ns;
  localparam realtime WATCHDOG = 20ms;
  localparam int ACCESS_TIMEOUT = 40;
  localparam int DETAIL_LIMIT = 3;

  // Start the first request 5 reg_clk edges after rst_n rises, past the 4 reg_clk cycles in which
  // the port refuses requests, and slot 0 past the 3 cycles in which strobes are ignored.
  localparam int REG_SETTLE = 5;
  localparam int START_MARGIN = 6;

  // The register clock's edges sit 2 ps off the 5 ps raster of clk's edges, so that no edge of one
  // clock meets an edge of the other and the clk cycle of every sampling edge is exact.
  localparam realtime REG_START = 21.702ns;

  // Sweep of reg_req's sampling edge, in cycles after slot 27 of the event
  localparam int FIRST_POINT = -8;
  localparam int LAST_POINT = 12;
  localparam int POINTS = LAST_POINT - FIRST_POINT + 1;

  // The event phase moves only with rst_n, so every point starts from a reset of the clk domain.
  // Five events follow it: the write to the new value meets event 1, and the write back meets
  // event 4, whose slot 0 comes after the first write's reg_ack. BACK_EDGES reg_clk periods
  // (750 ns) span the three events between them (748.44 ns), so both writes sample in the same
  // cycle +n of their events.
  localparam int FORWARD_EVENT = 1;
  localparam int BACK_EVENT = 4;
  localparam int EVENTS_SENT = BACK_EVENT + 1;
  localparam int BACK_EDGES = int'((BACK_EVENT - FORWARD_EVENT) * SLOTS * CLK_PERIOD / REG_PERIOD);
  localparam int WINDOW_CYCLES = EVENTS_SENT * SLOTS + LAST_CYCLE + 2;

  // Tables
  localparam int PT_BIN = 6;
  localparam int SEED_LAYERS = 3;
  localparam int MODULE_NUMBER = 6;
  localparam int BEND = 8;
  localparam logic [31:0] ROAD_WORD = 32'h8088_8888;
  localparam logic [31:0] SHIFT_ZERO = 32'h0000_0000;
  localparam logic [31:0] SHIFT_DOWN = 32'h0000_0666;
  localparam logic [31:0] SHIFT_UP = 32'h0000_0222;

  // Sweeps: three boundaries, each with two and with three roads
  localparam int SWEEPS = 6;
  localparam int CASES = 2 * SWEEPS;

  typedef logic [64:0] record_words_t [RECORD_CYCLES];

  // Ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [32*LAYERS-1:0] stub_data = '0;
  logic [LAYERS-1:0] stub_valid = '0;
  logic stub_strobe = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [63:0] trk_data;
  logic trk_valid;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_error;
  logic [55:0] scan_out;

  tsp dut (
    .clk(clk),
    .rst_n(rst_n),
    .stub_data(stub_data),
    .stub_valid(stub_valid),
    .stub_strobe(stub_strobe),
    .trk_data(trk_data),
    .trk_valid(trk_valid),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Clocks
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(REG_START);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2);
    end
  end

  // Cycle counts
  // cycle is the number of the clk cycle in progress, which begins at its rising edge, and
  // reg_edges the number of reg_clk rising edges so far.
  longint cycle = 0;
  longint reg_edges = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge reg_clk) reg_edges <= reg_edges + 1;

  function automatic longint cycle_at(realtime moment);
    return longint'($floor((moment - CLK_PERIOD / 2) / CLK_PERIOD)) + 1;
  endfunction

  function automatic realtime reg_edge_time(longint index);
    return REG_START + index * REG_PERIOD;
  endfunction

  function automatic string point_text(int point);
    return point < 0 ? $sformatf("%0d", point) : $sformatf("+%0d", point);
  endfunction

  // Failures
  // The first record that matches neither legal one is kept apart from other failures, so that the
  // verdict always names it.
  int failures;
  string first_failure = "";
  string first_mismatch = "";

  function automatic void fail(string message);
    failures++;
    if (first_failure == "") first_failure = message;
    $display("shift write: FAIL %s", message);
  endfunction

  // Stub plan of the test events
  logic [31:0] plan_stub [SLOTS][LAYERS];
  bit plan_valid [SLOTS][LAYERS];
  longint first_slot = -1;
  int events_sent;

  // Drive the events from first_slot, with the plan in events FORWARD_EVENT and BACK_EVENT
  always @(posedge clk) begin
    longint starting;
    int slot;
    int number;

    starting = cycle + 1;
    stub_strobe <= 1'b0;
    stub_valid <= '0;
    stub_data <= '0;
    if (first_slot >= 0 && starting >= first_slot && starting < first_slot + EVENTS_SENT * SLOTS) begin
      slot = int'((starting - first_slot) % SLOTS);
      number = int'((starting - first_slot) / SLOTS);
      stub_strobe <= slot == 0;
      if (slot == 0) events_sent++;
      if (number == FORWARD_EVENT || number == BACK_EVENT) begin
        for (int layer = 0; layer < LAYERS; layer++) begin
          stub_valid[layer] <= plan_valid[slot][layer];
          stub_data[32 * layer +: 32] <= plan_valid[slot][layer] ? plan_stub[slot][layer] : 32'h0;
        end
      end
    end
  end

  // Keep the output of every cycle from first_slot on
  logic [64:0] seen [WINDOW_CYCLES];

  always @(negedge clk) begin
    if (first_slot >= 0 && cycle >= first_slot && cycle < first_slot + WINDOW_CYCLES)
      seen[cycle - first_slot] = {trk_valid, trk_data};
  end

  // Note the clk cycle of every reg_ack rise
  longint ack_cycle;

  always @(posedge reg_ack) ack_cycle = cycle;

  // Register access, with the request sampled at reg_clk edge sample_edge, or at the next edge
  // when sample_edge is negative
  int accesses;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input longint sample_edge, output logic [31:0] rdata, output logic error,
                        output longint sampled_cycle);
    int waited;

    if (sample_edge >= 0) begin
      if ($realtime > reg_edge_time(sample_edge - 1) - REG_PERIOD / 2)
        fail($sformatf("the request for reg_clk edge %0d comes too late", sample_edge));
      do @(posedge reg_clk);
      while (reg_edges < sample_edge - 1);
    end else begin
      @(posedge reg_clk);
    end
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    @(posedge reg_clk);
    sampled_cycle = cycle;
    if (sample_edge >= 0 && reg_edges != sample_edge)
      fail($sformatf("reg_req was sampled at reg_clk edge %0d, not %0d", reg_edges, sample_edge));

    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACCESS_TIMEOUT) begin
      @(posedge reg_clk);
      waited++;
    end
    rdata = reg_rdata;
    error = reg_error;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack within %0d reg_clk cycles at address %h", ACCESS_TIMEOUT, address));
      error = 1'b1;
    end
    reg_req <= 1'b0;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACCESS_TIMEOUT);
    accesses++;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    longint sampled_cycle;

    access(1'b1, address, data, -1, rdata, error, sampled_cycle);
    if (error !== 1'b0) fail($sformatf("write of %h to %h ended with reg_error %b", data, address, error));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    longint sampled_cycle;

    access(1'b0, address, '0, -1, rdata, error, sampled_cycle);
    if (error !== 1'b0) fail($sformatf("read of %h ended with reg_error %b", address, error));
  endtask

  // Model of the tables and the function
  // The legal records come from the reference model, once with the old and once with the new
  // value of the entry, and not from runs of the block.
  int phi0_bins;
  tsp_tables tables;
  tsp_predictor predictor;

  task automatic load_tables();
    for (int layer = 0; layer < LAYERS; layer++) begin
      logic [11:0] address;
      address = road_map_addr(layer / 2, layer % 2 * 256 + MODULE_NUMBER * 16 + BEND);
      write_register(address, ROAD_WORD);
      tables.write(address, ROAD_WORD);
    end
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      for (int b = 0; b < PT_BINS; b++) begin
        write_register(shift_addr(quarter, b), SHIFT_ZERO);
        tables.write(shift_addr(quarter, b), SHIFT_ZERO);
      end
    end
    for (int layer = 0; layer < LAYERS; layer++) begin
      logic [31:0] word;
      word = {8'd0, 8'(768 / phi0_bins), 16'd0};
      write_register(window_addr(layer, PT_BIN), word);
      tables.write(window_addr(layer, PT_BIN), word);
    end
  endtask

  // Cases
  string sweep_name [SWEEPS];
  logic [11:0] sweep_address [SWEEPS];
  logic [31:0] sweep_value [SWEEPS];
  string case_name [CASES];
  tsp_record legal_old [CASES];
  tsp_record legal_new [CASES];
  byte outcome [CASES][POINTS];
  int old_count [CASES];
  int new_count [CASES];
  int other_count [CASES];

  function automatic int phi_of(int g);
    return (g * 1024 + 512) / phi0_bins;
  endfunction

  // Plan the stubs of one sweep
  // Every layer carries a stub of module 6, bend 8 in bins upper-1 and upper (two roads), or in
  // upper-1 to upper+1 (three roads), where upper is the first bin of the upper quarter. With three
  // roads the seed layers also hit upper+3, so that +2 in the upper quarter confirms upper+1.
  function automatic void plan_sweep(int sweep);
    int boundary;
    int upper;
    int road_bins [$];

    boundary = sweep / 2;
    upper = (boundary + 1) * phi0_bins;
    foreach (plan_valid[slot, layer]) begin
      plan_valid[slot][layer] = 1'b0;
      plan_stub[slot][layer] = '0;
    end
    if (sweep % 2 == 0) road_bins = {upper - 1, upper};
    else road_bins = {upper - 1, upper, upper + 1, upper + 3};
    foreach (road_bins[index]) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        int slot;
        if (index == 3 && layer >= SEED_LAYERS) continue;
        slot = layer % 2 + 2 * (layer / 2 + 4 * index);
        if (coarse_of(phi_of(road_bins[index]), phi0_bins) != road_bins[index])
          fail($sformatf("phi %0d does not lie in bin %0d", phi_of(road_bins[index]), road_bins[index]));
        plan_valid[slot][layer] = 1'b1;
        plan_stub[slot][layer] = {4'(MODULE_NUMBER), 4'(BEND), 12'(phi_of(road_bins[index])),
                                  12'(layer * 256 + index * 16 + sweep)};
      end
    end
  endfunction

  function automatic tsp_record predict_record(tsp_tables state, int number);
    tsp_event source;
    road_map_override_t no_road_map_overrides [$];
    window_override_t no_window_overrides [$];
    tsp_record record;

    source = new(number, 0);
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (!plan_valid[slot][layer]) continue;
        source.valid[slot][layer] = 1'b1;
        source.stub[slot][layer] = plan_stub[slot][layer];
      end
    end
    record = predictor.predict(source, state, no_road_map_overrides, no_window_overrides);
    if (record.unknown_entries != 0)
      fail($sformatf("the model used %0d table entries that were never written", record.unknown_entries));
    return record;
  endfunction

  function automatic string bins_text(tsp_record record);
    string text;
    text = "";
    foreach (record.tracks[t]) text = {text, t == 0 ? "" : " ", $sformatf("%0d", record.tracks[t].g)};
    return text == "" ? "none" : text;
  endfunction

  function automatic int words_differing(tsp_record first, tsp_record second);
    int count;
    count = 0;
    for (int w = 0; w < RECORD_CYCLES; w++)
      if (first.word[w] != second.word[w]) count++;
    return count;
  endfunction

  // Set up one sweep: its stubs, its two tables and the legal records of both directions
  task automatic prepare_sweep(int sweep);
    int boundary;
    int upper;
    bit three_roads;
    tsp_tables changed;
    tsp_record record_zero;
    tsp_record record_changed;
    string expected_zero;
    string expected_changed;

    boundary = sweep / 2;
    three_roads = sweep % 2 == 1;
    upper = (boundary + 1) * phi0_bins;
    sweep_address[sweep] = shift_addr(three_roads ? boundary + 1 : boundary, PT_BIN);
    sweep_value[sweep] = three_roads ? SHIFT_UP : SHIFT_DOWN;
    sweep_name[sweep] = $sformatf("q%0d/q%0d %s roads", boundary, boundary + 1, three_roads ? "three" : "two");
    case_name[2 * sweep] = $sformatf("%s, 0x%h from 0x%h to 0x%h", sweep_name[sweep], sweep_address[sweep], 12'(SHIFT_ZERO),
                                     12'(sweep_value[sweep]));
    case_name[2 * sweep + 1] = $sformatf("%s, 0x%h from 0x%h to 0x%h", sweep_name[sweep], sweep_address[sweep],
                                         12'(sweep_value[sweep]), 12'(SHIFT_ZERO));
    plan_sweep(sweep);

    changed = tables.clone();
    changed.write(sweep_address[sweep], sweep_value[sweep]);
    legal_old[2 * sweep] = predict_record(tables, FORWARD_EVENT);
    legal_new[2 * sweep] = predict_record(changed, FORWARD_EVENT);
    legal_old[2 * sweep + 1] = predict_record(changed, BACK_EVENT);
    legal_new[2 * sweep + 1] = predict_record(tables, BACK_EVENT);

    // Check the model keeps the bins that the case is built for
    record_zero = legal_old[2 * sweep];
    record_changed = legal_new[2 * sweep];
    expected_zero = three_roads ? $sformatf("%0d", upper) : $sformatf("%0d", upper - 1);
    expected_changed = three_roads ? $sformatf("%0d %0d", upper - 1, upper + 1) : $sformatf("%0d", upper);
    if (bins_text(record_zero) != expected_zero || bins_text(record_changed) != expected_changed)
      fail($sformatf("case %s: the model keeps bins %s and %s, not %s and %s", sweep_name[sweep], bins_text(record_zero),
                     bins_text(record_changed), expected_zero, expected_changed));

    // Check the two legal records differ
    for (int direction = 0; direction < 2; direction++) begin
      if (words_differing(legal_old[2 * sweep + direction], legal_new[2 * sweep + direction]) == 0)
        fail($sformatf("case %0d (%s): the old and new values give the same record", 2 * sweep + direction + 1,
                       case_name[2 * sweep + direction]));
    end
    $display("shift write: sweep %0d of %0d, %s: SHIFT 0x%h holds 0x%h or 0x%h, kept bins %s or %s, legal records differ in %0d and %0d words",
             sweep + 1, SWEEPS, sweep_name[sweep], sweep_address[sweep], 12'(SHIFT_ZERO), 12'(sweep_value[sweep]),
             bins_text(record_zero), bins_text(record_changed), words_differing(legal_old[2 * sweep], legal_new[2 * sweep]),
             words_differing(legal_old[2 * sweep + 1], legal_new[2 * sweep + 1]));
  endtask

  // Judge one record against the two legal ones
  function automatic string word_hex(logic [64:0] word);
    if (word === 65'h0) return "none";
    if (word[64] === 1'b1) return $sformatf("%h", word[63:0]);
    return $sformatf("valid %b data %h", word[64], word[63:0]);
  endfunction

  // Bins of the track headers in a record as seen
  function automatic string got_bins_text(record_words_t got);
    string text;
    text = "";
    for (int w = 0; w < RECORD_CYCLES; w++)
      if (got[w][64] === 1'b1 && got[w][63:62] === 2'b10) text = {text, text == "" ? "" : " ", $sformatf("%0d", got[w][51:44])};
    return text == "" ? "none" : text;
  endfunction

  int details_shown;

  function automatic byte judge(int case_index, int point, record_words_t got);
    bit is_old;
    bit is_new;
    int shown;
    string message;

    is_old = 1'b1;
    is_new = 1'b1;
    for (int w = 0; w < RECORD_CYCLES; w++) begin
      if (got[w] !== legal_old[case_index].word[w]) is_old = 1'b0;
      if (got[w] !== legal_new[case_index].word[w]) is_new = 1'b0;
    end
    if (is_old) begin
      old_count[case_index]++;
      return "O";
    end
    if (is_new) begin
      new_count[case_index]++;
      return "N";
    end
    other_count[case_index]++;

    // Name the first word that matches neither record, or else the first that differs from the old one
    shown = -1;
    for (int w = 0; w < RECORD_CYCLES && shown < 0; w++)
      if (got[w] !== legal_old[case_index].word[w] && got[w] !== legal_new[case_index].word[w]) shown = w;
    for (int w = 0; w < RECORD_CYCLES && shown < 0; w++)
      if (got[w] !== legal_old[case_index].word[w]) shown = w;
    message = $sformatf("case %0d (%s), sweep point %s: got tracks at %s, word +%0d %s; legal tracks at %s, word %s (old value), or at %s, word %s (new value)",
                        case_index + 1, case_name[case_index], point_text(point), got_bins_text(got), HEADER_CYCLE + shown,
                        word_hex(got[shown]), bins_text(legal_old[case_index]), word_hex(legal_old[case_index].word[shown]),
                        bins_text(legal_new[case_index]), word_hex(legal_new[case_index].word[shown]));
    if (first_mismatch == "") first_mismatch = message;
    fail({"mismatch: ", message});

    // Show the words that differ, for the first few mismatches
    if (details_shown < DETAIL_LIMIT) begin
      details_shown++;
      for (int w = 0; w < RECORD_CYCLES; w++) begin
        if (got[w] !== legal_old[case_index].word[w] || got[w] !== legal_new[case_index].word[w])
          $display("shift write:   +%0d got %s, old %s, new %s", HEADER_CYCLE + w, word_hex(got[w]),
                   word_hex(legal_old[case_index].word[w]), word_hex(legal_new[case_index].word[w]));
      end
    end
    return "X";
  endfunction

  // Run one point of one sweep: reset, the events, the write there and the write back
  int resets;

  task automatic run_point(int sweep, int point);
    longint release_cycle;
    longint forward_edge;
    longint forward_cycle;
    longint start;
    logic [31:0] rdata;
    logic error;
    longint sampled_cycle;
    byte result [2];

    // Reset the clk domain, which keeps the tables
    @(negedge clk);
    first_slot = -1;
    rst_n = 1'b0;
    #(RESET_LENGTH);
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    resets++;

    // Choose the sampling edge, and slot 0 so that the edge falls in cycle +point of event
    // FORWARD_EVENT and BACK_EDGES later in the same cycle of event BACK_EVENT
    forward_edge = reg_edges + REG_SETTLE;
    for (int tries = 0; tries < 100; tries++) begin
      forward_cycle = cycle_at(reg_edge_time(forward_edge));
      start = forward_cycle - FORWARD_EVENT * SLOTS - (SLOTS - 1) - point;
      if (start >= release_cycle + START_MARGIN &&
          cycle_at(reg_edge_time(forward_edge + BACK_EDGES)) == forward_cycle + (BACK_EVENT - FORWARD_EVENT) * SLOTS)
        break;
      forward_edge++;
    end
    first_slot = start;

    // Write the new value in event FORWARD_EVENT and the old one in event BACK_EVENT
    access(1'b1, sweep_address[sweep], sweep_value[sweep], forward_edge, rdata, error, sampled_cycle);
    if (error !== 1'b0) fail($sformatf("the write at point %s ended with reg_error %b", point_text(point), error));
    if (sampled_cycle != start + FORWARD_EVENT * SLOTS + SLOTS - 1 + point)
      fail($sformatf("the write meant for %s was sampled at %s", point_text(point),
                     point_text(int'(sampled_cycle - start - FORWARD_EVENT * SLOTS - SLOTS + 1))));
    if (ack_cycle >= start + BACK_EVENT * SLOTS)
      fail($sformatf("reg_ack of the write at point %s came after slot 0 of event %0d", point_text(point), BACK_EVENT));
    access(1'b1, sweep_address[sweep], SHIFT_ZERO, forward_edge + BACK_EDGES, rdata, error, sampled_cycle);
    if (error !== 1'b0) fail($sformatf("the write back at point %s ended with reg_error %b", point_text(point), error));
    if (sampled_cycle != start + BACK_EVENT * SLOTS + SLOTS - 1 + point)
      fail($sformatf("the write back meant for %s was sampled at %s", point_text(point),
                     point_text(int'(sampled_cycle - start - BACK_EVENT * SLOTS - SLOTS + 1))));
    wait (cycle >= start + WINDOW_CYCLES);

    // Judge both records
    for (int direction = 0; direction < 2; direction++) begin
      record_words_t got;
      int base;
      base = (direction == 0 ? FORWARD_EVENT : BACK_EVENT) * SLOTS + SLOTS - 1 + HEADER_CYCLE;
      for (int w = 0; w < RECORD_CYCLES; w++) got[w] = seen[base + w];
      result[direction] = judge(2 * sweep + direction, point, got);
      outcome[2 * sweep + direction][point - FIRST_POINT] = result[direction];
    end
    $display("shift write: %s, point %s: to 0x%h %s, back to 0x%h %s", sweep_name[sweep], point_text(point),
             12'(sweep_value[sweep]), outcome_text(result[0]), 12'(SHIFT_ZERO), outcome_text(result[1]));
  endtask

  function automatic string outcome_text(byte result);
    case (result)
      "O": return "old";
      "N": return "new";
      default: return "other";
    endcase
  endfunction

  // Describe a case's sweep as runs of one outcome
  function automatic string runs_text(int case_index);
    string text;
    int first;

    text = "";
    first = 0;
    for (int index = 1; index <= POINTS; index++) begin
      if (index == POINTS || outcome[case_index][index] != outcome[case_index][first]) begin
        text = {text, text == "" ? "" : ", ", outcome_text(outcome[case_index][first]), " ",
                point_text(first + FIRST_POINT)};
        if (index - 1 > first) text = {text, " to ", point_text(index - 1 + FIRST_POINT)};
        first = index;
      end
    end
    return text;
  endfunction

  // Stop a run that hangs
  initial begin
    #(WATCHDOG);
    $display("shift write: watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // Main sequence
  initial begin
    logic [31:0] id_word_read;
    logic [31:0] rdata;

    // Reset both domains
    #(RESET_LENGTH);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (REG_SETTLE + 1) @(posedge reg_clk);

    // Take P from the ID register
    read_register(12'hF00, id_word_read);
    phi0_bins = int'(id_word_read[7:0]);
    if (id_word_read[31:16] !== 16'h5453 || phi0_bins < 8 || phi0_bins > MAX_BINS) begin
      fail($sformatf("ID reads %h", id_word_read));
      phi0_bins = 16;
    end
    tables = new();
    predictor = new(phi0_bins);

    // Load the tables
    load_tables();
    $display("shift write: P = %0d, tables loaded with %0d writes, cycle %0d", phi0_bins, accesses - 1, cycle);
    $display("shift write: range of reg_req's sampling edge %s to %s (%0d clk cycles, +n is n cycles after slot 27), %0d sweeps of two directions",
             point_text(FIRST_POINT), point_text(LAST_POINT), POINTS, SWEEPS);

    // Sweep every case
    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      prepare_sweep(sweep);
      for (int point = FIRST_POINT; point <= LAST_POINT; point++) run_point(sweep, point);

      // Check the entry ends at its starting value
      read_register(sweep_address[sweep], rdata);
      if (rdata !== stored_form(sweep_address[sweep], SHIFT_ZERO))
        fail($sformatf("SHIFT %h reads %h after the sweep, not %h", sweep_address[sweep], rdata, SHIFT_ZERO));
    end

    // Report each case
    for (int case_index = 0; case_index < CASES; case_index++) begin
      $display("shift write: case %0d %s: %0d points, old %0d, new %0d, other %0d; %s", case_index + 1,
               case_name[case_index], POINTS, old_count[case_index], new_count[case_index], other_count[case_index],
               runs_text(case_index));
      if (old_count[case_index] == 0 || new_count[case_index] == 0)
        fail($sformatf("case %0d (%s): the sweep never gave the %s record", case_index + 1, case_name[case_index],
                       old_count[case_index] == 0 ? "old" : "new"));
      else if (outcome[case_index][0] != "N" || outcome[case_index][POINTS - 1] != "O")
        fail($sformatf("case %0d (%s): the range does not run from the new record to the old one", case_index + 1,
                       case_name[case_index]));
    end
    $display("shift write: %0d events sent after %0d resets, %0d register accesses, %0d cycles, %0d failures",
             events_sent, resets, accesses, cycle, failures);

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      if (first_mismatch != "") $display("BENCH FAIL first mismatch: %s", first_mismatch);
      if (first_failure != {"mismatch: ", first_mismatch}) $display("BENCH FAIL first failure: %s", first_failure);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
