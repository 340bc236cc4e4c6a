# Derivative D1 takes the shared script unchanged: flow/reports.tcl
source [file join [file dirname [file dirname [file normalize [info script]]]] reports.tcl]
