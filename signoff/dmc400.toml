# Duffeyra-DMC release 2.1 sign-off: the DDR2-400 grade at a core period of
# 10 ns, a new layout of its own RTL in the slot of release 1.2
include = "signoff/dmc400.limits.toml"
design = "build/g400/design.json"

# the copy with the five patches, its netlist, and its layout
[files]
synth = "build/g400/synth/dmc.synth.v"
def = "build/flow/results/sky130hd/dmc/g400/6_final.def"
gds = "build/flow/results/sky130hd/dmc/g400/6_final.gds"

# release 1.2 as the start
[frozen]
start = "build/flow/results/sky130hd/dmc/eco2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
reason = "release 2.1 is a new layout in the slot of release 1.2: the outline, the ports, their pins and their order, and the supply straps on met5 with their vias stay as 1.2 has them, so that the SoC takes 2.1 in place of 1.2; the cells, the clock trees and the routing below met5 are new"

# modes
[[mode]]
name = "func"
sdc = ["constraints/dmc400_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmc_shift.sdc"]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# scan ports, east edge, from the specification's port timing
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# SRAM
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/synth/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM's Liberty limits slew at its address and mask pins to 0.04 ns, the end of its tables, which no cell of the kit drives; the flow holds every SRAM input to 0.5 ns, the default limit of the SRAM's library, and sign-off holds them to the SDC's design limit"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches nine chains after placement, and rewires scan_out"

# Gray pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.wr_ptr_gray*", "u_read_path.u_align.rd_ptr_gray*"]
reason = "Gray-coded FIFO pointers, one bit changing at a time, each into a two-flop synchronizer"

# lane overflow counts
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.overflow_gray*"]
reason = "a two-bit Gray count of the words that each lane dropped, one bit changing for each drop and at most two steps between two core edges, each bit into a two-flop synchronizer; the core counts the steps between samples and is cleared with the lane during the start-up count"

# register handshake and interrupt status
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_apb_end.req", "u_apb_regs.u_core_end.ack"]
reason = "the request and acknowledge of a four-phase handshake, each into a two-flop synchronizer; only rst_core_n clears either end, and a raised request falls only on its acknowledge, so rst_apb_n never cuts a handshake in progress"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_core_end.irq_status*"]
reason = "interrupt status flags, each set and cleared by the core and held for many APB cycles, into a two-flop synchronizer"

# held data and elastic-buffer words
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_apb_end.held_*"]
reason = "the APB end takes the access, with a copy of the timing registers for CTRL.LOAD, into its hold only while its request is low, and keeps the hold until the acknowledge returns; rst_apb_n clears neither the hold nor the request, so the core reads the hold only while it is stable"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_core_end.ack_rdata*", "u_apb_regs.u_core_end.ack_error*"]
reason = "the core end holds the read data and the error from before the acknowledge rises until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.ebuf_data*"]
reason = "each lane word is written before the write pointer that covers it, and the core reads it only after that pointer is synchronized"

# lane resets
[[crossing]]
scheme = "other"
from = ["u_apb_regs.u_core_end.lane_rst_n*"]
modes = ["func"]
reason = "the core clears each lane domain asynchronously; after one cycle at the start of the start-up count the clear is asserted again and released for good only at the count's end, while the lane clock is stopped and before the first read, so no lane edge meets the final release"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_rst_sync.*", "u_apb_regs.u_core_rst_apb.*", "u_apb_regs.u_handshake_rst_apb.*"]
modes = ["func"]
reason = "rst_core_n is asserted at once and released through a reset synchronizer on the core clock for the core domain, and through two on the APB clock, one for the APB end's view of the core reset and one for the APB end of the register handshake"

[[crossing]]
scheme = "reset"
from = ["rst_apb_n"]
to = ["u_apb_rst_sync.*"]
modes = ["func"]
reason = "rst_apb_n is asserted at once and released through one reset synchronizer on the APB clock, which clears only APB-domain flops and neither end of the register handshake; rst_apb_n reaches the core domain only through the handshake's request, which it never clears and which the core end takes through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_apb_n"]
modes = ["shift"]
reason = "in scan mode the reset synchronizers are bypassed and the tester holds both resets high while it shifts"

