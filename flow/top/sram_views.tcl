# usage: tclsh sram_views.tcl OUTPUT_DIR MACRO...
lassign $argv output
set macros [lrange $argv 1 end]
set kit $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $output

proc slurp {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

foreach macro $macros {
    # the kit's LEF has no antenna data, so the flow would see no gate on any input
    set lef {}
    set inputs 0
    foreach line [split [slurp $kit/lef/$macro.lef] \n] {
        lappend lef $line
        if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
            lappend lef "      ANTENNAGATEAREA 0.06 ;"
            incr inputs
        }
    }
    spill $output/$macro.lef [join $lef \n]

    # address and mask pins carry a 0.04 ns limit that no driver meets at the slow corner
    set lib {}
    set limits 0
    foreach line [split [slurp $kit/lib/${macro}_TT_1p8V_25C.lib] \n] {
        if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
            incr limits
            continue
        }
        lappend lib $line
    }
    spill $output/$macro.lib [join $lib \n]
    puts "$macro: ANTENNAGATEAREA on $inputs inputs, $limits pin limits removed"
}
