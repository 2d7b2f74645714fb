Release 1.1 runs
================

lane-8 and top-31 are ``make signoff`` from a clean checkout of commit
1664698 with ``build/`` empty, on 8 threads. lane-9 rebuilds lane-8 from
its placement with the change of commit 1b6e3ea.

lane-8
------

The lane reached GDS in about 15 minutes and its sign-off failed the
clock check on one pin, and the record, which still held release 1.0's
figures:

::

    fail slew/func/tt_025C_1v80: 151.09 ps (at most 150),
         u_event_pipeline/lookup_skew[3]$_DFF_P_/CLK; 1 of 2717 pins over

The pin hangs with six other registers on ``clkbuf_3_6_0_clk_regs``, a
``clkbuf_8`` of the tree's last branch level, behind 77 fF of wire. The
tree builder leaves such registers on branch nets, and the ECO stage's
extraction, which holds clock pins to 0.21 ns at ss, saw no pin over it.
With sign-off's parasitics the pin is at 0.251 ns at ss. The ECO stage's
port skew repair moved three port registers, so the lane's port skew passed
at 0.233 ns (lane-7: 0.314 ns). Hold signed off at +0.034 ns.

lane-9
------

After the tree, every register on a branch net now moves to the nearest
leaf of its own gate within 150 um (``flow/lane/post_cts.tcl``): 21 moved.
lane-9 ran from lane-8's placement on 4 threads. Its sign-off with
``--record`` ends SIGNOFF PASS with 27 checks, and it renewed the lane's
rows of runs/signoff.csv.

==================================  =========  =========  =========
figure                              lane-5     lane-8     lane-9
==================================  =========  =========  =========
setup at ss (ns)                    +0.137     +0.207     +0.132
hold (ns)                           +0.005     +0.034     +0.064
port skew at ss (ns)                0.140      0.233      0.234
clock pin transition at tt (ps)     82.3       151.1      123.6
power, workload at tt (mW)          15.74      4.24       4.23
clock power (mW)                    7.32       1.57       1.56
cell area (um2)                     205,741    198,014    198,123
==================================  =========  =========  =========


top-31
------

The top of the same run, built on lane-8's views, placed its 272 SRAM
input buffers (worst pin at ss 0.117 ns on placement parasitics) and moved
its eight clock gates beside their enables. At the tree stage the lanes'
branches took four levelling stages, and the lanes' mean register arrival
at ss stood 0.05 ns before the top registers' (5.68 against 5.73 ns).
Global routing ended with no overflow in its final report (top-28: 53
gcells) and +0.110 ns of setup.

Detailed routing took 25 minutes to one violation, and its antenna check
found 150 nets, whose repair sent the router into a second pass that was
still at three violations after 53 iterations, more than an hour later,
when this record was written:

::

    violation type: Short
        srcs: net:net14168 net:VDD
        bbox = (1034.2000, 907.6800) - (1035.8000, 909.2800) on Layer met5
    violation type: Short
        srcs: net:g_bank\[1\].u_pipeline/s3_hit_newest net:g_bank\[1\].u_pipeline/net13590
        bbox = (1329.1000, 907.5600) - (1329.2400, 907.7000) on Layer met1

net14168 is a scan net from a ``buf_16`` that slew repair placed just
below bank 0's south edge (1031.8, 900.3 um) to a command register beyond
the bank's north-east corner (1178.1, 1289.3 um). Its route climbs to met5
next to the VDD strap along that edge. The met1 short lies at bank 1's
south-west corner, where the SRAM input buffers and the bank pipeline's
cells meet. The run had no verdict; it is not a result, and it was
stopped at the end of that session.

Cause. The first pass was rerun alone from top-31's global routing (20
iterations on 8 threads, experiment drt1). Its remaining violations put
net14168 inside bank 0 on met4 (1033.0 to 1034.4 um, 908.0 to 910.1 um)
and a skew control net (``u_skew_control/net10900``) inside bank 1 on met2
and met3 along x = 1384.3 um, up to 30 um past the bank's edge, both
shorting the macros' own shapes. The guides of net14168 run 65 um into
bank 0 on met4. The SRAMs' views block met1 and met2 whole, but met3 and
met4 only in 59 and 136 rectangles with gaps between them, and global
routing counted those gaps as capacity: each bank had 35 to 43 nets with
guides on met4 inside it (a 7 um margin from its edges left out), and a
few on met1 to met3. The antenna count after the first pass (150 nets) is
not the fault: top-28 found 170 at the same point and converged in four
rounds.

Fix. Commit 2f09451 set a region adjustment of global routing's capacity
on met1 to met4 over each SRAM less a 10 um band at its edges. On top-31's
tree it changed neither the resources nor the usage of any layer in the
first pass (trial grtest), and a whole global routing stage with it (trial
e2) repeated top-31's antenna counts exactly. Commit
402ab31 replaces it by routing obstructions on met3 and met4 over the same
areas, which both routers honour; on the same tree the first pass's usage
of met4 fell from 27,305 to 23,612 tracks and of met3 from 68,251 to
65,911, and met1 and met2 took the difference. Runs from 2f09451 were
stopped before global routing.

