# the parts of the sign-off configuration that both grades share: the macros' models, the inserted scan
# ports, the crossings and the committed views
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched into chains during layout"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.first_stage"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.first_stage"]
modes = ["func"]
reason = "the ring reset pin is asynchronous and enters its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.acknowledge", "u_rst_sync.second_stage"]
reason = "the ring access request and its acknowledge are four-phase levels, and the core's reset state is a level seen by the ring node; each enters a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.address", "u_ring.write", "u_ring.write_data"]
reason = "held still by the ring node while its request is high, and loaded on the clk side only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring.acknowledge_data", "u_ring.acknowledge_error"]
reason = "held still on the clk side while the acknowledge is high, and loaded on the ring side only when the synchronized acknowledge is seen"
