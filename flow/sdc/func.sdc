# Functional mode: main and fabric clocks at speed, scan_en held low
set scan_enable 0
source [file join [file dirname [info script]] flow.sdc]
