include = "signoff/bosham_bas.limits.toml"
design = "design.json"

[files]
synth = "build/bosham_bas/synth/bosham_bas.v"
def = "build/bosham_bas/final/bosham_bas.def"
gds = "build/bosham_bas/final/bosham_bas.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/bosham_bas_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/bosham_bas_scan_shift.sdc"]

# Register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.x_req*"]
reason = "register-port request, taken into the core by the two-flop bas_sync in u_cmd"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd.x_ack*", "u_cmd.core_ready*"]
reason = "acknowledge and core readiness, each taken into the reg_clk domain by a two-flop bas_sync in u_reg_port"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.x_write*", "u_reg_port.x_addr*", "u_reg_port.x_wdata*"]
reason = "held from before x_req rises until the acknowledge returns, and the core loads them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_cmd.x_rdata*"]
reason = "placed one core cycle before x_ack rises and held while it is high, and the register port loads it only once the synchronized acknowledge is high"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and stitches the chains, and the RTL only declares the ports (scan_out tied low)"

