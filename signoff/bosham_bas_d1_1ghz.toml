include = ["signoff/bosham_bas_d1.limits.toml", "signoff/bosham_bas_d1_1ghz_layout.toml"]

# Derivative D1's layout at the 1 GHz workload's power, for its power and
# drop alone (signoff run ... --only power,ir). D1 has no 1 GHz revision: its
# layout is closed at 850 MHz, and this configuration only shows whether its
# grid leaves room for one, against the same 1.25% per rail at the chip's
# landing points. Its timing is not judged here.
