Lane partition runs
===================

lane-1
------

The first full pass of dtof_lane, on the lane RTL as it stood at the end of
its first timing rework, with 17 lags. Synthesis gave 14,325 cells before
scan. The core was sized from that area at 50% and came out at 628.32 um on
a side, with every signal pin on the east edge and two scan chains of 1,365
flops. The lane routed with no router violation and no antenna violation.

The sign-off command then ran its layout and timing groups on the routed
database. Every mode and corner met setup and hold, and the static drop was
far inside the lane's 1.0% share:

=========================================  ===========
figure                                     value
=========================================  ===========
setup slack, func and shift, ss             +0.101 ns
hold slack, func and shift, ff              +0.038 ns
clock latency at ss (mean)                  2.75 ns
clock skew                                  0.25 ns
port skew                                   0.10 ns
power (testbench workload, tt)              15.4 mW
static IR drop                              0.009%
utilization (cells, taps over core)         54.9%
=========================================  ===========

Two items of the electrical check failed::

    slew/func/ss_100C_1v60 36 pins over; worst u_correlator/_31459_/Y 2.413 ns (at most 1.497)
    port_buffers 2 ports meet logic with no buffer or pad between: scan_in[0], scan_out[0]

The slew misses sit on high-fanout nets of the correlator, which the flow's
repair did not split at the slow corner. The two scan ports are joined to
the first and last flop of chain 0 without a port buffer, because the chain
is stitched after the flow has buffered the ports. Both are open.

lane-2
------

The committed lane RTL, with the same flow. Placement gave 24,052 cells
without taps (2,727 scan flops, 770 buffers) and 5,060 taps on a 625.60 um
square at 50.0% starting utilization. Worst setup slack after placement, at
ss with ideal clocks, was +1.02 ns, on the ev_valid input into the event
buffer count; the worst register-to-register path, +3.44 ns, is the 8 x 8
multiply of the correlator.

The run reached GDS. Global routing had no overflow (42.6% of the routing
resource used), detailed routing ended with no violation and the antenna
check found nothing. The flow's own report at the finish gives a worst
setup slack of +0.18 ns across its two corners. The floorplan and scan
check passed::

    [INFO FLW-0920] outline 625.60 um, starting utilization 50.0%, 209 signal pins, chains 1363 1364

and failed as it should on a copy of the settings with CORE_UTILIZATION at
60::

    FAIL CORE_UTILIZATION is 60, not 50
    [ERROR FLW-0921] floorplan and scan plan check failed

The sign-off command's whole run on lane-2 (``signoff run
signoff/dtof_lane.toml --record``) passed 25 checks, among them bench,
gatesim, coverage, mutants, size, equiv, structure, crossings, placement,
grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained and exceptions. Its figures are in
runs/signoff.csv:

=========================================  ===========
figure                                     value
=========================================  ===========
setup slack, func and shift, ss             +0.106 ns
hold slack, func and shift, ff              +0.028 ns
clock latency at ss (mean)                  2.82 ns
clock skew                                  0.19 ns
port skew                                   0.07 ns
clock slew at tt                            75 ps
power (testbench workload, tt)              15.2 mW
static IR drop                              0.009%
utilization (cells, taps over core)         54.9%
synthesized cells (logic cells)             24,087 (23,274)
=========================================  ===========

The electrical misses of lane-1 are gone. Port buffers are now placed on
the scan ports explicitly, and SLEW_MARGIN 30 with CAP_MARGIN 20 made the
repair split the correlator's high-fanout nets. One check failed::

    FAIL  rtl          4 of 5 items passed, 221 s
            fail registers: 44 of 2730 registers' next states differ from the RTL: u_peak_finder.copy[1][0], ...

The RTL's ``u_peak_finder.copy[0]`` has no partner in the netlist and
``copy[1]`` differs, while the final netlist is proved equal to the
synthesized one and every testbench run passes on both netlists. The cause
has not been found, so the item stays open in signoff/pending. Note also
that the static drop is small because the lane is fed over every met4 pin,
as a partition is; the top's drop is the figure that counts.

lane-3
------

The lane RTL of commit 8d61516, in which the peak finder's lag copies are a
packed vector, with the pin plan of commit 8d69d3e. The ``rtl`` miss of
lane-2 came from the unpacked copy array, which synthesis read as a memory
and widened, so that the names of entries 1 and 16 collided in the netlist.
As a packed vector every entry keeps its own name. The crossbar ports moved
to the south edge at its east end, because in the first top run the
southern lanes' crossbar ports faced a bank across a 30 um plain channel.

Synthesis gave 24,785 cells (23,935 logic cells) where lane-2 had 24,087,
for the same cell area: the copies' input multiplexers are now mapped to
NAND gates. The outline stayed 625.60 um at 50.0% starting utilization::

    [INFO FLW-0920] outline 625.60 um, starting utilization 50.0%, 209 signal pins, chains 1363 1364

Placement met timing with ideal clocks (+0.78 ns at ss). Global routing
used 44.1% of the resource with no overflow, and detailed routing ended
with no violation and no antenna violation. The whole sign-off run passed::

    SIGNOFF PASS dtof_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

=========================================  ===========  ===========
figure                                     lane-2       lane-3
=========================================  ===========  ===========
setup slack, func and shift, ss             +0.106 ns    +0.075 ns
hold slack, func and shift, ff              +0.028 ns    +0.059 ns
clock latency at ss (mean)                  2.82 ns      3.11 ns
clock skew                                  0.19 ns      0.40 ns
port skew                                   0.07 ns      0.15 ns
power (testbench workload, tt)              15.2 mW      15.2 mW
static IR drop                              0.009%       0.008%
utilization (cells, taps over core)         54.9%        54.9%
synthesized cells (logic cells)             24,087       24,785
                                            (23,274)     (23,935)
