add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The straps are the lane's supply pins, so the top joins them from met5.
# They are centred on the core, so the outer ones stand about half a pitch
# from the east edge. The via stacks of a strap closer to the signal pins
# left the pin wires no room on met3 (47 spacing errors that detailed
# routing never cleared).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {double([[$block getCoreArea] dx]) / $dbu}]
set width 1.6
set pitch 27.6
set pairs [expr {int(($core_width - $pitch / 2) / $pitch)}]
set span [expr {($pairs - 1) * $pitch + $pitch / 2 + $width}]
set offset [expr {round(($core_width - $span) / 2 / 0.005) * 0.005}]

define_pdn_grid -name lane -voltage_domains CORE -pins met4
add_pdn_stripe -grid lane -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid lane -layer met4 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid lane -layers {met1 met4}
