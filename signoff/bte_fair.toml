include = "signoff/bte.limits.toml"
design = "designs/bte_fair.json"
patience = 4

[files]
# The resynthesized patched RTL, with the base's names on the registers that Yosys leaves unnamed
synth = "build/bte_fair/1_synth_paired.v"
odb = "build/bte_fair/6_final.odb"
gds = "build/bte_fair/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bte.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bte.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[frozen]
start = "build/bte/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_tx.puts_passed*"]
reason = "the two-bit get-fairness counter of the transmit select is new, and its flops join the leaf of u_tx.pkt_count"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400

# the fairness guarantee and the get rate it must keep
[[goal]]
figure = "bench_get_share_pct"
min = 25

[[goal]]
figure = "bench_get_line_rate_pct"
min = 99

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis, and scan_en is 0 in functional mode"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset_ctrl_n", "core_reset_n", "u_core_reset_ctrl_sync.first_n", "u_core_reset_sync.first_n", "u_core_port_reset_sync.first", "core_port_reset"]
reason = "core reset port into two-flop synchronisers on core_clk and ctrl_clk: asserted asynchronously, released on the clock; and a second, set-style synchroniser on core_clk that gates the core ports"

[[crossing]]
scheme = "reset"
from = ["ctrl_rst_n"]
to = ["ctrl_reset_core_n", "ctrl_reset_n", "u_ctrl_reset_core_sync.first_n", "u_ctrl_reset_sync.first_n"]
reason = "register reset port into two-flop synchronisers on core_clk and ctrl_clk: asserted asynchronously, released on the clock"

[[allow]]
what = "unread_input"
names = [
    "desc_data[2]", "desc_data[3]", "desc_data[4]", "desc_data[5]", "desc_data[6]", "desc_data[7]",
    "desc_data[8]", "desc_data[9]", "desc_data[10]", "desc_data[11]", "desc_data[12]", "desc_data[13]",
    "desc_data[14]", "desc_data[15]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]",
    "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]", "desc_data[89]", "desc_data[90]",
    "desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]", "desc_data[96]",
    "desc_data[97]", "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[101]", "desc_data[102]",
    "desc_data[103]", "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[108]",
    "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]",
    "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]",
    "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]",
    "desc_data[127]", "desc_data[144]", "desc_data[145]", "desc_data[146]", "desc_data[147]", "desc_data[148]",
    "desc_data[149]", "desc_data[150]", "desc_data[151]", "desc_data[152]", "desc_data[153]", "desc_data[154]",
    "desc_data[155]", "desc_data[156]", "desc_data[157]", "desc_data[158]", "desc_data[159]", "desc_data[160]",
    "desc_data[161]", "desc_data[162]", "desc_data[163]", "desc_data[164]", "desc_data[165]", "desc_data[166]",
    "desc_data[167]", "desc_data[168]", "desc_data[169]", "desc_data[170]", "desc_data[171]", "desc_data[172]",
    "desc_data[173]", "desc_data[174]", "desc_data[175]", "desc_data[176]", "desc_data[177]", "desc_data[178]",
    "desc_data[179]", "desc_data[180]", "desc_data[181]", "desc_data[182]", "desc_data[183]", "desc_data[184]",
    "desc_data[185]", "desc_data[186]", "desc_data[187]", "desc_data[188]", "desc_data[189]", "desc_data[190]",
    "desc_data[191]", "desc_data[253]", "desc_data[254]", "desc_data[255]",
]
reason = "reserved descriptor bits (15:2, 63:56, 191:144), local_addr bits 63:25 (the table aliases every 2 MB) and remote_addr bits 63:61, which are not carried"