# power
# The SoC's met5 straps lie on the block's and carry the supply in across the
# west and east edges, so each strap is fed at both of its ends. The points
# below were written by scripts/power_sources.py from the routed DEF; the
# floorplan fixes them.
[power]
workload = "test=workload,seed=1"
sources.VDD = [
  ["met5", 10.920, 38.080], ["met5", 2238.020, 38.080],
  ["met5", 10.920, 65.280], ["met5", 2238.020, 65.280],
  ["met5", 10.920, 92.480], ["met5", 2238.020, 92.480],
  ["met5", 10.920, 119.680], ["met5", 2238.020, 119.680],
  ["met5", 10.920, 146.880], ["met5", 2238.020, 146.880],
  ["met5", 10.920, 174.080], ["met5", 2238.020, 174.080],
  ["met5", 10.920, 201.280], ["met5", 2238.020, 201.280],
  ["met5", 10.920, 228.480], ["met5", 2238.020, 228.480],
  ["met5", 10.920, 255.680], ["met5", 2238.020, 255.680],
  ["met5", 10.920, 282.880], ["met5", 2238.020, 282.880],
  ["met5", 10.920, 310.080], ["met5", 2238.020, 310.080],
  ["met5", 10.920, 337.280], ["met5", 2238.020, 337.280],
  ["met5", 10.920, 364.480], ["met5", 2238.020, 364.480],
  ["met5", 10.920, 391.680], ["met5", 2238.020, 391.680],
  ["met5", 10.920, 418.880], ["met5", 2238.020, 418.880],
  ["met5", 10.920, 446.080], ["met5", 2238.020, 446.080],
  ["met5", 10.920, 473.280], ["met5", 2238.020, 473.280],
  ["met5", 10.920, 500.480], ["met5", 2238.020, 500.480],
  ["met5", 10.920, 527.680], ["met5", 2238.020, 527.680],
  ["met5", 10.920, 554.880], ["met5", 2238.020, 554.880],
  ["met5", 10.920, 582.080], ["met5", 2238.020, 582.080],
  ["met5", 10.920, 609.280], ["met5", 2238.020, 609.280],
  ["met5", 10.920, 636.480], ["met5", 2238.020, 636.480],
  ["met5", 10.920, 663.680], ["met5", 2238.020, 663.680],
  ["met5", 10.920, 690.880], ["met5", 2238.020, 690.880],
  ["met5", 10.920, 718.080], ["met5", 2238.020, 718.080],
  ["met5", 10.920, 745.280], ["met5", 2238.020, 745.280],
  ["met5", 10.920, 772.480], ["met5", 2238.020, 772.480],
  ["met5", 10.920, 799.680], ["met5", 2238.020, 799.680],
  ["met5", 10.920, 826.880], ["met5", 2238.020, 826.880],
  ["met5", 10.920, 854.080], ["met5", 2238.020, 854.080],
  ["met5", 10.920, 881.280], ["met5", 2238.020, 881.280],
  ["met5", 10.920, 908.480], ["met5", 2238.020, 908.480],
  ["met5", 10.920, 935.680], ["met5", 2238.020, 935.680],
  ["met5", 10.920, 962.880], ["met5", 2238.020, 962.880],
  ["met5", 10.920, 990.080], ["met5", 2238.020, 990.080],
  ["met5", 10.920, 1017.280], ["met5", 2238.020, 1017.280],
  ["met5", 10.920, 1044.480], ["met5", 2238.020, 1044.480],
  ["met5", 10.920, 1071.680], ["met5", 2238.020, 1071.680],
  ["met5", 10.920, 1098.880], ["met5", 2238.020, 1098.880],
  ["met5", 10.920, 1126.080], ["met5", 2238.020, 1126.080],
  ["met5", 10.920, 1153.280], ["met5", 2238.020, 1153.280],
  ["met5", 10.920, 1180.480], ["met5", 2238.020, 1180.480],
  ["met5", 10.920, 1207.680], ["met5", 2238.020, 1207.680],
  ["met5", 10.920, 1234.880], ["met5", 2238.020, 1234.880],
  ["met5", 10.920, 1262.080], ["met5", 2238.020, 1262.080],
  ["met5", 10.920, 1289.280], ["met5", 2238.020, 1289.280],
  ["met5", 10.920, 1316.480], ["met5", 2238.020, 1316.480],
  ["met5", 10.920, 1343.680], ["met5", 2238.020, 1343.680],
  ["met5", 10.920, 1370.880], ["met5", 2238.020, 1370.880],
  ["met5", 10.920, 1398.080], ["met5", 2238.020, 1398.080],
  ["met5", 10.920, 1425.280], ["met5", 2238.020, 1425.280],
  ["met5", 10.920, 1452.480], ["met5", 2238.020, 1452.480],
  ["met5", 10.920, 1479.680], ["met5", 2238.020, 1479.680],
]
sources.VSS = [
  ["met5", 10.920, 24.480], ["met5", 2238.020, 24.480],
  ["met5", 10.920, 51.680], ["met5", 2238.020, 51.680],
  ["met5", 10.920, 78.880], ["met5", 2238.020, 78.880],
  ["met5", 10.920, 106.080], ["met5", 2238.020, 106.080],
  ["met5", 10.920, 133.280], ["met5", 2238.020, 133.280],
  ["met5", 10.920, 160.480], ["met5", 2238.020, 160.480],
  ["met5", 10.920, 187.680], ["met5", 2238.020, 187.680],
  ["met5", 10.920, 214.880], ["met5", 2238.020, 214.880],
  ["met5", 10.920, 242.080], ["met5", 2238.020, 242.080],
  ["met5", 10.920, 269.280], ["met5", 2238.020, 269.280],
  ["met5", 10.920, 296.480], ["met5", 2238.020, 296.480],
  ["met5", 10.920, 323.680], ["met5", 2238.020, 323.680],
  ["met5", 10.920, 350.880], ["met5", 2238.020, 350.880],
  ["met5", 10.920, 378.080], ["met5", 2238.020, 378.080],
  ["met5", 10.920, 405.280], ["met5", 2238.020, 405.280],
  ["met5", 10.920, 432.480], ["met5", 2238.020, 432.480],
  ["met5", 10.920, 459.680], ["met5", 2238.020, 459.680],
  ["met5", 10.920, 486.880], ["met5", 2238.020, 486.880],
  ["met5", 10.920, 514.080], ["met5", 2238.020, 514.080],
  ["met5", 10.920, 541.280], ["met5", 2238.020, 541.280],
  ["met5", 10.920, 568.480], ["met5", 2238.020, 568.480],
  ["met5", 10.920, 595.680], ["met5", 2238.020, 595.680],
  ["met5", 10.920, 622.880], ["met5", 2238.020, 622.880],
  ["met5", 10.920, 650.080], ["met5", 2238.020, 650.080],
  ["met5", 10.920, 677.280], ["met5", 2238.020, 677.280],
  ["met5", 10.920, 704.480], ["met5", 2238.020, 704.480],
  ["met5", 10.920, 731.680], ["met5", 2238.020, 731.680],
  ["met5", 10.920, 758.880], ["met5", 2238.020, 758.880],
  ["met5", 10.920, 786.080], ["met5", 2238.020, 786.080],
  ["met5", 10.920, 813.280], ["met5", 2238.020, 813.280],
  ["met5", 10.920, 840.480], ["met5", 2238.020, 840.480],
  ["met5", 10.920, 867.680], ["met5", 2238.020, 867.680],
  ["met5", 10.920, 894.880], ["met5", 2238.020, 894.880],
  ["met5", 10.920, 922.080], ["met5", 2238.020, 922.080],
  ["met5", 10.920, 949.280], ["met5", 2238.020, 949.280],
  ["met5", 10.920, 976.480], ["met5", 2238.020, 976.480],
  ["met5", 10.920, 1003.680], ["met5", 2238.020, 1003.680],
  ["met5", 10.920, 1030.880], ["met5", 2238.020, 1030.880],
  ["met5", 10.920, 1058.080], ["met5", 2238.020, 1058.080],
  ["met5", 10.920, 1085.280], ["met5", 2238.020, 1085.280],
  ["met5", 10.920, 1112.480], ["met5", 2238.020, 1112.480],
  ["met5", 10.920, 1139.680], ["met5", 2238.020, 1139.680],
  ["met5", 10.920, 1166.880], ["met5", 2238.020, 1166.880],
  ["met5", 10.920, 1194.080], ["met5", 2238.020, 1194.080],
  ["met5", 10.920, 1221.280], ["met5", 2238.020, 1221.280],
  ["met5", 10.920, 1248.480], ["met5", 2238.020, 1248.480],
  ["met5", 10.920, 1275.680], ["met5", 2238.020, 1275.680],
  ["met5", 10.920, 1302.880], ["met5", 2238.020, 1302.880],
  ["met5", 10.920, 1330.080], ["met5", 2238.020, 1330.080],
  ["met5", 10.920, 1357.280], ["met5", 2238.020, 1357.280],
  ["met5", 10.920, 1384.480], ["met5", 2238.020, 1384.480],
  ["met5", 10.920, 1411.680], ["met5", 2238.020, 1411.680],
  ["met5", 10.920, 1438.880], ["met5", 2238.020, 1438.880],
  ["met5", 10.920, 1466.080], ["met5", 2238.020, 1466.080],
  ["met5", 10.920, 1493.280], ["met5", 2238.020, 1493.280],
]

