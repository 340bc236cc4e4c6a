# Bosham-BAS functional mode at 1 GHz, the 1 GHz revision's period

set ::CORE_PERIOD_PS 1000
source [file join [file dirname [file normalize [info script]]] bosham_bas_func.sdc]
