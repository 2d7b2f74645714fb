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

The top of this run (top-31) was built on lane-8's views.
