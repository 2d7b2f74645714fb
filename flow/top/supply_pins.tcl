source [file join [file dirname [info script]] plan.tcl]

# feed every met5 strap at both die edges, and only there
plan::read_die
set block [ord::get_db_block]
set met5 [[ord::get_db_tech] findLayer met5]
lassign $plan::die die_x0 die_y0 die_x1 die_y1
set die_x0 [plan::dbu $die_x0]
set die_x1 [plan::dbu $die_x1]
set length [plan::dbu 4.0]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
    }
    set ends 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $met5 || [$box isVia]} {
                continue
            }
            foreach {x0 x1} [list $die_x0 [expr {$die_x0 + $length}] [expr {$die_x1 - $length}] $die_x1] {
                if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
                    set pin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $pin $met5 $x0 [$box yMin] $x1 [$box yMax]
                    $pin setPlacementStatus FIRM
                    incr ends
                }
            }
        }
    }
    puts "plan: $net_name fed at $ends met5 strap ends"
}