top-32
------

``make signoff`` from a clean checkout of commit 402ab31 (the routing
obstructions) with ``build/`` empty, on 8 threads. It built the lane,
and the top placed, built its tree and routed globally; the lane was not
signed off in this run. At the tree stage the post-tree steps moved nine
registers off branch nets, added eleven stages before early clock gates,
and the last balance stage put the lanes' mean register arrival at ss
0.12 ns after the top registers' (5.80 against 5.68 ns).

Global routing ended its first pass with no overflow, but after its
repairs it held -0.238 ns of setup. The worst path runs from the reset
register ``u_reset/top_rst_n`` to the enable of bank 0's table gate
through twelve wire buffers of one net of bank 0's pipeline, whose global
route went from (626, 892) um down below the lower banks, east to x = 2394 um
and back to (1371, 892) um: a detour round the congested horizontal arm,
which the repair then buffered along its length.

19 nets had guides more than 10 um inside a bank after the repairs. The
first detailed routing pass ended after 53 iterations with four shorts,
all of them met5 via pads of three such nets on the power straps at the
banks' edges (bank 0 at y = 907.7 and 921.3 um, bank 2 at y = 703.7 um):
with the obstructions, detailed routing left the guides and climbed to
met5, which cannot cross a bank either, since its straps run across the
whole die 13.6 um apart. The run was stopped in its second pass.

Trial e4 took top-32's tree and ran global routing with a step that routed
the 19 nets again, incrementally, with the rest in place, three times: the
same 19 nets kept the same guides, and its antenna counts equalled
top-32's. Its detailed routing, without the obstructions, stood at 53
violations after 27 iterations, nearly all on the same three nets inside
the banks, and was stopped.

Commit 8b0ef9b drops the obstructions and the partial reroute, and runs
global routing whole once more after the repairs, with the first pass's
settings, before antenna repair; the hook names any net still routed
through a macro.

Trial e5 and trial e6
---------------------

Trial e5 was ``make signoff`` in a clone of commit 8b0ef9b whose
``build/`` held top-32's stages up to the tree, so that global routing and
everything after it ran on 8 threads as in a clean run. It was stopped
during its first global routing pass, to give its cores to trial e6: e6
covers the same routing change, and e5 would still have carried top-32's
-0.238 ns path.

Trial e6 took top-32's floorplan through the flow's ``route`` target on 8
threads with commit 36af3ca, which adds to 8b0ef9b one placement change:
each top clock gate goes beside the enable register nearest to where the
placer put it, instead of the centroid of its enable registers, which took
bank 0's table gate 871 um away in top-32. The moves fell to 18 to 537 um
(bank 0's table gate) against 98 to 871 um in top-32. At the tree stage
the lanes' mean arrival at ss stood 0.05 ns before the top registers'
(5.59 against 5.64 ns).

Global routing after its repairs held -1.622 ns, worse than top-32. The
worst paths run from the reset synchroniser to ``cmd_ready`` and
``hist_valid``: a ``buf_16`` drives 0.71 pF of wire, 3.23 ns of
transition at its load after the repairs, and the register
tree's leaf of the synchroniser sits behind 0.65 pF (1.26 ns). Both are
global routes that detour far from their pins. Whether the gate moves
caused these detours was not established. Before the second whole pass,
7 nets ran through a bank (top-32: 19); after it, and after antenna
repair, 6, and its congestion report listed 106 gcells over, 41 inside the
banks. The second pass took 29 minutes, so commit c2733ee drops it and
keeps the report of such nets.

Detailed routing of trial e6 reached no violation at its 21st iteration of
the first pass, with the 6 nets through the banks routed.
After antenna repair (155 nets, 480 diodes) its second pass reached no
violation at its 17th iteration. The trial was stopped at the start of the
ECO stage, for trial e7.

Trial e7
--------

Trial e7 ran global routing alone on trial e6's tree with less capacity
held back on the lower layers: 0.25, 0.10, 0 and 0 on met1 to met4 instead
of 0.30, 0.20, 0.05 and 0.05, and without the second whole pass. The
first pass ended with no overflow, the congestion report after the
repairs listed 5 gcells over (trial e6: 135), no net ran through a bank
before or after antenna repair (e6: 7 and 6), and setup at global routing
was +0.157 ns (e6: -1.622 ns). Commit 1a77842 takes these values.

Its detailed routing (``do-5_2_route`` on 8 threads, with the ECO stage)
reached no violation in its first pass at the 22nd iteration. Antenna
repair then took five rounds (179, 39, 7, 2 and 1 nets; 525, 99, 33, 22
and 11 diodes), and each pass after them ended with no violation, as
top-28's rounds did. e7 is a trial on the committed
settings, not a run of the flow from a clean checkout: its placement and
tree are trial e6's, and its global routing ran on 6 threads.

Its ECO stage read, on the routed database extracted with both corners,
setup -0.408 ns, hold +0.035 ns, 1,221 slew and 5 capacitance pins over
(the diodes load many nets), and its first round upsized 133 drivers and
added 60 cells. The trial was at its first round's detailed routing when
this record was written, and has no verdict.

top-33
------

top-33 was ``make signoff`` from a clean checkout of 0e9bf84 with
``build/`` empty, on 8 threads.

The lane took 23 minutes to its views. ``signoff run
signoff/dtof_lane.toml`` on that build, run on its own since the top
stopped the make, gave ``SIGNOFF PASS`` with 29 checks and its record
passing: setup +0.132 ns, hold +0.064 ns, 4.2314 mW, the figures of lane-9.

The top's routed database before the ECO stage (``5_2_eco.round0.odb``) is
byte-identical to trial e7's. Global routing: +0.157 ns after its repairs,
no net through a macro before or after antenna repair. Detailed routing's
first pass and the passes after five antenna rounds (525, 99, 33, 22 and
11 diodes) all ended with no violation. The ECO stage read setup
-0.408 ns, hold +0.035 ns, 1,221 slew and 5 capacitance pins over on the
extracted routes; its first round added 60 cells, resized 133, rerouted
469 nets and routed them to no violation. Antenna repair then found 21
violations and added 22 diodes, and the next detailed routing stopped the
flow with DRT-0352 (input route guides are congested). No verdict.

Cause, from probes on e7's identical database (``probe`` scripts under
the trial's work folder, not committed):

- the database as routed, and after an empty incremental global route,
  holds no guide marked congested;
- after the round's reroute (``global_route -end_incremental
  -allow_congestion``), which reported congestion (GRT-0115), still none;
