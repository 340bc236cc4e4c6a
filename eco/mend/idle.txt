# Idle values for pairing the start's nets with the reference's (scripts/eco_patch.py)
#
# The delimiter mend adds no register, so no idle value is needed.
