# Hauerite-MAU stage sign-off, gateway skip ECO
include = ["signoff/mau_stage.limits.toml", "signoff/mau_stage.power.toml"]
name = "mau_stage-eco"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/6_final.odb"
gds = "build/eco/flow/6_final.gds"

# Layout kept from the base revision
[frozen]
start = "build/flow/6_final.odb"
keep = ["pins", "outline", "clock_tree"]
except = ["u_front/u_predicate/gateway_skip*"]
reason = "the eight gateway_skip flops are new registers of the ECO and join existing ungated clk leaf nets as sinks"

# Cells the ECO may add or move
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mau_stage.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mau_stage.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/mau_stage.sdc"]
vars = { MODE = "capture" }

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and the ECO's new flops are stitched into an existing chain, so the synthesized netlist has no chains"

# Coverage
[[coverage.exclude]]
module = "mau_reset_sync"
text = ["assign rst_sync_n = test_mode ? rst_n : second;"]
reason = "the bypass arm serves the test modes alone, and every bench run holds test_mode at 0 as functional mode requires; the scan shift simulation that drives test_mode high runs on the netlist, not on the RTL"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is an asynchronous input in functional mode, sampled for assertion and release by a plain two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.command_request", "u_write_engine.command_acknowledge", "u_write_engine.command_flush", "u_write_engine.flush_token", "u_ring_node.flush_seen"]
reason = "four-phase handshakes between the ring node and the write engine: the request and its acknowledge, and the core's flush after a reset with its token and the echo of that token. Each is a level that holds until the other side answers, and the token changes only while the flush is up"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.command_data", "u_ring_node.command_address", "u_ring_node.command_target"]
reason = "the command buffer, target and address hold from the request's rise until its acknowledge, and the write engine loads them through a clock gate whose enable follows from the synchronized request"
