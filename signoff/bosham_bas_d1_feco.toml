include = ["signoff/bosham_bas_d1.limits.toml", "signoff/bosham_bas_d1_feco_layout.toml"]

# Revision 3 of derivative D1 (release 3.2): release 3.0's functional change
# and standard delimiters on D1's layout, held to D1's locked limits, which
# feed the static drop analysis only at the chip's landing points and hold it
# to 1.25% per rail. D1's own layout part is not included: its design,
# netlist, layout files and frozen start are revision 2's.
