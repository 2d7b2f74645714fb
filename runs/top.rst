Top-level runs
==============

top-1
-----

The first placement of dtof_top on its planned floorplan, with the top RTL
of commit d639aa1 and views of the routed lane (lane-1). Synthesis in the
flow, with the lanes and SRAMs as black boxes, gave 24,453 cells, more than
the 13,933 of the RTL's own first synthesis because the flow maps adders for
speed (ABC_AREA with -noabc). The die is 2386.48 x 1792.48 um (4:3), sized
from the lane outline and the bank cluster: the lanes sit at the four
corners (u_lane0 R0, u_lane1 MY, u_lane2 R180, u_lane3 MX), the skew map
north of a 2 x 2 bank cluster in the centre column, and the PLL keep-out,
one fifth of the width by one eighth of the height with its 20 um halo, in
the middle of the south edge (top_place.png).

Placement legalised every cell. Utilization of the core, macros included,
is 71%. The worst setup slack after detailed placement, at ss with ideal
clocks, is -0.12 ns with a TNS of -2.68 ns, inside the -0.6 ns aimed at for
this stage.

Global routing did not converge. After 50 extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            156027        152451           97.71%             9 /  2 / 38087
    met2            214544        196508           91.59%             1 / 15 / 40346
    met3            233418        135114           57.88%            11 /  2 / 8858
    met4            155692         54449           34.97%             2 /  6 / 5639
    met5             30870          8630           27.96%             2 /  1 / 921
    Total           790551        547152           69.21%            25 / 26 / 93851

met1 and met2 are full, while met3 to met5 keep room, and the overflow is
spread over the channels beside the banks and lanes (crossbar, skew
write-back and template nets in the congestion report). The top's logic is
packed into the channels between the macros, so the lower layers carry both
the cells' pin access and the long crossbar buses. The next run must give
the channels more width or move the long buses up, and is judged again at
global route before any detailed routing. Detailed routing, the clock tree
and sign-off of the top have not been run.

top-2
-----

A global routing trial on a scratch copy of the flow, with the lane pin plan
of lane-3 and otherwise the floorplan of top-1. The placed top was taken
after repair (``3_4_place_resized``) and routed globally with 30 extra
iterations. It still overflowed::

    met1            135233        114513           84.68%             8 /  2 / 38328
    met2            211399        169984           80.41%             1 /  9 / 36961
    met3            233904        118965           50.86%            10 /  1 / 10209
    met4            153325         59770           38.98%             1 /  5 / 8954
    met5             30949         12466           40.28%             3 /  0 / 4827
    Total           764810        475698           62.20%            23 / 17 / 99279

Moving the crossbar ports off the plain channels did not lower the total.
Summed in 200 um squares, the overflow was highest over the whole bank
cluster and the strips beside it, between 500 and 900 a square, where the
crossbar, the bank pipelines, the skew map controller and every lane's bus
meet. The horizontal arm between the banks was 100 um high and the write
strips 80 um, in a die of 2382 x 1787 um, 5% smaller each way than the plan.

The run also showed three faults of the committed top flow. The stitch
could not number the top's chains from 8 and stopped global placement.
Hard blockages over the plain channels failed the detailed placer's row
check on the taps inside them (DPL-0033, 142 taps). And the flow SDC timed
``scan_en`` as functional data with a 6.0 ns input delay, so placement
repair chased a -5.7 ns miss on every scan enable with a chain of 20
buffers across the die.

The fixes for top-3: a horizontal arm of 160 um and write strips of 90 um
(die 2504 x 1880 um), the plain channels' row pieces and taps removed
instead of blocked, ``scan_en`` setup left out of the flow SDC (shift mode
still times it at sign-off), placement density 0.45 (the top's cells fill
14% of the free core), and the ten scan chains balanced.

top-3
-----

The frozen RTL with the floorplan of commit 106a6d8 and the routing
settings of commits 0b50c16 and later, built by the top flow in
build/flow/top with views of lane-3. Synthesis gave 24,453 cells of the
top's own. The die is 2504.24 x 1879.52 um, with the horizontal arm between
the banks 160 um high, write strips of 90 um and a vertical arm of 213 um.
282 row pieces in the four plain channels were removed with their taps::

    plan: die 2504.24 x 1879.52 um, aspect 1.3324
    plan: top cells 256116 um2 in 1831188 um2 left of the core, density 0.140
    plan: 282 row pieces removed from the plain channels

Placement legalised every cell. The ten scan chains hold 1572 to 1576 flops,
eight of them with 212 top flops ahead of a lane chain. With ideal clocks
the placed top meets setup at ss (+0.63 ns, TNS 0).

The tree builder put the lanes on a macro tree and allowed for their
insertion delay from the views, and the ten SRAM clock pins were joined to
the register tree after it. Repair after the tree found no setup miss and
fixed 50 hold misses with 35 buffers. At ss with estimated parasitics
(tests/layout on ``4_cts.odb``, late arrivals with the 5% derate)::

    clock registers 4855: insertion delay min 4.024 mean 6.502 max 6.788 ns
    u_lane0/clk 4.025 ... u_lane3/clk 4.025
    clock pins of sky130_sram_1kbyte_1rw1r_32x256_8 8: min 5.973 mean 6.403 max 6.538 ns
    clock pins of sky130_sram_2kbyte_1rw1r_32x512_8 2: min 6.303 mean 6.335 max 6.368 ns

