# Settings that every revision shares: models, scan, shift-mode port budgets,
# allowed structure and crossings. Bank power, modes and functional-mode budgets
# follow the speed grade (signoff/grade_*.toml).

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Port budgets that the specification leaves to the designers, in shift mode: every
# port gets 4 ns of the 10 ns test clock, outside and inside alike. Those of functional
# mode follow the speed grade (signoff/grade_*.toml).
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

# Structure
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, and both have bit 0 low"

[[allow]]
what = "unread_input"
names = ["lk_addr[0]", "lk_addr[1]", "lk_addr[2]", "lk_addr[3]", "lk_addr[4]", "lk_addr[5]", "lk_addr[6]"]
reason = "a lookup compares line addresses; the byte offset is given by lk_mask"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the registers have no protection levels, so the AXI4-Lite protection inputs are not used"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit aligned, and the two low address bits are ignored as the specification states"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1_q", "u_core_reset_axi_sync.stage1_q"]
modes = ["func"]
reason = "the core reset is asynchronous at the port and goes through a two-flop synchronizer on the core clock, and through a second one whose second stage is clocked at the AXI edges for the AXI4-Lite readies"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.stage1_q"]
modes = ["func"]
reason = "the AXI4-Lite reset is asynchronous at the port and goes through a two-flop synchronizer on the AXI clock"


# The write-combining bench: the cases of the merge pipeline that the main bench
# leaves out. Both revisions run it, and the base keeps every store on its own.
[[extra_bench]]
top = "quire_sb_combine_tb"
files = ["tb/qsb_reference.sv", "tb/quire_sb_combine_tb.sv"]
plusargs = ["+test=bypass", "+test=pick", "+test=lookup", "+test=reuse", "+test=reset", "+test=full"]

# The bench of CTRL.COMBINE_OFF. quire_sb_wc_eco1 runs its cases; the other revisions
# read bit 1 as 0 and keep their own merging.
[[extra_bench]]
top = "quire_sb_combine_off_tb"
files = ["tb/qsb_reference.sv", "tb/quire_sb_combine_off_tb.sv"]
plusargs = ["+test=reset_value", "+test=readback", "+test=strobe", "+test=stop_start", "+test=edges",
  "+test=resets", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3"]
