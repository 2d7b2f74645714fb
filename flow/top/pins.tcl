source [file join [file dirname [info script]] plan.tcl]

plan::read_die
lassign $plan::core core_x0 core_y0 core_x1 core_y1
lassign [plan::master_size $plan::lane_master] lane_width lane_height
lassign [plan::pll_blocked] pll_x0 pll_y0 pll_x1 pll_y1

proc edge_range {edge from to} {
    return [format "%s:%.2f-%.2f" $edge $from $to]
}

# events: north edge over the centre column, each stream above the side of the lane that serves it
set column_x0 [expr {$core_x0 + $lane_width}]
set column_x1 [expr {$core_x1 - $lane_width}]
set step [expr {($column_x1 - $column_x0) / 4.0}]
set slot 0
foreach stream {0 3 2 1} {
    set from [expr {$column_x0 + $slot * $step}]
    set_io_pin_constraint -region [edge_range top $from [expr {$from + $step}]] \
        -pin_names [get_ports "ev${stream}_*"]
    incr slot
}

# commands, clock and reset: west edge, level with the horizontal arm between
# u_bank0 and u_bank2, so that their nets run straight east into the cross.
# Left free between u_lane0 and u_lane3, the pin placer put them all within
# 40 um below u_lane0's corner (run top-21), and cmd_data[15]'s route went
# north by the channel beside u_lane0 to the die edge and back, since the
# corner where that channel meets the strip above u_bank0 is full.
set west_y0 [expr {$core_y0 + $lane_height}]
set west_y1 [expr {$core_y1 - $lane_height}]
set banks [plan::placements]
lassign [plan::master_size $plan::bank_master] bank_width bank_height
set arm_y0 [expr {[lindex [dict get $banks u_bank2] 1] + $bank_height}]
set arm_y1 [lindex [dict get $banks u_bank0] 1]
set_io_pin_constraint -region [edge_range left $arm_y0 $arm_y1] \
    -pin_names [get_ports {cmd_* clk rst_n}]

# histograms: east edge between u_lane1 and u_lane2
set_io_pin_constraint -region [edge_range right $west_y0 $west_y1] \
    -pin_names [get_ports hist_*]

# scan: south edge on either side of the PLL keep-out, near the lanes whose chains they serve
set_io_pin_constraint -region [edge_range bottom $column_x0 $pll_x0] \
    -pin_names [get_ports {scan_en scan_in[0] scan_in[1] scan_in[6] scan_in[7] scan_in[8]
        scan_out[0] scan_out[1] scan_out[6] scan_out[7] scan_out[8]}]
set_io_pin_constraint -region [edge_range bottom $pll_x1 $column_x1] \
    -pin_names [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[9]
        scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[9]}]
