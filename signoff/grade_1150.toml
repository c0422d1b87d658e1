# Modes and functional-mode port budgets of the 1,150 MHz speed grade. The
# constraints take the grade's period and budgets from QSB_GRADE.

[power]
# Each bank draws 1.2 mW at full rate at 937.5 MHz, as the specification states,
# and so 1.2 x 1150 / 937.5 = 1.472 mW at 1,150 MHz.
# Sign-off adds this to the power of the macro's typical view at the workload's
# activity (about 4.7 mW a bank at 937.5 MHz), which makes the drop pessimistic.
macro_mw.fakeregfile_64x64 = 1.472

[[mode]]
name = "func"
sdc = ["constraints/quire_sb.sdc"]
vars = { MODE = "func", QSB_GRADE = "1150" }

[[mode]]
name = "shift"
sdc = ["constraints/quire_sb.sdc"]
vars = { MODE = "shift", QSB_GRADE = "1150" }

# Port budgets that the specification leaves to the designers. The clock phase input
# axi_clk_en takes the west edge's 351 ps, as do the scan ports in functional mode.
[[timing.port]]
name = "axi_clk_en"
modes = ["func"]
input_ns = [0.0, 0.351]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.351]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.351]
