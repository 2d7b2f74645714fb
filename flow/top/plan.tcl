namespace eval ::plan {
    variable lane_master dtof_lane
    variable bank_master sky130_sram_1kbyte_1rw1r_32x256_8
    variable skew_master sky130_sram_2kbyte_1rw1r_32x512_8

    # margins and strips, in um; the core corner sits on the site grid and on the met3 tracks
    variable margin_x 10.12
    variable margin_y 10.88
    variable channel 30.0
    # Each lane stands this far from the banks beside it, and the space holds
    # logic. A 30 um plain channel there was the only short way from the band
    # between two lanes to the skew map's column, and overflowed (run top-4).
    variable bank_gap 60.0
    variable cross_width 90.0
    # The horizontal arm holds the crossbar and the bank pipelines, and its
    # met3 was full at 160 um (run top-7). The 35 um come from the strip
    # between the lower banks and the keep-out halo, whose write ports no
    # longer face it.
    variable cross_height 195.0
    variable slice_strip 50.0
    variable write_strip 90.0
    variable lower_strip 55.0
    variable pll_halo 20.0
    variable macro_halo 2.0

    # the top logic must fit at this density in the core that is left
    variable top_density 0.45

    # SRAM top edges 0.8 um above a multiple of 6.9 um, the offset that routed cleanly on this kit
    variable sram_grid 6.9
    variable sram_grid_offset 0.8

    variable site_width 0.46
    variable row_height 2.72
}

