# Duffeyra-DMC, DDR2-400 grade: the RTL of release 1.2 with the grade's bench
# at a core period of 10 ns, before any change for the grade
include = "signoff/dmc400.limits.toml"
design = "build/g400/design.json"

# The synthesized netlist of the trial at 10 ns; no routed layout exists yet
[files]
synth = "build/g400/synth/dmc.synth.v"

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

# lane overflow toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.overflow_toggle*"]
reason = "a toggle that changes once for each dropped word, into a two-flop synchronizer"

# register handshake and interrupt status
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_apb_end.req", "u_apb_regs.u_core_end.ack"]
reason = "the request and acknowledge of a four-phase handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_core_end.irq_status*"]
reason = "interrupt status flags, each set and cleared by the core and held for many APB cycles, into a two-flop synchronizer"

# held data and elastic-buffer words
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_apb_end.held_*", "u_apb_regs.u_apb_end.timing*"]
reason = "the APB end holds the access and the timing values from before the request rises until the acknowledge returns"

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
from = ["rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "each reset is asserted at once and released through a reset synchronizer in every domain that it clears"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_apb_n"]
modes = ["shift"]
reason = "in scan mode the reset synchronizers are bypassed and the tester holds both resets high while it shifts"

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

# review cases of the grade's bench, in runs of their own
# The stream case (+test=stream +seed=15) fails on the RTL of 1.2 and runs from
# make g400-bench-cases alone, since every run here must pass without a mutant.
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