# inputs that the design does not need
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers sit at word addresses, and the specification ignores address bits 1 and 0"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field in bits 31 to 29, and reserved bits ignore writes"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "a transfer starts on the first cycle of apb_psel, whatever the phase, so that a setup phase during the release of rst_apb_n is not lost; the next cycle is the access phase by the APB protocol, so apb_penable carries nothing that the registers need"

# hand-off views of release 2.1, committed under views/release_2_1/ and written again by make g400-handoff
[[rebuilt]]
committed = "views/release_2_1/dmc.lef"
built = "build/g400/views/dmc.lef"

[[rebuilt]]
committed = "views/release_2_1/dmc_*.lib"
built = "build/g400/views/dmc_*.lib"

[[rebuilt]]
committed = "views/release_2_1/dmc_*.sdc"
built = "build/g400/views/dmc_*.sdc"

# faults in the own checks
# Sign-off runs each command once on a clean copy, so every build damages the
# input in place, where the command reads it. The commands name the layout by
# relative paths, which no flow rule matches, and give -o for the checks'
# netlist, activity and views, so that make runs the check alone and never
# the flow or the simulations behind those files.

# Gray pointers, one read-pointer synchronizer moved to the far corner of the
# layout, whose wires are taken off, since moving a cell leaves its routed
# wires as they were; the check then estimates the wires from placement
[[fault]]
name = "gray_far_synchronizer"
release = true
needs = ["build/flow/results/sky130hd/dmc/g400/6_final.def"]
build = "mkdir -p build/faults && sed -f tests/cases/gray_far_synchronizer.sed build/flow/results/sky130hd/dmc/g400/6_final.def | awk -f tests/cases/strip_routing.awk > build/faults/gray.def && awk -f tests/cases/strip_routing.awk build/flow/results/sky130hd/dmc/g400/6_final.def > build/faults/gray_unmoved.def && ! cmp -s build/faults/gray.def build/faults/gray_unmoved.def && cp build/faults/gray.def build/flow/results/sky130hd/dmc/g400/6_final.def"
command = "make check-gray CHECKS_FUNC_SDC=constraints/dmc400_func.sdc CHECKS_DIR=build/g400/checks CHECKS_DEF=build/flow/results/sky130hd/dmc/g400/6_final.def"
says = "GRAY SKEW FAIL"

