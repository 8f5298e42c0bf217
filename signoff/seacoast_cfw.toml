include = "signoff/seacoast_cfw.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/seacoast_cfw/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/seacoast_cfw/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/seacoast_cfw/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets that the specification leaves to the implementation: the scan ports in both modes, and every other
# port in shift, where only the chains carry data.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "idx_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "bus_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
