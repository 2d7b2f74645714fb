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
