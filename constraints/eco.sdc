# Flow constraints of the ECO revision, as shaper.sdc with the ECO's limits
source [file join [file dirname [info script]] eco_limits.sdc]
source [file join [file dirname [info script]] shaper.sdc]
