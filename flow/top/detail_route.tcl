# Antenna repair reroutes the nets that take diodes on global routing's
# guides, so the clock's upper nets among them get straight guides again.
source [file join [file dirname [info script]] trunk_guides.tcl]
if {[info commands ::flow_repair_antennas] eq ""} {
    rename ::repair_antennas ::flow_repair_antennas
    proc ::repair_antennas {args} {
        set result [uplevel 1 [list ::flow_repair_antennas {*}$args]]
        ::trunk_guides::apply $::env(TRUNK_GUIDE_UM)
        return $result
    }
}
