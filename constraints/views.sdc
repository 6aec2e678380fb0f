# Functional constraints for the block's timing views

# Ports are left without driver and load. The integrating design brings its own, and a driving cell here
# would be counted into every arc of the written model.
set port_environment 0

source [file join [file dirname [info script]] func.sdc]
