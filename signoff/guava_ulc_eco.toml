# The ECO that gates m_axis_tvalid with core_rst_n (eco/reset_tvalid.patch, make eco-layout). It
# differs from signoff/guava_ulc.toml in the patched copy of the RTL, bench and constraints, the
# ECO's databases, the [frozen] table and the crossing of core_rst_n into the output gate.
include = "signoff/guava_ulc.limits.toml"
design = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/flow/synth.v"
odb = "build/eco/flow/final.odb"
gds = "build/eco/flow/final.gds"

# the ECO starts from the frozen flow's repaired global route; its ports, pins and outline stay
[frozen]
start = "build/flow/eco_grt.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the output gate and its reset branch are new cells on the frozen floorplan, and every net is routed again from the ECO's global route"

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"


# every port is driven by a hub buffer and loads 5 fF
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# In functional mode the scan ports reach only the SI pins and the last flops, so they get the
# tester's short budget here and are timed for real in shift.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# scan shift at 100 MHz has no budgets of its own, so these hold the shift SDC to the delays it sets
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.1, 0.38]
output_ns = [0.0, 0.2]

# sustained workload, from the end of the backlog stall to the last combined section
[power]
mode = "func"
corner = "SS"
workload = "test=workload"
from_ns = 6000
to_ns = 36000
# hub bumps in a 43.2 um checkerboard with 16 um pads, five points along the M9 strap under each pad
sources.VDD = [
  ["M9", 7.08, 4.4], ["M9", 7.08, 7.6], ["M9", 7.08, 10.8], ["M9", 7.08, 14], ["M9", 7.08, 17.2],
  ["M9", 7.08, 90.8], ["M9", 7.08, 94], ["M9", 7.08, 97.2], ["M9", 7.08, 100.4], ["M9", 7.08, 103.6],
  ["M9", 7.08, 177.2], ["M9", 7.08, 180.4], ["M9", 7.08, 183.6], ["M9", 7.08, 186.8], ["M9", 7.08, 190],
  ["M9", 7.08, 263.6], ["M9", 7.08, 266.8], ["M9", 7.08, 270], ["M9", 7.08, 273.2], ["M9", 7.08, 276.4],
  ["M9", 50.28, 47.6], ["M9", 50.28, 50.8], ["M9", 50.28, 54], ["M9", 50.28, 57.2], ["M9", 50.28, 60.4],
  ["M9", 50.28, 134], ["M9", 50.28, 137.2], ["M9", 50.28, 140.4], ["M9", 50.28, 143.6], ["M9", 50.28, 146.8],
  ["M9", 50.28, 220.4], ["M9", 50.28, 223.6], ["M9", 50.28, 226.8], ["M9", 50.28, 230], ["M9", 50.28, 233.2],
  ["M9", 93.48, 4.4], ["M9", 93.48, 7.6], ["M9", 93.48, 10.8], ["M9", 93.48, 14], ["M9", 93.48, 17.2],
  ["M9", 93.48, 90.8], ["M9", 93.48, 94], ["M9", 93.48, 97.2], ["M9", 93.48, 100.4], ["M9", 93.48, 103.6],
  ["M9", 93.48, 177.2], ["M9", 93.48, 180.4], ["M9", 93.48, 183.6], ["M9", 93.48, 186.8], ["M9", 93.48, 190],
  ["M9", 93.48, 263.6], ["M9", 93.48, 266.8], ["M9", 93.48, 270], ["M9", 93.48, 273.2], ["M9", 93.48, 276.4],
  ["M9", 136.68, 47.6], ["M9", 136.68, 50.8], ["M9", 136.68, 54], ["M9", 136.68, 57.2], ["M9", 136.68, 60.4],
  ["M9", 136.68, 134], ["M9", 136.68, 137.2], ["M9", 136.68, 140.4], ["M9", 136.68, 143.6], ["M9", 136.68, 146.8],
  ["M9", 136.68, 220.4], ["M9", 136.68, 223.6], ["M9", 136.68, 226.8], ["M9", 136.68, 230], ["M9", 136.68, 233.2],
  ["M9", 179.88, 4.4], ["M9", 179.88, 7.6], ["M9", 179.88, 10.8], ["M9", 179.88, 14], ["M9", 179.88, 17.2],
  ["M9", 179.88, 90.8], ["M9", 179.88, 94], ["M9", 179.88, 97.2], ["M9", 179.88, 100.4], ["M9", 179.88, 103.6],
  ["M9", 179.88, 177.2], ["M9", 179.88, 180.4], ["M9", 179.88, 183.6], ["M9", 179.88, 186.8], ["M9", 179.88, 190],
]
sources.VSS = [
  ["M9", 5.08, 47.6], ["M9", 5.08, 50.8], ["M9", 5.08, 54], ["M9", 5.08, 57.2], ["M9", 5.08, 60.4],
  ["M9", 5.08, 134], ["M9", 5.08, 137.2], ["M9", 5.08, 140.4], ["M9", 5.08, 143.6], ["M9", 5.08, 146.8],
  ["M9", 5.08, 220.4], ["M9", 5.08, 223.6], ["M9", 5.08, 226.8], ["M9", 5.08, 230], ["M9", 5.08, 233.2],
  ["M9", 48.28, 4.4], ["M9", 48.28, 7.6], ["M9", 48.28, 10.8], ["M9", 48.28, 14], ["M9", 48.28, 17.2],
  ["M9", 48.28, 90.8], ["M9", 48.28, 94], ["M9", 48.28, 97.2], ["M9", 48.28, 100.4], ["M9", 48.28, 103.6],
  ["M9", 48.28, 177.2], ["M9", 48.28, 180.4], ["M9", 48.28, 183.6], ["M9", 48.28, 186.8], ["M9", 48.28, 190],
  ["M9", 48.28, 263.6], ["M9", 48.28, 266.8], ["M9", 48.28, 270], ["M9", 48.28, 273.2], ["M9", 48.28, 276.4],
  ["M9", 91.48, 47.6], ["M9", 91.48, 50.8], ["M9", 91.48, 54], ["M9", 91.48, 57.2], ["M9", 91.48, 60.4],
  ["M9", 91.48, 134], ["M9", 91.48, 137.2], ["M9", 91.48, 140.4], ["M9", 91.48, 143.6], ["M9", 91.48, 146.8],
  ["M9", 91.48, 220.4], ["M9", 91.48, 223.6], ["M9", 91.48, 226.8], ["M9", 91.48, 230], ["M9", 91.48, 233.2],
  ["M9", 134.68, 4.4], ["M9", 134.68, 7.6], ["M9", 134.68, 10.8], ["M9", 134.68, 14], ["M9", 134.68, 17.2],
  ["M9", 134.68, 90.8], ["M9", 134.68, 94], ["M9", 134.68, 97.2], ["M9", 134.68, 100.4], ["M9", 134.68, 103.6],
  ["M9", 134.68, 177.2], ["M9", 134.68, 180.4], ["M9", 134.68, 183.6], ["M9", 134.68, 186.8], ["M9", 134.68, 190],
  ["M9", 134.68, 263.6], ["M9", 134.68, 266.8], ["M9", 134.68, 270], ["M9", 134.68, 273.2], ["M9", 134.68, 276.4],
  ["M9", 177.88, 47.6], ["M9", 177.88, 50.8], ["M9", 177.88, 54], ["M9", 177.88, 57.2], ["M9", 177.88, 60.4],
  ["M9", 177.88, 134], ["M9", 177.88, 137.2], ["M9", 177.88, 140.4], ["M9", 177.88, 143.6], ["M9", 177.88, 146.8],
  ["M9", 177.88, 220.4], ["M9", 177.88, 223.6], ["M9", 177.88, 226.8], ["M9", 177.88, 230], ["M9", 177.88, 233.2],
]

