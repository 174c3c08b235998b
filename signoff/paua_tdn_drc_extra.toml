include = ["signoff/paua_tdn.limits.toml", "signoff/paua_tdn.power.toml"]
design = "design.json"
# the kit's extra rules on the base layers of release 1.3, run apart from the sign-off with
# --only drc: flat over the SRAM arrays, their front-end and latch-up parts took about three hours
# each on one thread (runs/drc_deck.rst), so every time-out is tripled
patience = 3

[vars]
base = "build/flow/results/ihp-sg13g2/paua_tdn/base"
results = "build/flow/results/ihp-sg13g2/paua_tdn/spare"
layout = "6_final"

[files]
synth = "$base/1_2_yosys.v"
odb = "$results/$layout.odb"
gds = "$results/6_final.gds"

# release 1.3 spared base, made by eco/spare_cells.tcl on the routed base of release 1.1
[frozen]
start = "$base/6_final.odb"
keep = ["placement", "clock_tree", "ports", "logic", "outline"]
except = ["spare_*"]
reason = "the spare stage adds the spare groups, their tie cells and the corridor buffers (all named spare_), with the spare flops as new sinks of early ungated pix_clk leaves with a free slot"

# spare and tie cells, 1% to 3% of the standard cells (doc/floorplan.rst, spare cells)
[[goal]]
figure = "spare_cells_pct"
value = "100 * cells_added / (placed_cells - cells_added)"
min = 1
max = 3

# every rule of the kit's deck, the extra ones included
[decks]
extra_rules = true

# power budget from release 1.1 (doc/spec.rst, power budget), on the workload at the typical corner
[[goal]]
figure = "power_mw"
max = 95

[[goal]]
figure = "clock_power_mw"
max = 20

[[mode]]
name = "func"
sdc = ["constraints/paua_tdn.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/paua_tdn.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# resets
[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, released through the two-stage reset synchronizers u_pix_reset and u_ring_reset"

[[crossing]]
scheme = "other"
from = ["pix_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the ports drive the resets directly while scan shifts"

# configuration, ring_clk to pix_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config_sender.request"]
reason = "four-phase request of the configuration handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config_sender.hold"]
reason = "configuration held stable from the request until the acknowledge returns; sampled under the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_config.u_config_receiver.acknowledge"]
reason = "acknowledge of the configuration handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_config.needs_config"]
reason = "level flag, set by a pixel-domain reset until the next configuration arrives"

# status, pix_clk to ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_config.u_status_sender.request"]
reason = "four-phase request of the status handshake"

[[crossing]]
scheme = "qualified"
from = ["u_pixel_config.u_status_sender.hold"]
reason = "status held stable from the request until the acknowledge returns; sampled under the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_status_receiver.acknowledge"]
reason = "acknowledge of the status handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.needs_status"]
reason = "level flag, set by a ring-domain reset until the next status arrives"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops in the floorplan and are stitched into chains after global placement"
