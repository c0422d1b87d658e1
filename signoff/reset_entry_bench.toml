# The reset-entry bench: the cycles around the fall and rise of rst_n and
# axi_rst_n. Only quire_sb_wc_eco2 and the grade include it in their sign-off, so
# that it counts for their coverage and mutants. The earlier revisions take a store
# in cycle r+2 and AXI4-Lite handshakes in AXI cycle a+2, fail core_entry,
# axi_request and axi_response, and run it by make reset-entry against tb/pending.
[[extra_bench]]
top = "quire_sb_reset_entry_tb"
files = ["tb/quire_sb_reset_entry_tb.sv"]
plusargs = ["+test=core_entry", "+test=core_exit", "+test=core_axi", "+test=axi_request", "+test=axi_response",
  "+test=test_mode"]
