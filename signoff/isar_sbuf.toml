include = ["signoff/isar_sbuf.limits.toml", "signoff/isar_sbuf.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/isar_sbuf.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# MULTICAST QUEUE SHARE
# A bench of its own drives each multicast overload and judges the share of the drops for a
# full queue. The long run repeats it over 512 frames (the test name sets the length, since
# sign-off passes the test plusarg alone) and also judges the cells taken in, each input at
# least 80% of an even share, so that entries freed out of place order show.
[[extra_bench]]
top = "mcast_share_tb"
files = ["tb/mcast_share_tb.sv"]
plusargs = ["+test=mcast_share"]

[[extra_bench]]
top = "mcast_share_tb"
files = ["tb/mcast_share_tb.sv"]
plusargs = ["+test=mcast_share_long"]

# POWER
# The activity is taken over the last 128 frames of the workload run's first steady-state
# window, so that the power is that of full load and not of the group writes, resets and
# drains around the windows.
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