# Clock tree, the write path's clock gate slowed four times, both modes at the slow corner only
[[fault]]
name = "clock_slow_gate"
release = true
needs = ["build/flow/results/sky130hd/dmc/g400/6_final.def"]
build = "cat tests/cases/clock_slow_gate.sdc >> constraints/dmc400_func.sdc"
command = "make check-clock CHECKS_FUNC_SDC=constraints/dmc400_func.sdc CHECKS_DIR=build/g400/checks CHECKS_DEF=build/flow/results/sky130hd/dmc/g400/6_final.def CHECKS_CORNERS=ss_100C_1v60"
says = "FAIL clock core_clk: skew"

# Scan shift, one scan data pin of chain 6 tied low
[[fault]]
name = "scan_broken_chain"
release = true
needs = ["build/g400/checks/netlist/dmc.v"]
build = "mkdir -p build/faults && sed -f tests/cases/scan_broken_chain.sed build/g400/checks/netlist/dmc.v > build/faults/scan.v && ! cmp -s build/faults/scan.v build/g400/checks/netlist/dmc.v && cp build/faults/scan.v build/g400/checks/netlist/dmc.v"
command = "make check-scan CHECKS_DIR=build/g400/checks -o build/g400/checks/netlist/dmc.v"
says = "does not flush"

# Four-state reset, the reset pin of the first output register's valid flop tied high
[[fault]]
name = "xcheck_tied_reset"
release = true
needs = ["build/g400/checks/netlist/dmc.v"]
build = "mkdir -p build/faults && sed -f tests/cases/g400_xcheck_tied_reset.sed build/g400/checks/netlist/dmc.v > build/faults/xcheck.v && ! cmp -s build/faults/xcheck.v build/g400/checks/netlist/dmc.v && cp build/faults/xcheck.v build/g400/checks/netlist/dmc.v"
command = "make check-xcheck CHECKS_DIR=build/g400/checks -o build/g400/checks/netlist/dmc.v"
says = "host_rd_valid is unknown"

