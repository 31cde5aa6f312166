# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "the core and APB reset pins are each asserted asynchronously and released through the domain's own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
modes = ["func"]
reason = "the TAP flops take TRST itself as their asynchronous reset, since IEEE 1149.1 leaves Test-Logic-Reset by TMS on the first rising TCK edge after TRST is released; the pin is timed for recovery and removal against tap_tck within its 10 ns input budget, and the falling-edge TDO flop takes its reset from a rising-edge flop that follows the pin"

# APB CROSSING
# Flops are named after the net they drive once the design is flattened, so registers
# that drive a module output appear under the name of the net outside it.
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb_requester.req_q", "u_control.apb_flag_ack", "u_apb_reset.u_gate_second"]
reason = "four-phase request and the acknowledge of the core-reset flag, each into a two-flop synchronizer in the core. req is ANDed with the APB port gate, which is asserted asynchronously with the pin"

[[crossing]]
scheme = "synchroniser"
from = ["apb_presetn"]
to = ["u_control.u_apb_responder.u_req_sync.u_first"]
modes = ["shift"]
reason = "test mode passes the APB reset pin itself to the gate on req, so in shift the pin reaches the core's request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.apb_req_data*"]
reason = "request word held from a pclk cycle before req rises until ack returns, captured when the synchronized request is accepted"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.apb_ack", "u_control.apb_flag"]
reason = "four-phase acknowledge and the core-reset flag, each into a two-flop synchronizer on the APB side"

[[crossing]]
scheme = "qualified"
from = ["u_control.resp_data*", "u_control.resp_error"]
reason = "response word held while ack is high, taken by the APB slave only on the synchronized acknowledge"

# TAP CROSSING
[[crossing]]
scheme = "synchroniser"
from = ["u_control.tap_req", "u_control.tap_flag_ack"]
reason = "four-phase MBIST start request and the acknowledge of the core-reset flag, each into a two-flop synchronizer in the core"

[[crossing]]
scheme = "qualified"
from = ["u_control.tap_req_mask*"]
reason = "MBIST mask held while req is high, captured when the synchronized request is accepted"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.tap_ack", "u_control.tap_flag"]
reason = "four-phase acknowledge and the core-reset flag, each into a two-flop synchronizer in the TAP domain"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_done"]
reason = "MBIST done into a two-flop synchronizer in the TAP domain"

[[crossing]]
scheme = "qualified"
from = ["mbist_fail*"]
reason = "fail bits change only as done rises and the TAP reads them only behind its synchronized done"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted on the placed database, and the comparison holds the test inputs at their functional values"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from apb_pclk flops to clk flops or back, open while the launching clock is low"

# APB
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave takes a transfer on psel whenever it is idle, in the setup or the access phase, so penable is not needed"

