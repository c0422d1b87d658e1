{
  "top": "quire_sb",
  "files": [
    "build/quire_sb_wc_eco1/rtl/qsb_pkg.sv",
    "build/quire_sb_wc_eco1/rtl/qsb_sync.sv",
    "build/quire_sb_wc_eco1/rtl/qsb_axi_edge_sync.sv",
    "build/quire_sb_wc_eco1/rtl/qsb_clock_gate.sv",
    "build/quire_sb_wc_eco1/rtl/qsb_sram_64x64.sv",
    "build/quire_sb_wc_eco1/rtl/qsb_age_matrix.sv",
    "build/quire_sb_wc_eco1/rtl/qsb_entry_table.sv",
    "build/quire_sb_wc_eco1/rtl/qsb_drain_select.sv",
    "build/quire_sb_wc_eco1/rtl/qsb_lookup.sv",
    "build/quire_sb_wc_eco1/rtl/qsb_store_in.sv",
    "build/quire_sb_wc_eco1/rtl/qsb_bank_array.sv",
    "build/quire_sb_wc_eco1/rtl/qsb_drain_out.sv",
    "build/quire_sb_wc_eco1/rtl/qsb_forward_out.sv",
    "build/quire_sb_wc_eco1/rtl/qsb_csr.sv",
    "build/quire_sb_wc_eco1/rtl/quire_sb.sv"
  ],
  "inc": [],
  "defines": ["QSB_WRITE_COMBINING", "QSB_COMBINE_OFF"],
  "clocks": [{"port": "clk", "period_ns": 1.06667, "target_ns": 1.06667}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "quire_sb_tb",
    "files": ["tb/qsb_reference.sv", "tb/quire_sb_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=mixed +seed=1", "+test=mixed +seed=2", "+test=mixed +seed=3", "+test=forward", "+test=full", "+test=reset", "+test=axi", "+test=combine"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/qsb_reference.sv",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/quire_sb.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