Flat timing on this database (tests/flat with the top's parasitics
estimated from placement and the lane's extracted SPEF) puts the mean late
clock arrival at the lanes' registers at 6.485 ns against 6.504 ns at the
top's, so the tree is balanced against the lanes' insertion delay, and the
SRAM clock pins lie within 0.5 ns of the top's registers. Every mode and
corner meets setup and hold there, and so do the paths through the ports of
each of the four lanes (estimate, typical-only SRAM arcs)::

    mode   corner     setup  setup TNS      hold   hold TNS  top clock
    func   slow       0.073      0.000     0.325      0.000      6.504
    func   fast       3.669      0.000     0.053      0.000      2.282
    shift  slow       5.082      0.000     0.325      0.000      6.504
    shift  fast       9.562      0.000     0.053      0.000      2.282

    mode   corner lane     in setup  in hold  out setup  out hold  lane clock
    func   slow   u_lane3     3.708    0.829      3.007     0.839       6.485
    func   fast   u_lane1     9.824    0.213      4.712     0.053       2.247
    FLAT_TIMING PASS (top parasitics estimated from placement)

The ten-chain scan shift (15,749 flops, SCAN PASS) and the latency
simulation (4 cycles an update and 5 a read for all 16 pairs, LATENCY PASS)
also pass on this netlist, linked with the routed lane netlist.

Global routing with the top's own layer adjustments still overflowed
(18,587 with 10 extra iterations, 38,680 with the 5 of the run that went
on to detailed routing)::

    met1            297881        113159           37.99%            12 /  1 / 12868
    met2            320121        144391           45.11%             1 / 14 / 17695
    met3            339656         96973           28.55%             7 /  1 / 3413
    met4            218709         54650           24.99%             1 /  5 / 3520
    met5             55275          8681           15.71%             2 /  0 / 1184
    Total          1231642        417854           33.93%            23 / 21 / 38680

Of the 28,746 units in the router's report (its first 20,000 gcells), 91%
lie over macros, where a gcell has no capacity in one direction: 12,230
over ``u_lane0`` and ``u_lane1``, 13,020 over the four banks, 847 over the
southern lanes, and 2,649 in the open area (top_congestion.png). The total
use of the resource is only a third, so the router runs out of room at a
few crossings and then takes wires straight over the northern lanes and
the banks. With 10 extra iterations the overflow was 18,587 and sat mostly
at the northern lanes' crossbar corners. The nets in the gcells over ``u_lane0`` are
mostly its skew load and write-back bus and clock nets. The skew map
controller's buffers for that bus sit in the upper write strip beside the
skew map (near 919, 1340 um), while the lane's skew pins are in its
crossbar corner on the south edge (near 600, 1243 um). The straight way
between them crosses the lane, and the way round passes the 30 um plain
channel between the lane and ``u_bank0``. Moving the lane's skew ports out
of the crossbar corner to the part of the inner edge that faces the skew
map is the next change to try; it has not been run. Two stops of the flow were worked around
by settings: repair after global routing buffered long wires over the
macros where no row was within reach (DPL-0036), so it is skipped; and the
flow closes its incremental passes without ``-allow_congestion``
(GRT-0116), so the top's routing hook allows it there too.

The antenna repair after this global routing placed 1,151 diodes and was
still running its incremental passes more than 25 minutes later, when the
run had to stop. Detailed routing did not run, so the top has no routed
layout, no GDS and no sign-off run from top-3.

top-4
-----

The frozen RTL with the lane pin plan of commit f813643, where the skew ports
moved to the lane's east edge, and otherwise the floorplan and settings of
top-3. The top started from the lane's abstract written at its floorplan.
Its pins are those of the routed lane-4 abstract, and its obstruction
reached 0.3 um further west. Placement legalised every cell and met setup at
ss with ideal clocks (+0.65 ns). Global routing was
tried on the placed top, without the clock tree, with 10 extra iterations::

    met1            297507        108046           36.32%             6 /  1 / 2576
    met2            319919        134219           41.95%             1 /  9 / 4343
    met3            339797         93035           27.38%             6 /  1 / 1136
    met4            218709         40914           18.71%             1 /  5 / 1780
    met5             55275          8222           14.87%             2 /  0 / 346
    Total          1231207        384436           31.22%            16 / 16 / 10181

Top-3 had overflowed by 18,587 with as many iterations, after its tree.
Counted by where each overflowed gcell lies, 2,374 units were over the
northern lanes, 4,588 over the upper banks and 1,824 in open area. Most of it
sat around the two places where a northern lane's south edge meets the upper
bank (1,876 and 1,951 in the two 200 um squares there). At those places the 30 um plain channel between the lane and the
bank is the only short way from the band beside the lanes to the skew map's
column. 117 nets crossed the western one: buffers of the crossbar for
``u_lane0``, scan nets between them and the skew controller, template and
command nets, and skew loads for ``u_lane3``. The channel holds about 65
met2 and 32 met4 tracks, less a power strap.

For top-5 each lane stands 60 um from its banks, with rows in between, and
the vertical arm narrows from 213 to 153 um, so the die keeps its size. The
runs of top flops ahead of each lane chain follow a nearest-neighbour path
instead of the order of distance from the lane's pin. The clock tree,
detailed routing and sign-off were not run on top-4.

top-5
-----

The frozen RTL with the lane-4 views and the floorplan and settings of
commit e9bd132, in which each lane stands 60 um from its banks and the
vertical arm of the cross is 153 um wide. The space between a lane and its banks holds
rows, so no row piece was removed, and the plan check passed with the gap
holding cells::

    plan: u_bank0    u_bank0/u_sram               MX     695.520   907.400  1175.300  1304.900
    plan: 0 row pieces removed from the plain channels
    check_plan: all passed

Placement met setup at ss with ideal clocks (+0.71 ns). The tree builder
put the four lanes on a macro tree, and the ten SRAM clock pins were joined
to the register tree after it. Repair after the tree resized two cells for
one setup miss and inserted 47 hold buffers.

Global routing still overflowed, by 6,180 after 10 extra iterations::

    met1            294379        100475           34.13%             4 /  1 / 1431
    met2            319119        121495           38.07%             1 /  8 / 2554
    met3            337832         90678           26.84%             5 /  1 / 878
    met4            218240         44584           20.43%             1 /  5 / 1296
    met5             54781          6991           12.76%             1 /  0 / 21
    Total          1224351        364223           29.75%            12 / 15 / 6180

In 200 um squares, the overflow sits at the two places where a northern lane
meets the upper bank (1,303 and 1,119) and in the middle of the cross beside
``u_bank0`` (655 and 359), where the crossbar and the bank pipelines are
packed (top_congestion.png). In the gap beside ``u_lane0`` the buffers of
the crossbar for that lane now sit in the widened space, so their own nets
crowd it. Trials on this placement showed that more iterations do not help:
with 20 extra iterations the overflow rose to 5,528 from 4,847 at 10 (met2
and met4 adjustments of 0.25 and 0.05), and with 30 on the placed design it
rose to 14,655 from 4,647. The router also started its iterations again each
time it dropped a clock net's double-spacing rule, so the rules are now
taken off the 12 clock nets before routing. Its antenna repair ran for over
20 minutes in its incremental passes without ending, so antennas are
repaired after detailed routing instead.

With the routing detours, the worst setup slack at ss after global routing
is -1.93 ns (TNS -890 ns). The worst path is in the pipeline of
``u_bank0``, where one net of 0.77 pF has a transition of 5 ns.

Two trials on scratch copies, placed again and routed globally without the
tree (10 extra iterations), point at the next changes. With the lanes'
crossbar ports 300 um further west along the south edge, which moves the
crossbar buffers of ``u_lane0`` and ``u_lane1`` away from the upper banks'
corners, the overflow fell from 4,647 to 2,839. With that and a placement
density of 0.30 instead of 0.45 it was 3,870, so spreading the cells does
not help. The trials edited only the lane abstract's pins, and no lane was
built with them. What is left in the middle of the cross are the bank
pipelines' exponent tables and the crossbar's multiplexers, in the gcells
beside the inner corner of ``u_bank0``.

Detailed routing started from 61,063 violations, and a pass took 10 to 15
minutes, so it was stopped after four passes with 19,007. The top reached
GDS, and the whole sign-off run failed on routing, DRC, LVS (216 shorts),
antennas (886 nets, no repair), timing and slew::

    SIGNOFF FAIL dtof_top (not signed off): 7 passed

=========================================  ===========
figure (top-5, sign-off)                   value
=========================================  ===========
setup slack, func, ss                      -1.36 ns, 987 endpoints
hold slack, func, ss                       -0.23 ns
router violations left                     19,007
antenna violations                         886 nets
port skew at ss                            0.64 ns
=========================================  ===========

Thirteen checks failed only because their pending rows, written for top-3,
had nothing left to judge. The pending list now holds the failures of this
run. The project's own checks on the routed top: scan shift through all
ten chains and the latency simulation pass, the layout check finds no
cell and no wire in the PLL keep-out, and flat timing fails with five
negative worst slacks. The route is not a hand-off layout. The next run
moves the lanes' crossbar ports west along the south edge (trial above)
and must bring global routing to no overflow before detailed routing.
Picture: top_final.png (routed metals).

The 216 LVS shorts and the wires on the SRAMs' and lanes' inner metal came
from the stopped detailed routing, not from the abstracts. Each abstract
obstructs every shape of its GDS on met1 to met5 and the vias. The only
shapes outside the SRAM obstructions are stubs of 0.38 x 0.6 um that
continue the pins themselves, the lane abstract and GDS agree on all 254
pin shapes, and the met5 straps drop via4 onto every met4 supply pin of the
lanes and SRAMs. Of 1,802 places where a top wire met a macro's inner metal,
1,785 lie inside the abstract's obstruction, and the router's report names
them (4,950 shorts against a macro's obstruction)::

    violation type: Short  srcs: net:bank_write_addr[0] inst:u_bank0/u_sram  on Layer met2

The router's shorts joined 1,092 nets into 163 groups. One group of 620
nets held both VDD and VSS, through signal wires laid over the banks on met5
and across the northern lanes' supply pins on met4. The shorts were not
counted again from the extracted layout, so the figure of 216 itself was not
reproduced.

top-6
-----

Global routing trials on scratch copies of the flow (build/exp, not kept),
each from its own synthesis and placement, with 10 rerouting iterations. The
lane abstract came from the lane-5 floorplan: crossbar ports 300 um further
west and ``clk`` at the middle of the east edge.

The flow synthesized the top to 24,453 cells against 13,933 in the RTL's
own first synthesis. The difference is ABC's area script (``ABC_AREA = 1``,
set for the lane's multipliers), which maps the crossbar's and the exponent
tables' wide multiplexers into NAND and NOR trees. The other settings moved
the count little:

=======================================================  ======  ==============
synthesis settings                                       cells   placed WNS
=======================================================  ======  ==============
area script, no adder map, ``-noabc`` (top-5)            24,453  +0.71 ns
speed script, stock adder map, ABC in synth              14,512  -0.50 ns
area script, stock adder map, ABC in synth               24,698  not placed
area script, no adder map, ABC in synth                  23,695  not placed
speed script, no adder map, ``-noabc`` (chosen)          14,567  +0.62 ns
=======================================================  ======  ==============

The stock adder map builds the bank pipeline's 16-bit add from a ripple of
half adders, 12.03 ns long at ss. Without it the adders keep the
carry-lookahead map.

=========================================================  ========  ==================
trial                                                      overflow  GR estimate WNS
=========================================================  ========  ==================
top-5 (area script, ports at the corner)                   6,180     not judged
ports moved (edited abstract), speed script, adder map     2,915     -1.41 ns
lane-5's abstract, chosen synthesis                        1,758     -1.44 ns
=========================================================  ========  ==================

Summed in 200 um squares, what was left sat where the northern lanes'
inner corners meet the upper banks (276 and 315) and in the middle of the
cross (318 beside ``u_bank0``). More than half of it was over macros, in
gcells with no capacity, where wires had been pushed across a bank or a
lane for want of room around it. The worst path at global routing was the
skew write-back buffer of ``u_lane2``, whose pop logic runs from the
arbiter in the north strip to the buffer beside the lane and back, over
wires that repair had not yet buffered.

top-7
-----

Trials on the top-6 synthesis and lane abstract, aimed at the corners and
the cross. The nets in the corner squares were traced to their pins. They
were not the lanes' crossbar buses any more but the traffic between the
bands and the north strip: the skew write-back of the southern lanes (for
example ``u_skew_control/g_lane[3].u_wb_buffer/head_data[27]`` at
(680, 1316) driven from (672, 620)), the command decoder's register data
into the skew map controller, and the read-out unit's dump path. North of
a band, the only ways up are the 60 um gap beside the upper bank and the
vertical arm, and in top-5 and top-6 the upper banks' write ports faced
those gaps too.

======================================================  ========  ===============
trial                                                   overflow  GR estimate WNS
======================================================  ========  ===============
write ports turned to the vertical arm                  1,329     -2.30 ns
the same, adjustments met1 0.35, met2 0.25              490       -0.20 ns
the same, adjustments 0.30, 0.20, 0.05, 0.05            238       -0.34 ns
the same, horizontal arm 195 um, lower strip 55 um      0         -0.39 ns
======================================================  ========  ===============

Turning the banks took the write ports out of the gaps and lowered the
overflow by a quarter. The rest was met4 in the gaps (44 to 51 of 65
tracks, with straps taking a tenth) and met3 in the horizontal arm (210
of 237 tracks below ``u_bank0``), so global routing now keeps less of each
layer back, and the arm gained 35 um from the strip between the lower banks
and the keep-out halo. The die is unchanged. The specification's floorplan
section holds the channel table of the last trial, from
``flow/top/channels.tcl``. The negative estimates at global routing are
long wires that the flow's repair after global routing, skipped in these
trials, buffers.

top-8
-----

The reworked floorplan and flow of commit d9586b9 with the lane-5 views:
speed-script synthesis (14,567 cells), banks turned, horizontal arm of
195 um, lighter layer adjustments, clock root buffer at the pin, lane
chains after their lanes' scan_out pins, and none of the routing
workarounds. The floorplan and scan checks passed on the placed top, and
placement closed at +0.41 ns (ss, ideal clocks).

The first placement stopped in repair_design with a segmentation fault
(``Command terminated by signal 11``) under ``-slew_margin 50 -cap_margin
20``, so the margins were taken out again and the stage rerun from the same
global placement, which does not read them.

The first global routing pass ended with no overflow after 21 rerouting
iterations::

    Total          1388944        329152           23.70%             0 /  0 /  0

Timing repair after global routing then found 1,267 failing endpoints, all
in the crossbar's receive buffers, at -1.54 ns. The worst path runs from
the head of one lane's read buffer through a bank's arbiter and grant
multiplexer into the entry of another lane's read buffer. The placer had
pulled each receive buffer toward its lane's ports, which the new pin plan
moved 300 um further out, so the path crosses the die twice, and the
launching and capturing registers were clocked 0.6 ns apart (4.42 against
3.82 ns). The incremental routing pass after repair left four gcells over
by one and stopped the stage (GRT-0232), because the passes after repair
had lost ``-allow_congestion``. The wrapper that lets only those passes keep
such a remainder was put back, and the stage was run again.

Two trials on scratch copies tried to hold the crossbar in the horizontal
arm and the skew map controller below the skew map with inclusive regions,
first around the middle of the cross and then over the whole arm and strip.
Global placement diverged in both (GPL-0305, with ``Target density 0.4500
is too low for the available free area``), so no region is used.

The stage was run again with that wrapper. Timing repair after global
routing took 30 minutes and left the worst slack at -1.52 ns with 1,200
of 1,267 endpoints still failing, all on the crossbar path; hold repair
ended at -0.045 ns (estimates with global routing parasitics). Antenna repair then inserted
1,611 diodes, and its own incremental routing, which the wrapper does not
reach, stopped the stage a second time on leftover overflow (GRT-0232,
55 minutes into the stage). The top's antenna hook now passes
``-allow_congestion`` to ``repair_antennas``, as its passes may leave a
remainder for detailed routing too. In the rerun, global routing again
ended its first pass with no overflow and repair again stopped at
-1.52 ns. Antenna repair found 956 nets over the ratio, 407 after its
first 1,611 diodes, and its incremental routing went on past that point
(``GRT-0243 Unable to repair antennas on net with diodes`` on some nets).
The rerun was still in antenna repair when the session's runs ended, so
top-8 has no routed layout, GDS or sign-off run.

=====================================  ===============  ===============
figure                                 top-5            top-8
=====================================  ===============  ===============
synthesized cells                      24,453           14,567
placed WNS, ss, ideal clocks           +0.71 ns         +0.41 ns
global overflow, first pass            6,180            0
WNS at global routing, estimate        not judged       -1.54 ns
antenna diodes after global routing    repair skipped   1,611
=====================================  ===============  ===============

After the tree, the top's registers are clocked between 3.92 and 4.79 ns
at ss (placement parasitics): the four lanes' receive buffers at means of
4.25, 4.42, 4.26 and 4.53 ns, the bank pipelines from 3.96 to 4.57 ns and
the read-out unit up to 4.79 ns.

What the next run needs, from this record: the crossbar's round-trip path
(receive buffer, arbiter, grant multiplexer, another receive buffer) must
be kept short, by placement or by a register in the RTL with the spec's
latency budget checked, and the clock tree must not put 0.6 ns between the
two sides of the cross. Picture: top_place.png (top-8, placed).

top-9
-----

The lane-5 views, rebuilt on a new machine from commit d700e04 (lane
SIGNOFF PASS again with the same figures: setup +0.137 ns, hold +0.005 ns),
and the top RTL of commit 4079507, in which each receive buffer keeps its
head in a register and the three entries behind it in a four-slot ring.
The pop then reaches only the head and the ring's pointers, and the ring's
write no longer waits for it. ``tests/buffer`` proves the buffer equal to
the shift queue that it replaces. Synthesis gave 14,439 cells, and
placement closed at +0.89 ns (ss, ideal clocks), against +0.41 ns in top-8.

The placer still put every head beside its ring, near its lane's ports,
not beside the arbiters (head means at x = 590 to 656 um for lane 0 and
2,042 to 2,083 um for lane 1). The worst placed path now ran from lane 2's
``upd1`` head through bank 3's arbiter into lane 1's ring pointers, and
1.6 ns of its 10.2 ns was one mux4 that picked the winner's update request
for ``grant_read``, after an encoder and a fanout of 12 on the winner::

    u_crossbar/g_bank[3].u_arbiter/_31_/X (sky130_fd_sc_hd__and3_4)   0.485    4.255
    u_crossbar/_2832_/X (sky130_fd_sc_hd__mux4_4)                     1.600    6.174
    ...
    u_crossbar/g_lane[1].u_upd1_buffer/write_slot[0]/D                        10.201
                                    0.951   slack (MET)

After the tree, the top's registers were clocked between 4.17 and 4.69 ns
at ss, and the lanes' buffers at means of 4.29 (lane 0), 4.65 (lane 1),
4.42 (lane 2) and 4.63 ns (lane 3).

Global routing did not converge. Five rounds of 30 iterations ended the
first pass with 138 gcells over, 94 of them at the four inner corners of
the banks, where the horizontal arm meets the vertical one, and 31 beside
the north-east bank's outer corner (top9_congestion.png)::

    Total          1385244        341078           24.62%             5 /  5 / 138
    [ERROR GRT-0116] Global routing finished with congestion.

The run stopped there, and the next change went into the arbiters.

top-10
------

The top RTL of commit ab7b5dc: the bank arbiters give one-hot grants, the
won vectors are and-terms of them, and each bank's grant fields are an
and-or of the four lanes' fields, selected beforehand between the update
and the read head. ``tests/crossbar`` proves the crossbar equal to the one
of top-9. The winner index stays for ``grant_lane``. Synthesis gave
14,622 cells. Synthesis and
placement ran with 6 threads and the later stages with 12, in a folder of
their own, because top-9 still held the main one.

Placement closed at +1.22 ns (ss, ideal clocks). The crossbar left the
list of worst paths, which now starts with the command port's inputs into
the decoder (+1.06 ns). The heads still sit near their lanes.

The first global routing pass did not converge either. Its overflow stayed
between 27 and 29 gcells, at the same inner corners of the banks and in the
middle of the cross, through four rounds of 30 iterations, and the run was
stopped there. The first pass now keeps its remainder for detailed routing
(``-allow_congestion`` in ``GLOBAL_ROUTE_ARGS``), and with it the pass
ended at 66::

    Total          1385833        336740           24.30%             5 /  3 / 66

Repair after global routing then stopped the stage once more. It buffered
254 slew misses on long wires, and seven of those buffers, placed at the
middle of wires over macros, lay beyond the legaliser's default reach of
500 sites and 100 rows (DPL-0036). The top's global routing hook now lets
``detailed_placement`` move a cell up to 800 um, and the stage was run
again from the tree.

In that run timing repair found 24 failing endpoints at -4.90 ns, all
behind new wire buffers, and left one at -0.006 ns (estimate with global
routing parasitics), against 1,200 endpoints at -1.52 ns in top-8. Hold
repair met 244 endpoints, the worst -1.32 ns into ``u_lane0/ev_data``,
with 334 buffers, and ended at +0.040 ns.

Antenna repair then ran twice in the stage: first the flow's own pass
(five iterations, without a ratio margin and without leave to keep
overflow), then the hook's. The flow's pass found 938 nets over the ratio
and 367 after its first 1,329 diodes, and the incremental routing of its
second round was still in the maze router (``updateDirtyRoutes`` under
``repairAntennas``) after more than an hour, on the remainder of overflow
from the first pass. A copy of the run from the tree, with the hook's
passes limited to two rounds of congestion iterations, stopped at the same
place, which showed that the time went into the flow's pass and not the
hook's. Both were stopped. The flow's pass is now switched off
(``MAX_REPAIR_ANTENNAS_ITER_GRT`` empty), so antenna repair runs once, in
the hook, with its 30% margin and ``-allow_congestion``, and the stage was
started again from the tree.

The rerun from the tree repeated the same figures up to antenna repair
(66 gcells over after the first pass, one endpoint at -0.006 ns, hold
+0.040 ns). The hook's antenna repair, now the only one, took 93 seconds:
1,295 nets over the ratio (with its 30% margin) fell to 5 after 4,081
diodes in five rounds (``ANT-0002 Found 5 net violations``). The whole
global routing stage took 35 minutes. Detailed routing had started when
the session's runs ended, so top-10 has no routed layout, GDS or sign-off
run. Its 5_1_grt database is the starting point of the next run.

=====================================  ===============  ===============
figure                                 top-8            top-10
=====================================  ===============  ===============
synthesized cells                      14,567           14,622
placed WNS, ss, ideal clocks           +0.41 ns         +1.22 ns
global overflow, first pass            0                66
WNS at global routing, after repair    -1.52 ns         -0.006 ns
failing endpoints after repair         1,200            1
hold at global routing, after repair   -0.045 ns        +0.040 ns
antenna nets after repair              not reached      5
global routing stage                   stopped          35 minutes
=====================================  ===============  ===============

top-11
------

The tree at commit 37a6f83, run on from top-10's global routing database
(placement and the tree from six threads, later stages from six). The same
tree at the committed eight threads, from synthesis in an empty folder,
repeated top-10's global routing exactly (66 gcells over after the first
pass, a demand of 336,740) and was stopped there, since it would only have
repeated this run.

Detailed routing ended at zero violations after 44 minutes (23,821 after
the first pass). The flow's antenna loop after it found 153 nets over the
ratio and inserted 603 diodes; the three rounds after that found 24, 3 and
1 nets (130, 38 and 8 diodes), and each round routed again, so the stage
took 2 hours 47 minutes in all. The flow's final report, with nominal RC,
gave a worst setup slack of -0.88 ns.

A whole sign-off run on this layout (``signoff run signoff/dtof_top.toml
-D work=build/exp/topD``) passed routing, antennas, DRC, LVS, the grid, the
macros, IR drop, power, equivalence, the RTL match, structure, crossings
and the gate-level benches. It failed in three classes:

- slack: setup in func at ss, 10 endpoints, worst -0.994 ns, from
  ``scan_in[0]`` across the die to ``u_lane0/scan_in[0]``, which the lane's
  timing view checks in every mode. The path holds two delay cells from
  hold repair (2.8 ns at ss), yet its hold slack at ff is +1.46 ns. Eight
  endpoints from ``cmd_data[15]`` into the command decoder missed by 8 ps.
  Hold passed.
- electrical: 1,261 pins over the slew limit at ss, 891 of them antenna
  diodes: antenna repair runs after slew repair and put up to 50 diodes on
  one net. Two outputs over their capacitance limit.
- clocks: one register's clock pin at 266 ps at tt (limit 150 ps). The
  register hangs on a branch net 650 um from its driver, beside three leaf
  buffers. Port skew passed.

The pending rows for routing, antennas, DRC, LVS, the RTL match and the
equivalence of the macros' inputs had nothing left to judge, and the lane's
sign-off report predates the crossbar's RTL changes (the check 'levels').

top-12
------

The tree at commit ab9b10b: top-10's tree with global routing run again,
now with stranded repair buffers moved beside their pins before each
legalisation, and the ECO stage after detailed routing. The first global
routing pass ended as before (66 gcells over, a demand of 336,740). Repair
then put 16 wire buffers on routes that detour round the lanes along the
die's margins (at x = 15 um, y = 1,867 to 1,870 um and x = 2,489 um); each
moved to the middle of its net's pins, and legalisation placed every cell
at its default reach, where top-10 had needed 800 um and had left those
buffers at the die's edges. Setup after timing repair at global routing
went from 9 failing endpoints (-0.022 ns in all, top-10) to none (worst
+0.021 ns), hold had none, and antenna repair left 5 nets, as before.

Detailed routing ended at zero violations after 53 minutes on eight
threads. The flow's antenna loop then ran its five rounds (144 nets over the
ratio at first; 555, 169, 63, 21 and 11 diodes) and left one net over. The ECO stage's extraction
read setup -0.996 ns (the same scan_in path as top-11), hold +0.012 ns,
1,570 pins over the slew limit and one over its capacitance limit. Its
first round inserted 38 slew buffers and 7 hold buffers, resized 100 cells
and began to route 1,075 nets again. The run was stopped there, because
that version of the ECO stage had no way to take the hold delay cells off
the scan_in paths, so it could not have passed; it has no routed database.

