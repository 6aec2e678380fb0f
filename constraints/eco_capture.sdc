# Sign-off mode capture of the ECO revision
source [file join [file dirname [info script]] eco_limits.sdc]
source [file join [file dirname [info script]] capture.sdc]
