include = "signoff/contrail_pss.limits.toml"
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
sdc = ["flow/contrail_pss_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "outside reset pins, each taken through a two-stage synchronizer in its own domain"
