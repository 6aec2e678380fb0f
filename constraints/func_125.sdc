# Sign-off mode func of the 125 MHz speed grade
source [file join [file dirname [info script]] grade_125.sdc]
source [file join [file dirname [info script]] func.sdc]