[[allow]]
what = "unread_input"
names = [
    "ack_data[10]", "ack_data[11]", "ack_data[12]", "ack_data[13]", "ack_data[14]", "ack_data[15]",
    "ack_data[32]", "ack_data[33]", "ack_data[34]", "ack_data[35]", "ack_data[36]", "ack_data[37]",
    "ack_data[38]", "ack_data[39]", "ack_data[40]", "ack_data[41]", "ack_data[42]", "ack_data[43]",
    "ack_data[44]", "ack_data[45]", "ack_data[46]", "ack_data[47]", "ack_data[48]", "ack_data[49]",
    "ack_data[50]", "ack_data[51]", "ack_data[52]", "ack_data[53]", "ack_data[54]", "ack_data[55]",
    "ack_data[56]", "ack_data[57]", "ack_data[58]", "ack_data[59]", "ack_data[60]", "ack_data[61]",
    "ack_data[62]", "ack_data[63]",
]
reason = "reserved acknowledgment bits 15:10 and 63:32"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast"]
reason = "every read is a single beat, so rlast carries nothing"

[[allow]]
what = "constant_output"
names = [
    "cmpl_data[12]", "cmpl_data[13]", "cmpl_data[14]", "cmpl_data[15]", "cmpl_data[42]", "cmpl_data[43]",
    "cmpl_data[44]", "cmpl_data[45]", "cmpl_data[46]", "cmpl_data[47]", "cmpl_data[48]", "cmpl_data[49]",
    "cmpl_data[50]", "cmpl_data[51]", "cmpl_data[52]", "cmpl_data[53]", "cmpl_data[54]", "cmpl_data[55]",
    "cmpl_data[56]", "cmpl_data[57]", "cmpl_data[58]", "cmpl_data[59]", "cmpl_data[60]", "cmpl_data[61]",
    "cmpl_data[62]", "cmpl_data[63]", "cmpl_data[64]", "cmpl_data[65]", "cmpl_data[66]", "cmpl_data[67]",
    "cmpl_data[68]", "cmpl_data[69]", "cmpl_data[70]", "cmpl_data[71]", "cmpl_data[72]", "cmpl_data[73]",
    "cmpl_data[74]", "cmpl_data[75]", "cmpl_data[76]", "cmpl_data[77]", "cmpl_data[78]", "cmpl_data[79]",
    "cmpl_data[80]", "cmpl_data[81]", "cmpl_data[82]", "cmpl_data[83]", "cmpl_data[84]", "cmpl_data[85]",
    "cmpl_data[86]", "cmpl_data[87]", "cmpl_data[88]", "cmpl_data[89]", "cmpl_data[90]", "cmpl_data[91]",
    "cmpl_data[92]", "cmpl_data[93]", "cmpl_data[94]", "cmpl_data[95]", "cmpl_data[96]", "cmpl_data[97]",
    "cmpl_data[98]", "cmpl_data[99]", "cmpl_data[100]", "cmpl_data[101]", "cmpl_data[102]", "cmpl_data[103]",
    "cmpl_data[104]", "cmpl_data[105]", "cmpl_data[106]", "cmpl_data[107]", "cmpl_data[108]", "cmpl_data[109]",
    "cmpl_data[110]", "cmpl_data[111]", "cmpl_data[112]", "cmpl_data[113]", "cmpl_data[114]", "cmpl_data[115]",
    "cmpl_data[116]", "cmpl_data[117]", "cmpl_data[118]", "cmpl_data[119]", "cmpl_data[120]", "cmpl_data[121]",
    "cmpl_data[122]", "cmpl_data[123]", "cmpl_data[124]", "cmpl_data[125]", "cmpl_data[126]", "cmpl_data[127]",
]
reason = "completion bits 15:12 and 127:42 are zero"

[[allow]]
what = "constant_output"
names = [
    "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]",
    "m_axi_araddr[52]", "m_axi_araddr[53]", "m_axi_araddr[54]", "m_axi_araddr[55]", "m_axi_araddr[56]", "m_axi_araddr[57]",
    "m_axi_araddr[58]", "m_axi_araddr[59]", "m_axi_araddr[60]", "m_axi_araddr[61]", "m_axi_araddr[62]", "m_axi_araddr[63]",
    "m_axi_arburst", "m_axi_arcache", "m_axi_arlen", "m_axi_arprot", "m_axi_arsize",
]
reason = "reads are 64-byte aligned single-beat INCR reads with fixed cache and protection attributes, within a 52-bit physical space"
