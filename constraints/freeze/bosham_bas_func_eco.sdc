# Bosham-BAS functional mode at 850 MHz, the timing ECO's period, as at netlist freeze

set ::CORE_PERIOD_PS 1176.5
source [file join [file dirname [file normalize [info script]]] bosham_bas_func.sdc]
