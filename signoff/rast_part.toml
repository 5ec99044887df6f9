# ==========================================================================
# rast_part.toml : sign-off configuration of the partition
# ==========================================================================
include = "signoff/rast_part.limits.toml"
design  = "designs/rast_part.json"

[files]
synth = "build/rast_part/results/asap7/rast_part/base/1_2_yosys.v"
odb   = "build/rast_part/results/asap7/rast_part/eco/6_final.odb"
gds   = "build/rast_part/results/asap7/rast_part/eco/6_final.gds"

# --------------------------------------------------------------------------
# Tile-buffer SRAM
# --------------------------------------------------------------------------
# The kit ships one typical view and a model with other ports, so the
# project's model stands in for simulation.
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.v"]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# The top registers every signal that it sends to the partition or takes
# from it, and the partition registers its inputs at the pins, so each side
# of a boundary path gets half of the period. Shift gives every port 3.0 ns.
[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rast_part.sdc", "constraints/rast_part_scan.sdc"]
vars = { SCAN_EN = "0" }

[[mode]]
name = "shift"
sdc  = ["constraints/rast_part_shift.sdc"]

# --------------------------------------------------------------------------
# Inputs the partition does not read
# --------------------------------------------------------------------------
# The box arithmetic runs modulo 2^15, since it uses tile bits up to 14, so
# bit 15 of x and y (pt_data[47] and [63]) is not needed. S enters as the
# radius R = S >> 5 (interface sections 3.3 and 7.1), so its five low bits
# (pt_data[68:64]) are not needed either.
[[allow]]
what   = "unread_input"
names  = ["pt_data[47]", "pt_data[63]", "pt_data[64]", "pt_data[65]", "pt_data[66]", "pt_data[67]", "pt_data[68]"]
reason = "the box arithmetic runs modulo 2^15 and S enters as R = S >> 5, so these bits of x, y and S carry nothing the partition uses"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis; clock gates take scan_en on SE"
