include = ["signoff/quire_sb_wc_eco1.limits.toml", "signoff/block.toml", "signoff/grade_937.toml",
  "signoff/reset_entry_bench.toml"]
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

# Faults of the change. The locked bench knows nothing of the bit, so its own bench
# must catch them.
[[fault]]
patch = "tests/cases/fault_combine_off_ignored.patch"
command = "make --no-print-directory bench-extra REVISION=quire_sb_wc_eco1 EXTRA_TOPS=quire_sb_combine_off_tb"
says = "FAIL quire_sb_combine_off_tb"

[[fault]]
patch = "tests/cases/fault_combine_off_not_reset.patch"
command = "make --no-print-directory bench-extra REVISION=quire_sb_wc_eco1 EXTRA_TOPS=quire_sb_combine_off_tb"
says = "FAIL quire_sb_combine_off_tb.test=resets"

# A wrong patch: one spare input on the wrong net. The ECO stage routes it on the
# final drop's database, and equivalence with the synthesized netlist must refuse it.
[[fault]]
name = "eco_wrong_input"
build = "make --no-print-directory final REVISION=quire_sb_wc_eco1 ECO_PATCH=tests/cases/eco_wrong_input.tcl ECO_REBUILD_START=0 THREADS=8"
needs = ["build/quire_sb_wc/flow/results/asap7/quire_sb/base/6_final.odb",
  "build/quire_sb_wc/flow/results/asap7/quire_sb/base/6_final.sdc"]
fails = "equiv"
