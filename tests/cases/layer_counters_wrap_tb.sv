// Layer counter wrap-around testbench

module layer_counters_wrap_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LAYERS = 8;
  localparam int SLOTS = 28;
  localparam real REG_PERIOD = 50.0;
  localparam int REG_TIMEOUT = 60;
  localparam logic [11:0] ID_ADDR = 12'hF00;
  localparam logic [11:0] LAYER_STUBS_ADDR = 12'hF20;

  // Start values and stubs per layer: layers 2 and 5 wrap, layers 0 and 7 carry into bits 31 and 16,
  // and the others get no stub and must keep their values. A second round starts from the complements.
  localparam logic [31:0] START [LAYERS] = '{32'h7FFF_FFFF, 32'hA5A5_5A5A, 32'hFFFF_FFFE, 32'hFFFF_FFFF,
                                             32'h0123_4567, 32'hFFFF_FFF0, 32'h5A5A_A5A5, 32'h0000_FFFF};
  localparam int STUBS [LAYERS] = '{3, 0, 4, 0, 0, 18, 0, 2};
  localparam logic [31:0] FINAL [LAYERS] = '{32'h8000_0002, 32'hA5A5_5A5A, 32'h0000_0002, 32'hFFFF_FFFF,
                                             32'h0123_4567, 32'h0000_0002, 32'h5A5A_A5A5, 32'h0001_0001};

  // Ports

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [255:0] stub_data = '0;
  logic [7:0] stub_valid = '0;
  logic stub_strobe = 1'b0;
  logic [63:0] trk_data;
  logic trk_valid;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_error;
  logic scan_en = 1'b0;
  logic [55:0] scan_in = '0;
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real clk_period = 8.91;
  int checks = 0;
  int failures = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("[%0.1f ns] FAIL %s", $realtime, message);
    end
  endfunction

  // Events and stubs

  // Every event gets its strobe, and each layer sends its remaining stubs in the slots of its parity
  bit events_on = 1'b0;
  int slot = 0;
  int remaining [LAYERS];
  int sent [LAYERS];

  initial foreach (remaining[layer]) begin
    remaining[layer] = 0;
    sent[layer] = 0;
  end

  always @(negedge clk) begin
    stub_strobe = 1'b0;
    stub_valid = '0;
    stub_data = {8{$urandom()}};
    if (events_on) begin
      stub_strobe = slot == 0;
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (remaining[layer] > 0 && layer % 2 == slot % 2) begin
          stub_valid[layer] = 1'b1;
          remaining[layer]--;
          sent[layer]++;
        end
      end
      slot = (slot + 1) % SLOTS;
    end
  end

  // Register port

  task automatic reg_read(logic [11:0] addr, output logic [31:0] value);
    int waited = 0;
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = addr;
    reg_wdata = $urandom();
    reg_req = 1'b1;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    value = reg_rdata;
    check(reg_ack === 1'b1, $sformatf("no reg_ack within %0d reg_clk cycles for a read of %h", REG_TIMEOUT, addr));
    check(reg_error === 1'b0, $sformatf("read of %h ended with reg_error", addr));
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack === 1'b1 && waited < 6) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  task automatic check_counters(logic [31:0] expected [LAYERS], string what);
    for (int layer = 0; layer < LAYERS; layer++) begin
      logic [31:0] value;
      reg_read(LAYER_STUBS_ADDR + 12'(layer), value);
      check(value === expected[layer], $sformatf("%s: LAYER_STUBS %0d reads %h, expected %h", what, layer, value,
                                                 expected[layer]));
      $display("[%0.1f ns] %s: LAYER_STUBS %0d = %h", $realtime, what, layer, value);
    end
  endtask

  // Watchdog

  initial begin
    #(200000.0 * 1ns);
    $display("watchdog: the run did not finish within 200 us");
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // Main sequence

  initial begin
    logic [31:0] id_value;
    logic [31:0] zeros [LAYERS];
    logic [LAYERS-1:0][31:0] start_vector;
    int total = 0;

    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.91;
    foreach (zeros[layer]) zeros[layer] = '0;
    fork
      forever #((clk_period / 2.0) * 1ns) clk = ~clk;
      begin
        #(13.7 * 1ns);
        forever #((REG_PERIOD / 2.0) * 1ns) reg_clk = ~reg_clk;
      end
    join_none

    // Reset both domains
    #(300.0 * 1ns);
    reg_rst_n = 1'b1;
    #(2.3 * 1ns);
    rst_n = 1'b1;
    repeat (10) @(negedge reg_clk);
    reg_read(ID_ADDR, id_value);
    check(id_value[31:16] == 16'h5453, $sformatf("ID reads %h", id_value));
    check_counters(zeros, "after reset");

    // Start the events
    @(negedge clk);
    events_on = 1'b1;
    repeat (2 * SLOTS) @(negedge clk);

    // Run the start values, then their complements, so that every counter bit is seen at 0 and at 1
    for (int round = 0; round < 2; round++) begin
      logic [31:0] start [LAYERS];
      logic [31:0] expected [LAYERS];
      foreach (START[layer]) begin
        start[layer] = round == 0 ? START[layer] : ~START[layer];
        expected[layer] = start[layer] + 32'(STUBS[layer]);
        start_vector[layer] = start[layer];
      end
      if (round == 0) foreach (FINAL[layer]) check(expected[layer] == FINAL[layer], $sformatf("layer %0d: final value %h in the table, %h from the start value",
                                                                                              layer, FINAL[layer], expected[layer]));

      // Load the counters with no stub in flight
      $display("[%0.1f ns] round %0d: forcing the counters to their start values", $realtime, round);
      force dut.u_config.layer_stubs = start_vector;
      repeat (2) @(posedge clk);
      @(negedge clk);
      release dut.u_config.layer_stubs;
      repeat (4) @(negedge clk);
      check_counters(start, $sformatf("round %0d start", round));

      // Send the stubs and let the last of them reach the counters
      total = 0;
      foreach (STUBS[layer]) begin
        remaining[layer] = STUBS[layer];
        sent[layer] = 0;
        total += STUBS[layer];
      end
      $display("[%0.1f ns] round %0d: sending %0d stubs", $realtime, round, total);
      while (remaining.sum() != 0) @(negedge clk);
      repeat (16) @(negedge clk);
      foreach (STUBS[layer]) check(sent[layer] == STUBS[layer], $sformatf("layer %0d sent %0d stubs of %0d", layer, sent[layer],
                                                                          STUBS[layer]));
      check_counters(expected, $sformatf("round %0d end", round));
    end

    $display("%0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d failures", failures);
    end
  end

endmodule
