include = ["signoff/bosham_bas_d1.limits.toml", "signoff/bosham_bas_d1_layout.toml"]

# Derivative D1: a hard macro of its own, built from the 1.x netlist with a
# new power grid below the same M9 pins, at 850 MHz (doc/specification.rst,
# section Derivative D1), as revision 2 with standard delimiters (section
# Release 3.2). Its locked limits feed the static drop analysis only at the
# chip's landing points and hold it to 1.25% per rail; the layout's part
# (signoff/bosham_bas_d1_layout.toml) adds no sources.