- after ``repair_antennas``, every guide of the 19 nets that it routed
  again is marked congested, pin access on li1 included, though those
  nets lie far apart (at 573 um, 883 um and 1,849 um, 1,822 um, for
  example): the mark follows overflow anywhere in the design, and detailed
  routing refuses the whole design for it;
- an empty incremental global route with ``-allow_congestion`` clears the
  marks, but detailed routing then began at 24,404 violations (stopped);
- the same guides rebuilt without the mark were routed from 485
  violations to none in 11 iterations.

Commit 56c2234 rebuilds such guides without the mark in the ECO's antenna
loop (``::eco::unmark_congested_guides``, FLW-0955). Why the round's
reroute leaves a gcell over with the met3 and met4 adjustments at 0, and
where, was not established.

top-34
------

top-34 was ``make signoff`` from a clean checkout of 0e9bf84 with
``build/`` empty, on 8 threads. Commit 56c2234 (the ECO's congested guides)
was pulled into the checkout while the top was in global placement, long
before its ECO stage read ``eco.tcl``; every stage before the ECO is that
of 0e9bf84, and equal to top-33's.

The lane gave ``SIGNOFF PASS`` (29 checks, record passing), the figures of
lane-9.

The top's ECO stage, from top-33's routed database:

=====  ===================  ==========  ==========  ==========
round  cells added, nets    setup (ns)  hold (ns)   slew pins
       rerouted
=====  ===================  ==========  ==========  ==========
start                       -0.408      +0.035      1,221
1      60, 469              -0.733      -0.411      64
2      58, 305              +0.023      -0.018      3
3      46, 362              +0.094      +0.027      0
4      1, 14                +0.091      +0.031      0
5      0, 0                 +0.091      +0.031      0
=====  ===================  ==========  ==========  ==========

In round 1, antenna repair marked the guides of 21 nets congested and
FLW-0955 rebuilt them, and detailed routing went on. Rounds 4 and 5 were
for the reset synchroniser's register, more than 0.40 ns from the port
registers' mean arrival with no leaf near it (FLW-0951).

Sign-off: ``SIGNOFF FAIL``, 21 checks passed: setup +0.090 ns, hold
+0.024 ns, DRC, LVS, antennas, routing, placement and the macro checks
passed. It failed:

- parasitics: 13 to 15 nets a corner without their parasitics, all of
  them trunk and gate-delay nets of the tree stage;
- gatesim, equiv, rtl, structure, crossings, power and ir: Yosys could not
  read the final netlist (``Cannot add cell \clk_east_0 because a signal
  with the same name was already created``);
- clocks: 45 register clock pins over 150 ps at tt, worst 338 ps at
  ``u_skew_control/skew_ld_valid[3]``;
- record: cell area, wire length and timed endpoints away from 1.0's rows,
  and power not measured.

The own checks that ran before the make was stopped: ports, scan of the
lane and xprop passed; scan and latency of the top failed, since Icarus
could not compile the netlist for the same reason.

Cause. The tree stage (``flow/top/post_cts.tcl``) named each trunk and
gate-delay net after its buffer. Verilog then declares the name twice, and
a SPEF reader takes a net's inner nodes, written NET:INDEX, for pins of
the instance of that name. The ECO's own extraction had the same gap
(trial e7: "15 drivers have a net that is only partly annotated" in the
project's clock check, which failed on it), so every timing figure of the
top before this point, at the ECO and at sign-off, lacks the trunks'
wires.

The clock pins: four leaves (clkbuf_leaf_51, _16 and _66 of the register
tree, clkbuf_leaf_21 of the calibrate gate) at 152 to 168 ps, 44 pins in
all, and ``skew_ld_valid[3]``, one of two registers that the tree builder
left on the branch net ``clknet_3_0__leaf_clk_regs``, 575 and 1,097 um from
its driver, with 12 diodes on their wires. The ECO repairs slew to the
SDC's 0.75 ns, which these pins meet.

Commit 8aaca5d:

- the tree stage names those nets ``NAME_net``, and the ECO renames any
  net that bears an instance's name on a routed database (FLW-0957);
- the ECO holds register clock pins to ``ECO_CLOCK_PIN_SLEW``, 0.21 ns at
  ss for the top, the figure that the lane's flow SDC uses for the same
  150 ps;
- on a clock branch net whose driver is at its largest size, sinks that
  are no clock buffer and lie more than 150 um out go behind a new buffer
  beside the driver, driven by the net itself (FLW-0956). Round 1 of
  top-34 had instead split the far half of that net's loads behind a
  sibling buffer at their centroid. On top-33's database (trial e7, the
  ECO run on its own with this change and without the other two) the
  five rounds ended at +0.048 ns and +0.033 ns with no slew pin; setup
  stayed just under the 0.05 ns trigger.

top-35
------

top-35 was the ECO stage of commit 8aaca5d on top-34's routed database
(``make top-eco-again`` in top-34's checkout, which then runs fill, the
final report and GDS), and ``signoff run`` on the result. It is not a run
of ``make signoff``.

With the trunk nets renamed (FLW-0957, 28 nets) the extraction read them
whole for the first time: setup +0.109 ns, hold -0.138 ns and 419 slew
pins (the register clock pins now counted) before the first round.

=====  ===================  ==========  ==========  ==========
round  cells added, nets    setup (ns)  hold (ns)   slew pins
       rerouted
=====  ===================  ==========  ==========  ==========
start                       +0.109      -0.138      419
1      102, 858             -0.207      -0.103      17
2      17, 86               +0.093      +0.035      2
3      2, 17                -0.081      -0.001      1
4      6, 37                +0.130      +0.035      5
5      0, 2                 +0.130      +0.035      0
=====  ===================  ==========  ==========  ==========

Sign-off: ``SIGNOFF FAIL`` with 29 checks passed, among them parasitics,
gatesim, equivalence, structure, crossings, power, IR drop, DRC, LVS,
antennas, electrical and slack: setup +0.229 ns at ss, hold +0.035 ns at
ff, 66.61 mW in the workload at tt, of which 48.42 mW are the four lanes
(4.231 mW each, lane-9's figure) and the SRAMs' estimate. It failed:

- clocks: port skew 1.011 ns at ss and 0.552 ns at tt against 0.5 ns, on
  ``u_reset/u_reset_sync/rst_sync_n``, 6.911 ns against the port
  registers' mean of 5.9 ns;
- record: cell area, wire length and timed endpoints away from 1.0's rows.

The own checks of the top's netlist that were run on it passed: scan
shift of the top and of the lane, and the latency simulation of the final
netlists.

Cause of the port skew: the new branch-net split took the leaf
``clkbuf_leaf_73_clk_regs``, a ``clkdlybuf4s15_2`` delay cell, for a far
sink, since tree cells were known by the names clkbuf and buf. The reset
synchroniser's two registers on that leaf went behind the new buffer, one
stage deeper (0.49 ns). Commit 6919c2b knows a tree cell by the clock net
that it drives.

top-36
------

top-36 was the ECO stage of commit 6919c2b on top-34's routed database
again (``make top-eco-again``), then fill, the final report, GDS and
``signoff run``; it is not a run of ``make signoff``.

=====  ===================  ==========  ==========  ==========
round  cells added, nets    setup (ns)  hold (ns)   slew pins
       rerouted
=====  ===================  ==========  ==========  ==========
start                       +0.109      -0.138      419
1      102, 857             +0.157      -0.100      17
2      15, 78               +0.142      +0.025      2
3      3, 24                +0.155      +0.002      0
4      4, 23                +0.155      +0.030      0
5      0, 0                 +0.155      +0.030      0
=====  ===================  ==========  ==========  ==========

The branch-net split now moved only the two far
registers and their diodes (FLW-0956, 2 of 14 loads).

Sign-off: ``SIGNOFF FAIL`` with 29 checks passed: setup +0.152 ns at ss,
hold +0.031 ns at ff, 66.58 mW, cell area 317,090 um2, wire length
2,269,600 um; parasitics, equivalence, gatesim, power, IR drop, DRC, LVS
and antennas all pass. It fails:

- clocks: port skew 0.774 ns at ss against 0.5 ns, on
  ``u_reset/u_reset_sync/rst_sync_n`` at 6.671 ns against the mean of
  5.897 ns. The synchroniser's leaf is ``clkbuf_leaf_73_clk_regs``, a
  delay cell on the branch net ``clknet_3_0__leaf_clk_regs``, whose wire
  and diodes give it about 0.6 ns of transition at ss. The ECO's port skew
  step finds no leaf within 0.3 ns of the mean inside 300 um of the
  register (FLW-0951 in every round);
- record: the top's rows still held release 1.0's figures.

``signoff run --record`` on this build renewed the top's rows of
runs/signoff.csv, so that the next build is compared with the nearest one
measured; those rows therefore come from a build that fails port skew.

The project's clock check (``tests/layout/clock.sh top``) on top-36's
sign-off data, the first with the trunk nets' parasitics (top-35 read
within 0.03 ns of it):

- clock tree: 403 cells, 6.81 mW at tt in the workload (clkbuf_2 1,
  clkbuf_4 31, clkbuf_8 53, clkbuf_16 289, clkdlybuf4s15_2 26,
  clkdlybuf4s25_2 3); the top's standard cells 18.16 mW;
- register spread at ss 1.347 ns, 5.879 ns
  (``u_template/sum_high[393]``) to 7.226 ns (``u_crossbar/g_lane[0].
  u_upd0_buffer/ring[48]``): missed;
- lane means against the top's: +0.279 to +0.648 ns at ss, +0.108 to
  +0.241 ns at ff: missed;
- trunks: 13 of 112 nets above 1.3, worst ``clk_west_0_net``, routed
  2,064 um for 597 um from its driver to its one load: missed. Global
  routing dropped the non-default rule of several clock nets to ease
  congestion (GRT-0273), and the west trunk net went round the arm;
- SRAM input transition at ss: 0.148 ns at ``u_bank0/u_sram/din0[31]``:
  met.

At the tree stage (trial g8) the spread was 0.65 ns and the lanes +0.09
to +0.13 ns. The gap comes after routing, on trunk nets whose routes
detour and whose parasitics no figure before top-35 contained. Routing
the trunks before the signal nets, on met4 and met5 with their rule kept,
is the next attempt; none of these three targets has yet had three
attempts measured after routing, so none is in signoff/pending.

Picture: ``runs/top36_clocks.png`` (``make top-clock-image`` on top-36's
``6_final.odb``), each clock net drawn as straight lines from its driver to
its loads, trunk nets in red; it shows where each net's loads lie, not its
routes.

top-37
------

top-37 was ``make signoff`` from a clean checkout of 713b9f2 with
``build/`` empty, on 8 threads. It is the first clean run with the tree
stage's leaves sized under the ECO's clock pin limit (0.19 ns at ss on
placement estimates), ``scan_en`` timed over four periods in the flow,
and the ECO's own leaf for a port register that no leaf near the mean can
take. It took about three hours, sign-off and own checks included.

The lane (lane-10) gave ``SIGNOFF PASS`` with lane-9's figures, record
included. The top's ECO stage started from setup +0.222 ns, hold
+0.008 ns and 1,584 slew pins and ended after five rounds:

=====  ===================  ==========  ==========  ==========
round  cells added, nets    setup (ns)  hold (ns)   slew pins
       rerouted
=====  ===================  ==========  ==========  ==========
start                       +0.222      +0.008      1,584
1      34, 436              +0.220      +0.014      77
2      12, 224              +0.226      -0.041      10
3      7, 40                +0.227      -0.031      1
4      14, 84               +0.234      +0.033      5
5      1, 5                 +0.231      +0.031      0
=====  ===================  ==========  ==========  ==========

No port register stood more than 0.4 ns off the mean in any round, so the
own-leaf step (FLW-0958) did not act.

Sign-off: 30 checks pass, among them clocks (port skew within 0.5 ns),
parasitics, equivalence, gatesim, power, IR drop, DRC, LVS and antennas:
setup +0.210 ns at ss, hold +0.030 ns at ff, 66.39 mW, cell area
313,500 um2. It fails the record alone: wire length 2.22e6 um against
top-36's 2.2696e6 um, 2.2% under and outside the 2% band.

Own checks: scan shift of both levels, latency, four-state, ports,
random lockstep, flat timing, both layout checks, the lane's clock check
and the SRAM read margins pass. Flat timing: setup +0.215 ns, hold
+0.031 ns; ``scan_en`` reaches every SE and SCE pin with 25.8 ns to spare
at ss and 36.2 ns at ff over its four periods. The top's clock check:

- clock tree: 407 cells, 6.69 mW at tt in the workload (clkbuf_2 3,
  clkbuf_4 23, clkbuf_8 58, clkbuf_16 306, clkdlybuf4s15_2 16,
  clkdlybuf4s25_2 1);
- lane means against the top's: -0.008 to +0.074 ns at ss, +0.015 to
  +0.047 ns at ff: met;
- SRAM input transition at ss: 0.155 ns: met;
- register spread at ss 1.305 ns, from 5.146 ns at ``u_bank3/u_sram/clk1``
  to 6.451 ns: missed. The top's 5,175 flip-flops alone spread 0.664 ns
  (5.787 to 6.451 ns), and nine of the ten SRAM clock pins lie inside
  that band (5.854 to 6.127 ns). ``u_bank3/u_sram/clk1`` sets the early
  end: the tree stage hung its buffer from ``clknet_2_2_0_clk_regs``, the
  input of a buffer two levels above the leaves that also drives a few
  registers;
- trunks: 6 of 108 upper clock nets above 1.3, worst ``delaynet_2_clk``
  (616 um for 398 um, 1.55), then ``clk_west_0_net`` (858 um for 597 um,
  1.44): missed.

The check ended ``CLOCK FAIL`` because signoff/pending still listed the
lane offsets, which top-37 met; with those rows removed it reads ``CLOCK
OPEN`` on the same data.

``signoff run --record`` on this build renewed the top's rows of
runs/signoff.csv, from a clean run this time.

Trials on top-37's databases
----------------------------

These trials started from top-37's global-routed database (``5_1_grt.odb``)
or its routed database before the ECO (``5_2_eco.round0.odb``), outside
the flow, on 6 or 7 threads. None is a run of the committed flow.

Clock trunks. In top-37's routed database before the ECO, the upper clock
nets ran straighter than in top-36 (worst 1.55 against 3.46), so most of
top-36's detour came from the ECO's reroutes. Global routing steps them
between met3 and met4 through the horizontal arm, where met1 and met3 are
crowded, while met4 and met5 are under 10% used. ``flow/top/
trunk_guides.tcl`` gives every upper clock net of 100 um or more guides
of its own: a spine on met5 along the driver's gcell row, a branch on met4
down each load's column and a via stack at each pin, or the transpose where
a met4 segment would cross a macro or a segment an obstruction of its
layer; 54 nets are rebuilt and 11 keep global routing's guides.

- d1: the first version, with two faults. A box of gcells swapped its
  corners when given them in descending order, so multi-load nets got
  disconnected guides and detailed routing stopped at once (DRT-0218 on
  27 nets). Once mended, one net's met5 branches crossed the routing
  obstruction at the south edge (x 982 to 1,523 um, y 0 to 255 um, every
  layer), and detailed routing ended with 7 shorts on met1 there.
- d2: both mended. Detailed routing ended at 0 violations in a number of
  iterations close to top-37's (27,875 at the first against 28,063). On
  that database 5 of 106 upper nets lie above 1.3, the long ones all
  under 1.2 (``clk_west_0_net`` 1.44 in top-37); the rest are short nets,
  whose pin access is a large share of their length: ``sram_clk_3`` 2.38
  (8 um), the two bank table clocks' roots 1.42 and 1.35 (158 and 122 um),
  ``clknet_3_1__leaf_clk_regs`` 1.34 (219 um) and
  ``clknet_3_6__leaf_clk_regs`` 1.33 (1,092 um, one of the nets that keep
  global routing's guides).
- d3: d2 with bands and via stacks one gcell wide on nets shorter than
  400 um. Detailed routing ended at 0 violations after 22 iterations. 2 of
  106 upper nets lie above 1.3: the bank 0 table clock's root (122 um
  reach, 169 um routed, 1.38) and ``clknet_3_6__leaf_clk_regs`` (1.33,
  global routing's guides); the next is 1.28. This is the committed
  version.
- w1: d2's database through five antenna rounds (456, 78, 15, 11 and 7
  diodes, after which no violation was left) and the ECO. The first ECO round stopped on a fault in a
  leaf-levelling step tried with it (``invalid command name "NULL"``);
  that step is not committed. The ECO's extraction of the database as it
  found it read setup +0.124 ns, hold -0.088 ns and 1,567 slew pins,
  against top-37's +0.222 ns, +0.008 ns and 1,584, and the port
  registers' mean clock arrival 6.154 ns against 6.009 ns.
- w1b: w1's ECO again from its starting database, without that step. Its
  rounds read setup +0.062 ns and hold -0.071 ns after the first, +0.019
  ns and +0.026 ns (20 slew pins) after the second, where top-37 held
  +0.22 ns throughout. It was in its third round, with no verdict, when
  these records were written. Why the straight guides cost setup (the
  clock's arrivals moved by 0.15 ns at the port registers) was not
  established; the next clean run must be judged on it at the ECO stage.

SRAM clock pins. In top-37 only ``u_bank3/u_sram/clk1`` lies outside the
flip-flops' band: its buffer hangs from ``clknet_2_2_0_clk_regs``, the
input of a tree buffer two levels above the leaves, because the tree
stage took any buffer that drives registers for a leaf.

- w2: the tree stage of top-37's placement with only the tree builder's
  leaves allowed. ``u_bank3/u_sram/clk1`` then hangs from
  ``clknet_3_5__leaf_clk_regs``, a leaf's input net, 72 um away; the
  other nine pins keep their nets.
- w3: top-37's routed database through the ECO again (``make
  top-eco-again``) with straight guides for rerouted upper nets and a
  first ECO step for SRAM clock pins more than 0.25 ns off the flip-flops'
  median. That step moved two SRAM clock buffers onto leaf output nets,
  where they came about 0.4 ns later than foreseen, loaded those leaves
  and moved back and forth for five rounds. Sign-off: 29 checks pass,
  record included (setup +0.175 ns, hold +0.036 ns, 66.55 mW); clocks
  fails on one register clock pin at 151.65 ps at tt, the slew pin the
  ECO left after its fifth round. Clock check: spread 1.141 ns, now set at
  the late end by ``u_bank1/u_sram/clk1`` (6.982 ns) and by flip-flops of
  the loaded leaf (6.972 ns); lanes -0.051 to +0.028 ns at ss and +0.001
  to +0.032 ns at ff; trunks 7 of 117 above 1.3, worst 1.55, since the
  pre-ECO routes kept global routing's guides.

The committed ECO step moves such a buffer only onto the input net of a
leaf buffer and only when the pin lies outside the flip-flops' band. On
top-37's final database (before fill) it chose ``clknet_3_6__leaf_clk_regs``
for ``u_bank3/u_sram/clk1``, 5.693 ns expected against the flip-flops'
5.787 ns at the earliest; it has not run through a whole ECO.

Port skew at 14aebed
--------------------

``make signoff`` from a clean checkout of 14aebed fails the top's port
skew, and nothing else that signoff/pending does not list:

::

    dtof_top:clocks:port_skew/func/ss_100C_1v60/clk: 0.50086 ns (at most 0.5),
        u_crossbar/g_lane[2].u_upd1_buffer/ring[34]$_DFFE_PP_/CLK at 6.307,
        mean 5.806; 1 of 306 port registers over

The ECO stage holds port registers within ``ECO_PORT_SKEW`` (0.4 ns at the
top) of the mean, but up to 14aebed it did not judge what sign-off judges:

- its set: it left out the registers that only ``scan_in`` or
  ``scan_out`` reach. ``ring[34]`` is the first register of scan chain 9
  (``scan_in[9]`` at its SCD pin); its D comes from ``u_lane2``. The ECO
  counted 294 port registers on the top where sign-off counts 306;
- its measure: the late arrival (``arrival_max_rise``, late derate, slow
  corner) of each port register against the mean of the port registers
  alone. Sign-off takes the midpoint of early and late latency at each
  corner, against the mean over every register that is not a macro, as
  the procedures of its ``sdc.tcl`` do for the port budgets.

Commits 8ae5c1f and 98cd8e5 make the ECO count and measure as sign-off
does, with those procedures. Dry runs of the new count and measure
(``port_skew_repair`` without moves) on the databases of top-38, below:

==============================  ==============================  ====================================
database                        ECO, 98cd8e5                    sign-off
==============================  ==============================  ====================================
lane, routed, before its ECO    253 port registers; mean 2.960  ``signoff run --only clocks`` on the
rounds (``5_2_eco.round0``),    ns slow, 1.061 ns fast; worst   lane's final database: 253 port
the ECO's own extraction        ``u_controller/calibrate_q``    registers; mean 2.96 ns ss, 1.062 ns
                                0.234 ns off                    ff; worst ``calibrate_q`` 0.23381 ns
top, global routing             306 port registers; mean 5.423  not run (no routed top yet)
(``5_1_grt``), placement        ns slow, 2.012 ns fast; worst
estimates                       0.250 ns off
==============================  ==============================  ====================================

The lane's ECO rounds added only eight hold delay cells, so the two lane
columns are close but not the same database. With the new set the lane
still has no port register beyond its 0.25 ns, so its ECO moves none, and
the lane of a run at 98cd8e5 is the lane of 14aebed (top-39 below).

top-38
------

top-38 is ``make signoff`` from a clean checkout of 14aebed with ``build/``
empty, on 8 threads. Its ECO stage had not started when the ECO of
98cd8e5 was copied into its checkout, so that stage sources 98cd8e5's
``eco.tcl``; every other input is that of 98cd8e5 too (8ae5c1f and
98cd8e5 change only ``eco.tcl``, comments in ``flow/top/config.mk`` and
the README).

- lane (lane-11): routed and written as lane-10; ``signoff run --only
  clocks`` on it passes (figures in the table above; clock pin slew 123.63
  ps at tt).
- top: the first detailed routing pass reached one violation at its 23rd
  iteration and held it for more than 20 iterations of about 5 minutes
  each: a met4 short at (1175.4, 907.3) um, in the cross, between
  ``clknet_1_0_0_accumulate_clk`` and ``delaynet_16_clk``, both upper clock
  nets on straight guides of their own (``flow/top/trunk_guides.tcl``),
  and at some iterations one between ``delaynet_16_clk`` and ``VDD``.
  Trial d3, with the same guides on top-37's global routes, ended this
  pass at 0 violations after 22 iterations. The cause of the short is in
  "Detailed routing stall" below. It was stopped at its 60th iteration,
  after 4 h 13 min in this pass; its stubborn-tile iterations had grown
  to 20, 21 and 67 minutes (the 43rd, 46th and 53rd), with the same wire
  length, 2,220,394 um, since the 20th.

top-39
------

top-39 is ``make signoff`` from a clean checkout of 98cd8e5 with
``build/`` empty, on 8 threads pinned to 7 cores beside top-38. Its
lane's ECO counted 253 port registers and read them, before its first
round and after its last, at a mean of 2.960 and 2.959 ns slow and 1.061
ns fast, worst ``u_controller/calibrate_q`` 0.234 ns off, and moved none.
The lane's three timing views came out byte for byte equal to top-38's,
so the top starts from the same lane as at 14aebed. The top's first
detailed routing pass repeated top-38's counts of violations iteration by
iteration (27,771, 14,428, 13,473, ... 253 at the 8th); it was stopped at
its 9th iteration. Its saved stages up to global routing are the starting
point of top-40 to top-42.

Detailed routing stall
----------------------

A 22-iteration detailed route of top-39's global-routed database (trial
drt22, 8 threads) ended at the same single violation as top-38, and its
routes show the cause:

- three nets ran along one gcell row (y 897.0 to 903.9 um) from x about
  1,035 um eastward: the trunk nets ``clk_registers_net`` and
  ``delaynet_16_clk``, whose straight guides put their met5 spines on
  their drivers' row, and ``net10388``, a repeater net that global
  routing had put on met5 there;
- between the power straps at y 894.08 to 895.68 um (VSS) and 907.68 to
  909.28 um (VDD), met5 holds two tracks, at 899.3 and 902.7 um, and the
  first two nets took them;
- ``delaynet_16_clk``, under the clock's non-default rule (met5 spacing
  3.2 um), found no track, ran on met3 from its driver to x 1,172.5 um
  and climbed through met4 beside the end of a VDD met4 strap at y 906.0
  um, where ``clknet_1_0_0_accumulate_clk`` jogs on met4 at y 907.46 um:
  the short.

Three changes followed; each is a commit of the flow.

- 845c87f: detailed routing ends at its 40th iteration instead of the
  64th (``DETAILED_ROUTE_END_ITERATION`` in the ECO section of the top's
  configuration), since top-38's pass changed nothing from its 20th on.
- c3fc1ca: each met5 row spine takes a met5 track of its own, the one
  nearest its driver within three rows of the driver's that clears the
  straps and the earlier spines at the net's spacing, in a row with more
  such tracks than other nets' met5 guides over the same columns; the
  guides follow that row, with a branch from the driver.