proc ::plan::dbu {microns} {
    return [expr {round($microns * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc ::plan::microns {dbu} {
    return [expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

proc ::plan::snap_down {value step {offset 0.0}} {
    return [expr {floor(($value - $offset) / $step + 1e-9) * $step + $offset}]
}

proc ::plan::snap_up {value step {offset 0.0}} {
    return [expr {ceil(($value - $offset) / $step - 1e-9) * $step + $offset}]
}

proc ::plan::master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "plan: master $name is not loaded"
    }
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# die from the lane outline and the SRAM sizes
proc ::plan::size_die {} {
    variable lane_master
    variable bank_master
    variable skew_master
    variable margin_x
    variable margin_y
    variable bank_gap
    variable cross_width
    variable cross_height
    variable slice_strip
    variable write_strip
    variable lower_strip
    variable pll_halo
    variable site_width
    variable row_height

    lassign [master_size $lane_master] lane_width lane_height
    lassign [master_size $bank_master] bank_width bank_height
    lassign [master_size $skew_master] skew_width skew_height

    set width [expr {2 * $margin_x + 2 * $lane_width + 2 * $bank_gap + 2 * $bank_width + $cross_width}]

    # centre column from the north edge down to the PLL keep-out, which takes an eighth of the height
    set stack [expr {2 * $margin_y + $slice_strip + $skew_height + $write_strip + $lower_strip \
        + 2 * $bank_height + $cross_height + $pll_halo}]
    set height [expr {max(0.75 * $width, $stack / 0.875, 2 * $lane_height + 2 * $margin_y)}]
    set width [expr {max($width, $height / 0.75)}]

    set core_width [snap_up [expr {$width - 2 * $margin_x}] $site_width]
    set core_height [snap_up [expr {$height - 2 * $margin_y}] $row_height]
    set ::plan::die [list 0.0 0.0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
    set ::plan::core [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
    return $::plan::die
}

proc ::plan::read_die {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set ::plan::die [list 0.0 0.0 [microns [$die xMax]] [microns [$die yMax]]]
    set ::plan::core [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

# keep-out of the TDC reference PLL: a fifth of the width by an eighth of the height, centred on the south edge
proc ::plan::pll_keepout {} {
    lassign $::plan::die x0 y0 x1 y1
    set width [expr {($x1 - $x0) / 5.0}]
    set height [expr {($y1 - $y0) / 8.0}]
    set left [expr {($x0 + $x1 - $width) / 2.0}]
    return [list $left $y0 [expr {$left + $width}] [expr {$y0 + $height}]]
}

proc ::plan::pll_blocked {} {
    variable pll_halo
    lassign [pll_keepout] x0 y0 x1 y1
    return [list [expr {$x0 - $pll_halo}] $y0 [expr {$x1 + $pll_halo}] [expr {$y1 + $pll_halo}]]
}

# lower-left corner and orientation of every hard instance, keyed by its plan name
proc ::plan::placements {} {
    variable lane_master
    variable bank_master
    variable skew_master
    variable bank_gap
    variable cross_width
    variable cross_height
    variable slice_strip
    variable write_strip
    variable sram_grid
    variable sram_grid_offset
    variable site_width

    lassign [master_size $lane_master] lane_width lane_height
    lassign [master_size $bank_master] bank_width bank_height
    lassign [master_size $skew_master] skew_width skew_height
    lassign $::plan::core core_x0 core_y0 core_x1 core_y1

    set east_lane_x [expr {$core_x1 - $lane_width}]
    set north_lane_y [expr {$core_y1 - $lane_height}]
    dict set place u_lane0 [list $core_x0 $north_lane_y R0]
    dict set place u_lane3 [list $core_x0 $core_y0 MX]
    dict set place u_lane1 [list $east_lane_x $north_lane_y MY]
    dict set place u_lane2 [list $east_lane_x $core_y0 R180]

    set west_bank_x [snap_down [expr {$core_x0 + $lane_width + $bank_gap}] $site_width $core_x0]
    set east_bank_x [snap_up [expr {$east_lane_x - $bank_gap - $bank_width}] $site_width $core_x0]

    set skew_top [snap_down [expr {$core_y1 - $slice_strip}] $sram_grid $sram_grid_offset]
    set skew_y [expr {$skew_top - $skew_height}]
    set upper_top [snap_down [expr {$skew_y - $write_strip}] $sram_grid $sram_grid_offset]
    set upper_y [expr {$upper_top - $bank_height}]
    set lower_top [snap_down [expr {$upper_y - $cross_height}] $sram_grid $sram_grid_offset]
    set lower_y [expr {$lower_top - $bank_height}]
    set skew_x [snap_down [expr {($core_x0 + $core_x1 - $skew_width) / 2.0}] $site_width $core_x0]

    # Every bank's dout1 and clk1 face the horizontal arm and its write port
    # (addr0, csb0, web0) the vertical arm, so that the read-modify-write loop
    # stays in the cross. With the write ports on the outer edges, they faced
    # the gaps beside the lanes, which also carry all the traffic between the
    # bands and the north strip (runs top-6 and top-7).
    dict set place u_bank0 [list $west_bank_x $upper_y R180]
    dict set place u_bank1 [list $east_bank_x $upper_y MX]
    dict set place u_bank2 [list $west_bank_x $lower_y MY]
    dict set place u_bank3 [list $east_bank_x $lower_y R0]

    # read port to the south, towards the skew map controller
    dict set place u_skew_map [list $skew_x $skew_y MX]
    return $place
}

# hard instances by master, keyed u_laneN, u_bankN and u_skew_map whatever separator synthesis used
proc ::plan::find_macros {} {
    variable lane_master
    variable bank_master
    variable skew_master
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {$master eq $lane_master && [regexp {(?:^|[./])(u_lane[0-3])$} $name -> key]} {
            dict set found $key $inst
        } elseif {$master eq $bank_master && [regexp {^(u_bank[0-3])[./]} $name -> key]} {
            dict set found $key $inst
        } elseif {$master eq $skew_master && [regexp {^(u_skew_map)[./]} $name -> key]} {
            dict set found $key $inst
        } elseif {[[$inst getMaster] isBlock]} {
            error "plan: block $name ($master) has no place in the floorplan"
        }
    }
    foreach key {u_lane0 u_lane1 u_lane2 u_lane3 u_bank0 u_bank1 u_bank2 u_bank3 u_skew_map} {
        if {![dict exists $found $key]} {
            error "plan: no instance for $key"
        }
    }
    return $found
}

# every input that a macro's read data pins drive
proc ::plan::read_data_loads {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![string match {dout1*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} { lappend loads [$load getInst] }
        }
    }
    return [lsort -unique $loads]
}

# plain channels: where a lane faces an SRAM across the channel, in dbu
proc ::plan::plain_channels {} {
    variable channel
    set widest [dbu [expr {$channel + 0.5}]]
    set instances [find_macros]
    set channels {}
    dict for {lane_key lane} $instances {
        if {![string match u_lane* $lane_key]} continue
        set lane_box [$lane getBBox]
        dict for {sram_key sram} $instances {
            if {[string match u_lane* $sram_key]} continue
            set sram_box [$sram getBBox]
            set y0 [expr {max([$lane_box yMin], [$sram_box yMin])}]
            set y1 [expr {min([$lane_box yMax], [$sram_box yMax])}]
            if {$y1 <= $y0} continue
            if {[$sram_box xMin] >= [$lane_box xMax] && [$sram_box xMin] - [$lane_box xMax] <= $widest} {
                lappend channels [list [$lane_box xMax] $y0 [$sram_box xMin] $y1]
            } elseif {[$lane_box xMin] >= [$sram_box xMax] && [$lane_box xMin] - [$sram_box xMax] <= $widest} {
                lappend channels [list [$sram_box xMax] $y0 [$lane_box xMin] $y1]
            }
        }
    }
    return $channels
}
