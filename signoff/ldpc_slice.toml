include = "signoff/ldpc_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/ldpc_slice/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ldpc_slice/base/6_final.odb"
gds = "build/flow/results/asap7/ldpc_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/ldpc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ldpc_slice.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
reason = "asynchronous reset inputs, each synchronized in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.config_req_reg", "u_reg_block.config_ack_reg", "u_reg_block.status_req_reg", "u_reg_block.status_ack_reg"]
reason = "four-phase level handshake: request and acknowledge levels through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.config_hold[*]_reg"]
to = ["u_reg_block.cfg_rotations[*]_reg"]
reason = "the holding registers load only while request and acknowledge are both low, and the core takes them once its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.status_hold[*]_reg"]
to = ["u_reg_block.status_fabric[*]_reg"]
reason = "the holding registers load only while request and acknowledge are both low, and the fabric takes them once its synchronized request is high"

# The specification gives the scan ports a budget in the shift mode only. In the functional mode
# the chain outputs are driven by functional flops and take the status budget.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
