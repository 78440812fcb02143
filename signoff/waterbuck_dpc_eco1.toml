# Release 1.1: the host-table ECO on release 1.0's routed database
include = ["signoff/waterbuck_dpc_eco1.limits.toml", "signoff/waterbuck_dpc.bumps.toml"]
design = "build/eco1/design.json"
patience = 4

# The synthesized netlist is that of the patched RTL, for the equivalence check.
[files]
synth = "build/eco1/synth/1_synth.v"
odb = "build/eco1/flow/results/6_final.odb"
gds = "build/eco1/flow/results/6_final.gds"

# The ECO starts from release 1.0's routed database before fill. Its new cells take free sites
# and no start cell moves. The cells of the old cone that lose every load are removed: they are
# the cells that eco/eco1/probe.tcl lists in build/eco1/eco/old_cone.txt, in its order.
[frozen]
start = "build/flow/10_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "_80092_", "_80089_", "_80087_", "_80085_", "_80083_", "_80081_", "_80079_", "_80077_",
    "_80075_", "_80073_", "_80071_", "_80068_", "_80066_", "_80064_", "_80062_", "_80060_",
    "_80058_", "_80056_", "_80054_", "_80052_", "_80050_", "_80047_", "_80045_", "_80043_",
    "_80041_", "_80039_", "_80037_", "_80035_", "_80033_", "_80031_", "_80029_", "_80026_",
    "_80024_", "_80022_", "_80020_", "_80018_", "_80016_", "_80014_", "_80012_", "_80010_",
    "_80008_", "_80006_", "_80003_", "_80001_", "_79999_", "_79997_", "_79995_", "_79993_",
    "_79991_", "_79989_", "_79987_", "_79985_", "_79982_", "_79980_", "_79978_", "_79976_",
    "_79974_", "_79972_", "_79970_", "_79968_", "_79966_", "_79964_", "_79961_", "_84364_",
    "_79465_", "_79411_", "_79377_", "_79355_", "_84354_", "_84352_", "_84358_", "_80091_",
    "_80088_", "_80086_", "_80084_", "_80082_", "_80080_", "_80078_", "_80076_", "_80074_",
    "_80072_", "_80070_", "_80067_", "_80065_", "_80063_", "_80061_", "_80059_", "_80057_",
    "_80055_", "_80053_", "_80051_", "_80049_", "_80046_", "_80044_", "_80042_", "_80040_",
    "_80038_", "_80036_", "_80034_", "_80032_", "_80030_", "_80028_", "_80025_", "_80023_",
    "_80021_", "_80019_", "_80017_", "_80015_", "_80013_", "_80011_", "_80009_", "_80007_",
    "_80005_", "_80002_", "_80000_", "_79998_", "_79996_", "_79994_", "_79992_", "_79990_",
    "_79988_", "_79986_", "_79984_", "_79981_", "_79979_", "_79977_", "_79975_", "_79973_",
    "_79971_", "_79969_", "_79967_", "_79965_", "_79963_", "_79960_", "_84363_", "_79436_",
    "_79464_", "_79409_", "_79410_", "_79376_", "_79301_", "_79348_", "_79354_", "_79349_",
    "_84353_", "place12287", "_84357_", "place12455", "_79421_", "_79435_", "_79300_",
    "_79463_", "_79402_", "_79408_", "_79375_", "_79347_", "_79353_", "_79205_", "_79299_",
    "_84356_", "_79412_", "_79420_", "_79434_", "_79254_", "_79253_", "_79445_", "_79461_",
    "_79462_", "_79396_", "_79400_", "_79401_", "_79403_", "_79407_", "_79356_", "_79374_",
    "_79350_", "_79352_", "_79233_", "_79271_", "_84355_", "_79413_", "_79419_", "_79433_",
    "_79252_", "_79444_", "_79448_", "_79460_", "_79379_", "_79389_", "_79394_", "_79395_",
    "_79397_", "_79399_", "_79225_", "_79404_", "_79406_", "_79351_", "_79373_", "_79251_",
    "_79219_", "_79232_", "_79414_", "_79415_", "_79418_", "_79432_", "_79443_", "_79457_",
    "_79459_", "_79224_", "_79378_", "_79330_", "_79386_", "_79388_", "_79393_", "_79398_",
    "_79222_", "_79405_", "_79246_", "_79291_", "_79298_", "_79372_", "_79284_", "_79248_",
    "_79218_", "_79228_", "_79231_", "_79417_", "_79422_", "_79431_", "_79290_", "_79442_",
    "_79454_", "_79456_", "_79210_", "_79458_", "_79215_", "_79314_", "_79346_", "_79385_",
    "_79387_", "_79390_", "_79392_", "_79288_", "_79294_", "_79297_", "_79360_", "_79371_",
    "_79270_", "_79283_", "_79212_", "_79217_", "_79416_", "_79430_", "_79440_", "_79441_",
    "_79449_", "_79453_", "_79241_", "_79236_", "_79455_", "_79308_", "_79313_", "_79380_",
    "_79384_", "_79304_", "_79305_", "_79391_", "_79340_", "_79370_", "_79267_", "_79269_",
    "_79277_", "_79282_", "_79427_", "_79429_", "_79437_", "_79359_", "_79439_", "_79243_",
    "_79452_", "_79250_", "_79245_", "_79237_", "_79240_", "_79239_", "_79306_", "_79307_",
    "_79309_", "_79310_", "_79311_", "_79312_", "_79382_", "_79335_", "_79337_", "_79339_",
    "_79329_", "_79369_", "_79345_", "_79265_", "_79274_", "_79276_", "_79280_", "_79281_",
    "_79423_", "_79426_", "_79428_", "_79357_", "_79358_", "_79438_", "_79238_", "_79333_",
    "_79334_", "_79336_", "_79338_", "_79324_", "_79325_", "_79328_", "_79323_", "_79368_",
    "_79341_", "_79342_", "_79343_", "_79344_", "_79367_", "_79424_", "_79425_", "_79383_",
    "_79257_", "_79258_", "_79259_", "_79260_", "_79266_", "_79268_", "_79326_", "_79327_",
    "_79317_", "_79318_", "_79320_", "_79322_", "_79366_", "_79363_", "_79364_", "_79365_"
]
reason = "the old next-state logic of the host table's generation and free-list candidate flops, replaced by the change and left without loads"