- 29bf19e: a row is refused where a met4 branch to it would cross a macro
  that the branch to the driver's row does not, and a net with no free
  track keeps global routing's guides.

top-40
------

top-40 is ``make signoff`` from a clean checkout of 845c87f, on 8
threads, with ``build/`` a copy of top-39's. 845c87f changes only the ECO
section of the top's configuration, so the flow reused top-39's lane and
the top's stages up to global routing (it rebuilt only the lane's merged
GDS) and restarted at detailed routing. The first pass ended at its 40th
iteration with the same met4 short. The first antenna repair's reroute
still held it at its 5th iteration (133 violations), so the run was
stopped: the cap alone does not clear the short.

top-41
------

top-41 is ``make signoff`` from a clean checkout of c3fc1ca, on 8 threads,
with ``build/`` a copy of top-39's; the flow restarted at global routing.
The guides moved 17 of 57 row spines off their drivers' rows and left 15
on them for want of a free track. The first detailed routing pass ended
at its 40th iteration with 9 violations, all on ``delaynet_16_clk``: its
spine had moved one row up, over bank 0's SRAM, whose lower edge lies at
y 907.4 um, and its driver's met4 branch ran into the SRAM's obstruction
(6 shorts with ``u_bank0/u_sram``, 3 with VDD on met4 and met5). It was
stopped in the first antenna repair's reroute.

