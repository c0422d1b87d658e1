include = ["signoff/quire_sb_wc_eco1.limits.toml", "signoff/block.toml"]
design = "designs/quire_sb_wc_eco1.json"

# As for the final drop, whose layout this revision keeps
patience = 2

[files]
synth = "build/quire_sb_wc_eco1/synth/quire_sb.v"
def = "build/quire_sb_wc_eco1/final/quire_sb.def"
gds = "build/quire_sb_wc_eco1/final/quire_sb.gds"

# A metal-only change on the final drop's released layout. The router may move
# other signal wires on M1 to M7, so only the supply layers are held wire for wire.
[frozen]
start = "build/quire_sb_wc/final/quire_sb.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
