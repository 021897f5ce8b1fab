include = "signoff/blanding_atr.limits.toml"
design = "design.json"

# The flow's results; -D results=FOLDER judges another build of the flow
[vars]
results = "build/flow/results/asap7/blanding_atr/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/memories/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/memories/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/memories/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_a.write_*", "u_fifo_b.write_*"]
reason = "Gray write pointers into the core. Synthesis may keep the top bit in the binary pointer, which equals it"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_a.read_*", "u_fifo_b.read_*"]
reason = "Gray read pointers into the rx domains. Synthesis may keep the top bit in the binary pointer, which equals it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request"]
reason = "register ring request, a four-phase handshake level, into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge"]
reason = "register ring acknowledge, a four-phase handshake level, into the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_a.sideband", "u_fifo_b.sideband"]
reason = "FIFO slot sideband, written with the pointer move and read once the synchronized pointer shows the slot"

[[crossing]]
scheme = "qualified"
from = ["u_ring.*address", "u_ring.operation", "u_ring.*data"]
reason = "register address, operation and write data, held while the request is high and taken after the synchronized request. Hierarchical synthesis names the address and data registers after the node's request ports"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_read_data", "u_bridge.response_status"]
reason = "read data and status, held while the acknowledge is high and taken after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rxa_rst_n", "rxb_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through a reset synchronizer in every domain they act on"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rxa_rst_n", "rxb_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the resets stay inactive while scan shifts"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement, each chain ending in an AND with test_mode"

[[allow]]
what = "constant_output"
names = ["trig_entry[4]"]
reason = "entry numbers of a 12-entry lane fit in four bits, and the port has five for up to 24 entries"

[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
