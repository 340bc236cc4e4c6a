set ::so::net "VDD"
set ::so::volts "0.7"
set ::so::watts [list "FILLER_0_10" "0.0"]
set ::so::ohms [list "M1" "1.268" "V1" "17.2" "M2" "0.832" "V8" "6.3" "M9" "0.401"]
set ::so::sources [list [list "M9" [list "138160" "2151" "139760" "198729"]]]