# elastic buffer pointers
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_eb.wr_gray", "g_lane[*].u_eb.wr_pointer"]
to = ["g_lane[*].u_eb.u_wr_gray_sync[*].stage1"]
reason = "the write pointer crosses in Gray code, so the read side sees the old or the new pointer; bit 3 is one flop shared with the binary pointer (Design specification, Clock-domain crossings)"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_eb.rd_gray", "g_lane[*].u_eb.rd_pointer"]
to = ["g_lane[*].u_eb.u_rd_gray_sync[*].stage1"]
reason = "the read pointer crosses in Gray code, and a late pointer only holds the full flag a lane cycle longer; bit 3 is one flop shared with the binary pointer (Design specification, Clock-domain crossings)"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_eb.overflow_toggle"]
to = ["g_lane[*].u_eb.u_overflow_sync.stage1"]
reason = "an overflow flips a level at most once a lane cycle, and the core counts each change of the synchronized level (Design specification, Clock-domain crossings)"

# elastic buffer words
[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_eb.g_entry[*].entry"]
to = ["g_lane[*].u_eb.rd_word"]
reason = "an entry is loaded into the word register only after the synchronized write pointer shows it, and is not rewritten before the synchronized read pointer has passed it (Design specification, Clock-domain crossings)"

# resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_rst_sync.*", "g_lane[*].u_rx_core_rst_sync.*"]
reason = "both edges of the core reset pass a two-stage reset_sync of plain flops in core_clk and in every rx_clkN (Design specification, Clocks and resets)"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx*_rst_n"]
to = ["g_lane[*].u_rx_rst_sync.*"]
reason = "both edges of a lane reset pass a two-stage reset_sync of plain flops in its own rx_clkN (Design specification, Clocks and resets)"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rx*_rst_n"]
to = ["g_lane[*].u_lane_rst_core.stage1"]
reason = "the core takes a lane reset as a level through two plain flops, so that the tag queue and the slot map enter and leave it in the same core cycle (Design specification, Clocks and resets)"

# structure
[[allow]]
what = "unread_input"
names = ["st_time[0]", "st_time[1]", "st_time[2]", "st_time[3]", "st_time[4]", "st_time[5]", "st_time[6]", "st_time[7]",
  "st_time[8]", "st_time[9]", "st_time[10]", "st_time[11]", "st_time[12]", "st_time[13]", "st_time[14]", "st_time[15]"]
reason = "only the frameId field of the symbol time (bits 23:16) is read, for the range check and the forgetting of old keys (Interface specification, ordering rules)"

[[allow]]
what = "constant_output"
names = ["m_axis_tkeep[0]", "m_axis_tkeep[1]", "m_axis_tkeep[2]", "m_axis_tkeep[3]"]
reason = "every packet ends with at least four bytes in its last beat, since data packets are two header beats and whole PRBs of 28 bytes and every answer length leaves four or more, so bytes 0 to 3 are always valid"

# without the ECO's gate the bench's core reset run must fail
[[fault]]
patch = "eco/faults/ungated_tvalid.patch"
fails = "bench"
