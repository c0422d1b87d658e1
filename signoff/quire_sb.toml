include = "signoff/quire_sb.limits.toml"
design = "designs/quire_sb.json"

[files]
synth = "build/quire_sb/synth/quire_sb.v"
def = "build/quire_sb/final/quire_sb.def"
gds = "build/quire_sb/final/quire_sb.gds"

[power]
# Each bank draws 1.2 mW at full rate, as the specification states, in place of the
# clock-pin energy of the macro's typical view.
macro_mw.fakeregfile_64x64 = 1.2

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/quire_sb.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/quire_sb.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Port budgets that the specification leaves to the designers. The clock phase input
# axi_clk_en takes the west edge's 430 ps, as do the scan ports in functional mode.
# In shift mode every port gets 4 ns of the 10 ns test clock, outside and inside alike.
[[timing.port]]
name = "axi_clk_en"
modes = ["func"]
input_ns = [0.0, 0.43]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.43]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.43]

[[timing.port]]
name = "st_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "lk_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "fw_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "dr_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ack_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "axi_clk_en"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
