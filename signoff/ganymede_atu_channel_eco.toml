# GANYMEDE-ATU top after the release 1.2 channel ECO
include = ["signoff/ganymede_atu.limits.toml", "signoff/ganymede_atu.power.toml"]
design = "designs/ganymede_atu_channel_eco.json"
# The top is eight slices and 43,000 cells of its own: its tools get four times the time
patience = 4

[vars]
results = "build/flow/ganymede_atu/results/asap7/ganymede_atu/channel_eco"
start = "build/flow/ganymede_atu/results/asap7/ganymede_atu/eco"
synth = "build/eco/synth/results/asap7/ganymede_atu/base"
slice = "build/flow/atu_slice/results/asap7/atu_slice/eco"

[files]
synth = "$synth/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Released top
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Size of the edit
# The select compare reads each channel bit of each column as two nets, one
# for each polarity, so the fold is an AO22 on each of them (16 for 4
# columns and 2 bits) and an inverter of the fold bit for each pair (8).
# Synthesis made the ports' bits [13:12] the channel number, so each channel
# bit also gets a copy of its fold bit's data path, which is 4 cells at
# channels 0 to 2 and 8 at channel 3, 40 in all. A quarter more than these
# 64 cells allows for buffers in the cones and from the repairs.
[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "cells_removed"
max = 0

# The 64 new cells drive 64 new nets, and 69 nets of the released top gain
# or lose a pin (the head and fold bits, the hold registers, the grants and
# hold selects that the copies share, and the D nets that fed bits [13:12]).
# Half as many again allows for the repairs and for neighbours that the
# router moves.
[[goal]]
figure = "nets_rerouted"
max = 200

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ganymede_atu.sdc", "constraints/func_mode.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ganymede_atu_shift.sdc"]

# Memories and the hardened slice
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "atu_slice"
lef = "$slice/atu_slice.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$slice/atu_slice_slow.lib", typical = "$slice/atu_slice_typ.lib", fast = "$slice/atu_slice_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped for scan flops after the floorplan and stitched after placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters a two-flop synchronizer in the middle of the spine"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset pin is asynchronous and enters a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
reason = "the four-phase write request from the ring node into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.ring_ack"]
reason = "the core's acknowledge of a ring write, back into the ring node"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.state_code"]
reason = "every change of a host's state code moves one bit, a core reset included, so each bit is synchronized on its own for status reads"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.write_host", "u_ring_node.write_field", "u_ring_node.write_data"]
reason = "the ring node holds the write until it is acknowledged, and the core takes it only when the synchronized request is accepted"

[[allow]]
what = "constant_output"
names = ["ch0_hdr[36]", "ch0_hdr[37]", "ch0_hdr[38]", "ch0_hdr[39]", "ch0_hdr[40]", "ch0_hdr[41]", "ch0_hdr[42]", "ch0_hdr[43]", "ch0_hdr[44]", "ch0_hdr[45]", "ch0_hdr[46]", "ch0_hdr[47]",
         "ch1_hdr[36]", "ch1_hdr[37]", "ch1_hdr[38]", "ch1_hdr[39]", "ch1_hdr[40]", "ch1_hdr[41]", "ch1_hdr[42]", "ch1_hdr[43]", "ch1_hdr[44]", "ch1_hdr[45]", "ch1_hdr[46]", "ch1_hdr[47]",
         "ch2_hdr[36]", "ch2_hdr[37]", "ch2_hdr[38]", "ch2_hdr[39]", "ch2_hdr[40]", "ch2_hdr[41]", "ch2_hdr[42]", "ch2_hdr[43]", "ch2_hdr[44]", "ch2_hdr[45]", "ch2_hdr[46]", "ch2_hdr[47]",
         "ch3_hdr[36]", "ch3_hdr[37]", "ch3_hdr[38]", "ch3_hdr[39]", "ch3_hdr[40]", "ch3_hdr[41]", "ch3_hdr[42]", "ch3_hdr[43]", "ch3_hdr[44]", "ch3_hdr[45]", "ch3_hdr[46]", "ch3_hdr[47]"]
reason = "a translation carries the 24-bit device page in bits 35:12, so address bits 47:36 of every channel header are zero"

[[allow]]
what = "latch"
names = ["scan_lockup_0", "scan_lockup_1"]
reason = "the lockup latches where scan chain 4 enters and leaves the ring_clk flops in its middle, each open while its launching clock is low, hold the hop's bit for half a period so that skew between the two trees cannot break the shift"
