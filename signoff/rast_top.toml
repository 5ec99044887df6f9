# ==========================================================================
# rast_top.toml : sign-off configuration of the top level
# ==========================================================================
include        = "signoff/rast_top.limits.toml"
design         = "designs/rast_top.json"
related_clocks = [["clk", "reg_clk"]]

[vars]
views = "build/rast_top/views"

[files]
synth = "build/rast_top/results/asap7/rast_top/base/1_2_yosys.v"
odb   = "build/rast_top/results/asap7/rast_top/base/6_final.odb"
gds   = "build/rast_top/results/asap7/rast_top/base/6_final.gds"

# --------------------------------------------------------------------------
# Hardened partition and its SRAM
# --------------------------------------------------------------------------
# The partition's views are written from its final database after the ECO,
# one corner a session (flow/rast_top/abstract.tcl, make top-signoff-views).
[[macro]]
name = "rast_part"
lef  = "$views/rast_part.lef"
gds  = "build/rast_part/results/asap7/rast_part/eco/6_final.gds"
lib  = { slow = "$views/rast_part_slow.lib", typical = "$views/rast_part_typ.lib", fast = "$views/rast_part_fast.lib" }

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
sdc  = ["constraints/rast_top.sdc", "constraints/rast_top_scan.sdc"]
vars = { SCAN_EN = "0" }

[[mode]]
name = "shift"
sdc  = ["constraints/rast_top_shift.sdc", "constraints/rast_top_scan.sdc"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
# In mode func scan_en is held at 0, so the chain ports carry no function;
# the SDC gives them the shift share of the period (0.3 of 1 ns) there.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the chains through the top and the partitions are added by the flow after synthesis; clock gates take scan_en on SE"

# --------------------------------------------------------------------------
# Deliberate faults the bench must catch
# --------------------------------------------------------------------------
# Each patch removes the protection of one review finding from the RTL.
[[fault]]
patch = "tests/faults/r2_mask_without_coverage.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/s1_flush_keeps_tiles.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/s2_marker_skips_blends.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/s3_writeback_new_base.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/s5_own_group_next.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/s5_current_group_again.patch"
fails = "bench"
