Clock trees of release 1.1
==========================

These runs set the clock trees of release 1.1. The top's trials ran the
clock tree stage from a placed database and were judged on placement
parasitics, one corner a session, with the func constraints (5% late
derate). Clock power is OpenSTA's clock group at tt with the clock's own
activity, before routing, so it is an estimate of the tree alone. Spread is
the latest register clock arrival less the earliest, both late.

Top trials on release 1.0's RTL (top-29)
----------------------------------------

The placement is that of the released RTL, rebuilt at 4 threads. The stock
tree put a ``clkbuf_16`` at every leaf of about ten registers and 454 dummy
loads after them. The log shows why:

::

    [INFO CTS-0050] Root buffer is sky130_fd_sc_hd__clkbuf_16.
    [INFO CTS-0051] Sink buffer is sky130_fd_sc_hd__clkbuf_16.
    [INFO CTS-0097] Characterization used 1 buffer(s) types.
    [INFO CTS-0207]  Dummy loads inserted 454

With no buffer list the tree builder takes the strongest clock buffer for
every level and every leaf. The trials below add the trunk along the arm
(``post_cts.tcl``) to each. Clock cells are the cells that drive a clock
net, with the dummy loads.

=====  ==========================================================  ===========  =========  =============
trial  tree                                                        clock cells  clock mW   spread at ss
=====  ==========================================================  ===========  =========  =============
v0     stock, trunk at 400 um                                      1,106        21.4       0.710
v2     ``clkbuf_8`` leaves, no dummy loads                         928          17.1       0.661
v3     as v2, clusters of 24 within 80 um                          437          11.2       0.805
v7     as v2, clusters of 32 within 100 um                         341          10.5       0.601
w1     as v7, trunk at 700 um                                      331          10.3       0.601
x7     as w1, each leaf sized to the median arrival                331          11.1       0.487
=====  ==========================================================  ===========  =========  =============

``-balance_levels`` and ``-sink_clustering_levels 2`` changed nothing, and
``-no_obstruction_aware`` widened the spread. With the same leaves, the
leaf stage alone took 0.26 to 0.62 ns, because the clusters hold 2 to 33
registers; sizing each leaf took most of that out. Sizing every level from
the root down was tried as well and left the registers faster but no
closer together. The lanes' mean register arrival stood within 0.06 ns of
the top registers' at ss and ff in every trial with the trunk. Global
routing of a tree with x7's settings (trial f1, through the flow) ended
with no overflow (53 gcells in top-28) and +0.089 ns of slack.

Top trials on the gated RTL (top-30)
------------------------------------

With the gates of release 1.1, the tree builder builds a tree below each
gate, and the first trial (g2) spread the registers over 2.95 ns at ss.
Two causes were found in the arrivals of the gates' clock pins:

- The step that moves registers off branch nets took clock gates for
  registers, and moved three gates to distant leaves: the table gate of
  bank 0 was clocked at 6.38 ns against 4.0 ns for the other gates. A gate
  is no longer moved.
- The register tree hung from the branch point without a buffer of its
  own, so the first levelling stage unloaded the branch net and moved the
  lanes by 0.4 ns. The register tree now has its own buffer there.

=====  ==========================================================  =============  ==================
trial  change                                                      spread at ss   lanes against top
=====  ==========================================================  =============  ==================
g2     trial x7's settings                                         2.946          -1.87 to -1.83
g3     gates never moved as registers, register tree buffered      1.838          +0.11 to +0.15
g5     gated branches levelled with ``clkbuf_8`` stages            1.192          +0.07 to +0.11
g6     gated branches levelled again after the leaves are sized    0.896          +0.08 to +0.11
=====  ==========================================================  =============  ==================

g6's tree has 10.9 mW of clock cells at tt, against 21.4 mW of the stock
tree on the ungated RTL. These figures are before routing, with the lanes'
views of release 1.0.

Lane trials (lane-6, lane-7)
----------------------------

The lane's tree takes ``clkbuf_4`` leaves of up to ten registers within
40 um, ``clkbuf_8`` levels every 300 um and no dummy loads, and the ECO
stage runs after detailed routing. At the tree stage, the tree has 534
cells and 6.05 mW at tt, against 574 and 9.64 mW for the stock tree on the
ungated RTL.

lane-6 took the outline from the utilization, which gave 620.16 um against
the 625.6 um that the top is built on. Its sign-off failed DRC and LVS only
because its build had been seeded with another build's layout technology
file, whose LEF paths pointed at that build. lane-7 holds the outline at
625.6 um and ends SIGNOFF FAIL on two clock items and the record:

::

    port skew at ss: 0.314 ns (at most 0.3), u_controller/skew_wb_data[11]
    slew at tt: 150.93 ps (at most 150), u_event_pipeline/lookup_skew[3]/CLK

Hold at sign-off is +0.039 ns (lane-5: +0.005). Hold repair left the event
inputs short, because their registers stand 0.2 ns after the mean arrival
that their input delay counts from, and the ECO stage put 13
``dlygate4sd1_1`` before them. Setup is +0.204 ns. The lane's power in the
workload at tt is 4.24 mW (lane-5: 15.74), of which 1.57 mW is clock. The
ECO stage now moves port registers beyond 0.25 ns of the mean and repairs
clock pins to 0.21 ns at ss.

runs/top30_clocks.png shows trial g8's tree (``make top-clock-image`` on
its database): each clock net as straight lines from its driver to its
loads, the trunk and lane branches in red, the register tree in blue, the
registers themselves left out. g8 is the flow at commit 689aebf on the
placement with SRAM drivers and placed gates, with release 1.0's lane
views. The red line from the branch point back along the arm ends at the
tree builder's own delay chain, which it puts beside the clk pin to level
its gated and free trees. Moving that chain to the branch point (trial
g9) cut the registers' mean arrival at ss from 5.49 to 4.84 ns, but the
gated trees then came late rather than early, which the levelling step
does not correct, and the spread rose to 0.965 ns, so it was not kept.

Trial g10 sized the leaves towards the 75th percentile of their mean
arrivals instead of the median, to slow the early free leaves towards the
late gated ones. The spread rose to 0.825 ns (g8, repeated as g8b with the
same figures: 0.654 ns), so the median stays.
