include = ["signoff/quire_sb_wc.limits.toml", "signoff/block.toml"]
design = "designs/quire_sb_wc.json"

# The timing audit of the port budgets ran past the command's 60-minute time-out on
# this revision's 66,000 cells (it took 27 minutes on the base), so every time-out
# is doubled.
patience = 2

[files]
synth = "build/quire_sb_wc/synth/quire_sb.v"
def = "build/quire_sb_wc/final/quire_sb.def"
gds = "build/quire_sb_wc/final/quire_sb.gds"
