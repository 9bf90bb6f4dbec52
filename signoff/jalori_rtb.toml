# Sign-off of jalori_rtb as the flow in flow/ builds it
include = "signoff/jalori_rtb.limits.toml"
design = "design.json"
# A flat block of 45,000 cells with eight SRAMs: the tools get four times
# their usual time-outs
patience = 4

# cfg_clk is divided from core_clk outside the block, its rising edges on
# every other core_clk rising edge
related_clocks = [["core_clk", "cfg_clk"]]

# The delivered layout is the flow's eco variant, after the post-route repair
# (make gds, flow/eco.tcl); -D variant=base judges the routed layout before it
# (make base-gds)
[vars]
variant = "eco"
power_workload = "test=workload"

[files]
synth = "build/flow/results/ihp-sg13g2/jalori_rtb/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/jalori_rtb/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/jalori_rtb/$variant/6_final.gds"

# The spare flops' gates are closed in operation and open in shift; the second
# file of each mode states that for the timer (constraints/jalori_rtb_spares_*.sdc)
[[mode]]
name = "func"
sdc = ["constraints/jalori_rtb_func.sdc", "constraints/jalori_rtb_spares_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jalori_rtb_shift.sdc", "constraints/jalori_rtb_spares_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# Port loads and drivers; the uplink drives a longer line than the other outputs
[[timing.port]]
name = ["up_*"]
load_ff = 40

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20

# Scan ports: the tester gets 20 ns of the 50 ns shift period on each side.
# In functional mode they keep the ADC and uplink budgets.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 5.0]

# Functional ports keep their budgets while shifting
[[timing.port]]
name = ["adc_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["seq_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["up_*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released into both clock domains through its own rtb_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every register's reset directly and keeps it away from the shift edges"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after floorplanning and are stitched into eight chains after global placement"

# Register map: word addresses, no field above bit 17, and two response codes
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
         "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
         "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]",
         "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]",
         "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are addressed by word, and no writable field reaches above bit 17"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]",
         "s_axi_rdata[18]", "s_axi_rdata[19]", "s_axi_rdata[21]", "s_axi_rdata[23]",
         "s_axi_rdata[26]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "the slave answers OKAY or SLVERR only, and no readable register has these bits"

# Power from the sustained stretch of the workload run: requests at the full
# rate while bursts are captured into the next slots. make operating-points
# measures the same window with -D power_workload set to the run's other
# stretches (+stretch=points, +stretch=idle)
[power]
workload = "$power_workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# Release 1.1: at least 10% below release 1.0.1's 70.94 mW (run r12) at the
# same workload and corner
[[goal]]
figure = "power_mw"
max = 63.8

# DRC runs the kit's main rules on every run. The extra rules are left out, as
# a release of over 10,000 cells leaves them out: on this 5.6 mm2 die two of
# their parts ran for over three hours (run r07) and did not end within a
# session. The run prints this on every verdict.
[decks]
extra_rules = false

# Hand-off views, committed in views/ from the release layout: each run checks
# them against the views that make views has just written from the layout
[[rebuilt]]
committed = "views/jalori_rtb.lef"
built = "build/flow/views/jalori_rtb.lef"

[[rebuilt]]
committed = "views/jalori_rtb_slow.lib"
built = "build/flow/views/jalori_rtb_slow.lib"

[[rebuilt]]
committed = "views/jalori_rtb_fast.lib"
built = "build/flow/views/jalori_rtb_fast.lib"

# Port A of every bank checked cycle by cycle, since a mistimed write of an unchanged word reaches no output
[[extra_bench]]
top = "capture_writes_tb"
files = ["tests/capture_writes_tb.sv"]
plusargs = ["+seed=1"]

# Each reset alone around capture restarts and configuration writes, judged at the ports and SRAM probes because the mutant runs flatten the design
[[extra_bench]]
top = "reset_crossing_tb"
files = ["tests/reset_crossing_tb.sv"]
defines = ["RESET_CROSSING_PORTS_ONLY"]
