# Releases 1.1 to 1.3: the host-table change and the mends of the host timeout, the buffered
# device answer, the APB answer across a core reset, the host timer under a refused w_in and
# the hold of aborted entries until w_in is empty, each laid out as a new run from the RTL
include = ["signoff/waterbuck_dpc_eco1.limits.toml", "signoff/waterbuck_dpc.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

# functional mode first: it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/waterbuck_dpc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/waterbuck_dpc_shift.sdc"]

# Clock and reset pins come from the same outside buffer as the signal ports.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_R"

# Scan pins sit on the south edge beside the clock and are timed like the east
# edge in functional mode, where they only hold still.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# In scan shift every pin keeps at least the tightest functional budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# clock-domain crossings and asynchronous inputs

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous resets, released in each clock through dpc_sync (u_core_rst_sync, u_apb_rst_sync, u_apb_core_rst_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_slave.req", "u_regs.u_core.ack"]
reason = "levels of the four-phase APB handshake, each through dpc_sync into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_slave.req_addr", "u_regs.u_slave.req_strb", "u_regs.u_slave.req_wdata", "u_regs.u_slave.req_write"]
reason = "held from the request's rise until its acknowledge; the core takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.ack_rdata", "u_regs.u_core.ack_error"]
reason = "held from the acknowledge's rise until the request falls; the slave takes them only on the synchronized acknowledge"

# outputs and inputs that the function leaves constant or unread

[[allow]]
what = "constant_output"
names = ["e_req_hdr[15]"]
reason = "TD: every TLP leaves e_req without its digest"

[[allow]]
what = "constant_output"
names = ["e_scpl_hdr[0]", "e_scpl_hdr[1]", "e_scpl_hdr[2]", "e_scpl_hdr[3]", "e_scpl_hdr[4]",
    "e_scpl_hdr[5]", "e_scpl_hdr[6]", "e_scpl_hdr[7]", "e_scpl_hdr[8]", "e_scpl_hdr[9]",
    "e_scpl_hdr[10]", "e_scpl_hdr[11]", "e_scpl_hdr[14]", "e_scpl_hdr[15]", "e_scpl_hdr[16]",
    "e_scpl_hdr[17]", "e_scpl_hdr[24]", "e_scpl_hdr[25]", "e_scpl_hdr[26]", "e_scpl_hdr[27]",
    "e_scpl_hdr[28]", "e_scpl_hdr[29]", "e_scpl_hdr[30]", "e_scpl_hdr[31]",
    "e_scpl_hdr[44]", "e_scpl_hdr[45]", "e_scpl_hdr[46]", "e_scpl_hdr[47]",
    "e_scpl_hdr[48]", "e_scpl_hdr[49]", "e_scpl_hdr[50]", "e_scpl_hdr[51]", "e_scpl_hdr[52]",
    "e_scpl_hdr[53]", "e_scpl_hdr[54]", "e_scpl_hdr[55]", "e_scpl_hdr[56]", "e_scpl_hdr[57]",
    "e_scpl_hdr[58]", "e_scpl_hdr[59]", "e_scpl_hdr[60]", "e_scpl_hdr[61]", "e_scpl_hdr[62]",
    "e_scpl_hdr[63]", "e_scpl_hdr[71]", "e_scpl_hdr[96]", "e_scpl_hdr[97]", "e_scpl_hdr[98]",
    "e_scpl_hdr[99]", "e_scpl_hdr[100]", "e_scpl_hdr[101]", "e_scpl_hdr[102]", "e_scpl_hdr[103]",
    "e_scpl_hdr[104]", "e_scpl_hdr[105]", "e_scpl_hdr[106]", "e_scpl_hdr[107]", "e_scpl_hdr[108]",
    "e_scpl_hdr[109]", "e_scpl_hdr[110]", "e_scpl_hdr[111]", "e_scpl_hdr[112]", "e_scpl_hdr[113]",
    "e_scpl_hdr[114]", "e_scpl_hdr[115]", "e_scpl_hdr[116]", "e_scpl_hdr[117]", "e_scpl_hdr[118]",
    "e_scpl_hdr[119]", "e_scpl_hdr[120]", "e_scpl_hdr[121]", "e_scpl_hdr[122]", "e_scpl_hdr[123]",
    "e_scpl_hdr[124]", "e_scpl_hdr[125]", "e_scpl_hdr[126]", "e_scpl_hdr[127]"]
reason = "constant fields of the completer-abort header (Fmt, Type, Length, completer ID, status, BCM, dword 3)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
    "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
    "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
    "apb_pstrb[2]"]
reason = "no register has a field in bits 30:16 of a word, so these write-data bits and the strobe of byte 2 are not held"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_out is tied low in the RTL"

[power]
mode = "func"
workload = "test=workload"

# hand-off views
[[rebuilt]]
committed = "views/waterbuck_dpc.lef"
built = "build/flow/views/waterbuck_dpc.lef"

[[rebuilt]]
committed = "views/waterbuck_dpc_slow.lib"
built = "build/flow/views/waterbuck_dpc_slow.lib"

[[rebuilt]]
committed = "views/waterbuck_dpc_fast.lib"
built = "build/flow/views/waterbuck_dpc_fast.lib"

[[rebuilt]]
committed = "views/waterbuck_dpc_slow_clocks.txt"
built = "build/flow/views/waterbuck_dpc_slow_clocks.txt"

[[rebuilt]]
committed = "views/waterbuck_dpc_fast_clocks.txt"
built = "build/flow/views/waterbuck_dpc_fast_clocks.txt"
