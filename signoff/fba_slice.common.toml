# ============================================================================
# fba_slice.common.toml : sign-off settings shared by the base and ECO runs
# ============================================================================

design   = "design.json"
patience = 4

# Kit macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_32x46"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/fba_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fba_slice_shift.sdc"]

# Scan added after synthesis
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains by the implementation flow"

# Unused port bits
[[allow]]
what   = "constant_output"
names  = ["ack_data[48]", "ack_data[49]", "fill_data[7]", "fill_data[15]"]
reason = "reserved acknowledge bits, and the top bit of each order count of a fill, which stays 0 because a batch holds at most 64 orders"

[[allow]]
what   = "unread_input"
names  = [
  "ord_data[0]", "ord_data[1]", "ord_data[2]", "ord_data[3]", "ord_data[4]", "ord_data[5]", "ord_data[6]", "ord_data[7]",
  "ord_data[8]", "ord_data[9]", "ord_data[10]", "ord_data[11]", "ord_data[12]", "ord_data[13]", "ord_data[14]", "ord_data[15]",
  "ord_data[16]", "ord_data[17]", "ord_data[18]", "ord_data[19]", "ord_data[20]", "ord_data[21]", "ord_data[22]", "ord_data[23]",
  "ord_data[24]", "ord_data[25]", "ord_data[26]", "ord_data[27]", "ord_data[28]", "ord_data[29]", "ord_data[30]", "ord_data[31]",
  "ord_data[32]", "ord_data[33]", "ord_data[34]", "ord_data[35]", "ord_data[36]", "ord_data[37]", "ord_data[38]", "ord_data[39]",
  "ord_data[40]", "ord_data[41]", "ord_data[42]", "ord_data[43]", "ord_data[44]", "ord_data[45]", "ord_data[46]", "ord_data[47]",
  "ord_data[48]", "ord_data[49]", "ord_data[50]", "ord_data[51]", "ord_data[52]", "ord_data[53]", "ord_data[54]", "ord_data[55]",
  "ord_data[56]", "ord_data[57]", "ord_data[58]", "ord_data[59]", "ord_data[60]", "ord_data[61]", "ord_data[62]", "ord_data[63]",
  "ord_data[64]", "ord_data[65]", "ord_data[66]", "ord_data[67]", "ord_data[68]", "ord_data[69]", "ord_data[70]", "ord_data[71]",
  "ord_data[72]", "ord_data[73]", "ord_data[74]", "ord_data[75]", "ord_data[76]", "ord_data[77]", "ord_data[78]", "ord_data[79]",
  "ord_data[80]", "ord_data[81]", "ord_data[82]", "ord_data[83]", "ord_data[84]", "ord_data[85]", "ord_data[86]", "ord_data[87]",
  "ord_data[88]", "ord_data[89]", "ord_data[90]", "ord_data[91]", "ord_data[92]", "ord_data[93]", "ord_data[94]", "ord_data[95]",
  "ord_data[96]", "ord_data[97]", "ord_data[98]", "ord_data[99]", "ord_data[100]", "ord_data[101]", "ord_data[102]", "ord_data[103]",
  "ord_data[104]", "ord_data[105]", "ord_data[106]", "ord_data[107]", "ord_data[108]", "ord_data[109]", "ord_data[110]", "ord_data[111]",
  "ord_data[112]", "ord_data[113]", "ord_data[114]", "ord_data[115]", "ord_data[116]", "ord_data[117]", "ord_data[118]", "ord_data[119]",
  "ord_data[120]", "ord_data[121]", "ord_data[122]", "ord_data[123]", "ord_data[124]", "ord_data[125]", "ord_data[126]", "ord_data[127]",
  "ord_data[128]", "ord_data[129]", "ord_data[130]", "ord_data[131]", "ord_data[132]", "ord_data[133]", "ord_data[134]", "ord_data[135]",
  "ord_data[136]", "ord_data[137]", "ord_data[138]", "ord_data[139]", "ord_data[140]", "ord_data[141]", "ord_data[142]", "ord_data[143]",
  "ord_data[144]", "ord_data[145]", "ord_data[146]", "ord_data[147]", "ord_data[148]", "ord_data[149]", "ord_data[150]", "ord_data[151]",
  "ord_data[152]", "ord_data[153]", "ord_data[154]", "ord_data[155]", "ord_data[156]", "ord_data[157]", "ord_data[158]", "ord_data[159]",
  "ord_data[248]", "ord_data[249]", "ord_data[250]", "ord_data[251]",
]
reason = "no packet kind uses bits 159 to 0, and bits 251 to 248 are reserved"

# Scan ports in functional mode sit on the west and east edges, so they take
# the west budget, which the east scan ports' 450 ps also meets. The clock
# pin is driven like every other west input.
[[timing.port]]
name      = ["scan_*", "clk"]
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Power on the sustained workload
# The workload run measures its rate over 32,000 cycles after a warm-up that
# the testbench lets end no later than about cycle 9,900. The window from 10
# to 33 us therefore lies inside the rate window of every passing run, and
# leaves configuration, warm-up and drain out of the activity.
[power]
workload = "test=workload"
from_ns  = 10000
to_ns    = 33000
