// Reset check bench of tsp

`timescale 1ns / 1ps

module reset_xcheck_tb;
  import tsp_pkg::*;

  localparam realtime CLK_PERIOD = 8.91ns;
  localparam realtime REG_PERIOD = 50ns;
  localparam realtime RESET_LENGTH = 150ns;
  localparam int EFFECT_EDGES = 3;
  localparam int IDLE_CYCLES = 300;
  localparam int ACCESS_TIMEOUT = 40;
  localparam logic [31:0] ID_VALUE = {16'h5453, 8'd0, 8'(PHI0_BINS)};

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n;
  logic reg_rst_n;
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

  int clk_checked;
  int reg_checked;
  int failures;
  bit clk_checking;
  bit reg_checking;

  // Stubs and scan stay idle
  tsp dut (
    .clk(clk),
    .rst_n(rst_n),
    .stub_data('0),
    .stub_valid('0),
    .stub_strobe(1'b0),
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

  task automatic report_failure(string message);
    failures++;
    if (failures <= 10) $display("reset xcheck: FAIL at %0.2f ns: %s", $realtime, message);
  endtask

  // Check the clk outputs once the reset has reached them
  initial begin
    @(negedge rst_n);
    repeat (EFFECT_EDGES) @(posedge clk);
    clk_checking = 1'b1;
    forever begin
      @(negedge clk);
      clk_checked++;
      if ($isunknown(trk_valid)) report_failure("trk_valid is unknown");
      if ($isunknown(trk_data)) report_failure($sformatf("trk_data is unknown (%h)", trk_data));
      if (trk_valid === 1'b1) report_failure("trk_valid is high, but no event was started");
      if (trk_valid === 1'b0 && trk_data !== '0) report_failure($sformatf("trk_data is %h while trk_valid is low", trk_data));
    end
  end

  // Check the reg_clk outputs once the reset has reached them
  initial begin
    @(negedge reg_rst_n);
    repeat (EFFECT_EDGES) @(posedge reg_clk);
    reg_checking = 1'b1;
    forever begin
      @(negedge reg_clk);
      reg_checked++;
      if ($isunknown(reg_ack)) report_failure("reg_ack is unknown");
      if ($isunknown(reg_error)) report_failure("reg_error is unknown");
      if ($isunknown(reg_rdata)) report_failure($sformatf("reg_rdata is unknown (%h)", reg_rdata));
      if (reg_ack === 1'b0 && (reg_rdata !== '0 || reg_error !== 1'b0))
        report_failure($sformatf("reg_rdata %h, reg_error %b while reg_ack is low", reg_rdata, reg_error));
    end
  end

  // Make one access and return its data and error
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output logic error);
    int waited;
    @(posedge reg_clk);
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
    if (reg_ack !== 1'b1) report_failure($sformatf("no reg_ack within %0d reg_clk cycles of address %h", ACCESS_TIMEOUT, address));
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACCESS_TIMEOUT);
  endtask

  initial begin
    logic [31:0] rdata;
    logic error;

    // Assert both resets for their minimum length from an unknown state
    rst_n = 1'bx;
    reg_rst_n = 1'bx;
    #1ns;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("reset xcheck: both resets held for %0.0f ns and released", RESET_LENGTH);
    if (!clk_checking || !reg_checking) report_failure("a reset had not reached its outputs when it ended");

    // Idle without traffic
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("reset xcheck: %0d idle clk cycles, %0d clk and %0d reg_clk samples, %0d failures",
             IDLE_CYCLES, clk_checked, reg_checked, failures);

    // Read ID, clear STATUS and read EVENTS
    access(1'b0, 12'hF00, '0, rdata, error);
    $display("reset xcheck: ID reads %h, error %b", rdata, error);
    if (rdata !== ID_VALUE || error !== 1'b0) report_failure($sformatf("ID read gave %h, error %b, not %h", rdata, error, ID_VALUE));
    access(1'b1, 12'hF01, '1, rdata, error);
    $display("reset xcheck: STATUS write, error %b", error);
    if (error !== 1'b0) report_failure("STATUS write gave an error");
    access(1'b0, 12'hF02, '0, rdata, error);
    $display("reset xcheck: EVENTS reads %h, error %b", rdata, error);
    if (rdata !== '0 || error !== 1'b0) report_failure($sformatf("EVENTS read gave %h, error %b, not 0", rdata, error));
    repeat (20) @(posedge clk);

    $display("reset xcheck: %0d clk and %0d reg_clk samples checked, %0d failures", clk_checked, reg_checked, failures);
    if (clk_checked < IDLE_CYCLES || reg_checked == 0) report_failure("too few samples were checked");
    if (failures != 0) $fatal(1, "reset xcheck: %0d failures", failures);
    $display("reset xcheck: PASS");
    $finish;
  end

endmodule
