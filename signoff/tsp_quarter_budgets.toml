# Phi-quarter partition against the budgets of release 1.2, which its flow reads
include = "signoff/tsp_quarter.limits.toml"
design = "designs/tsp_quarter.json"

[files]
synth = "build/synth/quarter/tsp_quarter.v"
def = "build/quarter/final/tsp_quarter.def"
gds = "build/quarter/final/tsp_quarter.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsp_quarter_budgets.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsp_quarter_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched by location in the layout flow"

# Port budgets of release 1.2, derived in doc/partition_budgets.rst (Release 1.2 split)
[[timing.port]]
name = ["vote_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
against = "mean"

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 4.0]
against = "mean"

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 4.65]
output_ns = [0.0, 6.15]
against = "mean"

[[timing.port]]
name = ["quarter_id*"]
modes = ["func"]
input_ns = [0.0, 0.5]
against = "mean"

[[timing.port]]
name = ["cand_*"]
modes = ["func"]
output_ns = [0.0, 5.75]
against = "mean"

[[timing.port]]
name = ["ghost_*"]
modes = ["func"]
input_ns = [-0.5, 4.6]
output_ns = [0.0, 4.6]
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "mean"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# The partition's bench is the top's, which holds the SRAMs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# The partition alone, to check cand_valid in every cycle and not only where the top captures it
[[extra_bench]]
top = "quarter_tb"
files = ["tb/quarter_tb.sv"]
plusargs = ["+seed=1 +quarter=0", "+seed=2 +quarter=1"]

# Unused bits of the shift-table word
[[allow]]
what = "constant_output"
names = ["cfg_rdata[3]", "cfg_rdata[7]", "cfg_rdata[11]", "cfg_rdata[12]", "cfg_rdata[13]", "cfg_rdata[14]", "cfg_rdata[15]", "cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "a shift-table word holds three 3-bit fields at [2:0], [6:4] and [10:8], and the other bits read 0 (doc/interface.rst, Register map)"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[3]", "cfg_wdata[7]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "a shift-table write ignores the bits outside the three 3-bit fields (doc/interface.rst, Register map)"

[[allow]]
what = "constant_output"
names = ["cand_data[4]"]
reason = "the column field has 5 bits for PHI0_BINS up to 20, and at PHI0_BINS = 16 a column is below 16"

# Power of the busiest copy, u_quarter2, on the sustained traffic alone
# The workload first loads the tables through the register port, which sends no hit to the
# partitions, so only its 400 events count, between the times that the bench prints.
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
