# Sign-off of the top level cfe_top

include = "signoff/cfe_top.limits.toml"
design = "design.json"

# Macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Scan, added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow; the RTL ties scan_out to 0 and leaves scan_in unused"

# Implementation files
[files]
synth = "build/cfe_top/1_synth.v"
odb = "build/cfe_top/final.odb"
gds = "build/cfe_top/final.gds"

# Hardened partition
[[macro]]
name = "cfe_port"
lef = "build/cfe_port/views/cfe_port.lef"
gds = "build/cfe_port/final.gds"
lib = { slow = "build/cfe_port/views/cfe_port_ss.lib", typical = "build/cfe_port/views/cfe_port_tt.lib", fast = "build/cfe_port/views/cfe_port_ff.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cfe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfe_top.shift.sdc"]

# Scan ports in the functional mode
# A chain's ends carry functional data when scan_en is 0, so they get the budget of the partition's core ports.
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.45]
