include = "signoff/wge_top.limits.toml"
design = "designs/wge_top.json"
patience = 4

[files]
synth = "build/flow/results/asap7/wge_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/wge_top/base/6_final.odb"
gds = "build/flow/results/asap7/wge_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wge_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wge_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "wge_tile"
lef = "build/flow/results/asap7/wge_tile/base/wge_tile.lef"
gds = "build/flow/results/asap7/wge_tile/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/wge_tile/base/wge_tile_slow.lib", fast = "build/flow/results/asap7/wge_tile/base/wge_tile_fast.lib", typical = "build/flow/results/asap7/wge_tile/base/wge_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0, "wge_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after floorplan and stitches the chains through the tiles after global placement; the RTL ties the scan outputs low"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.start_request", "u_ring.start_ack", "u_ring.start_ready", "u_ring.stall_request", "u_ring.stall_ack", "u_ring.busy_cross", "u_ring.done_cross"]
reason = "single-bit levels, each through a two-flop synchronizer: the requests and acknowledges of the start and stall handshakes, each held until the other side has answered (the node withdraws a start request unanswered only while the compute side reports itself not ready, and that side then takes no request until it has seen the request low); the compute side's readiness; and the job status copies, of which done_cross rises two clk periods before busy_cross falls at a job's end, more than the 889 ps bound on either path, so the node never reads both low, while at a start the open START hides both"

[[crossing]]
scheme = "qualified"
from = ["u_ring.frame_w", "u_ring.frame_h", "u_ring.frame_t", "u_ring.kernel_kt", "u_ring.kernel_kh", "u_ring.kernel_kw", "u_ring.kernel_dt", "u_ring.kernel_dh", "u_ring.kernel_dw", "u_ring.kernel_ph", "u_ring.kernel_pw", "u_ring.channels_nq", "u_ring.derived_pt", "u_ring.derived_wout", "u_ring.derived_hout", "u_ring.derived_items", "u_ring.derived_ring_log", "u_ring.derived_chunks"]
to = ["u_ring.cfg_w", "u_ring.cfg_h", "u_ring.cfg_t", "u_ring.cfg_kt", "u_ring.cfg_kh", "u_ring.cfg_kw", "u_ring.cfg_dt", "u_ring.cfg_dh", "u_ring.cfg_dw", "u_ring.cfg_ph", "u_ring.cfg_pw", "u_ring.cfg_nq", "u_ring.cfg_pt", "u_ring.cfg_wout", "u_ring.cfg_hout", "u_ring.cfg_items", "u_ring.cfg_ring_log", "u_ring.cfg_chunks"]
reason = "the node holds the START packet, and every write behind it, until the synchronized acknowledge closes the handshake, and a ring reset clears the registers only once no request is up and no acknowledge is seen, so the job registers are stable while the copy's clock gate opens on start_take, which follows the synchronized start_request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.stall_snapshot"]
to = ["u_ring.ring_out_data"]
reason = "the snapshot loads on stall_take, or on a compute reset only while the acknowledge is low, so it never changes while the acknowledge is up; the node sends it only after the synchronized acknowledge and drops its request only once it has sent it"

