# Phi-quarter partition: sign-off configuration
include = "signoff/tsp_quarter.limits.toml"
design = "designs/tsp_quarter.json"

[files]
synth = "build/synth/quarter/tsp_quarter.v"
def = "build/quarter/final/tsp_quarter.def"
gds = "build/quarter/final/tsp_quarter.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsp_quarter_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsp_quarter_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched by location in the layout flow"

# Port budgets, derived in doc/partition_budgets.rst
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
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "mean"

[[timing.port]]
name = ["quarter_id*"]
modes = ["func"]
input_ns = [0.0, 0.5]
against = "mean"

[[timing.port]]
name = ["cand_*"]
modes = ["func"]
output_ns = [0.0, 5.0]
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
