# Derivative D1 takes the shared script unchanged: flow/path_census.tcl
source [file join [file dirname [file dirname [file normalize [info script]]]] path_census.tcl]
