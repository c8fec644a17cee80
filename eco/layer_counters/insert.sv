// Layer counters, inserted logic

module layer_counters_insert (
  input  logic clk,
  input  logic retime_n,
  input  logic scan_en,
  input  logic [7:0] valid_q,
  input  logic running,
  input  logic strobe_q,
  input  logic odd_slot,
  input  logic [1:0] state,
  input  logic [1:0] step,
  input  logic access_write,
  input  logic [11:0] access_address,
  input  logic read_zero,
  input  logic read_zero_next,
  input  logic read_error_next,
  input  logic [31:0] rdata_next,
  output logic read_zero_eco,
  output logic read_error_eco,
  output logic [31:0] rdata_eco
);

  logic rst_n;
  logic in_event;
  logic decode_step;
  logic last_step;
  logic is_stubs;
  logic read_stubs;
  logic [7:0] layer_accept;
  logic [7:0][31:0] layer_stubs;
  logic [31:0] stubs_read;

  // Rebuild the block's reset and the access steps
  // The state codes are those of tsp_config: WAIT_LOW 0, IDLE 1, BUSY 2.
  assign rst_n = retime_n | scan_en;
  assign in_event = running | strobe_q;
  assign decode_step = (state == 2'd2) && (step == 2'd0);
  assign last_step = (state == 2'd2) && (step == 2'd3);
  assign is_stubs = (access_address[11:3] == 9'b1111_0010_0);

  // Accept bits beside the input stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_accept <= '0;
    end else begin
      for (int layer = 0; layer < 8; layer++) begin
        layer_accept[layer] <= in_event & valid_q[layer] & (odd_slot == layer[0]);
      end
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_stubs <= '0;
    end else begin
      for (int layer = 0; layer < 8; layer++) begin
        layer_stubs[layer] <= layer_stubs[layer] + 32'(layer_accept[layer]);
      end
    end
  end

  // Decoded read source
  always_ff @(posedge clk) begin
    if (decode_step) begin
      read_stubs <= is_stubs;
    end
  end

  // Gate the response registers' next state
  // Each term is zero unless a counter is being decoded or returned, so every other access keeps
  // the next state of release 1.0.
  assign stubs_read = layer_stubs[access_address[2:0]];
  assign read_zero_eco = read_zero_next & ~(decode_step & is_stubs & ~access_write);
  assign read_error_eco = read_error_next & ~(decode_step & is_stubs);
  assign rdata_eco = rdata_next | ({32{last_step & read_stubs & ~read_zero}} & stubs_read);

endmodule
