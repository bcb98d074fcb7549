# Scan shift mode: both clocks at 100 MHz, scan_en held high
set clk_period 10000
set hclk_period 10000
set scan_enable 1
source [file join [file dirname [info script]] flow.sdc]
