# Revision 3 of derivative D1's layout, modes and design: the part of its
# sign-off configuration that D1's locked limits leave to the project, shared
# with the configuration that lands it at twice the pitch (signoff/landing/)
design = "design_mend_feco.json"

# Revision 3 of derivative D1 (release 3.2): revision 1 of D1 with standard
# delimiters, carried into its layout by a functional ECO. The six registers
# of revision 1's setup check are in the start already. D1's grid below M8
# is held by the project's own supply-wire check.
# The folders are the ECO's own; a trial points them elsewhere with -D layout=FOLDER
[vars]
layout = "build/mend_d1_feco"
reference = "build/mend_r1/synth"
start = "build/feco_d1/final"

# The reference netlist is the patched RTL synthesized with the frozen
# settings, so the equivalence check compares the final netlist with it
[files]
synth = "$reference/bosham_bas.v"
def = "$layout/final/bosham_bas.def"
gds = "$layout/final/bosham_bas.gds"

# The ECO starts from the layout as signed off in release 3.1 and changes
# logic, so placement and the netlist may change; macros, pins, outline, the
# clock tree and the supply-only layers may not.
[frozen]
start = "$start/bosham_bas.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
reason = "functional ECO of revision 1 of derivative D1 on its routed layout for standard delimiters: ports, pins, outline, clock tree and the M8 and M9 supply straps stay as signed off in release 3.1"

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
sdc = ["constraints/bosham_bas_func_eco.sdc"]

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

# At most 1% of the start's standard cells may change, logic, moves and
# repair together. The start's count (taps and fillers aside) is the ECO's
# placed cells less those it added, plus those it removed.
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.01
