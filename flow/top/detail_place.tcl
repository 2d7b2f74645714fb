source $::env(COMMON_FLOW)/padding.tcl
# A top gate's enable comes from its own group's register and from the
# chip-wide reset and command registers, so the gate goes beside the enable
# register that the placer put it nearest to (flow/common/gates.tcl).
namespace eval ::gates {
    variable target nearest
}
source $::env(COMMON_FLOW)/gates.tcl
