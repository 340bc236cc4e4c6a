# Hand-off: abstract LEF and parasitics of the finished block

source $::env(FLOW_DIR)/settings.tcl

# The settings ask for 8 threads, but the hand-off sessions run side by side,
# so each keeps to the count that make gives.
set_thread_count $::env(THREADS)

read_db $::env(FINAL_DB)
set views $::env(HANDOFF)

# Abstract
# Every layer in use is blocked over the whole die, so the chip's router
# reaches the block only at its pins.
write_abstract_lef -bloat_occupied_layers $views/${design}.lef

# Parasitics
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/${design}.spef
