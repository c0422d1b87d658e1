include = ["signoff/quire_sb_wc_eco2.limits.toml", "signoff/block.toml", "signoff/grade_937.toml",
  "signoff/reset_entry_bench.toml"]
design = "designs/quire_sb_wc_eco2.json"

# As for the final drop, whose layout this revision keeps
patience = 2

[files]
synth = "build/quire_sb_wc_eco2/synth/quire_sb.v"
def = "build/quire_sb_wc_eco2/final/quire_sb.def"
gds = "build/quire_sb_wc_eco2/final/quire_sb.gds"

# The second metal-only change, on quire_sb_wc_eco1's routed database. Placement,
# pins and supply layers are still held to the final drop's released layout.
[frozen]
start = "build/quire_sb_wc/final/quire_sb.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]

# Faults of the change. The locked bench checks the ready outputs only from the
# fourth edge of a reset, so the reset-entry bench must catch them.
[[fault]]
patch = "tests/cases/fault_reset_entry_left_out.patch"
command = "make --no-print-directory bench-extra REVISION=quire_sb_wc_eco2 EXTRA_TOPS=quire_sb_reset_entry_tb"
says = "FAIL quire_sb_reset_entry_tb"

[[fault]]
patch = "tests/cases/fault_reset_entry_axi_only.patch"
command = "make --no-print-directory bench-extra REVISION=quire_sb_wc_eco2 EXTRA_TOPS=quire_sb_reset_entry_tb"
says = "FAIL quire_sb_reset_entry_tb.test=core_entry"

# A wrong patch: one spare input on the wrong net. The ECO stage routes it on
# quire_sb_wc_eco1's database, and equivalence with the synthesized netlist must
# refuse it.
[[fault]]
name = "eco_wrong_input"
build = "make --no-print-directory final REVISION=quire_sb_wc_eco2 ECO_PATCH=tests/cases/eco2_wrong_input.tcl ECO_REBUILD_START=0 THREADS=8"
needs = ["build/quire_sb_wc_eco1/flow/results/asap7/quire_sb/base/6_final.odb",
  "build/quire_sb_wc_eco1/flow/results/asap7/quire_sb/base/6_final.sdc",
  "build/quire_sb_wc_eco1/flow/reports/asap7/quire_sb/base/scan_chains.txt"]
fails = "equiv"
