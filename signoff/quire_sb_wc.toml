include = ["signoff/quire_sb_wc.limits.toml", "signoff/block.toml"]
design = "designs/quire_sb_wc.json"

[files]
synth = "build/quire_sb_wc/synth/quire_sb.v"
def = "build/quire_sb_wc/final/quire_sb.def"
gds = "build/quire_sb_wc/final/quire_sb.gds"