ECO trials on top-11's routed database
--------------------------------------

The ECO stage was developed on copies of top-11's routed database (before
fill), run by a small driver that loads it, sources the stage and writes
the result, with one round. Its first extraction read setup -1.116 ns,
hold +0.021 ns, 1,260 pins over the slew limit and 2 over capacitance,
against -0.994 ns, +0.020 ns, 1,261 and 2 in top-11's sign-off run. In the
first trial the round buffered 138 slew nets (32 buffers, 86 cells
resized) and rerouted 856 nets to zero violations; antenna repair on the
routes then used a 30% ratio margin, found 156 nets where check_antennas
found 12, inserted 621 diodes and began a long detailed route again. The
second trial stopped the router on removing the scan_in paths' delay
cells under incremental routing (GRT-0703). Both were stopped, and the
stage now turns such cells into buffers and repairs antennas without a
margin (commits a5649bc and b631bc5).

top-13
------

top-11's routed database with one round of the ECO stage at commit
b631bc5 (twelve threads), then the flow's fill, final report and GDS. The
driver that applied it is now flow/common/eco_run.tcl, which ``make
top-eco-again TOP_WORK=FOLDER`` runs with ECO_ROUNDS=1 in the environment. The
round turned the four delay cells on the scan_in paths into buffers,
buffered the slew nets, rerouted 860 nets to zero violations in about 25
minutes, found 11 nets over the antenna ratio, took 42 diodes and routed
again to zero violations and no antenna violation; the round took 1 hour
20 minutes. Its own extraction then read:

