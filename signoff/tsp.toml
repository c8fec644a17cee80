# Sector processor top level: sign-off configuration
include = "signoff/tsp.limits.toml"
design = "design.json"

[files]
synth = "build/synth/top/tsp.v"
def = "build/tsp/final/tsp.def"
gds = "build/tsp/final/tsp.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsp_shift.sdc"]

# The layout flow's copies of the SRAM abstracts give each input a gate area, so the antenna check sees those gates
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/tsp/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/tsp/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "tsp_quarter"
lef = "build/quarter/views/tsp_quarter.lef"
gds = "build/quarter/final/tsp_quarter.gds"
lib = { slow = "build/quarter/views/tsp_quarter_ss_100C_1v60.lib", typical = "build/quarter/views/tsp_quarter_tt_025C_1v80.lib", fast = "build/quarter/views/tsp_quarter_ff_n40C_1v95.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched by location in the layout flow"

[[timing.macro_pin]]
name = ["u_road_map*.u_macro/addr0*", "u_road_map*.u_macro/addr1*", "u_road_map*.u_macro/wmask0*",
        "u_hit_buffer*.u_macro/addr0*", "u_hit_buffer*.u_macro/addr1*", "u_hit_buffer*.u_macro/wmask0*"]
reason = "the SRAM views limit their address and mask pins to a 0.04 ns slew that no cell meets; the constraints hold the whole top, those pins too, to 0.5 ns"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.capture"]
modes = ["func"]
reason = "rst_n is asynchronous and enters only its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.capture"]
modes = ["func"]
reason = "reg_rst_n is asynchronous and enters only its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.capture[1]", "u_reg_reset_sync.capture[1]"]
reason = "each domain's reset state is passed to the other domain as a level through a two-flop bit_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge", "u_reg_port.request"]
reason = "request and acknowledge levels of the register port's handshake, each into a two-flop bit_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_wdata"]
to = ["u_config.access_write", "u_config.access_address", "u_config.access_wdata"]
reason = "the held request is taken when the synchronized request level is seen, and does not change until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_config.response_rdata", "u_config.response_error"]
to = ["u_reg_port.reg_rdata", "u_reg_port.reg_error"]
reason = "the held response is taken when the synchronized acknowledge level is seen, and does not change until the request falls"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_quarter*.scan_in"]
reason = "the partitions' flops take scan_in only while scan_en is 1, and scan_en is held at 0 in functional operation"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["shift"]
reason = "scan_en may change in any shift cycle, within its budget after a clk edge; the tester runs clk and reg_clk in phase at the 40 ns shift period, and constraints/tsp_shift.sdc bounds its paths into the reg_clk flops to 30 ns, the period less 10 ns for the clk insertion from which the budget counts, so a change settles there before the next reg_clk edge"

# Power on the sustained traffic alone, as for the partition
# The workload first loads the tables through the register port, so only its 400 events count.
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
