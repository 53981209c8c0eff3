design = "designs/pa_slice.json"

[files]
synth = "build/pa_slice/synth.v"
def = "build/pa_slice/final.def"
gds = "build/pa_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pa_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pa_slice.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pa_slice.capture.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# the slice's port budgets, which the top's budgets and wires add up to
[[timing.port]]
name = "vtx*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "idx*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 9.35]
output_ns = [0.0, 9.35]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after the first placement"

[[allow]]
what = "constant_output"
names = ["prim_data[5]", "prim_data[6]", "prim_data[7]", "prim_data[46]", "prim_data[47]",
         "prim_data[144]", "prim_data[145]", "prim_data[146]", "prim_data[147]", "prim_data[148]", "prim_data[149]", "prim_data[150]", "prim_data[151]", "prim_data[152]", "prim_data[153]", "prim_data[154]", "prim_data[155]", "prim_data[156]", "prim_data[157]", "prim_data[158]", "prim_data[159]"]
reason = "fields that the primitive format reserves as zero"

[[allow]]
what = "unread_input"
names = ["vtx_data[192]", "vtx_data[193]", "vtx_data[194]", "vtx_data[195]", "vtx_data[196]", "vtx_data[197]", "vtx_data[198]", "vtx_data[199]", "vtx_data[200]", "vtx_data[201]", "vtx_data[202]", "vtx_data[203]", "vtx_data[204]", "vtx_data[205]", "vtx_data[206]", "vtx_data[207]", "vtx_data[208]", "vtx_data[209]", "vtx_data[210]", "vtx_data[211]", "vtx_data[212]", "vtx_data[213]", "vtx_data[214]", "vtx_data[215]", "vtx_data[216]", "vtx_data[217]", "vtx_data[218]", "vtx_data[219]", "vtx_data[220]", "vtx_data[221]", "vtx_data[222]", "vtx_data[223]", "vtx_data[224]", "vtx_data[225]", "vtx_data[226]", "vtx_data[227]", "vtx_data[228]", "vtx_data[229]", "vtx_data[230]", "vtx_data[231]", "vtx_data[232]", "vtx_data[233]", "vtx_data[234]", "vtx_data[235]", "vtx_data[236]", "vtx_data[237]", "vtx_data[238]", "vtx_data[239]", "vtx_data[240]", "vtx_data[241]", "vtx_data[242]", "vtx_data[243]", "vtx_data[244]", "vtx_data[245]", "vtx_data[246]", "vtx_data[247]", "vtx_data[248]", "vtx_data[249]", "vtx_data[250]", "vtx_data[251]", "vtx_data[252]", "vtx_data[253]", "vtx_data[254]", "vtx_data[255]"]
reason = "reserved vertex bits, which are not stored"

[[allow]]
what = "unread_input"
names = ["idx_data[24]", "idx_data[25]", "idx_data[26]", "idx_data[27]", "idx_data[28]", "idx_data[29]", "idx_data[30]", "idx_data[31]"]
reason = "reserved index bits"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode acts only at the top, in the clock multiplexers and the reset bypasses"
