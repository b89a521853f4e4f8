source [file join [file dirname [info script]] ../../flow/constraints/msr_slice_shift.sdc]
source [file join [file dirname [info script]] b0_limits.sdc]