# bump sites, each a 16 um pad over an M9 strap of its rail, taken as five points along the strap under the pad:
# VDD on every other VDD strap from x = 18.58 um at y = 25 + 50k um, VSS on the VSS straps 12.5 um east of them
# at y = 50 + 50k um, none in the notch
[power]
sources.VDD = [
  ["M9", 18.58, 17.0], ["M9", 18.58, 21.0], ["M9", 18.58, 25.0], ["M9", 18.58, 29.0], ["M9", 18.58, 33.0],
  ["M9", 18.58, 67.0], ["M9", 18.58, 71.0], ["M9", 18.58, 75.0], ["M9", 18.58, 79.0], ["M9", 18.58, 83.0],
  ["M9", 18.58, 117.0], ["M9", 18.58, 121.0], ["M9", 18.58, 125.0], ["M9", 18.58, 129.0], ["M9", 18.58, 133.0],
  ["M9", 18.58, 167.0], ["M9", 18.58, 171.0], ["M9", 18.58, 175.0], ["M9", 18.58, 179.0], ["M9", 18.58, 183.0],
  ["M9", 18.58, 217.0], ["M9", 18.58, 221.0], ["M9", 18.58, 225.0], ["M9", 18.58, 229.0], ["M9", 18.58, 233.0],
  ["M9", 18.58, 267.0], ["M9", 18.58, 271.0], ["M9", 18.58, 275.0], ["M9", 18.58, 279.0], ["M9", 18.58, 283.0],
  ["M9", 18.58, 317.0], ["M9", 18.58, 321.0], ["M9", 18.58, 325.0], ["M9", 18.58, 329.0], ["M9", 18.58, 333.0],
  ["M9", 18.58, 367.0], ["M9", 18.58, 371.0], ["M9", 18.58, 375.0], ["M9", 18.58, 379.0], ["M9", 18.58, 383.0],
  ["M9", 68.58, 17.0], ["M9", 68.58, 21.0], ["M9", 68.58, 25.0], ["M9", 68.58, 29.0], ["M9", 68.58, 33.0],
  ["M9", 68.58, 67.0], ["M9", 68.58, 71.0], ["M9", 68.58, 75.0], ["M9", 68.58, 79.0], ["M9", 68.58, 83.0],
  ["M9", 68.58, 117.0], ["M9", 68.58, 121.0], ["M9", 68.58, 125.0], ["M9", 68.58, 129.0], ["M9", 68.58, 133.0],
  ["M9", 68.58, 167.0], ["M9", 68.58, 171.0], ["M9", 68.58, 175.0], ["M9", 68.58, 179.0], ["M9", 68.58, 183.0],
  ["M9", 68.58, 217.0], ["M9", 68.58, 221.0], ["M9", 68.58, 225.0], ["M9", 68.58, 229.0], ["M9", 68.58, 233.0],
  ["M9", 68.58, 267.0], ["M9", 68.58, 271.0], ["M9", 68.58, 275.0], ["M9", 68.58, 279.0], ["M9", 68.58, 283.0],
  ["M9", 68.58, 317.0], ["M9", 68.58, 321.0], ["M9", 68.58, 325.0], ["M9", 68.58, 329.0], ["M9", 68.58, 333.0],
  ["M9", 68.58, 367.0], ["M9", 68.58, 371.0], ["M9", 68.58, 375.0], ["M9", 68.58, 379.0], ["M9", 68.58, 383.0],
  ["M9", 118.58, 17.0], ["M9", 118.58, 21.0], ["M9", 118.58, 25.0], ["M9", 118.58, 29.0], ["M9", 118.58, 33.0],
  ["M9", 118.58, 67.0], ["M9", 118.58, 71.0], ["M9", 118.58, 75.0], ["M9", 118.58, 79.0], ["M9", 118.58, 83.0],
  ["M9", 118.58, 117.0], ["M9", 118.58, 121.0], ["M9", 118.58, 125.0], ["M9", 118.58, 129.0], ["M9", 118.58, 133.0],
  ["M9", 118.58, 167.0], ["M9", 118.58, 171.0], ["M9", 118.58, 175.0], ["M9", 118.58, 179.0], ["M9", 118.58, 183.0],
  ["M9", 118.58, 217.0], ["M9", 118.58, 221.0], ["M9", 118.58, 225.0], ["M9", 118.58, 229.0], ["M9", 118.58, 233.0],
  ["M9", 118.58, 267.0], ["M9", 118.58, 271.0], ["M9", 118.58, 275.0], ["M9", 118.58, 279.0], ["M9", 118.58, 283.0],
  ["M9", 118.58, 317.0], ["M9", 118.58, 321.0], ["M9", 118.58, 325.0], ["M9", 118.58, 329.0], ["M9", 118.58, 333.0],
  ["M9", 118.58, 367.0], ["M9", 118.58, 371.0], ["M9", 118.58, 375.0], ["M9", 118.58, 379.0], ["M9", 118.58, 383.0],
  ["M9", 168.58, 17.0], ["M9", 168.58, 21.0], ["M9", 168.58, 25.0], ["M9", 168.58, 29.0], ["M9", 168.58, 33.0],
  ["M9", 168.58, 67.0], ["M9", 168.58, 71.0], ["M9", 168.58, 75.0], ["M9", 168.58, 79.0], ["M9", 168.58, 83.0],
  ["M9", 168.58, 117.0], ["M9", 168.58, 121.0], ["M9", 168.58, 125.0], ["M9", 168.58, 129.0], ["M9", 168.58, 133.0],
  ["M9", 168.58, 167.0], ["M9", 168.58, 171.0], ["M9", 168.58, 175.0], ["M9", 168.58, 179.0], ["M9", 168.58, 183.0],
  ["M9", 168.58, 217.0], ["M9", 168.58, 221.0], ["M9", 168.58, 225.0], ["M9", 168.58, 229.0], ["M9", 168.58, 233.0],
  ["M9", 168.58, 267.0], ["M9", 168.58, 271.0], ["M9", 168.58, 275.0], ["M9", 168.58, 279.0], ["M9", 168.58, 283.0],
  ["M9", 168.58, 317.0], ["M9", 168.58, 321.0], ["M9", 168.58, 325.0], ["M9", 168.58, 329.0], ["M9", 168.58, 333.0],
  ["M9", 168.58, 367.0], ["M9", 168.58, 371.0], ["M9", 168.58, 375.0], ["M9", 168.58, 379.0], ["M9", 168.58, 383.0],
  ["M9", 218.58, 17.0], ["M9", 218.58, 21.0], ["M9", 218.58, 25.0], ["M9", 218.58, 29.0], ["M9", 218.58, 33.0],
  ["M9", 218.58, 67.0], ["M9", 218.58, 71.0], ["M9", 218.58, 75.0], ["M9", 218.58, 79.0], ["M9", 218.58, 83.0],
  ["M9", 218.58, 117.0], ["M9", 218.58, 121.0], ["M9", 218.58, 125.0], ["M9", 218.58, 129.0], ["M9", 218.58, 133.0],
  ["M9", 218.58, 167.0], ["M9", 218.58, 171.0], ["M9", 218.58, 175.0], ["M9", 218.58, 179.0], ["M9", 218.58, 183.0],
  ["M9", 268.58, 17.0], ["M9", 268.58, 21.0], ["M9", 268.58, 25.0], ["M9", 268.58, 29.0], ["M9", 268.58, 33.0],
  ["M9", 268.58, 67.0], ["M9", 268.58, 71.0], ["M9", 268.58, 75.0], ["M9", 268.58, 79.0], ["M9", 268.58, 83.0],
  ["M9", 268.58, 117.0], ["M9", 268.58, 121.0], ["M9", 268.58, 125.0], ["M9", 268.58, 129.0], ["M9", 268.58, 133.0],
  ["M9", 268.58, 167.0], ["M9", 268.58, 171.0], ["M9", 268.58, 175.0], ["M9", 268.58, 179.0], ["M9", 268.58, 183.0],
  ["M9", 318.58, 17.0], ["M9", 318.58, 21.0], ["M9", 318.58, 25.0], ["M9", 318.58, 29.0], ["M9", 318.58, 33.0],
  ["M9", 318.58, 67.0], ["M9", 318.58, 71.0], ["M9", 318.58, 75.0], ["M9", 318.58, 79.0], ["M9", 318.58, 83.0],
  ["M9", 318.58, 117.0], ["M9", 318.58, 121.0], ["M9", 318.58, 125.0], ["M9", 318.58, 129.0], ["M9", 318.58, 133.0],
  ["M9", 318.58, 167.0], ["M9", 318.58, 171.0], ["M9", 318.58, 175.0], ["M9", 318.58, 179.0], ["M9", 318.58, 183.0],
  ["M9", 368.58, 17.0], ["M9", 368.58, 21.0], ["M9", 368.58, 25.0], ["M9", 368.58, 29.0], ["M9", 368.58, 33.0],
  ["M9", 368.58, 67.0], ["M9", 368.58, 71.0], ["M9", 368.58, 75.0], ["M9", 368.58, 79.0], ["M9", 368.58, 83.0],
  ["M9", 368.58, 117.0], ["M9", 368.58, 121.0], ["M9", 368.58, 125.0], ["M9", 368.58, 129.0], ["M9", 368.58, 133.0],
  ["M9", 368.58, 167.0], ["M9", 368.58, 171.0], ["M9", 368.58, 175.0], ["M9", 368.58, 179.0], ["M9", 368.58, 183.0],
]
sources.VSS = [
  ["M9", 31.08, 42.0], ["M9", 31.08, 46.0], ["M9", 31.08, 50.0], ["M9", 31.08, 54.0], ["M9", 31.08, 58.0],
  ["M9", 31.08, 92.0], ["M9", 31.08, 96.0], ["M9", 31.08, 100.0], ["M9", 31.08, 104.0], ["M9", 31.08, 108.0],
  ["M9", 31.08, 142.0], ["M9", 31.08, 146.0], ["M9", 31.08, 150.0], ["M9", 31.08, 154.0], ["M9", 31.08, 158.0],
  ["M9", 31.08, 192.0], ["M9", 31.08, 196.0], ["M9", 31.08, 200.0], ["M9", 31.08, 204.0], ["M9", 31.08, 208.0],
  ["M9", 31.08, 242.0], ["M9", 31.08, 246.0], ["M9", 31.08, 250.0], ["M9", 31.08, 254.0], ["M9", 31.08, 258.0],
  ["M9", 31.08, 292.0], ["M9", 31.08, 296.0], ["M9", 31.08, 300.0], ["M9", 31.08, 304.0], ["M9", 31.08, 308.0],
  ["M9", 31.08, 342.0], ["M9", 31.08, 346.0], ["M9", 31.08, 350.0], ["M9", 31.08, 354.0], ["M9", 31.08, 358.0],
  ["M9", 81.08, 42.0], ["M9", 81.08, 46.0], ["M9", 81.08, 50.0], ["M9", 81.08, 54.0], ["M9", 81.08, 58.0],
  ["M9", 81.08, 92.0], ["M9", 81.08, 96.0], ["M9", 81.08, 100.0], ["M9", 81.08, 104.0], ["M9", 81.08, 108.0],
  ["M9", 81.08, 142.0], ["M9", 81.08, 146.0], ["M9", 81.08, 150.0], ["M9", 81.08, 154.0], ["M9", 81.08, 158.0],
  ["M9", 81.08, 192.0], ["M9", 81.08, 196.0], ["M9", 81.08, 200.0], ["M9", 81.08, 204.0], ["M9", 81.08, 208.0],
  ["M9", 81.08, 242.0], ["M9", 81.08, 246.0], ["M9", 81.08, 250.0], ["M9", 81.08, 254.0], ["M9", 81.08, 258.0],
  ["M9", 81.08, 292.0], ["M9", 81.08, 296.0], ["M9", 81.08, 300.0], ["M9", 81.08, 304.0], ["M9", 81.08, 308.0],
  ["M9", 81.08, 342.0], ["M9", 81.08, 346.0], ["M9", 81.08, 350.0], ["M9", 81.08, 354.0], ["M9", 81.08, 358.0],
  ["M9", 131.08, 42.0], ["M9", 131.08, 46.0], ["M9", 131.08, 50.0], ["M9", 131.08, 54.0], ["M9", 131.08, 58.0],
  ["M9", 131.08, 92.0], ["M9", 131.08, 96.0], ["M9", 131.08, 100.0], ["M9", 131.08, 104.0], ["M9", 131.08, 108.0],
  ["M9", 131.08, 142.0], ["M9", 131.08, 146.0], ["M9", 131.08, 150.0], ["M9", 131.08, 154.0], ["M9", 131.08, 158.0],
  ["M9", 131.08, 192.0], ["M9", 131.08, 196.0], ["M9", 131.08, 200.0], ["M9", 131.08, 204.0], ["M9", 131.08, 208.0],
  ["M9", 131.08, 242.0], ["M9", 131.08, 246.0], ["M9", 131.08, 250.0], ["M9", 131.08, 254.0], ["M9", 131.08, 258.0],
  ["M9", 131.08, 292.0], ["M9", 131.08, 296.0], ["M9", 131.08, 300.0], ["M9", 131.08, 304.0], ["M9", 131.08, 308.0],
  ["M9", 131.08, 342.0], ["M9", 131.08, 346.0], ["M9", 131.08, 350.0], ["M9", 131.08, 354.0], ["M9", 131.08, 358.0],
  ["M9", 181.08, 42.0], ["M9", 181.08, 46.0], ["M9", 181.08, 50.0], ["M9", 181.08, 54.0], ["M9", 181.08, 58.0],
  ["M9", 181.08, 92.0], ["M9", 181.08, 96.0], ["M9", 181.08, 100.0], ["M9", 181.08, 104.0], ["M9", 181.08, 108.0],
  ["M9", 181.08, 142.0], ["M9", 181.08, 146.0], ["M9", 181.08, 150.0], ["M9", 181.08, 154.0], ["M9", 181.08, 158.0],
  ["M9", 181.08, 192.0], ["M9", 181.08, 196.0], ["M9", 181.08, 200.0], ["M9", 181.08, 204.0], ["M9", 181.08, 208.0],
  ["M9", 181.08, 242.0], ["M9", 181.08, 246.0], ["M9", 181.08, 250.0], ["M9", 181.08, 254.0], ["M9", 181.08, 258.0],
  ["M9", 181.08, 292.0], ["M9", 181.08, 296.0], ["M9", 181.08, 300.0], ["M9", 181.08, 304.0], ["M9", 181.08, 308.0],
  ["M9", 181.08, 342.0], ["M9", 181.08, 346.0], ["M9", 181.08, 350.0], ["M9", 181.08, 354.0], ["M9", 181.08, 358.0],
  ["M9", 231.08, 42.0], ["M9", 231.08, 46.0], ["M9", 231.08, 50.0], ["M9", 231.08, 54.0], ["M9", 231.08, 58.0],
  ["M9", 231.08, 92.0], ["M9", 231.08, 96.0], ["M9", 231.08, 100.0], ["M9", 231.08, 104.0], ["M9", 231.08, 108.0],
  ["M9", 231.08, 142.0], ["M9", 231.08, 146.0], ["M9", 231.08, 150.0], ["M9", 231.08, 154.0], ["M9", 231.08, 158.0],
  ["M9", 281.08, 42.0], ["M9", 281.08, 46.0], ["M9", 281.08, 50.0], ["M9", 281.08, 54.0], ["M9", 281.08, 58.0],
  ["M9", 281.08, 92.0], ["M9", 281.08, 96.0], ["M9", 281.08, 100.0], ["M9", 281.08, 104.0], ["M9", 281.08, 108.0],
  ["M9", 281.08, 142.0], ["M9", 281.08, 146.0], ["M9", 281.08, 150.0], ["M9", 281.08, 154.0], ["M9", 281.08, 158.0],
  ["M9", 331.08, 42.0], ["M9", 331.08, 46.0], ["M9", 331.08, 50.0], ["M9", 331.08, 54.0], ["M9", 331.08, 58.0],
  ["M9", 331.08, 92.0], ["M9", 331.08, 96.0], ["M9", 331.08, 100.0], ["M9", 331.08, 104.0], ["M9", 331.08, 108.0],
  ["M9", 331.08, 142.0], ["M9", 331.08, 146.0], ["M9", 331.08, 150.0], ["M9", 331.08, 154.0], ["M9", 331.08, 158.0],
  ["M9", 381.08, 42.0], ["M9", 381.08, 46.0], ["M9", 381.08, 50.0], ["M9", 381.08, 54.0], ["M9", 381.08, 58.0],
  ["M9", 381.08, 92.0], ["M9", 381.08, 96.0], ["M9", 381.08, 100.0], ["M9", 381.08, 104.0], ["M9", 381.08, 108.0],
  ["M9", 381.08, 142.0], ["M9", 381.08, 146.0], ["M9", 381.08, 150.0], ["M9", 381.08, 154.0], ["M9", 381.08, 158.0],
]
