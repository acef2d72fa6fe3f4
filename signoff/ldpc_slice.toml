include = ["signoff/ldpc_slice.limits.toml", "signoff/ldpc_slice.power.toml"]
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/ldpc_slice/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/ldpc_slice/$variant/6_final.odb"
gds = "build/flow/results/asap7/ldpc_slice/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/ldpc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ldpc_slice.shift.sdc"]

# hand-off views: make views writes them from the final database, make views-update copies them here
[[rebuilt]]
committed = "views/ldpc_slice.lef"
built = "build/views/$variant/ldpc_slice.lef"

[[rebuilt]]
committed = "views/ldpc_slice_*.lib"
built = "build/views/$variant/ldpc_slice_*.lib"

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

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "every register is a word, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY)"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the only writable field is the rotation count in CTRL bits 2 to 0"

[[allow]]
what = "unread_input"
names = ["ahb_hburst[*]", "ahb_hprot[*]"]
reason = "every beat of a burst is taken alike, and protection does not change the response"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "above bit 15 only ID has a value, and 0x4C445043 has these bits at zero"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "every transfer completes without wait states and with an OKAY response"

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
