include = "signoff/bosham_bas.limits.toml"
design = "design_1ghz.json"

# The layout folders of the build; a trial points them elsewhere with -D layout=FOLDER
[vars]
layout = "build/bosham_bas"

[files]
synth = "$layout/synth/bosham_bas.v"
def = "$layout/eco_1ghz/bosham_bas.def"
gds = "$layout/eco_1ghz/bosham_bas.gds"

# The 1 GHz revision starts from the same signed-off base as the 850 MHz
# one, and may only resize, swap threshold voltage, add buffers and move
# standard cells. The start is the base's routed database before fill (the
# hold stage's DEF), because the ECO takes the fillers out and fills again.
# Its rounds move cells to legalize resized ones, so placement is not held;
# the moves count in the change budget below.
[frozen]
start = "$layout/hold/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "timing ECO of the 1 GHz revision on the routed base: RTL, floorplan, pins, power grid and clock tree stay as signed off at 820 MHz"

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

# At most 3% of the base's standard cells may change, all rounds together.
# The base's count (taps and fillers aside) is the ECO's placed cells less those it added,
# plus those it removed.
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.03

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