# Idle power, the full-load activity and window given as the idle ones
[[fault]]
name = "power_load_as_idle"
release = true
needs = ["build/flow/results/sky130hd/dmc/g400/6_final.def", "build/g400/checks/power/idle.saif", "build/g400/checks/power/load.saif"]
build = "mkdir -p build/faults && awk '{ print $3, $4, $3, $4 }' build/g400/checks/power/windows.txt > build/faults/windows.txt && cp build/faults/windows.txt build/g400/checks/power/windows.txt && cp build/g400/checks/power/load.saif build/g400/checks/power/idle.saif"
command = "make check-power CHECKS_FUNC_SDC=constraints/dmc400_func.sdc CHECKS_POWER_CORNER=ss_100C_1v60 CHECKS_WINDOW_TOLERANCE_PS=2500 CHECKS_DIR=build/g400/checks CHECKS_DEF=build/flow/results/sky130hd/dmc/g400/6_final.def -o build/g400/checks/power/load.saif -o build/g400/checks/power/idle.saif"
says = "FAIL idle power is over"

# Floorplan, the lane 1 return buffer turned half round in the placed layout
[[fault]]
name = "floorplan_turned_macro"
release = true
needs = ["build/flow/results/sky130hd/dmc/g400/2_floorplan.def", "build/flow/results/sky130hd/dmc/g400/6_final.def"]
build = "mkdir -p build/faults && sed -f tests/cases/floorplan_turned_macro.sed build/flow/results/sky130hd/dmc/g400/6_final.def > build/faults/floorplan.def && ! cmp -s build/faults/floorplan.def build/flow/results/sky130hd/dmc/g400/6_final.def && cp build/faults/floorplan.def build/flow/results/sky130hd/dmc/g400/6_final.def"
command = "make eco-check-floorplan ECO_PLACED_DEF=build/flow/results/sky130hd/dmc/g400/6_final.def ECO_FLOORPLAN_DEF=build/flow/results/sky130hd/dmc/g400/2_floorplan.def"
says = "u_rb1.u_macro is R180, planned R0"

# Hand-off views, an abstract of 100 by 100 um in place of the written one
[[fault]]
name = "views_small_abstract"
release = true
needs = ["build/flow/results/sky130hd/dmc/g400/6_final.def", "build/g400/views/dmc_ss_100C_1v60.lib", "build/g400/views/dmc_tt_025C_1v80.lib", "build/g400/views/dmc_ff_n40C_1v95.lib"]
build = "cp tests/cases/views_small_abstract.lef build/g400/views/dmc.lef"
command = "make check-views VIEWS_MODE_SDC_func=constraints/dmc400_func.sdc VIEWS_DIR=build/g400/views VIEWS_DEF=build/flow/results/sky130hd/dmc/g400/6_final.def -o build/g400/views/dmc.lef -o build/g400/views/dmc_ss_100C_1v60.lib -o build/g400/views/dmc_tt_025C_1v80.lib -o build/g400/views/dmc_ff_n40C_1v95.lib -o build/g400/views/dmc_func.sdc -o build/g400/views/dmc_shift.sdc"
says = "FAIL LEF"

# SRAM input slews, against a limit of 0.05 ns that no cell meets
[[fault]]
name = "sram_slew_tight_limit"
release = true
needs = ["build/flow/results/sky130hd/dmc/g400/6_final.def"]
build = "echo 'CHECKS_SRAM_SLEW = 0.05' >> tools/checks.mk"
command = "make check-sram-slew CHECKS_FUNC_SDC=constraints/dmc400_func.sdc CHECKS_DIR=build/g400/checks CHECKS_DEF=build/flow/results/sky130hd/dmc/g400/6_final.def CHECKS_SRAM_CORNERS=ss_100C_1v60"
says = "SRAM SLEW FAIL"

# review cases of the grade's bench, in runs of their own
# The stream case (+test=stream +seed=15) fails on 2.0 (signoff/pending) and
# runs from make g400-bench-cases alone, since every run here must pass
# without a mutant.
[[extra_bench]]
top = "tb_dmc"
files = ["build/g400/src/tb/tb_dmc_pkg.sv", "build/g400/src/tb/tb_clocks.sv", "build/g400/src/tb/tb_lane_phy.sv",
         "build/g400/src/tb/tb_ddr2_model.sv", "build/g400/src/tb/tb_host.sv", "build/g400/src/tb/tb_apb_master.sv",
         "build/g400/src/tb/tb_ref_model.sv", "build/g400/src/tb/tb_scoreboard.sv", "build/g400/src/tb/tb_dmc.sv"]
inc = ["build/g400/src/tb"]
plusargs = ["+test=torn_read +seed=13", "+test=saturation_clear +seed=14", "+test=lane_stop +seed=16",
  "+test=write_port +seed=17", "+test=capture_edges +seed=18", "+test=act_spacing +seed=19",
  "+test=bank_conflict +seed=20", "+test=refresh_grant +seed=21", "+test=pick_sweep +seed=22",
  "+test=reset_points +seed=23"]
timescale = "1ns/1ps"
