# Constraints of the ECO revision's timing views, as views.sdc with the ECO's limits, which the model carries
source [file join [file dirname [info script]] eco_limits.sdc]
source [file join [file dirname [info script]] views.sdc]
