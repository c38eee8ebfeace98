# Sign-off of the top level cfe_top

include = "signoff/cfe_top.limits.toml"
design = "design.json"

# Macros
# Their views for the sign-off carry no power groups (make sram-power-views), since the command adds the
# specification's power of each SRAM to its Liberty power. Timing is the kit's view unchanged.
[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/sram_power/fakeram_256x64.lib", typical = "build/sram_power/fakeram_256x64.lib", fast = "build/sram_power/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_256x32"
lib = { slow = "build/sram_power/fakeram7_256x32.lib", typical = "build/sram_power/fakeram7_256x32.lib", fast = "build/sram_power/fakeram7_256x32.lib" }

# Scan, added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow; the RTL ties scan_out to 0 and leaves scan_in unused"

# Inputs that the design leaves unread
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the register block treats SEQ and NONSEQ transfers alike, so only htrans[1], which marks a transfer, is read"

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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_c_reg", "u_regs.irq_core_q_reg", "u_regs.request_h_reg"]
reason = "register bridge handshake and interrupt levels, each held until the other side has seen it, into two-stage synchronizers"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hclk_reset.stage1_reg", "u_hclk_reset.stage2_reg"]
reason = "hresetn is asserted asynchronously and released through the hclk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1_reg", "u_core_reset.stage2_reg"]
reason = "core_rst_n is asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2_reg"]
reason = "the synchronized core reset reaches the hclk side of the register bridge only through its synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data_c[*]_reg"]
reason = "read data, held by the core side from before its acknowledge until the hclk side has seen that acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bridge_write_reg", "u_regs.bridge_wdata[*]_reg", "u_regs.bridge_addr[*]_reg"]
reason = "request fields, held by the hclk side from before its request until the core side has acknowledged it"

[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
to = ["u_port*.rx_rst_n"]
reason = "each rx reset pin goes straight to its partition, whose own run lists the rx reset synchronizer inside"

# Power and area of release 1.2
# Release 1.1 spent 57.8 mW at TT in the workload (an estimate, 19.5 mW of it in the top's own cells) and 9,356.0 um2
# of cell area. Release 1.2 takes back at least a tenth of the top's own power and brings the cells under 9,000 um2.
[[goal]]
figure = "power_mw"
max = 55.8

[[goal]]
figure = "cell_area_um2"
max = 9000