=====================================  ===============  ===============
figure                                 before (top-11)  after one round
=====================================  ===============  ===============
worst setup, ss                        -1.116 ns        -0.517 ns
worst hold, ff                         +0.021 ns        +0.029 ns
pins over the slew limit, ss           1,260            439
pins over the capacitance limit, ss    2                14
nets over the antenna ratio            0                0
=====================================  ===============  ===============

The scan_in paths no longer lead. The worst setup endpoints are now
registers of bank 0's exponent table (-0.40 to -0.52 ns), and 286 of the
pins over the slew limit are antenna diodes. Repair of slew in the round
ran on wire-load estimates (EST-0027: the routed database carries no
estimated parasitics), so it left most diode-loaded nets over the limit
and its new wire buffers are themselves over it.

A whole sign-off run on top-13 (``-D work=build/exp/ecoD3``) read the same:
setup -0.516 ns in func at ss, now at 144 endpoints (-36.4 ns in all,
against 10 and -1.69 in top-11), from ``g_bank[0].u_pipeline/newest_pixel[2]``
into the exponent table; 440 pins over the slew limit and 14 over
capacitance at ss (the worst, ``wire15099`` and ``load_slew15100``, are
buffers that the round itself inserted, at 206 and 200 fF against 81 fF);
and the same register clock pin, now at 283 ps at tt, since
``repair_clock_nets`` changed nothing there. Routing, antennas, the grid,
equivalence, structure, crossings, power, IR drop, the RTL match, LVS,
DRC, the level check and the gate-level benches pass, so the run ends
SIGNOFF OPEN: every failing check (slack, clocks, electrical and the
record) is on the pending list.
The worst path shows the cause: slew repair put ``wire15105``, a
``clkbuf_1``, on the net of ``newest_pixel[2]``, where it drives 185 fF
and eleven loads with a 3.37 ns slew and takes 2.59 ns; under wire-load
estimates that load looked small. One round thus moved the worst setup
from the scan_in paths to bank 0's pipeline and cut the slew misses by two thirds, but it does not close the
top. The next change to the stage is to give slew repair global-routing
parasitics for the touched nets instead of wire-load estimates, and to
size the clock branch's driver by hand.

