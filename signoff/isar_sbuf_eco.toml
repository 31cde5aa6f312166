include = ["signoff/isar_sbuf.limits.toml", "signoff/isar_sbuf.common.toml"]
name = "isar_sbuf-eco"
design = "designs/isar_sbuf_eco.json"

[files]
synth = "build/eco/synth/isar_sbuf.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

# Release 1.1 is a gate change on release 1.0.3's routed database: no port, pin or
# outline changes, and no register is added, so the clock tree is kept too. Netlist,
# logic and placement are not kept, since the change replaces the queue's full compare
# (two cells removed) and adds its cells; cells_moved among the goals bars any move.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.1 changes only the multicast queue's room compare on the routed block; no register is added"

# The share bench runs beside the release's twelve bench runs, on the patched copy.
[[extra_bench]]
top = "mcast_share_tb"
files = ["build/eco/src/tb/mcast_share_tb.sv"]
plusargs = ["+test=mcast_share"]

# The same bench over 512 frames of each multicast overload (the test name sets the
# length, since sign-off passes the test plusarg alone), which also judges the cells
# taken in (each input at least 80% of an even share), so that entries freed out of place
# order show.
[[extra_bench]]
top = "mcast_share_tb"
files = ["build/eco/src/tb/mcast_share_tb.sv"]
plusargs = ["+test=mcast_share_long"]

# Bounds of the gate change, derived in the plan (Release 1.1, Gate change): the 24 cells
# of the compare and a buffer at each of the 13 flop outputs that it reads; the two gates
# of the old compare; no release cell moved; for nets, the 37 new nets and the 2 removed,
# the 17 nets of the release that the change left without wires (moved loads and flop
# outputs that the new compare reads), and the 14 held nets that the router routes again
# to clear its own faults next to the new wires (eco/route.tcl lists them).
[[goal]]
figure = "cells_added"
max = 37
[[goal]]
figure = "cells_removed"
max = 2
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "nets_rerouted"
max = 70
