# Derivative D1 takes the shared script unchanged: flow/scan_swap.tcl
source [file join [file dirname [file dirname [file normalize [info script]]]] scan_swap.tcl]
