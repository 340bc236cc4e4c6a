# Derivative D1's layout at the 1 GHz workload's power: the part of its
# configuration that the locked limits leave to the project, shared with the
# configuration that lands it at twice the pitch (signoff/landing/)
design = "design_1ghz.json"

# The layout folders of the build; a trial points them elsewhere with -D
# layout=FOLDER (D1) and -D base=FOLDER (the 1.x base it keeps pins with)
[vars]
layout = "build/bosham_bas_d1"
base = "build/bosham_bas"

[files]
synth = "$base/synth/bosham_bas.v"
def = "$layout/final/bosham_bas.def"
gds = "$layout/final/bosham_bas.gds"

# D1 keeps the 1.x base's ports, pin shapes and order (the M9 supply pins
# among them) and outline. Its cells, clock tree and grid below M9 are new,
# so nothing else is held.
[frozen]
start = "$base/final/bosham_bas.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "derivative D1 of the 1.x base: a new grid below the M9 pins, with placement, clock tree and routing redone; the outline, ports and pins, the M9 supply pins included, stay the base's so that the chip's floorplan, abstract and landing do not change"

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
sdc = ["constraints/bosham_bas_func_1ghz.sdc"]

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
