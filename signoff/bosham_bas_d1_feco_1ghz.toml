include = ["signoff/bosham_bas_d1.limits.toml", "signoff/bosham_bas_d1_feco_1ghz_layout.toml"]

# Revision 1 of derivative D1 at the 1 GHz workload's power, for its power
# and drop alone (signoff run ... --only power,ir), as for D1 itself. Its
# layout is closed at 850 MHz, and its timing is not judged here.
