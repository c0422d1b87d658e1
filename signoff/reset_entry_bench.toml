# The reset-entry bench: the cycles around the fall and rise of rst_n and
# axi_rst_n, and the AXI4-Lite port under a core reset. Every revision includes it
# in its sign-off.
[[extra_bench]]
top = "quire_sb_reset_entry_tb"
files = ["tb/quire_sb_reset_entry_tb.sv"]
plusargs = ["+test=core_entry", "+test=core_exit", "+test=core_axi", "+test=core_register", "+test=axi_request",
  "+test=axi_response", "+test=test_mode"]
