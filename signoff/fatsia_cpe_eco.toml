include = ["signoff/fatsia_cpe_eco.limits.toml", "signoff/fatsia_cpe.bumps.toml"]
design = "designs/fatsia_cpe_eco.json"
patience = 3

[files]
synth = "build/fatsia_cpe_eco/synth/fatsia_cpe.v"
def = "build/fatsia_cpe_eco/final/fatsia_cpe.def"
gds = "build/fatsia_cpe_eco/final/fatsia_cpe.gds"

# against the base's final layout
# a metal-only change: the base's cells stand where they stood, fill included, and the grid
# layers above the signal routing are unchanged; the signal layers M1 to M7 are left out, since
# the nets that the change reroutes are named by synthesis, not by the RTL
[frozen]
start = "build/fatsia_cpe/final/fatsia_cpe.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = [
  "spare_1_or2",                # spare OR gate, now the set term of decision_send
  "spare_2_or2",                # spare OR gate, now the set term of alloc_pending
  "spare_1_and2",               # spare AND gate, now the clear term of decision_replay and cnt_replay
  "spare_2_inv_2",              # spare inverter, now the inverted re-execution event
  "u_lookup.decision_send*",    # sends on the re-execution event
  "u_lookup.alloc_pending*",    # allocates on the re-execution event
  "u_lookup.decision_replay*",  # no replay on the re-execution event
  "u_lookup.cnt_replay*",       # no replay count on the re-execution event
]
reason = "the late change joins four spare gates of the base before the D pins of four decision registers of the lookup unit, by metal alone, so that a matched, completed command whose stored status is an error with Do Not Retry clear is sent again with an allocation instead of replayed"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "constant_output"
names = [
  "rsp_out_data[0]", "rsp_out_data[1]", "rsp_out_data[2]", "rsp_out_data[3]", "rsp_out_data[4]",
  "rsp_out_data[5]", "rsp_out_data[6]", "rsp_out_data[7]", "rsp_out_data[8]", "rsp_out_data[9]",
  "rsp_out_data[10]", "rsp_out_data[11]", "rsp_out_data[12]", "rsp_out_data[13]",
  "rsp_out_data[14]", "rsp_out_data[15]", "rsp_out_data[16]", "rsp_out_data[17]",
  "rsp_out_data[18]", "rsp_out_data[19]", "rsp_out_data[20]", "rsp_out_data[21]",
  "rsp_out_data[22]", "rsp_out_data[23]", "rsp_out_data[24]", "rsp_out_data[25]",
  "rsp_out_data[26]", "rsp_out_data[27]", "rsp_out_data[28]", "rsp_out_data[29]",
  "rsp_out_data[30]", "rsp_out_data[31]", "rsp_out_data[32]", "rsp_out_data[33]",
  "rsp_out_data[34]", "rsp_out_data[35]", "rsp_out_data[36]", "rsp_out_data[37]",
  "rsp_out_data[38]", "rsp_out_data[39]", "rsp_out_data[40]", "rsp_out_data[41]",
  "rsp_out_data[42]", "rsp_out_data[43]", "rsp_out_data[44]", "rsp_out_data[45]",
  "rsp_out_data[46]", "rsp_out_data[47]", "rsp_out_data[48]", "rsp_out_data[49]",
  "rsp_out_data[50]", "rsp_out_data[51]", "rsp_out_data[52]", "rsp_out_data[53]",
  "rsp_out_data[54]", "rsp_out_data[55]", "rsp_out_data[56]", "rsp_out_data[57]",
  "rsp_out_data[58]", "rsp_out_data[59]", "rsp_out_data[60]", "rsp_out_data[61]",
  "rsp_out_data[62]", "rsp_out_data[63]", "rsp_out_data[224]", "rsp_out_data[225]",
  "rsp_out_data[226]", "rsp_out_data[227]", "rsp_out_data[228]", "rsp_out_data[229]",
  "rsp_out_data[230]", "rsp_out_data[231]", "rsp_out_data[232]", "rsp_out_data[233]",
  "rsp_out_data[234]", "rsp_out_data[235]", "rsp_out_data[236]", "rsp_out_data[237]",
  "rsp_out_data[238]", "rsp_out_data[239]", "rsp_out_data[240]", "rsp_out_data[241]",
  "rsp_out_data[242]", "rsp_out_data[243]", "rsp_out_data[244]", "rsp_out_data[245]",
  "rsp_out_data[246]", "rsp_out_data[247]", "rsp_out_data[248]", "rsp_out_data[249]",
  "rsp_out_data[250]", "rsp_out_data[251]", "rsp_out_data[252]", "rsp_out_data[253]",
  "rsp_out_data[254]", "rsp_out_data[255]", "rsp_out_last"
]
reason = "the response PDU header (type 0x05, flags 0x01, HLEN 24, PDO 0, PLEN 28), the zero bytes 28 to 31 and the last flag of the one-beat response are fixed by the protocol"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32 bits wide at byte addresses, so the two low address bits select nothing"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.request_level", "u_regs.core_ack_level"]
reason = "request and acknowledge levels of the four-phase register handshake, each through two flops of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync_core.sync_stage1"]
reason = "the core reset pin is asynchronous and is taken by two flops of clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_rst_sync_reg.sync_stage1"]
reason = "the register port reset pin is asynchronous and is taken by two flops of reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.request_write", "u_reg_if.request_address", "u_reg_if.request_wdata"]
reason = "held stable from before the request level rises until the acknowledge is seen; the core captures them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_read_data"]
reason = "held stable while the acknowledge level is high; the register side captures it only after the synchronized acknowledge"
