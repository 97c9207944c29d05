# Madanga-ANC memory BIST mode: function timing with BIST_EN high

set bist_enable 1
source [file join [file dirname [info script]] madanga_func.sdc]
unset bist_enable