# Size of the change, set from the mapped change and the old cone before the run
# (runs/eco1.rst): the mapped change has 1,045 cells and the old cone 343. The edit changes the
# pins of 295 start nets. The route opens every other start net with a wire within 0.5 um of a
# new cell, except nets within 75 ps of a setup miss, and its later passes release the held nets
# that markers or shorts name: edit_db.tcl's list (reports/rerouted_nets.txt) holds 4,292 nets,
# 3,247 start nets and the change's 1,045 new nets, and the passes of the seventh route released
# 14 more, 4,306 in all, which the bound on nets_rerouted rounds up. (An earlier bound of 3,300
# counted the start nets alone; sign-off's nets_rerouted counts the new nets' wiring too, 4,235
# on the sixth route, runs/eco1.rst.)
[[goal]]
figure = "cells_added"
max = 1045

[[goal]]
figure = "cells_removed"
max = 343

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4400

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
committed = "views/eco1/waterbuck_dpc.lef"
built = "build/eco1/flow/views/waterbuck_dpc.lef"

[[rebuilt]]
committed = "views/eco1/waterbuck_dpc_slow.lib"
built = "build/eco1/flow/views/waterbuck_dpc_slow.lib"

[[rebuilt]]
committed = "views/eco1/waterbuck_dpc_fast.lib"
built = "build/eco1/flow/views/waterbuck_dpc_fast.lib"

[[rebuilt]]
committed = "views/eco1/waterbuck_dpc_slow_clocks.txt"
built = "build/eco1/flow/views/waterbuck_dpc_slow_clocks.txt"

[[rebuilt]]
committed = "views/eco1/waterbuck_dpc_fast_clocks.txt"
built = "build/eco1/flow/views/waterbuck_dpc_fast_clocks.txt"
