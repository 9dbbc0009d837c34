include = ["signoff/contrail_pss.limits.toml", "signoff/contrail_pss.bumps.toml"]
design = "design.json"
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/contrail_pss/1_synth.v"
odb = "build/contrail_pss/6_final.odb"
gds = "build/contrail_pss/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["flow/contrail_pss.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/contrail_pss.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the port answers OKAY or SLVERR only, so bit 0 of each response is always 0 (Contrail-PSS interface, section Registers)"

[[allow]]
what = "unread_input"
names = ["s_axis0_tkeep[0]", "s_axis1_tkeep[0]", "s_axis2_tkeep[0]", "s_axis3_tkeep[0]"]
reason = "every beat carries at least one byte and keep is contiguous from bit 0, so bit 0 is always set and the length comes from the upper bits (Contrail-PSS interface, section Packets)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "outside reset pins, each taken through a two-stage synchronizer in its own domain"

# PORTS BEYOND THE SPECIFICATION'S
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axis*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
