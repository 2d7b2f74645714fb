include = "signoff/dtof_top.limits.toml"
design = "design.json"

# four lanes, five SRAMs and the top flat in one layout
patience = 4

# A trial run elsewhere is judged with -D work=FOLDER.
[vars]
work = "build/flow/top"

[files]
synth = "$work/results/sky130hd/dtof_top/base/1_2_yosys.v"
odb = "$work/results/sky130hd/dtof_top/base/6_final.odb"
gds = "$work/results/sky130hd/dtof_top/base/6_final.gds"

# Budgets in shift mode and of the scan ports are the project's own. The
# functional ports keep their mission budgets in shift. The scan ports take
# half the period in func and two fifths in shift.
[[timing.port]]
name = "ev*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "hist_*"
modes = ["shift"]
input_ns = [0.0, 6.6]
output_ns = [0.0, 6.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "rst_n"
driver = "sky130_fd_sc_hd__buf_2"

[[mode]]
name = "func"
sdc = ["flow/top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/shift.sdc"]

# The kit's SRAM abstracts carry no antenna data. The flow's copies give
# every input a gate area, so the layout is judged against the same views
# that its antenna repair saw.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/top/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The SRAM views limit address and mask pins to 0.04 ns, which no driver meets
# at the slow corner. The SDC's 0.75 ns holds there instead.
[[timing.macro_pin]]
name = ["u_bank*/u_sram/addr0*", "u_bank*/u_sram/addr1*", "u_bank*/u_sram/wmask0*",
        "u_skew_map/u_sram/addr0*", "u_skew_map/u_sram/addr1*", "u_skew_map/u_sram/wmask0*"]
reason = "the SRAM views' 0.04 ns transition limit on address and mask pins is met by no cell at the slow corner"

[[macro]]
name = "dtof_lane"
lef = "build/flow/lane/results/sky130hd/dtof_lane/base/dtof_lane.lef"
gds = "build/flow/lane/results/sky130hd/dtof_lane/base/6_final.gds"
lib = { slow = "build/views/dtof_lane_slow.lib", fast = "build/views/dtof_lane_fast.lib", typical = "build/views/dtof_lane_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after placement and stitches the top's flops into all ten chains, each lane chain going on from its lane's scan_out pin through a run of top flops to the scan_out port"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_reset_sync.stage1", "u_reset.u_reset_sync.rst_sync_n"]
modes = ["func"]
reason = "rst_n is the asynchronous reset that the specification gives the block. It clears both stages of the synchroniser at once, and its release reaches the logic only through the second stage."
