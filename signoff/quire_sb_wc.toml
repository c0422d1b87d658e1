include = ["signoff/quire_sb_wc.limits.toml", "signoff/block.toml", "signoff/grade_937.toml",
  "signoff/reset_entry_bench.toml"]
design = "designs/quire_sb_wc.json"

# Every time-out is doubled. The timing audit of the port budgets ran past the
# command's 60 minutes on release 1.0 of this revision (66,000 cells), and it still
# takes about 18 minutes here.
patience = 2

[files]
synth = "build/quire_sb_wc/synth/quire_sb.v"
def = "build/quire_sb_wc/final/quire_sb.def"
gds = "build/quire_sb_wc/final/quire_sb.gds"

# Write combining faults
[[fault]]
patch = "tests/cases/fault_merge_into_release.patch"
fails = "bench:run/test=combine"

[[fault]]
patch = "tests/cases/fault_merge_past_release.patch"
fails = "bench:run/test=mixed,seed=1"

[[fault]]
patch = "tests/cases/fault_merge_into_picked.patch"
fails = "bench:run/test=combine"

[[fault]]
patch = "tests/cases/fault_merge_past_lookup.patch"
fails = "bench:run/test=combine"

[[fault]]
patch = "tests/cases/fault_scope_not_widened.patch"
fails = "bench:run/test=combine"

[[fault]]
patch = "tests/cases/fault_merge_whole_line.patch"
fails = "bench:run/test=combine"

[[fault]]
patch = "tests/cases/fault_spare_not_returned.patch"
fails = "bench:run/test=combine"
