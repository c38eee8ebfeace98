# cfe_top settings

# Outline
# The partitions sit flush in a row along the south edge, so the row sets the width. The outline, width by
# height in um, was fixed at RTL freeze, and the band above the SRAMs takes the height that it leaves.
set partition_master cfe_port
set channel 10.8
set outline {272.16 197.1}
set core_margin 1.08

# Strip of rows under the partitions, in um
# The rx pins' buffers and their shift-mode hold delay sit in eight rows between the die's south edge and the
# partitions' halo, right under the partitions' own rx pins. The strip holds the first M6 straps of the grid.
set partition_strip 3.24

# Macros
# Bank b sits above partition b with its low SRAM on the west, mirrored so that both SRAMs' pins face the
# registers in the channel between them. The reorder unit's descriptor SRAM and the merge's queue SRAM face
# each other at the centre in the same way.
set ingress_band 16.2
set sram_channel 17.28
set bank_srams {u_pool.u_bank(\d+).u_sram_(lo|hi).u_ram}
set centre_srams {
  west u_reorder.u_desc_sram.u_ram
  east u_merge.u_queue_sram.u_ram
}
set macro_halo 1.08
set macro_orientations {
  u_port* R0
  *u_sram_lo.u_ram MY
  *u_sram_hi.u_ram R0
  *u_desc_sram.u_ram MY
  *u_queue_sram.u_ram R0
}

# Pins
# The rx pins lie under their partition's own rx pins. Side pins are centred on the band above the partitions.
set pin_layer M5
set north_pitch_tracks 4
set north_pins {
  out_ready out_valid out_last out_data
  core_rst_n core_clk
}
set south_pins {
  rx_rst_n0 rx_clk0 rx_ctrl0 rx_data0
  rx_rst_n1 rx_clk1 rx_ctrl1 rx_data1
  rx_rst_n2 rx_clk2 rx_ctrl2 rx_data2
  rx_rst_n3 rx_clk3 rx_ctrl3 rx_data3
}
set side_pin_layer M4
set side_pitch_tracks 4
set west_pins {
  hclk hresetn hsel hwrite htrans hsize haddr hwdata hready
  hreadyout hresp hrdata irq
}
set east_pins {
  scan_en test_mode scan_in scan_out
}
set port_buffer BUFx4_ASAP7_75t_L

# Capture row
set capture_inputs {}
set capture_rise_pattern {}
set capture_fall_pattern {}
set capture_flops 0

# Clock tree balancing
# The top's settings of the tree stage stand with its hub, in flow/cts_hub.tcl, apart from the cap on a gate's
# registers, which applies before the trees are built. With the gates of release 1.2 (up to 384 registers on one
# gate) the latest gate group arrived at 360.5 ps at SS and the free registers at 218.0 ps, and balancing them
# took the top's registers to 408 ps (tree-stage trial, placement estimates).
set gate_most_registers 0
# The clock gates of release 1.2, on register groups that load in few cycles, drive their registers from the
# tree's leaves (flow/cts.tcl): the counters of each port, the configuration registers, the link table, the port
# keys, each bank's write and read data registers, and the merge's six cell registers of its output buffer. In
# route-18's first tree the merge's cell registers behind their own gates were the top's latest, at 369.0 ps at SS.
# The merge's queue fronts and release buffer, its check register and each ingress's skid and descriptor registers
# also go to the leaves. Behind gates of their own, their groups set the register tree's target at 311.8 ps and
# the top's registers reached 385.5 ps at SS, with a mean of 338.6 ps; at the leaves the target fell to 282.3 ps and
# the latest register to 356.8 ps, with a mean of 314.1 ps (tree stage on route-19's placement, estimates).
set leaf_gates {u_regs.u_config_gate.* u_regs.g_port*.u_gate.* u_pool.u_link_table_gate.* u_pool.u_bank*.u_wdata_gate.*
  u_pool.u_bank*.u_rdata_gate.* u_ptime_check.u_key_gate.* u_merge.g_buffer*.u_data_gate.*
  u_merge.g_queue*.g_entry*.u_gate.* u_merge.g_release*.u_key_gate.* u_merge.g_release*.u_entry_gate.* u_merge.u_check_gate.*
  u_ingress*.u_skid*_gate.* u_ingress*.u_desc_gate.*}

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set row_min_width 14