top-42
------

top-42 is ``make signoff`` from a clean checkout of 29bf19e, on 8 threads
(pinned to 15 cores, later to 8), with ``build/`` a copy of top-39's; the
flow restarted at global routing.

- Guides: 39 of 65 upper clock nets got straight guides, 14 of their
  spines off the driver's row; 21 nets found no free met5 track and kept
  global routing's guides (FLW-0968), among them ``clk_registers_net``,
  ``delaynet_15_clk``, ``delaynet_16_clk`` and
  ``clknet_1_0_0_accumulate_clk``. Global routing set aside the
  non-default rule of the same 7 clock nets as in top-38, among them
  ``delaynet_16_clk`` (GRT-0273); the nets keep the rule in the database
  (trial drt22's routed DEF lists ``CTS_NDR_0`` on ``delaynet_16_clk``).
- Detailed routing: the first pass ended at 0 violations at its 21st
  iteration (2,218,995 um). Five antenna repairs followed (154, 28, 11, 1
  and 1 nets, 367, 64, 28, 11 and 11 diodes), and each reroute ended at 0
  violations.
- ECO stage, on its own extraction of the routed top before any round:
  setup +0.237 ns, hold -0.097 ns, 1,545 slew and 0 capacitance pins
  over. Port skew by the new count and measure: 306 port registers, mean
  clock arrival 5.935 ns slow and 2.174 ns fast, worst 0.279 ns off
  (``g_stream[2].u_slice/head[14]``), none beyond the ECO's 0.4 ns, so
  ``ring[34]`` lies within 0.279 ns of the mean in this layout.
- It was stopped in the ECO's first round, at the 8th iteration of that
  round's reroute (199 violations, 697 nets rerouted), and has no sign-off
  verdict. The ECO's rounds may still move clock arrivals: its first round
  upsized 97 drivers, clock tree buffers among them, and split three leaf
  nets.

