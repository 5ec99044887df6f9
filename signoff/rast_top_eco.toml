# ==========================================================================
# rast_top_eco.toml : sign-off of the top with the point-drop interrupt
# ==========================================================================
include        = "signoff/rast_top.limits.toml"
design         = "designs/rast_top_eco.json"
related_clocks = [["clk", "reg_clk"]]

# The design reads the patched copy under build/eco/src (make eco-src).
# This configuration and flow/eco/eco.mk run at commit 956677a (Release 1.2),
# which built release 1.2. The ECO's patches are part of the RTL since.

[vars]
release = "build"
views   = "build/rast_top/views"

# --------------------------------------------------------------------------
# Netlists and layout
# --------------------------------------------------------------------------
# The patched RTL synthesized with the released settings (make eco-synth),
# and release 1.1's final top with the netlist change placed and its
# changed nets routed (make eco-apply, make eco-route). Release 1.1's
# build is given as release, and its partition views as views, for example
# -D release=/path/to/build -D views=/path/to/build/rast_top/views.
[files]
synth = "build/eco/rast_top/results/asap7/rast_top/base/1_2_yosys.v"
odb   = "build/eco/rast_top/results/asap7/rast_top/point_drop/6_final.odb"
gds   = "build/eco/rast_top/results/asap7/rast_top/point_drop/6_final.gds"

# --------------------------------------------------------------------------
# Hardened partition and its SRAM
# --------------------------------------------------------------------------
# The partition is release 1.1's, judged by release 1.1's own sign-off run
# of it (make signoff writes its report).
[[macro]]
name   = "rast_part"
lef    = "$views/rast_part.lef"
gds    = "$release/rast_part/results/asap7/rast_part/eco/6_final.gds"
report = "$release/signoff/rast_part/report.json"
lib  = { slow = "$views/rast_part_slow.lib", typical = "$views/rast_part_typ.lib", fast = "$views/rast_part_fast.lib" }

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.v"]

# --------------------------------------------------------------------------
# Frozen against release 1.1
# --------------------------------------------------------------------------
# Ports, pins and their order, the outline and every cell's place stay as
# release 1.1's final top has them. The cells removed are the change's
# (eco_apply.tcl lists them with the fill cells that new cells replace,
# which this check leaves out).
[frozen]
start  = "$release/rast_top/results/asap7/rast_top/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the point-drop interrupt replaces the next-state logic of irq_q and rdata_q[2]"
except = [
    # next state of rdata_q[2]
    "u_regs/_6136_", "u_regs/_6135_", "u_regs/_6134_", "u_regs/_6133_",
    # next state of irq_q
    "u_regs/_6260_", "u_regs/_6259_", "u_regs/_6258_",
]

# --------------------------------------------------------------------------
# Change size
# --------------------------------------------------------------------------
# Bounds from the change list and its routing on three databases
# (eco/point_drop_irq/change.rst, sections 6 and 7): 40 logic cells and 3
# flops of the list and up to 2 hold delay cells added, the list's 7 cells
# removed. Nets routed again: the list's 117 nets (those whose pins
# change, the removed cells' nets, and each new flop's clock leaf, scan
# enable and chain link) and the 2 of the delay cells, 119, with 108 for
# the nets that the router moves beside the new wires and cells, one and a
# half times the most of three builds (48, 59 and 72).
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 45

[[goal]]
figure = "cells_removed"
max    = 7

[[goal]]
figure = "nets_rerouted"
max    = 227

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
# Each patch removes the protection of one review finding from the released
# RTL, and the patched copy is made again from it.
[[fault]]
patch = "tests/faults/r2_mask_without_coverage.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/s1_flush_keeps_tiles.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/s2_marker_skips_blends.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/s3_writeback_new_base.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/s5_own_group_next.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/s5_current_group_again.patch"
build = "make eco-src"
fails = "bench"

# The ECO's own logic: the set term of POINT_DROPPED without the late copy
# of the drop pulse.
[[fault]]
patch = "tests/faults/eco_drop_late_lost.patch"
build = "make eco-src"
fails = "bench"
