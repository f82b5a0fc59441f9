# Translation slice, hardened once and placed eight times
include = ["signoff/atu_slice.limits.toml", "signoff/atu_slice.budgets.toml"]
design = "designs/atu_slice.json"

[vars]
base = "build/flow/atu_slice/results/asap7/atu_slice/base"
results = "build/flow/atu_slice/results/asap7/atu_slice/eco"

[files]
synth = "$base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/atu_slice.sdc", "constraints/func_mode.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atu_slice_shift.sdc"]

# Port budgets in both modes come from the generated budget file
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Memories
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after placement, and scan_out is tied low in the RTL"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no test logic beyond its chains, and keeps the pin so that every slice takes the top's test wiring alike"

[[allow]]
what = "unread_input"
names = ["lookup0_hdr[40]", "lookup0_hdr[41]", "lookup0_hdr[42]", "lookup0_hdr[43]", "lookup0_hdr[44]", "lookup0_hdr[45]", "lookup0_hdr[46]", "lookup0_hdr[47]", "lookup1_hdr[40]", "lookup1_hdr[41]", "lookup1_hdr[42]", "lookup1_hdr[43]", "lookup1_hdr[44]", "lookup1_hdr[45]", "lookup1_hdr[46]", "lookup1_hdr[47]"]
reason = "page bits 35:28 are zero in every request that passes the ingress range check, so the slice never reads them"

[[allow]]
what = "constant_output"
names = ["xlat_hdr[36]", "xlat_hdr[37]", "xlat_hdr[38]", "xlat_hdr[39]", "xlat_hdr[40]", "xlat_hdr[41]", "xlat_hdr[42]", "xlat_hdr[43]", "xlat_hdr[44]", "xlat_hdr[45]", "xlat_hdr[46]", "xlat_hdr[47]"]
reason = "a translation carries the 24-bit device page in bits 35:12, so bits 47:36 are always zero"
