# ==========================================================================
# pins.tcl : top pin sides by interface
# ==========================================================================

source $::env(TOP_FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster rast_part]
set layout [outline::layout [expr {double([$master getWidth]) / $dbu}] \
                [expr {double([$master getHeight]) / $dbu}]]
lassign [dict get $layout core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $layout middle] - middle_y0 - middle_y1

proc span {low high} {
    return [format "%.2f-%.2f" $low $high]
}

# clocks and resets at the southwest corner
set_io_pin_constraint -region left:[span 1 8] \
    -pin_names [get_ports {clk reg_clk rst_n reg_rst_n}]

# scan under the west strip
set_io_pin_constraint -region bottom:[span 2 [expr {$core_x0 + 10}]] \
    -pin_names [get_ports {scan_en scan_in[*] scan_out[*]}]

# point link on the west edge, centred on the middle channel where the
# broadcast leaves the west strip
set middle_y [expr {($middle_y0 + $middle_y1) / 2}]
set_io_pin_constraint -region left:[span [expr {$middle_y - 55}] [expr {$middle_y + 55}]] \
    -pin_names [get_ports {pt_valid pt_ready pt_data[*]}]

# AXI4-Lite and interrupt above it
set_io_pin_constraint -region left:[span [expr {$middle_y + 65}] [expr {$core_y1 - 4}]] \
    -pin_names [get_ports {s_axil_* irq}]

# AXI4 master over the middle of the north edge
set die_x1 [lindex [dict get $layout die] 2]
set_io_pin_constraint -region top:[span [expr {0.2 * $die_x1}] [expr {0.8 * $die_x1}]] \
    -pin_names [get_ports m_axi_*]