# POWER
# Each rail is fed at its bumps, 50 um apart, with VSS half a pitch off VDD in both
# directions. A bump is taken as a 16 um landing pad that feeds the M9 straps of its net
# under it (VSS straps at 3.08 + 8k um, VDD at 7.08 + 8k um). The sources below are
# written by scripts/bump_sources.py.
[power]
mode = "func"
sources.VDD = [
  ["M9", 23.08, 19.0], ["M9", 23.08, 25.0], ["M9", 23.08, 31.0], ["M9", 31.08, 19.0], ["M9", 31.08, 25.0], ["M9", 31.08, 31.0],
  ["M9", 71.08, 19.0], ["M9", 71.08, 25.0], ["M9", 71.08, 31.0], ["M9", 79.08, 19.0], ["M9", 79.08, 25.0], ["M9", 79.08, 31.0],
  ["M9", 119.08, 19.0], ["M9", 119.08, 25.0], ["M9", 119.08, 31.0], ["M9", 127.08, 19.0], ["M9", 127.08, 25.0], ["M9", 127.08, 31.0],
  ["M9", 167.08, 19.0], ["M9", 167.08, 25.0], ["M9", 167.08, 31.0], ["M9", 175.08, 19.0], ["M9", 175.08, 25.0], ["M9", 175.08, 31.0],
  ["M9", 223.08, 19.0], ["M9", 223.08, 25.0], ["M9", 223.08, 31.0], ["M9", 231.08, 19.0], ["M9", 231.08, 25.0], ["M9", 231.08, 31.0],
  ["M9", 23.08, 69.0], ["M9", 23.08, 75.0], ["M9", 23.08, 81.0], ["M9", 31.08, 69.0], ["M9", 31.08, 75.0], ["M9", 31.08, 81.0],
  ["M9", 71.08, 69.0], ["M9", 71.08, 75.0], ["M9", 71.08, 81.0], ["M9", 79.08, 69.0], ["M9", 79.08, 75.0], ["M9", 79.08, 81.0],
  ["M9", 119.08, 69.0], ["M9", 119.08, 75.0], ["M9", 119.08, 81.0], ["M9", 127.08, 69.0], ["M9", 127.08, 75.0], ["M9", 127.08, 81.0],
  ["M9", 167.08, 69.0], ["M9", 167.08, 75.0], ["M9", 167.08, 81.0], ["M9", 175.08, 69.0], ["M9", 175.08, 75.0], ["M9", 175.08, 81.0],
  ["M9", 223.08, 69.0], ["M9", 223.08, 75.0], ["M9", 223.08, 81.0], ["M9", 231.08, 69.0], ["M9", 231.08, 75.0], ["M9", 231.08, 81.0],
  ["M9", 23.08, 119.0], ["M9", 23.08, 125.0], ["M9", 23.08, 131.0], ["M9", 31.08, 119.0], ["M9", 31.08, 125.0], ["M9", 31.08, 131.0],
  ["M9", 71.08, 119.0], ["M9", 71.08, 125.0], ["M9", 71.08, 131.0], ["M9", 79.08, 119.0], ["M9", 79.08, 125.0], ["M9", 79.08, 131.0],
  ["M9", 119.08, 119.0], ["M9", 119.08, 125.0], ["M9", 119.08, 131.0], ["M9", 127.08, 119.0], ["M9", 127.08, 125.0], ["M9", 127.08, 131.0],
  ["M9", 167.08, 119.0], ["M9", 167.08, 125.0], ["M9", 167.08, 131.0], ["M9", 175.08, 119.0], ["M9", 175.08, 125.0], ["M9", 175.08, 131.0],
  ["M9", 223.08, 119.0], ["M9", 223.08, 125.0], ["M9", 223.08, 131.0], ["M9", 231.08, 119.0], ["M9", 231.08, 125.0], ["M9", 231.08, 131.0],
]
sources.VSS = [
  ["M9", 43.08, 44.0], ["M9", 43.08, 50.0], ["M9", 43.08, 56.0], ["M9", 51.08, 44.0], ["M9", 51.08, 50.0], ["M9", 51.08, 56.0],
  ["M9", 99.08, 44.0], ["M9", 99.08, 50.0], ["M9", 99.08, 56.0], ["M9", 107.08, 44.0], ["M9", 107.08, 50.0], ["M9", 107.08, 56.0],
  ["M9", 147.08, 44.0], ["M9", 147.08, 50.0], ["M9", 147.08, 56.0], ["M9", 155.08, 44.0], ["M9", 155.08, 50.0], ["M9", 155.08, 56.0],
  ["M9", 195.08, 44.0], ["M9", 195.08, 50.0], ["M9", 195.08, 56.0], ["M9", 203.08, 44.0], ["M9", 203.08, 50.0], ["M9", 203.08, 56.0],
  ["M9", 43.08, 94.0], ["M9", 43.08, 100.0], ["M9", 43.08, 106.0], ["M9", 51.08, 94.0], ["M9", 51.08, 100.0], ["M9", 51.08, 106.0],
  ["M9", 99.08, 94.0], ["M9", 99.08, 100.0], ["M9", 99.08, 106.0], ["M9", 107.08, 94.0], ["M9", 107.08, 100.0], ["M9", 107.08, 106.0],
  ["M9", 147.08, 94.0], ["M9", 147.08, 100.0], ["M9", 147.08, 106.0], ["M9", 155.08, 94.0], ["M9", 155.08, 100.0], ["M9", 155.08, 106.0],
  ["M9", 195.08, 94.0], ["M9", 195.08, 100.0], ["M9", 195.08, 106.0], ["M9", 203.08, 94.0], ["M9", 203.08, 100.0], ["M9", 203.08, 106.0],
  ["M9", 43.08, 144.0], ["M9", 43.08, 150.0], ["M9", 43.08, 156.0], ["M9", 51.08, 144.0], ["M9", 51.08, 150.0], ["M9", 51.08, 156.0],
  ["M9", 99.08, 144.0], ["M9", 99.08, 150.0], ["M9", 99.08, 156.0], ["M9", 107.08, 144.0], ["M9", 107.08, 150.0], ["M9", 107.08, 156.0],
  ["M9", 147.08, 144.0], ["M9", 147.08, 150.0], ["M9", 147.08, 156.0], ["M9", 155.08, 144.0], ["M9", 155.08, 150.0], ["M9", 155.08, 156.0],
  ["M9", 195.08, 144.0], ["M9", 195.08, 150.0], ["M9", 195.08, 156.0], ["M9", 203.08, 144.0], ["M9", 203.08, 150.0], ["M9", 203.08, 156.0],
]
