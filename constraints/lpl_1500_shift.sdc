set functional_core_period 666.67
source [file join [file dirname [info script]] lpl_shift_mode.sdc]
