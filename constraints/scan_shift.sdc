# Scan shift at 100 MHz
set sdc_mode scan_shift
source [file join [file dirname [info script]] rfi_canceller.sdc]
