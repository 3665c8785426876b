include = ["signoff/ftu_top.limits.toml", "signoff/ftu_top.bumps.toml"]
design = "designs/ftu_top_eco.json"

[files]
synth = "build/ftu_top_eco/synth/ftu_top.v"
def = "build/ftu_top_eco/final/ftu_top.def"
gds = "build/ftu_top_eco/final/ftu_top.gds"

# The ECO starts from the release's final layout and may change its logic,
# placement and wires, but not its ports, pins or outline.
[frozen]
start = "build/ftu_top/final/ftu_top.def"
keep = ["ports", "pins", "pin_order", "outline"]

# The ECO's own targets. Its latency with commits is the locked limit on
# bench_max_latency_cycles, the longest of every run's, which the commits
# run sets. An ECO stays a small
# edit of the frozen layout: at most 3% of the release top's 284,855 final
# instances may be added.
[[goal]]
figure = "cells_added"
max = 8500

[[mode]]
name = "func"
sdc = ["constraints/ftu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ftu_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ftu_top_capture.sdc"]

[[macro]]
name = "ftu_slice"
lef = "build/ftu_slice/ftu_slice.lef"
gds = "build/ftu_slice/final/ftu_slice.gds"
lib = { slow = "build/ftu_slice/ftu_slice_slow.lib", typical = "build/ftu_slice/ftu_slice_typical.lib", fast = "build/ftu_slice/ftu_slice_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement in the layout"

# Each lookup slot is 64 bits wide and carries a 32-bit index, zero-extended
# as the interface specifies, so the upper half of every slot is tied low.
[[allow]]
what = "constant_output"
names = [
  "lkp_data[32]", "lkp_data[33]", "lkp_data[34]", "lkp_data[35]", "lkp_data[36]", "lkp_data[37]", "lkp_data[38]", "lkp_data[39]",
  "lkp_data[40]", "lkp_data[41]", "lkp_data[42]", "lkp_data[43]", "lkp_data[44]", "lkp_data[45]", "lkp_data[46]", "lkp_data[47]",
  "lkp_data[48]", "lkp_data[49]", "lkp_data[50]", "lkp_data[51]", "lkp_data[52]", "lkp_data[53]", "lkp_data[54]", "lkp_data[55]",
  "lkp_data[56]", "lkp_data[57]", "lkp_data[58]", "lkp_data[59]", "lkp_data[60]", "lkp_data[61]", "lkp_data[62]", "lkp_data[63]",
  "lkp_data[96]", "lkp_data[97]", "lkp_data[98]", "lkp_data[99]", "lkp_data[100]", "lkp_data[101]", "lkp_data[102]", "lkp_data[103]",
  "lkp_data[104]", "lkp_data[105]", "lkp_data[106]", "lkp_data[107]", "lkp_data[108]", "lkp_data[109]", "lkp_data[110]", "lkp_data[111]",
  "lkp_data[112]", "lkp_data[113]", "lkp_data[114]", "lkp_data[115]", "lkp_data[116]", "lkp_data[117]", "lkp_data[118]", "lkp_data[119]",
  "lkp_data[120]", "lkp_data[121]", "lkp_data[122]", "lkp_data[123]", "lkp_data[124]", "lkp_data[125]", "lkp_data[126]", "lkp_data[127]",
  "lkp_data[160]", "lkp_data[161]", "lkp_data[162]", "lkp_data[163]", "lkp_data[164]", "lkp_data[165]", "lkp_data[166]", "lkp_data[167]",
  "lkp_data[168]", "lkp_data[169]", "lkp_data[170]", "lkp_data[171]", "lkp_data[172]", "lkp_data[173]", "lkp_data[174]", "lkp_data[175]",
  "lkp_data[176]", "lkp_data[177]", "lkp_data[178]", "lkp_data[179]", "lkp_data[180]", "lkp_data[181]", "lkp_data[182]", "lkp_data[183]",
  "lkp_data[184]", "lkp_data[185]", "lkp_data[186]", "lkp_data[187]", "lkp_data[188]", "lkp_data[189]", "lkp_data[190]", "lkp_data[191]",
  "lkp_data[224]", "lkp_data[225]", "lkp_data[226]", "lkp_data[227]", "lkp_data[228]", "lkp_data[229]", "lkp_data[230]", "lkp_data[231]",
  "lkp_data[232]", "lkp_data[233]", "lkp_data[234]", "lkp_data[235]", "lkp_data[236]", "lkp_data[237]", "lkp_data[238]", "lkp_data[239]",
  "lkp_data[240]", "lkp_data[241]", "lkp_data[242]", "lkp_data[243]", "lkp_data[244]", "lkp_data[245]", "lkp_data[246]", "lkp_data[247]",
  "lkp_data[248]", "lkp_data[249]", "lkp_data[250]", "lkp_data[251]", "lkp_data[252]", "lkp_data[253]", "lkp_data[254]", "lkp_data[255]",
  "lkp_data[288]", "lkp_data[289]", "lkp_data[290]", "lkp_data[291]", "lkp_data[292]", "lkp_data[293]", "lkp_data[294]", "lkp_data[295]",
  "lkp_data[296]", "lkp_data[297]", "lkp_data[298]", "lkp_data[299]", "lkp_data[300]", "lkp_data[301]", "lkp_data[302]", "lkp_data[303]",
  "lkp_data[304]", "lkp_data[305]", "lkp_data[306]", "lkp_data[307]", "lkp_data[308]", "lkp_data[309]", "lkp_data[310]", "lkp_data[311]",
  "lkp_data[312]", "lkp_data[313]", "lkp_data[314]", "lkp_data[315]", "lkp_data[316]", "lkp_data[317]", "lkp_data[318]", "lkp_data[319]",
  "lkp_data[352]", "lkp_data[353]", "lkp_data[354]", "lkp_data[355]", "lkp_data[356]", "lkp_data[357]", "lkp_data[358]", "lkp_data[359]",
  "lkp_data[360]", "lkp_data[361]", "lkp_data[362]", "lkp_data[363]", "lkp_data[364]", "lkp_data[365]", "lkp_data[366]", "lkp_data[367]",
  "lkp_data[368]", "lkp_data[369]", "lkp_data[370]", "lkp_data[371]", "lkp_data[372]", "lkp_data[373]", "lkp_data[374]", "lkp_data[375]",
  "lkp_data[376]", "lkp_data[377]", "lkp_data[378]", "lkp_data[379]", "lkp_data[380]", "lkp_data[381]", "lkp_data[382]", "lkp_data[383]",
  "lkp_data[416]", "lkp_data[417]", "lkp_data[418]", "lkp_data[419]", "lkp_data[420]", "lkp_data[421]", "lkp_data[422]", "lkp_data[423]",
  "lkp_data[424]", "lkp_data[425]", "lkp_data[426]", "lkp_data[427]", "lkp_data[428]", "lkp_data[429]", "lkp_data[430]", "lkp_data[431]",
  "lkp_data[432]", "lkp_data[433]", "lkp_data[434]", "lkp_data[435]", "lkp_data[436]", "lkp_data[437]", "lkp_data[438]", "lkp_data[439]",
  "lkp_data[440]", "lkp_data[441]", "lkp_data[442]", "lkp_data[443]", "lkp_data[444]", "lkp_data[445]", "lkp_data[446]", "lkp_data[447]",
  "lkp_data[480]", "lkp_data[481]", "lkp_data[482]", "lkp_data[483]", "lkp_data[484]", "lkp_data[485]", "lkp_data[486]", "lkp_data[487]",
  "lkp_data[488]", "lkp_data[489]", "lkp_data[490]", "lkp_data[491]", "lkp_data[492]", "lkp_data[493]", "lkp_data[494]", "lkp_data[495]",
  "lkp_data[496]", "lkp_data[497]", "lkp_data[498]", "lkp_data[499]", "lkp_data[500]", "lkp_data[501]", "lkp_data[502]", "lkp_data[503]",
  "lkp_data[504]", "lkp_data[505]", "lkp_data[506]", "lkp_data[507]", "lkp_data[508]", "lkp_data[509]", "lkp_data[510]", "lkp_data[511]",
]
reason = "upper 32 bits of each 64-bit lookup slot, zero by the interface"

# Responses are OKAY or SLVERR, never EXOKAY or DECERR, so bit 0 of each
# response is tied low.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "bit 0 of the AXI responses, which are only OKAY or SLVERR"

# Registers are 32 bits wide and word-aligned, so the byte offset within a
# word is not decoded.
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "byte offset within a 32-bit register; every access is a whole word"

# In functional mode the slices' scan flops take D, since scan_en is held
# low, so what the slice chains receive from scan_in is never captured. In
# shift mode the ports are timed against their shift clocks.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "slice scan inputs, not captured while scan_en is low"

# Synthesis moves logic between the entry builder's offset and length
# registers, whose next states then agree with the RTL only from reset on.
# The list holds the 55 registers that the rtl check reports without this
# entry and the 36 that it then reports in the entry builder's last flags and
# in the length queue's input register, which those registers feed. The
# final netlist is proved equal to the patched RTL from reset (make
# eco-equiv).
[[retimed]]
registers = [
  "u_entry_builder.ent_data[54]", "u_entry_builder.ent_data[77]", "u_entry_builder.ent_data[78]",
  "u_entry_builder.ent_data[79]", "u_entry_builder.ent_data[80]", "u_entry_builder.ent_data[81]",
  "u_entry_builder.ent_data[82]", "u_entry_builder.ent_data[83]", "u_entry_builder.ent_data[84]",
  "u_entry_builder.ent_data[85]", "u_entry_builder.ent_data[86]", "u_entry_builder.ent_data[87]",
  "u_entry_builder.ent_data[88]", "u_entry_builder.ent_data[89]", "u_entry_builder.ent_data[90]",
  "u_entry_builder.ent_data[91]", "u_entry_builder.ent_data[92]", "u_entry_builder.ent_data[93]",
  "u_entry_builder.ent_data[94]", "u_entry_builder.ent_data[95]", "u_entry_builder.ent_data[96]",
  "u_entry_builder.ent_data[97]", "u_entry_builder.ent_data[98]", "u_entry_builder.ent_data[99]",
  "u_entry_builder.ent_data[100]", "u_entry_builder.ent_data[101]", "u_entry_builder.ent_data[102]",
  "u_entry_builder.ent_data[103]", "u_entry_builder.ent_data[104]", "u_entry_builder.ent_data[105]",
  "u_entry_builder.ent_data[106]", "u_entry_builder.ent_data[107]", "u_entry_builder.ent_data[108]",
  "u_entry_builder.ent_data[109]", "u_entry_builder.summed_clear", "u_entry_builder.summed_restart",
  "u_entry_builder.summed_step[0]", "u_entry_builder.summed_step[1]", "u_entry_builder.summed_step[2]",
  "u_entry_builder.summed_step[3]", "u_entry_builder.summed_step[4]", "u_entry_builder.summed_step[5]",
  "u_entry_builder.summed_step[6]", "u_entry_builder.summed_step[7]", "u_entry_builder.summed_step[8]",
  "u_entry_builder.summed_step[9]", "u_entry_builder.summed_step[10]",
  "u_entry_builder.summed_step[11]", "u_entry_builder.summed_step[12]",
  "u_entry_builder.summed_step[13]", "u_entry_builder.summed_step[14]",
  "u_entry_builder.summed_step[15]", "u_entry_builder.summed_step[16]",
  "u_entry_builder.truncated_last[0]", "u_entry_builder.truncated_last[1]",
  "u_entry_builder.summed_last[0]", "u_entry_builder.summed_last[1]", "u_lenq.in_entry[0][54]",
  "u_lenq.in_entry[1][22]", "u_lenq.in_entry[1][23]", "u_lenq.in_entry[1][24]",
  "u_lenq.in_entry[1][25]", "u_lenq.in_entry[1][26]", "u_lenq.in_entry[1][27]",
  "u_lenq.in_entry[1][28]", "u_lenq.in_entry[1][29]", "u_lenq.in_entry[1][30]",
  "u_lenq.in_entry[1][31]", "u_lenq.in_entry[1][32]", "u_lenq.in_entry[1][33]",
  "u_lenq.in_entry[1][34]", "u_lenq.in_entry[1][35]", "u_lenq.in_entry[1][36]",
  "u_lenq.in_entry[1][37]", "u_lenq.in_entry[1][38]", "u_lenq.in_entry[1][39]",
  "u_lenq.in_entry[1][40]", "u_lenq.in_entry[1][41]", "u_lenq.in_entry[1][42]",
  "u_lenq.in_entry[1][43]", "u_lenq.in_entry[1][44]", "u_lenq.in_entry[1][45]",
  "u_lenq.in_entry[1][46]", "u_lenq.in_entry[1][47]", "u_lenq.in_entry[1][48]",
  "u_lenq.in_entry[1][49]", "u_lenq.in_entry[1][50]", "u_lenq.in_entry[1][51]",
  "u_lenq.in_entry[1][52]", "u_lenq.in_entry[1][53]", "u_lenq.in_entry[1][54]",
]
reason = "offset and length registers restructured by synthesis, and the registers that they feed, proved from reset by the equivalence check"
