include = ["signoff/quire_sb.limits.toml", "signoff/block.toml", "signoff/grade_937.toml",
  "signoff/reset_entry_bench.toml"]
design = "designs/quire_sb.json"

[files]
synth = "build/quire_sb/synth/quire_sb.v"
def = "build/quire_sb/final/quire_sb.def"
gds = "build/quire_sb/final/quire_sb.gds"
