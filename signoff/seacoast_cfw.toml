include = "signoff/seacoast_cfw.limits.toml"
design = "design.json"

# the flow variant that holds the final layout: base, or eco once the timing ECO has run on it
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/seacoast_cfw/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/seacoast_cfw/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/seacoast_cfw/$variant/6_final.gds"

# The kit's extra-rule decks are left out, as a release run leaves them out for a block of this size. One of them
# (flat, on one thread) had no result after 89 minutes on the routed block, and the other five found nothing.
[decks]
extra_rules = false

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

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_level", "u_regs.ack_level"]
reason = "four-phase register handshake: the request level into clk_core and the acknowledge level back into reg_clk, each through a two-flop cfw_sync"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset_sync.stage1", "u_reg_reset_sync.stage2"]
modes = ["func"]
reason = "register port reset, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_cfg_port.u_core_reset.stage1"]
modes = ["func"]
reason = "the core reset carried into reg_clk by a cfw_sync, where it only clears the acknowledge synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_regs.u_port_reset.stage1"]
modes = ["func"]
reason = "the register port reset carried into clk_core by a cfw_sync, where it only clears the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_addr", "u_cfg_port.held_wdata", "u_cfg_port.held_we"]
reason = "address, write data and write enable are held by the front end from before the request level rises until the acknowledge returns, and the core takes them only on the synchronized rising request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "read data is held by the core from before the acknowledge level rises until the request falls, and the front end takes it only on the synchronized rising acknowledge"

# scan, stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the registers after synthesis and the chains are stitched after global placement"

# Synthesis merges the registers of these arrays into wide registers named after one element, and drops the CORDIC
# angle bits that stay constant, so the netlist's names do not follow the RTL's for them.
[[retimed]]
registers = ["u_hilbert.diff_even*", "u_hilbert.diff_odd*", "u_hilbert.line_data*", "u_hilbert.line_channel*",
             "g_lane*.u_cordic.z*"]
reason = "synthesis merges the elements of these register arrays into wide registers named after one element, and removes the constant angle bits"
