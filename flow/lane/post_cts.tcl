# registers on branch nets
# The tree builder hangs some registers on nets that also feed leaf
# buffers. In run lane-8 seven of them on one clkbuf_8 branch, behind 77 fF
# of wire, reached 151 ps of transition at tt against the limit of 150 ps.
# Each moves to the nearest leaf of its own gate within 150 um.
source $::env(COMMON_FLOW)/rehang.tcl
::rehang::registers 0 150
detailed_placement

source $::env(COMMON_FLOW)/post_cts.tcl