Two probes on top-13's database looked for better loads for slew repair
in the ECO round. With global-routing parasitics (``estimate_parasitics
-global_routing`` after ``global_route -start_incremental``), slew repair
stopped with RSZ-0074 (a net's global route reached 15 of its 16 pins).
With placement parasitics it saw 236 pins over the slew limit where the
extracted layout has 439, and read setup at +0.51 ns where extraction
reads -0.52 ns, so it would size from the wrong loads too. Neither was
taken into the stage. Slew and capacitance on the routed database need
repair that reads the extracted loads, such as sizing each failing driver
from the extracted load.

The project's flat timing check (tests/flat/run.sh) on top-13's final
database, with the lane's own extracted parasitics, failed on one figure
only: setup in func at slow, -0.517 ns (-36.4 ns in all), the bank 0
pipeline path that the top's own sign-off names. Every path through the
four lanes' ports met setup and hold in both modes at both corners; the
least margin was hold into ``u_lane2`` at fast, +0.067 ns. Hold over the
whole flat design was +0.029 ns at fast.

top-14 and top-15: slew from extracted loads, repeaters along detours
---------------------------------------------------------------------

Reading top-11's slew misses with sign-off's ss parasitics
(``build/signoff/topD``) gave their causes. Of the 189 failing nets, 149
had a driver that one or more sizes up would mend: mostly ``buf_2`` and
``buf_4`` repair buffers driving one real load and up to 33 antenna diodes
(the lanes' and SRAMs' inputs carry a gate area of 0.06 um2 and no
diffusion, so every long net into them takes many diodes). Twenty nets
were of another kind: detailed routing had taken them round the lanes and
banks, often through the margin between the core and the die edge, at two
to seven times their pins' span. ``net11492`` joins two pins 413 um apart
and runs 2,669 um on met1 and met2 (4.4 kohm, 0.51 pF); ``u_crossbar/net14353``
runs 3,754 um and gave 3.45 ns at its load behind a ``buf_16``. Three were
branch nets of the register tree (up to 3,855 um routed for 865 um of
span), two were the lanes' leaf nets, which feed two lanes each over about
1,780 um with 31 and 80 diodes, and one register hung on a branch net 684
um from its driver (the clock pin at 266 ps).

Changes (commits 37b5820 to the ECO's port fix):

- ECO stage (flow/common/eco.tcl): slew and capacitance repair no longer
  uses repair_design. Drivers of failing nets are upsized one size a pass,
  each net keeping its extracted load (a sizing-only probe on top-11 with
  sign-off's parasitics took the pins over the limit at ss from 1,261 to
  400). Nets whose driver is already at its largest get repeaters at equal
  steps along their routed path (600 um; 1,200 um on the clock tree), found
  by walking the wire from the driver; the rest are split. New and resized
  cells move to the nearest free row gap before legalising with every
  unchanged cell locked (the legaliser alone failed on twelve repeaters,
  DPL-0036). Each round's database is kept.
- flow/common/rehang.tcl: a register on a branch net more than 150 um from
  its driver moves to the nearest leaf buffer, after CTS and in the ECO.
- flow/top/post_cts.tcl: a lane that shares a leaf buffer with another gets
  a copy of it beside the original.
- flow/top/config.mk: SLEW_MARGIN 45 and CAP_MARGIN 20. A margin of 50
  stopped repair_design after placement with a segmentation fault, twice at
  the same point; 30 and 40 ran (662 and 1,718 slew repairs against 2,900
  at 45).

**top-15** (build/exp/ecoE): top-11's routed database with the new ECO
stage, three rounds at 6 threads (``make top-eco-again``, ECO_ROUNDS=3),
then fill, the final report and GDS. Its own extraction read:

=====================================  ========  =======  =======  =======
figure                                 top-11    round 1  round 2  round 3
=====================================  ========  =======  =======  =======
worst setup, ss                        -1.116    -0.124   +0.116   +0.116
worst hold, ff                         +0.021    -0.183   +0.031   +0.031
pins over the slew limit, ss           1,260     99       7        3
pins over the capacitance limit, ss    2         1        0        0
cells added                                      102      27       1
=====================================  ========  =======  =======  =======

Round 1 put 91 repeaters on 33 nets and split 7 more; its hold miss came
from repeaters on the lanes' leaf clock nets, which delay two lanes' clocks
by two stages, and round 2's hold repair (16 buffers) mended it. The three
pins left after round 3 are scan_out ports, each at the end of a 2,000 to
3,200 um route from a buffer at its largest size: the repeater step did not
yet count ports as loads (fixed after this run, and seen on top-15's round
3 database to place 13 repeaters on those three nets). The chains' last
registers stand far from the scan_out ports, which the stitching should
take into account.

A whole sign-off run on top-15 (``-D work=build/exp/ecoE``, signoff 1.6d)
ends SIGNOFF FAIL with 27 checks passing, DRC (0), LVS, antennas, routing,
the grid, IR drop (0.31%), power, equivalence, the RTL match, crossings,
structure, the gate-level benches and the level check among them:

- setup +0.185 ns in func at ss and hold +0.021 ns at ff, every mode and
  corner met. The slack check fails only because the pending list still
  held a row for it; the row is gone.
- the register clock pin that stood at 283 ps now passes the clock slew
  limit at tt;
- open: port skew 0.611 ns at ss against 0.5 (37 of 304 port registers
  over; ``g_stream[0].u_slice/head[14]`` at 5.131 ns against a mean of
  4.52). top-11 read 0.441 ns. The repeaters that the ECO put on branch
  nets of the register tree add a stage in front of part of the port
  registers: repeaters on the tree must be balanced, or the tree's detours
  removed at their cause (the branch nets that detailed routing took round
  the lanes), before the ECO;
- open: 5 pins over the slew limit at ss (2 at tt and ff): the three
  scan_out ports of the round-3 database, worst ``scan_out[0]`` at 2.50 ns,
  and the inputs of two register-tree buffers (``clkbuf_6_12`` and
  ``clkbuf_6_13``, 0.751 and 0.753 ns against 0.75) that the ECO's own
  extraction read just inside the limit;
- open: the record, which waits for a passing run.

**top-14** (build/exp/topF): the committed tree at 8 threads from
placement (global placement repeated top-10's bit for bit). Global routing:
57 gcells of overflow in the first pass (66 in top-10), slew repair with
the 45% margin resized 1,427 cells and added 441 buffers, then setup
-0.123 ns and hold +0.052 ns on global-routing parasitics, 3,230 antenna
diodes and 3 nets over the ratio. Detailed routing took 37 minutes. The
ECO stage read, on its extraction:

=====================================  ========  =======  =======
figure                                 routed    round 1  round 2
=====================================  ========  =======  =======
worst setup, ss                        -2.356    -0.868   -0.098
worst hold, ff                         +0.002    -0.075   +0.031
pins over the slew limit, ss           147       3        2
pins over the capacitance limit, ss    1         0        0
=====================================  ========  =======  =======

The slew margin cut the routed slew misses from 1,260 (top-11) to 147, but
routed setup was worse (-2.36 ns) and two rounds did not close it. The
flow's final report then stopped on PSM-0069: the power analysis found
seven cells whose VPWR it could not reach, each with an unconnected met5
shape over it. This record first read the cause as rows beside the banks
whose rails miss the grid; that was wrong. The seven are placement buffers
(``place9025``, ``place9144`` and others) that the ECO's setup repair had
swapped for ``sky130_fd_sc_hd__probec_p_8``, a probe cell whose supply pin
is drawn on met5: the detailed routing stage, in which the ECO runs, does
not apply the platform's list of cells not to use (3_place, 4_cts and
5_1_grt hold no probe cell; the met4 straps of both supplies cross the rails
of those rows). The ECO now applies the list itself. top-14 has no final
database, GDS or sign-off run.

The project's flat timing check (tests/flat/run.sh) on top-15's final
database, with the lane's own extracted parasitics, passed (FLAT_TIMING
PASS): setup +0.189 ns in func at slow, hold +0.031 ns at fast, no
negative slack in either mode at either corner; through the four lanes'
ports the least margin is hold out of ``u_lane3`` at fast, +0.181 ns, and
hold into ``u_lane2`` at fast, +0.189 ns. SRAM arcs are estimates (typical
view only).
