include = "signoff/rmsc_metal2.limits.toml"
design = "eco/rmsc_metal2.json"

# The second metal-only fix, on the first one's database (make metal2):
# COMMIT reads busy while a STATUS clear waits, and a transfer of STATUS
# clears alone leaves a configuration that the pixel side holds as it was.
# Spare cells are wired in, and only wires and vias change.
# Its bench runs on the triply patched copy of the RTL, whose synthesis is
# the reference for equivalence.
[vars]
start = "build/rmsc_metal"
metal = "build/rmsc_metal2"
kit = "build/kit_update"

[files]
synth = "$metal/synth/1_synth.v"
odb = "$metal/6_final.odb"
gds = "$metal/6_final.gds"

# Every cell, its place and the fill stay, so the base layers are those of
# the tape-out database, and the upper layers, on which the fix draws no
# wire, stay as they were. The spare flop that holds the new flag joins the
# hold register's gated clock, which adds one sink to the clock tree.
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_c00_flop0"]
reason = "the spare flop of hold_take_config is clocked by the hold register's gated clock, as the fix needs"

# CORNERS
# Every corner is extracted with the kit update's rules, M1 to M4
# capacitance raised by 10% (make kit-update).
[[corner]]
name = "SS"
role = "slow"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "$kit/rcx_patterns.rules"

# GOALS
[[goal]]
figure = "metal_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rmsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmsc_shift.sdc"]
vars = { SCAN_CHAIN_LIST = "$metal/scan_chains.txt" }

# CLOCK AND RESET PORTS
# The neighbouring stages drive the clocks and resets like the data ports.
[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx4_ASAP7_75t_R"

# SCAN OUTPUTS IN FUNCTIONAL MODE
# The last flop of each chain drives its scan output in functional operation
# too, where only hold is checked.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# FUNCTIONAL PORTS IN SHIFT MODE
# The functional ports keep their budgets while the chains shift.
[[timing.port]]
name = "pix_in_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "pix_out_*"
modes = ["shift"]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# MACROS
# The kit's LEF and Liberty are used as shipped. The kit has no usable model
# for these sizes, so our own behavioural models stand in.
[[macro]]
name = "fakeram_256x128"
model = ["$metal/src/tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["$metal/src/tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["$metal/src/tb/macros/fakeram7_128x64.sv"]

# RESETS
[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each asserted asynchronously and released through its own reset synchroniser"

# RING TO PIXEL
[[crossing]]
scheme = "synchroniser"
from = ["u_config.cfg_req", "u_ring_client.mem_req"]
reason = "four-phase requests of the configuration and memory transfers, each a level into its own two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_config.hold_config", "u_config.hold_clear", "u_config.hold_take_config_n", "u_ring_client.op_write", "u_ring_client.op_addr", "u_ring_client.g_weight_lane*", "u_ring_client.g_map_lane*"]
reason = "held configuration, clear mask, configuration flag, access and staged words, stable while the request is high and used only while its synchronised copy is high"

# PIXEL TO RING
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_client.mem_ack", "u_config.cfg_ack", "u_config.pix_ready", "u_config.cfg_pend_valid", "u_config.sticky_errors"]
reason = "acknowledges, the pixel domain's ready and configuration-valid flags and the sticky framing errors, each bit a level into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_client.pix_read_data"]
reason = "read lane held from the pixel side's capture until the synchronised acknowledge loads it into the ring side"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into chains after placement"
