include = ["signoff/isar_sbuf.limits.toml", "signoff/isar_sbuf.common.toml"]
name = "isar_sbuf-eco"
design = "designs/isar_sbuf_eco.json"

[files]
synth = "build/eco/synth/isar_sbuf.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# The share bench runs beside the release's twelve bench runs, on the patched copy.
[[extra_bench]]
top = "mcast_share_tb"
files = ["build/eco/src/tb/mcast_share_tb.sv"]
plusargs = ["+test=mcast_share"]

# The same bench over 512 frames of each multicast overload, which also judges the cells
# taken in (each input at least 80% of an even share), so that entries freed out of place
# order show.
[[extra_bench]]
top = "mcast_share_tb"
files = ["build/eco/src/tb/mcast_share_tb.sv"]
plusargs = ["+test=mcast_share_long", "+frames=512"]
