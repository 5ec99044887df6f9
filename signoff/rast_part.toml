# ==========================================================================
# rast_part.toml : sign-off configuration of the partition
# ==========================================================================
include = "signoff/rast_part.limits.toml"
design  = "designs/rast_part.json"

[files]
synth = "build/rast_part/results/asap7/rast_part/base/1_2_yosys.v"
odb   = "build/rast_part/results/asap7/rast_part/base/6_final.odb"
gds   = "build/rast_part/results/asap7/rast_part/base/6_final.gds"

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
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rast_part.sdc", "constraints/rast_part_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rast_part_shift.sdc"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis; clock gates take scan_en on SE"
