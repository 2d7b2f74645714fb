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
