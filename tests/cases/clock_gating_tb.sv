// Clock gating bench of tsp

`timescale 1ns / 1ps

module clock_gating_tb;
  import tsp_pkg::*;

  localparam realtime CLK_PERIOD = 8.91ns;
  localparam realtime REG_PERIOD = 50ns;
  localparam realtime RESET_LENGTH = 200ns;
  localparam realtime WATCHDOG = 2ms;
  localparam int ACCESS_TIMEOUT = 40;
  localparam int REPORT_LIMIT = 20;

  // Gates by index
  localparam int PORTS = 16;
  localparam int GATE_TABLE = 16;
  localparam int GATE_ACCESS = 17;
  localparam int GATE_LOAD = 18;
  localparam int GATE_BANK = 22;
  localparam int GATE_QUEUE = 32;
  localparam int GATE_WRITE = 33;
  localparam int GATE_MASK = 37;
  localparam int GATES = 41;

  // Values loaded into the tables
  localparam logic [31:0] TRACK_WORD = 32'h8888_8880;
  localparam logic [31:0] NOISE_WORD = 32'h8888_8888;
  localparam int WINDOW_HALF = 80;
  localparam logic [31:0] WINDOW_WORD = {8'd0, 8'(WINDOW_HALF), 4'd0, 12'd0};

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

  // Run both clocks, the register clock at an unrelated phase
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(REG_PERIOD / 2 - 3.3ns);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Count clk cycles
  int cycle;

  always @(posedge clk) cycle <= cycle + 1;

  // Failures by check
  int failures [1:4];

  task automatic report_failure(int check, string message);
    failures[check]++;
    if (failures[check] <= REPORT_LIMIT)
      $display("clock gating: check %0d FAIL at cycle %0d (%0.2f ns): %s", check, cycle, $realtime, message);
  endtask

  // Count the rising edges of every gate output and SRAM clock pin
  int gate_rises [GATES];
  int port_rises [PORTS];
  string gate_name [GATES];

  `define WATCH_GATE(INDEX, PATH, NAME) \
    always @(posedge PATH) gate_rises[INDEX]++; \
    initial gate_name[INDEX] = NAME;

  `WATCH_GATE(0, dut.u_road_map0.u_port0_gate.u_cell.GCLK, "road map 0, port 0")
  `WATCH_GATE(1, dut.u_road_map1.u_port0_gate.u_cell.GCLK, "road map 1, port 0")
  `WATCH_GATE(2, dut.u_road_map2.u_port0_gate.u_cell.GCLK, "road map 2, port 0")
  `WATCH_GATE(3, dut.u_road_map3.u_port0_gate.u_cell.GCLK, "road map 3, port 0")
  `WATCH_GATE(4, dut.u_road_map0.u_port1_gate.u_cell.GCLK, "road map 0, port 1")
  `WATCH_GATE(5, dut.u_road_map1.u_port1_gate.u_cell.GCLK, "road map 1, port 1")
  `WATCH_GATE(6, dut.u_road_map2.u_port1_gate.u_cell.GCLK, "road map 2, port 1")
  `WATCH_GATE(7, dut.u_road_map3.u_port1_gate.u_cell.GCLK, "road map 3, port 1")
  `WATCH_GATE(8, dut.u_hit_buffer0.u_write_gate.u_cell.GCLK, "hit buffer 0, port 0")
  `WATCH_GATE(9, dut.u_hit_buffer1.u_write_gate.u_cell.GCLK, "hit buffer 1, port 0")
  `WATCH_GATE(10, dut.u_hit_buffer2.u_write_gate.u_cell.GCLK, "hit buffer 2, port 0")
  `WATCH_GATE(11, dut.u_hit_buffer3.u_write_gate.u_cell.GCLK, "hit buffer 3, port 0")
  `WATCH_GATE(12, dut.u_hit_buffer0.u_read_gate.u_cell.GCLK, "hit buffer 0, port 1")
  `WATCH_GATE(13, dut.u_hit_buffer1.u_read_gate.u_cell.GCLK, "hit buffer 1, port 1")
  `WATCH_GATE(14, dut.u_hit_buffer2.u_read_gate.u_cell.GCLK, "hit buffer 2, port 1")
  `WATCH_GATE(15, dut.u_hit_buffer3.u_read_gate.u_cell.GCLK, "hit buffer 3, port 1")
  `WATCH_GATE(16, dut.u_config.u_table_gate.u_cell.GCLK, "window table")
  `WATCH_GATE(17, dut.u_config.u_access_gate.u_cell.GCLK, "access data")
  `WATCH_GATE(18, dut.u_config.g_map[0].u_load_gate.u_cell.GCLK, "road-map load, pair 0")
  `WATCH_GATE(19, dut.u_config.g_map[1].u_load_gate.u_cell.GCLK, "road-map load, pair 1")
  `WATCH_GATE(20, dut.u_config.g_map[2].u_load_gate.u_cell.GCLK, "road-map load, pair 2")
  `WATCH_GATE(21, dut.u_config.g_map[3].u_load_gate.u_cell.GCLK, "road-map load, pair 3")
  `WATCH_GATE(22, dut.u_readout.g_bank[0].g_track[0].u_gate.u_cell.GCLK, "window bank 0, track 0")
  `WATCH_GATE(23, dut.u_readout.g_bank[0].g_track[1].u_gate.u_cell.GCLK, "window bank 0, track 1")
  `WATCH_GATE(24, dut.u_readout.g_bank[0].g_track[2].u_gate.u_cell.GCLK, "window bank 0, track 2")
  `WATCH_GATE(25, dut.u_readout.g_bank[0].g_track[3].u_gate.u_cell.GCLK, "window bank 0, track 3")
  `WATCH_GATE(26, dut.u_readout.g_bank[0].g_track[4].u_gate.u_cell.GCLK, "window bank 0, track 4")
  `WATCH_GATE(27, dut.u_readout.g_bank[1].g_track[0].u_gate.u_cell.GCLK, "window bank 1, track 0")
  `WATCH_GATE(28, dut.u_readout.g_bank[1].g_track[1].u_gate.u_cell.GCLK, "window bank 1, track 1")
  `WATCH_GATE(29, dut.u_readout.g_bank[1].g_track[2].u_gate.u_cell.GCLK, "window bank 1, track 2")
  `WATCH_GATE(30, dut.u_readout.g_bank[1].g_track[3].u_gate.u_cell.GCLK, "window bank 1, track 3")
  `WATCH_GATE(31, dut.u_readout.g_bank[1].g_track[4].u_gate.u_cell.GCLK, "window bank 1, track 4")
  `WATCH_GATE(32, dut.u_readout.u_queue_gate.u_cell.GCLK, "stub-word queue")
  `WATCH_GATE(33, dut.u_hit_store.g_pair[0].u_gate.u_cell.GCLK, "hit-buffer write, pair 0")
  `WATCH_GATE(34, dut.u_hit_store.g_pair[1].u_gate.u_cell.GCLK, "hit-buffer write, pair 1")
  `WATCH_GATE(35, dut.u_hit_store.g_pair[2].u_gate.u_cell.GCLK, "hit-buffer write, pair 2")
  `WATCH_GATE(36, dut.u_hit_store.g_pair[3].u_gate.u_cell.GCLK, "hit-buffer write, pair 3")
  `WATCH_GATE(37, dut.u_hit_store.g_event[0].u_gate.u_cell.GCLK, "valid masks, event slot 0")
  `WATCH_GATE(38, dut.u_hit_store.g_event[1].u_gate.u_cell.GCLK, "valid masks, event slot 1")
  `WATCH_GATE(39, dut.u_hit_store.g_event[2].u_gate.u_cell.GCLK, "valid masks, event slot 2")
  `WATCH_GATE(40, dut.u_hit_store.g_event[3].u_gate.u_cell.GCLK, "valid masks, event slot 3")

  `define WATCH_PORT(INDEX, PATH) always @(posedge PATH) port_rises[INDEX]++;

  `WATCH_PORT(0, dut.u_road_map0.u_macro.clk0)
  `WATCH_PORT(1, dut.u_road_map1.u_macro.clk0)
  `WATCH_PORT(2, dut.u_road_map2.u_macro.clk0)
  `WATCH_PORT(3, dut.u_road_map3.u_macro.clk0)
  `WATCH_PORT(4, dut.u_road_map0.u_macro.clk1)
  `WATCH_PORT(5, dut.u_road_map1.u_macro.clk1)
  `WATCH_PORT(6, dut.u_road_map2.u_macro.clk1)
  `WATCH_PORT(7, dut.u_road_map3.u_macro.clk1)
  `WATCH_PORT(8, dut.u_hit_buffer0.u_macro.clk0)
  `WATCH_PORT(9, dut.u_hit_buffer1.u_macro.clk0)
  `WATCH_PORT(10, dut.u_hit_buffer2.u_macro.clk0)
  `WATCH_PORT(11, dut.u_hit_buffer3.u_macro.clk0)
  `WATCH_PORT(12, dut.u_hit_buffer0.u_macro.clk1)
  `WATCH_PORT(13, dut.u_hit_buffer1.u_macro.clk1)
  `WATCH_PORT(14, dut.u_hit_buffer2.u_macro.clk1)
  `WATCH_PORT(15, dut.u_hit_buffer3.u_macro.clk1)

  // Chip select that each port latched at its last rising edge
  // The macro models keep it in csb0_q and csb1_q, which their collision rule reads.
  logic [PORTS-1:0] latched_csb;

  assign latched_csb = {dut.u_hit_buffer3.u_macro.csb1_q, dut.u_hit_buffer2.u_macro.csb1_q,
                        dut.u_hit_buffer1.u_macro.csb1_q, dut.u_hit_buffer0.u_macro.csb1_q,
                        dut.u_hit_buffer3.u_macro.csb0_q, dut.u_hit_buffer2.u_macro.csb0_q,
                        dut.u_hit_buffer1.u_macro.csb0_q, dut.u_hit_buffer0.u_macro.csb0_q,
                        dut.u_road_map3.u_macro.csb1_q, dut.u_road_map2.u_macro.csb1_q,
                        dut.u_road_map1.u_macro.csb1_q, dut.u_road_map0.u_macro.csb1_q,
                        dut.u_road_map3.u_macro.csb0_q, dut.u_road_map2.u_macro.csb0_q,
                        dut.u_road_map1.u_macro.csb0_q, dut.u_road_map0.u_macro.csb0_q};

  // Event phase at the pins
  // first_slot is the cycle of slot 0 of event 0 after the last reset; epoch_valid is cleared
  // while the clk domain is in reset and set by the first strobe after it.
  bit epoch_valid;
  int first_slot;
  bit traffic_on;
  bit ever_released;
  int released_cycles;

  // Register port activity, for checks 2 and 3
  bit access_active;
  int access_idle_cycles;
  int table_clocks_in_access;

  // Per-event window-bank loads, by event number modulo 64
  int bank_loads [64];

  // Check 1 counts
  int port_stopped [PORTS];
  int port_restarts [PORTS];
  int port_seen [PORTS];
  bit port_was_stopped [PORTS];

  // Check 2 counts
  int group_clocked [GATES];
  int group_required [GATES];
  int group_idle [GATES];
  int group_mismatches [GATES];
  int group_dont_care [GATES];
  bit [GATES-1:0] expected_previous;
  bit [GATES-1:0] dont_care_previous;
  bit compare_armed;
  int queue_sends;
  int lost_sends;

  // Check 3 counts
  int quiet_cycles;
  int quiet_port0_clocks;

  // Check 4 counts
  int headers_seen;
  int stub_words_seen;
  int tracks_seen;
  int reads_compared;
  int next_event_number;
  int header_gap;

  // Sample every group once a cycle, in the middle of the cycle
  always @(negedge clk) begin
    bit [GATES-1:0] expected;
    bit [GATES-1:0] dont_care;
    bit [GATES-1:0] rose;
    bit in_reset;
    bit reset_known;
    bit enable;
    int since;
    int event_index;

    for (int gate = 0; gate < GATES; gate++) begin
      rose[gate] = gate_rises[gate] != gate_rise_seen[gate];
      gate_rise_seen[gate] = gate_rises[gate];
    end

    // An unknown synchronizer output before the first reset leaves every group unchecked
    in_reset = dut.rst_sync_n !== 1'b1;
    reset_known = !$isunknown(dut.rst_sync_n);
    // The synchronous reset clears the pipeline only at the end of its first cycle
    if (in_reset) begin
      if (released_cycles == 0) epoch_valid = 1'b0;
      if (released_cycles > 0 && ever_released) begin
        lost_sends += queue_sends - stub_words_seen;
        queue_sends = stub_words_seen;
      end
      released_cycles = 0;
    end else begin
      released_cycles++;
      if (released_cycles == 1) ever_released = 1'b1;
    end

    // Take the event phase from the first strobe after a reset
    if (!in_reset && stub_strobe === 1'b1 && !epoch_valid) begin
      epoch_valid = 1'b1;
      first_slot = cycle;
      next_event_number = 0;
      foreach (bank_loads[index]) bank_loads[index] = 0;
    end else if (epoch_valid && stub_strobe === 1'b1 && (cycle - first_slot) % SLOTS != 0) begin
      report_failure(4, $sformatf("the bench sent a strobe in slot %0d", (cycle - first_slot) % SLOTS));
    end

    // Compare last cycle's gate edges with last cycle's enable conditions
    if (compare_armed) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if (gate == GATE_TABLE || !dont_care_previous[gate]) begin
          if (rose[gate]) group_clocked[gate]++;
          else group_idle[gate]++;
        end
        if (dont_care_previous[gate]) begin
          group_dont_care[gate]++;
        end else begin
          if (expected_previous[gate]) group_required[gate]++;
          if (rose[gate] != expected_previous[gate]) begin
            group_mismatches[gate]++;
            report_failure(2, $sformatf("%s %s at the end of cycle %0d", gate_name[gate],
                                        rose[gate] ? "clocked, but not required" : "not clocked, but required",
                                        cycle - 1));
          end
        end
      end
    end

    // Check each SRAM port that did not clock holds chip select high
    if (ever_released) begin
      for (int port = 0; port < PORTS; port++) begin
        port_seen[port]++;
        if (port_rises[port] != port_rise_seen[port]) begin
          if (port_was_stopped[port]) port_restarts[port]++;
          port_was_stopped[port] = 1'b0;
        end else begin
          port_stopped[port]++;
          port_was_stopped[port] = 1'b1;
          if (latched_csb[port] !== 1'b1)
            report_failure(1, $sformatf("%s stopped with chip select %b latched", gate_name[port], latched_csb[port]));
        end
      end
    end
    for (int port = 0; port < PORTS; port++) port_rise_seen[port] = port_rises[port];

    // Check road-map port 0 stays stopped during traffic without register accesses
    if (access_active) access_idle_cycles = 0;
    else access_idle_cycles++;
    if (traffic_on && epoch_valid && released_cycles > 4 && access_idle_cycles > 4) begin
      quiet_cycles++;
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (rose[pair]) begin
          quiet_port0_clocks++;
          report_failure(3, $sformatf("road map %0d, port 0 clocked during traffic without a register access", pair));
        end
      end
    end

    // Count window-table clocks against the register accesses
    if (rose[GATE_TABLE] && compare_armed) begin
      if (access_active) table_clocks_in_access++;
      else report_failure(2, "window table clocked outside a register access");
    end

    // Enable conditions of this cycle, from the specification's table
    expected = '0;
    dont_care = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      expected[pair] = dut.map_pending[pair] === 1'b1 || enable_before[pair] || in_reset;
      expected[4 + pair] = dut.lookup_enable[pair] === 1'b1 || enable_before[4 + pair] || in_reset;
      expected[8 + pair] = dut.lookup_done[pair] === 1'b1 || enable_before[8 + pair] || in_reset;
      expected[12 + pair] = dut.read_enable === 1'b1 || enable_before[12 + pair] || in_reset;
      enable_before[pair] = dut.map_enable[pair] === 1'b1;
      enable_before[4 + pair] = dut.lookup_enable[pair] === 1'b1;
      enable_before[8 + pair] = dut.lookup_done[pair] === 1'b1;
      enable_before[12 + pair] = dut.read_enable === 1'b1;
      if (!ever_released && ($isunknown(dut.map_enable[pair]) || $isunknown(dut.map_pending[pair]) || $isunknown(dut.lookup_enable[pair]) ||
                             $isunknown(dut.lookup_done[pair]) || $isunknown(dut.read_enable))) begin
        dont_care[pair] = 1'b1;
        dont_care[4 + pair] = 1'b1;
        dont_care[8 + pair] = 1'b1;
        dont_care[12 + pair] = 1'b1;
      end
    end

    // The acting step of a window write is checked per access, not by cycle
    dont_care[GATE_TABLE] = 1'b1;

    expected[GATE_ACCESS] = dut.u_config.access_start === 1'b1;
    for (int pair = 0; pair < PAIRS; pair++) begin
      expected[GATE_LOAD + pair] = dut.u_config.map_request[pair] === 1'b1;
      expected[GATE_WRITE + pair] = dut.pair_valid[pair] === 1'b1;
    end
    for (int slot_index = 0; slot_index < 4; slot_index++)
      expected[GATE_MASK + slot_index] = dut.event_slot === 2'(slot_index);

    // Window bank b, track t loads in cycle +12+t of an event of parity b that has track t
    for (int track = 0; track < TRACKS; track++) begin
      since = cycle - first_slot - (SLOTS - 1) - 12 - track;
      if (epoch_valid && since >= 0 && since % SLOTS == 0) begin
        event_index = since / SLOTS;
        enable = dut.u_readout.new_track_valid === 1'b1;
        expected[GATE_BANK + 5 * (event_index % 2) + track] = enable;
        if (enable) bank_loads[event_index % 64]++;
      end
    end

    enable = dut.u_readout.send === 1'b1 || (|dut.u_readout.arriving) === 1'b1;
    expected[GATE_QUEUE] = enable;
    if (dut.u_readout.send === 1'b1) queue_sends++;

    // Leave the enables unchecked until the reset has reached the logic
    if (!ever_released) begin
      for (int gate = GATE_ACCESS; gate < GATES; gate++)
        if (in_reset && $isunknown({dut.u_config.access_start, dut.u_config.map_request, dut.pair_valid,
                                    dut.event_slot, dut.u_readout.new_track_valid, dut.u_readout.send, dut.u_readout.arriving}))
          dont_care[gate] = 1'b1;
    end

    if (!reset_known) dont_care = '1;
    expected_previous = expected;
    dont_care_previous = dont_care;
    if (in_reset && reset_known) compare_armed = 1'b1;
  end

  int gate_rise_seen [GATES];
  int port_rise_seen [PORTS];
  bit [GATES-1:0] enable_before;

  // Check the records: event numbers, header cycle and window loads
  always @(negedge clk) begin
    int since;
    int event_index;
    int track_count;

    if (trk_valid === 1'b1 && trk_data[63:62] == 2'b01) begin
      headers_seen++;
      track_count = int'(trk_data[49:47]);
      tracks_seen += track_count;
      if (!epoch_valid) begin
        report_failure(4, "event header while no event runs");
      end else begin
        since = cycle - first_slot - (SLOTS - 1) - 19;
        event_index = since / SLOTS;
        if (since < 0 || since % SLOTS != 0)
          report_failure(4, $sformatf("event header %0d cycles after an event's +19", since % SLOTS));
        if (int'(trk_data[61:50]) != next_event_number % 4096)
          report_failure(4, $sformatf("event number %0d, expected %0d", trk_data[61:50], next_event_number % 4096));
        if (since >= 0 && bank_loads[event_index % 64] != track_count)
          report_failure(2, $sformatf("event %0d has %0d tracks but loaded %0d windows", event_index,
                                      track_count, bank_loads[event_index % 64]));
        if (since >= 0) bank_loads[event_index % 64] = 0;
        next_event_number = int'(trk_data[61:50]) + 1;
      end
    end
    if (trk_valid === 1'b1 && trk_data[63:62] == 2'b11) stub_words_seen++;
    if ($isunknown(trk_valid) && ever_released) report_failure(4, "trk_valid is unknown");
  end

  // Register accesses
  logic [31:0] road_map_model [PAIRS][512];
  bit road_map_written [PAIRS][512];
  logic [31:0] window_model [64];
  logic [31:0] shift_model [32];
  int accesses;
  int window_writes;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output logic error);
    int waited;
    bit window_write;

    window_write = write && address[11:6] == 6'b1010_00;
    @(posedge reg_clk);
    access_active = 1'b1;
    table_clocks_in_access = 0;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACCESS_TIMEOUT);
    rdata = reg_rdata;
    error = reg_error;
    if (reg_ack !== 1'b1) report_failure(4, $sformatf("no reg_ack within %0d reg_clk cycles at address %h", ACCESS_TIMEOUT, address));
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACCESS_TIMEOUT);
    @(negedge clk);
    access_active = 1'b0;
    accesses++;
    if (window_write) window_writes++;

    // Check the window table was clocked exactly for the window writes
    if (window_write && !error && table_clocks_in_access != 1)
      report_failure(2, $sformatf("window write to %h clocked the window table %0d times", address, table_clocks_in_access));
    if (window_write && error && table_clocks_in_access > 1)
      report_failure(2, $sformatf("refused window write to %h clocked the window table %0d times", address, table_clocks_in_access));
    if (!window_write && table_clocks_in_access != 0)
      report_failure(2, $sformatf("access %s %h clocked the window table %0d times", write ? "write" : "read",
                                  address, table_clocks_in_access));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;

    access(1'b1, address, data, rdata, error);
    if (error !== 1'b0) report_failure(4, $sformatf("write to %h ended with reg_error %b", address, error));
  endtask

  task automatic read_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] rdata;
    logic error;

    access(1'b0, address, '0, rdata, error);
    reads_compared++;
    if (error !== 1'b0) report_failure(4, $sformatf("read of %h ended with reg_error %b", address, error));
    else if ((rdata & mask) !== (expected & mask) || (rdata & ~mask) !== '0)
      report_failure(4, $sformatf("read of %h gave %h, expected %h", address, rdata, expected & mask));
  endtask

  function automatic logic [11:0] road_map_address(int pair, int odd, int module_number, int bend);
    return 12'(pair * 512 + odd * 256 + module_number * 16 + bend);
  endfunction

  task automatic load_tables();
    for (int quarter_bin = 0; quarter_bin < 32; quarter_bin++) begin
      shift_model[quarter_bin] = '0;
      write_register(12'h800 + 12'(quarter_bin), '0);
    end
    for (int entry = 0; entry < 64; entry++) begin
      window_model[entry] = WINDOW_WORD;
      write_register(12'hA00 + 12'(entry), WINDOW_WORD);
    end
    for (int pair = 0; pair < PAIRS; pair++)
      for (int odd = 0; odd < 2; odd++)
        for (int module_number = 0; module_number < 2; module_number++)
          for (int bend = 0; bend < 2; bend++) begin
            logic [11:0] address;
            address = road_map_address(pair, odd, module_number, bend);
            road_map_model[pair][address[8:0]] = module_number == 0 ? TRACK_WORD : NOISE_WORD;
            road_map_written[pair][address[8:0]] = 1'b1;
            write_register(address, road_map_model[pair][address[8:0]]);
          end
    $display("clock gating: loaded 32 shifts, 64 windows and 32 road-map words");
  endtask

  task automatic read_tables();
    for (int quarter_bin = 0; quarter_bin < 32; quarter_bin++)
      read_register(12'h800 + 12'(quarter_bin), shift_model[quarter_bin], 32'h0000_0777);
    for (int entry = 0; entry < 64; entry++)
      read_register(12'hA00 + 12'(entry), window_model[entry], 32'h00FF_0FFF);
    for (int pair = 0; pair < PAIRS; pair++)
      for (int address = 0; address < 512; address++)
        if (road_map_written[pair][address])
          read_register(12'(pair * 512 + address), road_map_model[pair][address], 32'hFFFF_FFFF);
  endtask

  // Rewrite and read entries at random while events run
  task automatic register_burst(int count);
    for (int index = 0; index < count; index++) begin
      int pair;
      int entry;
      logic [11:0] address;
      logic [31:0] rdata;
      logic error;

      pair = $urandom_range(PAIRS - 1);
      entry = $urandom_range(63);
      address = road_map_address(pair, $urandom_range(1), $urandom_range(1), $urandom_range(1));
      case ($urandom_range(5))
        0: write_register(address, road_map_model[pair][address[8:0]]);
        1: read_register(address, road_map_model[pair][address[8:0]], 32'hFFFF_FFFF);
        2: write_register(12'hA00 + 12'(entry), window_model[entry]);
        3: read_register(12'hA00 + 12'(entry), window_model[entry], 32'h00FF_0FFF);
        4: read_register(12'h800 + 12'(entry % 32), shift_model[entry % 32], 32'h0000_0777);
        default: begin
          access(1'b0, 12'hE00 + 12'(entry), '0, rdata, error);
          if (error !== 1'b1) report_failure(4, $sformatf("unmapped read of %h gave no reg_error", 12'hE00 + 12'(entry)));
        end
      endcase
      repeat ($urandom_range(3)) @(posedge reg_clk);
    end
  endtask

  // Stub traffic
  logic [31:0] plan_data [SLOTS][LAYERS];
  bit plan_valid [SLOTS][LAYERS];
  int events_sent;
  int heavy_events;
  int light_events;

  function automatic logic [31:0] make_stub(int module_number, int bend, int phi);
    return {4'(module_number), 4'(bend), 12'(phi), 12'($urandom_range(4095))};
  endfunction

  // Place one stub of layer in a free slot of its parity
  function automatic bit place_stub(int layer, logic [31:0] stub);
    int start;
    start = $urandom_range(13);
    for (int step = 0; step < 14; step++) begin
      int slot_index;
      slot_index = 2 * ((start + step) % 14) + layer % 2;
      if (!plan_valid[slot_index][layer]) begin
        plan_valid[slot_index][layer] = 1'b1;
        plan_data[slot_index][layer] = stub;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Plan one event: empty, a few stubs without a track, one track, or many tracks in full slots
  task automatic plan_event();
    int kind;
    int tracks;
    int track_bins [6];

    foreach (plan_valid[slot_index, layer]) plan_valid[slot_index][layer] = 1'b0;
    kind = $urandom_range(9);
    if (kind < 2) begin
      light_events++;
    end else if (kind < 4) begin
      light_events++;
      repeat ($urandom_range(1, 4))
        void'(place_stub($urandom_range(LAYERS - 1), make_stub(1, $urandom_range(1), $urandom_range(4095))));
    end else if (kind < 6) begin
      light_events++;
      track_bins[0] = $urandom_range(4 * PHI0_BINS - 1);
      for (int layer = 0; layer < LAYERS; layer++)
        void'(place_stub(layer, make_stub(0, $urandom_range(1), track_bins[0] * 64 + $urandom_range(63))));
    end else begin
      heavy_events++;
      tracks = $urandom_range(5, 6);
      for (int track = 0; track < tracks; track++) begin
        track_bins[track] = 2 + 10 * track + $urandom_range(5);
        for (int layer = 0; layer < LAYERS; layer++)
          void'(place_stub(layer, make_stub(0, $urandom_range(1), track_bins[track] * 64 + $urandom_range(63))));
      end
      for (int layer = 0; layer < LAYERS; layer++) begin
        for (int slot_index = layer % 2; slot_index < SLOTS; slot_index += 2) begin
          if (!plan_valid[slot_index][layer]) begin
            int phi;
            phi = $urandom_range(1) ? track_bins[$urandom_range(tracks - 1)] * 64 - WINDOW_HALF + $urandom_range(2 * WINDOW_HALF)
                                    : $urandom_range(4095);
            if (phi < 0) phi = 0;
            if (phi > 4095) phi = 4095;
            plan_valid[slot_index][layer] = 1'b1;
            plan_data[slot_index][layer] = make_stub(1, $urandom_range(1), phi);
          end
        end
      end
    end
  endtask

  // Send events back to back, every 28 cycles from the first strobe, while the driver is on
  // Between requested events the driver sends empty events, so the event phase never moves.
  bit driver_on;
  bit driver_seeded;
  int driver_seed;
  int driver_slot;
  int events_wanted;

  always @(posedge clk) begin
    if (!driver_on) begin
      driver_slot = 0;
      stub_strobe <= 1'b0;
      stub_valid <= '0;
      stub_data <= '0;
    end else begin
      if (!driver_seeded) begin
        void'($urandom(driver_seed));
        driver_seeded = 1'b1;
      end
      if (driver_slot == 0) begin
        if (events_wanted > 0) plan_event();
        else foreach (plan_valid[slot_index, layer]) plan_valid[slot_index][layer] = 1'b0;
      end
      stub_strobe <= driver_slot == 0;
      for (int layer = 0; layer < LAYERS; layer++) begin
        stub_valid[layer] <= plan_valid[driver_slot][layer];
        stub_data[32 * layer +: 32] <= plan_valid[driver_slot][layer] ? plan_data[driver_slot][layer] : 32'h0;
      end
      driver_slot = (driver_slot + 1) % SLOTS;
      if (driver_slot == 0 && events_wanted > 0) begin
        events_wanted--;
        events_sent++;
      end
    end
  end

  task automatic run_events(int count);
    events_wanted = count;
    driver_on = 1'b1;
    traffic_on = 1'b1;
    wait (events_wanted == 0);
  endtask

  // Stop a run that hangs
  initial begin
    #(WATCHDOG);
    $display("clock gating: watchdog expired after %0.0f ns at cycle %0d", $realtime, cycle);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Main sequence
  initial begin
    int seed;
    string reason;
    bit pass;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    driver_seed = seed + 1000;
    $display("clock gating: seed %0d", seed);

    // Reset both domains, then load and read the tables while no event runs
    #(RESET_LENGTH);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (6) @(posedge reg_clk);
    load_tables();
    read_tables();
    $display("clock gating: tables read back, %0d accesses, cycle %0d", accesses, cycle);

    // Run events without register accesses, then with them
    run_events(30);
    $display("clock gating: 30 events without register accesses, cycle %0d", cycle);
    fork
      run_events(50);
      register_burst(60);
    join
    $display("clock gating: 50 events with register accesses, %0d accesses, cycle %0d", accesses, cycle);
    run_events(20);

    // Reset the clk domain in mid-event, then start events again
    fork
      run_events(3);
      begin
        repeat (2 * SLOTS + 11) @(posedge clk);
        rst_n <= 1'b0;
      end
    join
    driver_on = 1'b0;
    traffic_on = 1'b0;
    #(RESET_LENGTH);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);
    $display("clock gating: clk domain reset in mid-event, cycle %0d", cycle);

    // Run again after the reset, with accesses, and read everything back
    fork
      run_events(40);
      begin
        register_burst(30);
        read_tables();
      end
    join
    run_events(3);
    driver_on = 1'b0;
    traffic_on = 1'b0;
    repeat (2 * SLOTS) @(posedge clk);
    $display("clock gating: %0d events sent (%0d heavy, %0d light), %0d register accesses, %0d cycles",
             events_sent, heavy_events, light_events, accesses, cycle);

    // Report each check
    pass = 1'b1;
    reason = "";
    for (int port = 0; port < PORTS; port++) begin
      $display("check 1 %-22s: %6d cycles seen, %6d stopped, %5d restarts", gate_name[port],
               port_seen[port], port_stopped[port], port_restarts[port]);
      if (port_stopped[port] < 1 || port_restarts[port] < 1) begin
        pass = 1'b0;
        reason = {reason, $sformatf(" %s never stopped and restarted;", gate_name[port])};
      end
    end
    $display("check 1: %0d failures", failures[1]);
    for (int gate = 0; gate < GATES; gate++) begin
      $display("check 2 %-26s: clocked %6d, required %6d, idle %6d, mismatches %0d%s", gate_name[gate],
               group_clocked[gate], group_required[gate], group_idle[gate], group_mismatches[gate],
               gate == GATE_TABLE ? $sformatf(", checked per access (%0d window writes)", window_writes) : "");
      if (group_clocked[gate] < 1 || group_idle[gate] < 1) begin
        pass = 1'b0;
        reason = {reason, $sformatf(" %s not both clocked and idle;", gate_name[gate])};
      end
    end
    $display("check 2: %0d failures, %0d queue sends against %0d stub words, %0d sends cut by the reset",
             failures[2], queue_sends + lost_sends, stub_words_seen, lost_sends);
    if (queue_sends != stub_words_seen) begin
      failures[2]++;
      reason = {reason, " queue sends differ from the stub words sent;"};
    end
    if (window_writes < 1) begin
      pass = 1'b0;
      reason = {reason, " no window write;"};
    end
    $display("check 3: %0d quiet cycles with traffic, %0d road-map port 0 clocks in them, %0d failures",
             quiet_cycles, quiet_port0_clocks, failures[3]);
    if (quiet_cycles < 20 * SLOTS) begin
      pass = 1'b0;
      reason = {reason, " too few quiet cycles;"};
    end
    $display("check 4: %0d event headers, %0d tracks, %0d stub words, %0d reads compared, %0d failures",
             headers_seen, tracks_seen, stub_words_seen, reads_compared, failures[4]);
    if (headers_seen < 100 || tracks_seen < 100 || stub_words_seen < 100 || reads_compared < 200) begin
      pass = 1'b0;
      reason = {reason, " too few headers, tracks, stub words or reads;"};
    end
    for (int check = 1; check <= 4; check++) begin
      if (failures[check] != 0) begin
        pass = 1'b0;
        reason = {reason, $sformatf(" check %0d failed %0d times;", check, failures[check])};
      end
    end
    if (pass) $display("BENCH PASS");
    else $display("BENCH FAIL%s", reason);
    $finish;
  end

endmodule
