# ==========================================================================
# rast_top.toml : sign-off configuration of the top level
# ==========================================================================
include        = "signoff/rast_top.limits.toml"
design         = "designs/rast_top.json"
related_clocks = [["clk", "reg_clk"]]

[vars]
views = "build/rast_top/views"

# The routed top after its threshold-swap ECO (make top-eco)
[files]
synth = "build/rast_top/results/asap7/rast_top/base/1_2_yosys.v"
odb   = "build/rast_top/results/asap7/rast_top/eco/6_final.odb"
gds   = "build/rast_top/results/asap7/rast_top/eco/6_final.gds"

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
# Constant and unread ports
# --------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
          "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]",
          "m_axi_araddr[8]", "m_axi_araddr[9]", "m_axi_araddr[10]", "m_axi_araddr[11]",
          "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]",
          "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awaddr[6]", "m_axi_awaddr[7]",
          "m_axi_awaddr[8]", "m_axi_awaddr[9]", "m_axi_awaddr[10]", "m_axi_awaddr[11]"]
reason = "every burst moves one 4 KB tile from a 4 KB aligned address"

[[allow]]
what   = "constant_output"
names  = ["m_axi_arlen", "m_axi_awlen", "m_axi_arsize", "m_axi_awsize",
          "m_axi_arburst", "m_axi_awburst", "m_axi_wstrb"]
reason = "every burst is 128 INCR beats of 32 bytes with every byte written"

[[allow]]
what   = "constant_output"
names  = ["m_axi_arid[3]", "m_axi_awid[3]"]
reason = "the ID is the partition number, 0 to 7"

[[allow]]
what   = "unread_input"
names  = ["pt_data[64]", "pt_data[65]", "pt_data[66]", "pt_data[67]",
          "pt_data[68]", "pt_data[69]", "pt_data[70]", "pt_data[71]"]
reason = "the reciprocal of w takes only the upper 15 bits of its fraction, so its low eight bits are unread"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the registers are 32-bit words at word-aligned addresses"

# --------------------------------------------------------------------------
# Deliberate faults the bench must catch
# --------------------------------------------------------------------------
# Each patch but the last removes the protection of one review finding from
# the RTL; the last breaks the first-sample latency register.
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

# The point-drop interrupt's set term without the late copy of the drop
# pulse.
[[fault]]
patch = "tests/faults/drop_late_lost.patch"
fails = "bench"

# A configuration change applied in one partition before the others have
# their write-backs answered.
[[fault]]
patch = "tests/faults/cfg_apply_early.patch"
fails = "bench"

# The first-sample latency measurement started in every cycle without a
# point accepted while idle. The latency case catches it by LAT_FIRST after
# a busy point that waits for a tile load, and by LAT_FIRST against
# LAST_WRITE minus FIRST_ACCEPT after one sample from idle.
[[fault]]
patch = "tests/faults/lat_start_inverted.patch"
fails = "bench"