# Power grid
# M6 straps land on the partitions' M5 pins, M5 straps cross the SRAMs' M4 rails, and M8 and M9 carry only power.
# With M5 straps 10.8 um apart, M7 21.6 and M8 and M9 43.2, the static drop reached 5.8%: 1.8% on average over
# M7 and M8, and up to 41 mV at clock buffers 10 um along the rails from the one M5 strap of a channel between
# SRAMs. The pitches are halved on M5 and quartered on M8 and M9, which carry no signal, and M7 crosses each SRAM.
# At M5 straps 5.4 um apart the drop still reached 1.69% (11.8 mV) at the east end of the register channel between
# bank 1's SRAMs, where the M2 rails ran 5.5 um past their last via to M5 with the clock-gate tree's first buffer on
# them, against under 6 mV a few microns west. M5 straps 2.7 um apart bring every rail's end within 2.8 um of a via.
set grid_pins M9
set straps {
  {M5 0.12 0.072 2.7 2.0}
  {M6 0.288 0.096 5.4 1.0}
  {M7 0.544 0.096 10.8 4.0}
  {M8 1.6 0.4 10.8 3.0}
  {M9 1.6 0.4 10.8 3.0}
}
# pdngen's default via arrays break the kit's V6 and V8 spacing, so those joins get a cut pitch.
set grid_connects {
  {M1 M2}
  {M2 M5}
  {M5 M6}
  {M6 M7 0.078}
  {M7 M8}
  {M8 M9 0.114}
}
# Each SRAM gets M5 straps of its own, since the narrow ones can fall between the core's. The core's straps stop
# 0.54 um from a partition: with the 1.08 um of its placement halo they stopped on the first row's rail, which
# reached the grid only in the channels, and its cells dropped up to 13.4 mV on VSS (1.91%, route-6).
set macro_grids {
  {partitions cfe_port {0.54 0.54 0.54 0.54} {{M5 M6}} {}}
  {srams fakeram* {1.08 1.08 1.08 1.08} {{M4 M5} {M5 M6}} {{M5 0.12 0.072 2.88 0.96}}}
}

# Clock cells
# The trunks, hub, tree buffers and clock gates are SLVT. With LVT the top's registers arrived 328.6 to 412.2 ps
# after the pin at SS and the partitions' up to 429.0 ps (route-5), against the 350 ps insertion limit; SLVT
# buffers are about 15% faster at the tree's loads. The balancing buffers stay LVT, as delay.
set clock_flavour SL

# Placement
set signal_layers {M2 M7}
set place_density 0.60
# The macros already take over 70% of the core, so repair may go well beyond the placement density.
set repair_utilization 90

# Slew target of every repair, in ps
# A 71-load net of the top met 260 ps on estimated wires at SS and routed to 352 ps at FF against the libraries'
# 320 ps (route-5, sign-off run 6), beyond what a flavour swap of its driver could mend.
set electrical_slew 220
# Fanout limit of every repair
# Placement estimates read the slew of a net of many loads in a small box well: the detailed router joins its pins
# in long chains. In route-7 a BUFx10 driving 100 loads within 22 um read 120 ps on estimated wires and 434 ps
# extracted at SS (12.2 kohm of segments), and one of 93 loads 335 ps; every net of 80 loads or fewer stayed
# under 275 ps (top sign-off run 9). 64 loads splits the nets of that kind and leaves the rest as they were.
set max_fanout 64

# Repair margins, in ps
# Detailed routing cost the top 49 ps of setup against global route, most of it clock skew, so the tree stage and
# the ECO repair setup to 30 ps. Hold keeps 10 ps, since flat timing read hold inside a block a few picoseconds
# worse than the block alone.
set setup_margin 30
set hold_margin 10
# Hold repair may take the kit's delay cells (flow/setup.tcl, repair_hold).
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# The shift stage's hold cells stay through the later repairs (flow/shift_hold.tcl).
set keep_shift_hold 1
# The core outputs keep 15 ps of hold beyond the margin in every repair. Their budgets count from the registers'
# mean arrival, and the registers that the top sees are its own: flat, with the partitions' registers about 30 ps
# later among them, the mean moved later, and out_data[8] missed hold by 0.5 ps at FF in the shift mode while
# the top's own timing passed it (route-7, flat timing): the flat reference pin stood at 221.3 ps at FF, against
# the top's register mean of 212.1 ps at the tree stage. The partitions lie later still at SS, hence 15 ps.
set output_hold_extra 15
set output_hold_ports {out_valid out_data[*] out_last scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[8]}
# The ECO repairs hold to the same margin: 15 ps beyond it flagged 11,216 endpoints, nearly every register.
set eco_hold_extra 0
# Power recovery after the ECO keeps setup at SS this far above zero on the detailed route's extraction, which
# the sign-off's extraction matched within 0.1 ps on route-9's top.
set recover_margin 15

# Scan chains, by clock port and chain index
# Chains 0 to 7 run inside the partitions and leave through their scan_out pins.
set scan_chains {
  {core_clk 8}
  {hclk 9}
}
set partition_chains 2
# Every synchronizer's first register is named stage1, in cfe_sync and cfe_reset_sync alike. The pattern
# *_sync.stage1* missed u_regs.u_sync_to_hclk and the reset synchronizers, and chain 9 ended on
# u_regs.u_sync_to_hclk.stage1[0] in route-5.
set sync_first_stage {*.stage1*}

# Checks
# The partitions' timing models carry no recovery arc for rx_rst_n, so the top sees those pins as unconstrained
# endpoints. The partition's own run checks the path from the pin to its reset synchronizer.
set unchecked_endpoints {u_port*/rx_rst_n}
set channel_limit 12
