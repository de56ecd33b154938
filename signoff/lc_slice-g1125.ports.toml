# Port budgets of the slice at the 1.125 GHz speed grade: the split of
# constraints/g1125.tcl (doc/flow.rst, speed grades)

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "lnk_*"
modes = ["func"]
input_pct = [0.0, 64.0]

[[timing.port]]
name = "fw_valid"
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = "fw_addr*"
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = "fw_data*"
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = "imp_*"
modes = ["func"]
output_pct = [0.0, 74.0]

[[timing.port]]
name = "fw_busy"
modes = ["func"]
output_pct = [0.0, 70.0]

[[timing.port]]
name = "tap_*"
modes = ["func"]
output_pct = [0.0, 70.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 60.0]

# The top's distribution across the die brings the scan enable no earlier
# than 2% and no later than 70% of the period.
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_pct = [2.0, 70.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 70.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
