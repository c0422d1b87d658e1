include = ["signoff/quire_sb_wc_1150.limits.toml", "signoff/block.toml", "signoff/grade_1150.toml",
  "signoff/reset_entry_bench.toml"]
design = "designs/quire_sb_wc_1150.json"

# The final drop's size: the timing audit of the port budgets takes about 18 minutes.
patience = 2

[files]
synth = "build/quire_sb_wc_1150/synth/quire_sb.v"
def = "build/quire_sb_wc_1150/final/quire_sb.def"
gds = "build/quire_sb_wc_1150/final/quire_sb.gds"
