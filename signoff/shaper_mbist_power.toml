# Power and static drop while the memory test runs: the base layout with the activity of the test's own
# run, between the edges at which the core is taken and given back
include = "signoff/shaper.toml"
name = "shaper-mbist"

[power]
workload = "test=mbist"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"
