# txsched layout constraints

source [file join [file dirname [info script]] func.sdc]

# Layout leaves scan_en free, so that scan_en gets a buffer tree and the shift paths get hold
# repair. Sign-off's modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# scan_en switches only in test, where both clocks run at 200 MHz, so its tree is left out of
# setup repair here. Its hold checks stay.
set_false_path -setup -from [get_ports scan_en]