wire length                                 577 mm       589 mm
=========================================  ===========  ===========

The clock tree is about 0.3 ns longer and its skew twice that of lane-2.
Both stay within the limits, and the cause has not been analysed. The
project's own checks on this lane::

    tests/scan/run.sh lane 6_final.v     2727 flops on 2 chains, 2727 flops in the netlist, SCAN PASS
    tests/layout/run.sh lane             utilization 53.3% (cells over core, taps apart),
                                         insertion delay min 3.060 mean 3.263 max 3.478 ns, LAYOUT PASS

Pictures: lane_place.png (placed) and lane_final.png (routed metals).

lane-4
------

The frozen RTL of lane-3 with the pin plan of commit f813643. The skew load
and write-back ports moved from the crossbar corner to the east edge, below
the scan ports, because at the top the northern lanes' skew nets had to
pass a 30 um gap beside the upper bank and global routing took them over
the lanes (run top-3). The abstract now gives each of the 123 inputs a gate
area of 0.06 um2, so the top's antenna repair sees them::

    [INFO FLW-0920] outline 625.60 um, starting utilization 50.0%, 209 signal pins, chains 1363 1364
    abstract: ANTENNAGATEAREA on 123 inputs

Global routing used 42.9% of the resource with no overflow, and detailed
routing ended with no violation. The whole sign-off run passed::

    SIGNOFF PASS dtof_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

=========================================  ===========  ===========
figure                                     lane-3       lane-4
=========================================  ===========  ===========
setup slack, func and shift, ss             +0.075 ns    +0.071 ns
hold slack, func and shift, ff              +0.059 ns    +0.062 ns
clock latency at ss (mean)                  3.11 ns      3.11 ns
clock skew                                  0.40 ns      0.38 ns
port skew                                   0.15 ns      0.20 ns
power (testbench workload, tt)              15.2 mW      15.3 mW
static IR drop                              0.008%       0.008%
utilization (cells, taps over core)         54.9%        54.9%
wire length                                 589 mm       580 mm
=========================================  ===========  ===========

The project's own checks on this lane::

    tests/scan/run.sh lane 6_final.v     2727 flops on 2 chains, 2727 flops in the netlist, SCAN PASS
    tests/layout/run.sh lane             utilization 53.2% (cells over core, taps apart),
                                         insertion delay min 3.079 mean 3.261 max 3.479 ns, LAYOUT PASS

The timing views were written from this layout one corner a session.

Picture: lane_final.png (lane-4, routed metals); lane_place.png is still lane-3's.

lane-5
------

The frozen RTL with a new pin plan (commit 27f85ec). The crossbar ports start
310 um west of the south-east corner, where the top's global routing had
overflowed against the upper banks (runs top-5 and top-6), and ``clk``
enters at the middle of the east edge.

The doubled skew of lane-3 came from the clock pin. The pin plan of lane-3
moved ``clk`` from the middle of the east edge (y 307.0 um) to its north end
(y 590.4 um). The clock then ran some 600 um unbuffered to the two tree
roots, and the tree builder's latency balancing between the register tree
and the correlator clock gate's tree inserted one delay buffer
(``[INFO CTS-0036]  inserted 1 delay buffers``), which left the gated
registers late. On the lane-4 layout at ss with extracted parasitics, the
1,864 free registers arrived between 3.079 and 3.271 ns and the 863 gated
ones between 3.244 and 3.479 ns, so the free tree alone spread 0.19 ns, as
in lane-2. The tree rebuilt on the lane-4 placement with ``clk`` back at
y 307.0 um gave two delay buffers and means of 3.142 and 3.147 ns (placement
parasitics, not routed). ``report_clock_skew`` in the flow's reports gives
the clock gate's enable check against ``reset``, not the register skew.

Detailed routing ended with no violation, and the whole sign-off run
passed once its figures were recorded::

    SIGNOFF PASS dtof_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

=========================================  ===========  ===========
figure                                     lane-4       lane-5
=========================================  ===========  ===========
setup slack, func and shift, ss             +0.071 ns    +0.137 ns
hold slack, func and shift, ff              +0.062 ns    +0.005 ns
clock latency at ss (mean)                  3.11 ns      2.77 ns
clock skew                                  0.38 ns      0.30 ns
port skew                                   0.20 ns      0.14 ns
power (testbench workload, tt)              15.3 mW      15.7 mW
static IR drop                              0.008%       0.009%
wire length                                 580 mm       583 mm
=========================================  ===========  ===========

Hold at the fast corner keeps only 5 ps, less than the 50 ps that the flow
repairs to (``HOLD_SLACK_MARGIN``). Flat timing at the top reads hold inside
a block a few ps worse, so it is watched there. The project's own checks on
this lane passed (``tests/scan/run.sh lane``: 2727 flops on 2 chains, SCAN
PASS; ``tests/layout/run.sh lane``: LAYOUT PASS).

lane-5, repeated on this machine
--------------------------------

The lane was rebuilt from the committed files on a new machine (26 minutes
to its views at 8 threads) and its sign-off run repeated:
``SIGNOFF PASS dtof_lane: 29 passed``, with the record passing, so every
main figure lies within 2% of lane-5's (setup +0.137 ns, hold +0.005 ns,
power 15.74 mW, wire length 583 mm).
