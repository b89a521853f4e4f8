source [file join [file dirname [info script]] ../../flow/constraints/msr_top_func.sdc]
source [file join [file dirname [info script]] b0_limits.sdc]
