set functional_core_period 740.7
source [file join [file dirname [info script]] lpl_shift_mode.sdc]
