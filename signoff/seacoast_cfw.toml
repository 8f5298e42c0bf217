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
