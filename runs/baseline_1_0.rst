Release 1.0 baseline
====================

This record gives the workload power of release 1.0 (commit 75fd366) by
group and by unit, the register groups that hold in the workload and in a
calibration run, and the clock and SRAM pin figures that release 1.1 is
judged by. It is the written reason for the clock gates of release 1.1.

Every figure comes from run top-28, a clean ``make signoff`` of commit
75fd366 whose lane is that of lane-5, and from its sign-off outputs: the
per-instance power in the workload at tt (``power/instances.tsv``), the
gate-level activity of the workload (``activity/activity.tcl``), the
parasitics at ss and ff and the lane's ``report.json``. SRAM power rests on
the SRAMs' typical-only model and is an estimate. The SRAM pin transitions
are estimates for the same reason.

Power by group
--------------

The clock network is walked from ``clk`` through the routed database, as
``tests/layout/clock.sh`` describes in ``tests/README.rst``. A buffer or
inverter on it is a clock tree cell and a latch-based gate is a clock gate.
Flip-flops are the registers at the end of the walk, and every other
standard cell is other logic. The sums are those of
``tests/power/breakdown.py``.

========================  ==============  ==============  ==============
group                     dtof_lane (mW)  dtof_top (mW)   block (mW)
========================  ==============  ==============  ==============
flip-flops                8.05 (2,727)    21.19 (5,175)   53.39
clock tree, clkbuf_16     6.44 (322)      19.90 (657)     45.66
clock tree, other cells   0.88 (252)      1.72 (433)      5.24
clock gates               0.00 (1)        none            0.00
other logic               0.37            2.83            4.31
standard cells            15.74           45.64           108.60
SRAMs (estimate)          none            17.50 (5)       17.50
========================  ==============  ==============  ==============

Cell counts are in parentheses. The block counts four lanes and the top's
own cells. The lane and top totals are sign-off's (15.74 and 45.64 mW), and
the groups agree with its report: the tree is its clock power (7.32 and
21.63 mW), the flip-flops its sequential power and other logic its
combinational power. An earlier split of the same report gave 7.29 and
21.57 mW of tree and 676 clkbuf_16 at the top. The 676 are every clkbuf_16
of the top, and 19 of them drive data nets, so they are not tree cells here.
Sign-off's total for the top, 140.10 mW, holds
31.50 mW for the SRAMs once the four lanes are taken off its macro power,
while their per-instance power adds up to 17.50 mW. Both rest on the
typical-only model, and neither enters the standard-cell figure.

Power by unit
-------------

The unit is the first level of the instance name, with the units below it
listed apart and counted in its figure. The clock tree sits at the top
level of each netlist.

=============================  ==========  ==========  ===========  ==========
dtof_lane unit                 flip-flops  clock tree  other logic  total (mW)
=============================  ==========  ==========  ===========  ==========
u_peak_finder                  3.06        0.00        0.02         3.08
u_correlator                   2.72        0.00        0.19         2.91
u_event_pipeline               1.24        0.00        0.10         1.34
u_event_pipeline/u_requester0  0.38        0.00        0.02         0.40
u_event_pipeline/u_requester1  0.38        0.00        0.02         0.40
u_skew_store                   0.64        0.00        0.00         0.65
u_histogram_fetch              0.20        0.00        0.00         0.20
u_controller                   0.19        0.00        0.00         0.19
u_clock_gate                   0.00        0.00        0.00         0.00
top level                      0.00        7.32        0.05         7.38
=============================  ==========  ==========  ===========  ==========

====================================  ==========  ==========  ===========  ==========
dtof_top unit                         flip-flops  clock tree  other logic  total (mW)
====================================  ==========  ==========  ===========  ==========
u_template                            7.68        0.00        0.04         7.72
u_crossbar                            4.65        0.00        0.82         5.47
u_crossbar/g_lane[n].u_upd0_buffer    0.35 each   0.00        0.02         0.37 each
u_crossbar/g_lane[n].u_upd1_buffer    0.35 each   0.00        0.02         0.37 each
u_crossbar/g_lane[n].u_rd_buffer      0.26 each   0.00        0.00         0.26 each
u_crossbar/g_bank[n].u_arbiter        0.01 each   0.00        0.01         0.02 each
u_skew_control                        3.11        0.00        0.02         3.12
u_skew_control/g_lane[n].u_wb_buffer  0.73 each   0.00        0.00         0.73 each
g_bank[0].u_pipeline                  1.02        0.00        0.27         1.29
g_bank[1].u_pipeline                  1.01        0.00        0.23         1.25
g_bank[2].u_pipeline                  1.01        0.00        0.26         1.27
g_bank[3].u_pipeline                  1.02        0.00        0.19         1.21
u_readout                             0.57        0.00        0.23         0.80
u_command                             0.41        0.00        0.00         0.41
g_stream[n].u_slice                   0.16 to     0.00        0.01         0.17 to
                                      0.17 each                            0.19 each
u_reset                               0.03        0.00        0.00         0.03
u_bank0 to u_bank3                    0.00        0.00        0.04 to      0.04 to
                                                              0.08 each    0.08 each
u_skew_map                            0.00        0.00        0.01         0.01
top level                             0.00        21.63       0.47         22.10
====================================  ==========  ==========  ===========  ==========

Clock tree cells
----------------

================  =================  =================
cell              dtof_lane          dtof_top
================  =================  =================
clkbuf_16         322, 6.44 mW       657, 19.90 mW
bufinv_16         40, 0.66 mW        53, 1.17 mW
clkbuf_8          10, 0.06 mW        19, 0.13 mW
clkbuf_4          none               3, 0.01 mW
clkbuf_1          40, 0.03 mW        105, 0.13 mW
bufinv_8          1, 0.00 mW         3, 0.03 mW
clkinv_1 to 16    103, 0.10 mW       163, 0.12 mW
clkinvlp_2, 4     29, 0.01 mW        41, 0.04 mW
inv_1 to 16       29, 0.03 mW        46, 0.09 mW
all               574, 7.32 mW       1,090, 21.63 mW
================  =================  =================

The tree builder's dummy loads (``clkload*``) are 263 cells and 0.99 mW in
the lane and 454 cells and 2.01 mW in the top. They are every inverter,
bufinv, clkbuf_1, clkbuf_4 and clkbuf_8 of the tree and 11 and 21 of the
clkbuf_16. In the lane, 289 of the 322 clkbuf_16 sit at the tree's last two
levels (depth 6 and 7 of 8), and in the top 532 of 657 sit at depth 12 and
13 of 13.

Register groups that hold
-------------------------

The first table takes every group of enable flip-flops (``sedfxtp``) from
sign-off's gate-level activity of the workload. The share of the workload in
which a flip-flop's ``DE`` pin is low is the share in which it holds while
its clock runs, and the table gives the mean over the group's flip-flops and
the range. The workload has 17,076 cycles. The lane's figures are those of
the lane's own sign-off. Groups below 0.05 mW are left out, and the peak
finder's fit registers are summed, without ``index``, whose enable is high
in every idle cycle (low 3.4%). The table comes from
``tests/power/holds.py``.

=====================================  ==========  =========  =========  ============
group                                  enable      mW         enable     cycles held
                                       flip-flops             low (%)
=====================================  ==========  =========  =========  ============
lane: correlator ``template_bins``     512         2.104      100.0      17,074
lane: peak finder ``copy``             374         1.548      96.8       16,532
lane: peak finder fit registers        346         1.429      96.8 to    16,532 to
(33 registers)                                                99.8       17,044
lane: skew store ``skews``             128         0.526      99.9       17,064
lane: requester ``entries``, each      64          0.269      97.1       16,579
lane: event pipeline ``buffer``        60          0.253      75.6       12,909
lane: controller ``skew_wb_data``      32          0.132      99.9       17,060
lane: correlator ``window``, ``sums``  510         0.312      88.0       15,028
and accumulators (gated)
top: template ``sum_low``,             1,664       7.189      60.6       10,347
``sum_high``
top: write-back buffers ``ring``       544         2.236      100.0      17,072
top: write-back buffers ``head_data``  136         0.559      99.9       17,060
top: update buffers ``ring``           480         2.018      97.1       16,582
top: update buffers ``head_data``      120         0.555      88.4       15,098
top: read buffers ``ring``             176         0.730      97.0       16,564
top: read buffers ``head_data``        44          0.192      88.0       15,028
top: bank pipelines ``read_data``      128         0.669      40.9       6,976
top: event slices ``head``             60          0.276      14.4       2,452
top: event slices ``spare``            60          0.262      88.6       15,136
top: crossbar ``rsp_data``,            164         0.679      88.0       15,028
``rsp_exponent``, granted entries
top: template ``counts``               32          0.138      64.0       10,932
top: read-out ``hist_data``            32          0.137      49.7       8,491
top: read-out ``spare``                32          0.134      100.0      17,076
top: skew map ``read_data``            32          0.135      97.0       16,564
top: template ``tpl_data``             32          0.133      99.8       17,044
top: command ``command_data``          16          0.066      99.6       17,011
=====================================  ==========  =========  =========  ============

The correlator's window, sums and accumulators already sit behind the lane's
gate, so their low enables cost clock power only while the gate is open.
The bank pipelines spend most of their 4.06 mW in stage registers without a
load enable (``s2_*``, ``s3_*``, ``newest_*``), and only ``read_data`` has
one.

The second table counts, in an RTL simulation of the locked bench, the
clock edges after reset at which no bit of a group changes. A group holds
at least whenever its enable is low, so these shares are upper bounds for
the enables. Lane groups give the mean over the four lanes and top groups
with several instances the mean over them, with the range over instances.
The workload has 17,069 edges after reset and the calibration run 39,839.
``tests/power/holds.sh`` builds the bench with a bound probe, and both runs
end with ``BENCH PASS``.

==================================  ================  ==============  ===================  ==============
group                               workload: held %  range %         calibration: held %  range %
==================================  ================  ==============  ===================  ==============
correlator template                 99.8              99.8 to 99.8    99.8                 99.8 to 99.8
correlator window and accumulators  88.0              88.0 to 88.0    93.1                 93.0 to 93.1
correlator sums                     96.5              96.3 to 96.6    99.1                 99.0 to 99.2
peak finder copy                    96.8              96.8 to 96.8    98.1                 98.0 to 98.2
peak finder fit                     94.1              94.1 to 94.1    96.6                 96.4 to 96.7
skew store                          99.6              99.6 to 99.6    99.8                 99.8 to 99.8
event buffer                        88.0              88.0 to 88.0    94.1                 94.1 to 94.2
requester entries                   88.4              88.4 to 88.6    94.5                 94.4 to 94.5
controller write-back word          99.9              99.9 to 99.9    99.9                 99.9 to 99.9
fetch request                       88.0              88.0 to 88.0    87.8                 87.8 to 87.8
template accumulator                63.7              63.7 to 63.7    71.9                 71.9 to 71.9
template counts                     82.7              82.7 to 82.7    95.3                 95.3 to 95.3
template output                     99.6              99.6 to 99.6    99.7                 99.7 to 99.7
skew write-back buffers             99.9              99.9 to 99.9    99.9                 99.9 to 99.9
skew map read data                  99.1              99.1 to 99.1    99.6                 99.6 to 99.6
crossbar update buffers             82.6              82.2 to 82.9    91.8                 91.5 to 92.2
crossbar read buffers               88.0              87.9 to 88.0    87.7                 87.7 to 87.7
crossbar responses                  91.0              91.0 to 91.0    97.0                 97.0 to 97.0
crossbar granted entries            99.8              99.8 to 99.8    99.9                 99.9 to 99.9
bank pipeline read data             63.2              62.6 to 64.1    80.5                 79.6 to 81.1
event slices                        88.0              88.0 to 88.0    93.8                 93.7 to 93.8
read-out data                       76.5              76.5 to 76.5    91.8                 91.8 to 91.8
read-out header                     100.0             100.0 to 100.0  100.0                100.0 to 100.0
command data                        99.6              99.6 to 99.6    100.0                100.0 to 100.0
==================================  ================  ==============  ===================  ==============

The groups with the most clock power behind a low enable are the template
accumulator (7.19 mW, enables low 60.6% of the workload), the lane's
correlator template (2.10 mW a lane, low throughout), the peak finder's copy
and fit registers (2.98 mW a lane, low 96.8 to 99.8%), the skew write-back
buffers (2.80 mW, low 99.9%), the crossbar buffers (3.50 mW, low 88 to 97%)
and the lane's skew store (0.53 mW a lane, low 99.9%). Each of these groups
also drives part of the clkbuf_16 leaves, which the flip-flop figures do not
include.

Clock and SRAM pin figures
--------------------------

Measured by ``tests/layout/clock.sh`` on top-28 with sign-off's parasitics.
Arrivals are late arrivals of the rising edge in a flat session of the top
with the four routed lanes.

=======================================  =============================================  ===========  ======
figure                                   release 1.0                                    target       result
=======================================  =============================================  ===========  ======
clock tree power at tt, lane / top       7.32 / 21.63 mW, 574 / 1,090 cells             reported
spread of the top's register clock       1.490 ns, from 4.388 ns at                     0.75 ns      FAIL
arrivals at ss                           ``u_bank3/u_sram/clk1`` to 5.878 ns at
                                         ``u_skew_control/load_index[0]``
lane mean against top mean, ss           +0.068 to +0.377 ns (u_lane1), top 5.112 ns    0.20 ns      FAIL
lane mean against top mean, ff           +0.036 to +0.161 ns (u_lane1), top 1.908 ns    0.20 ns      PASS
clock trunks, routed length to the       16 of 130 above 1.3, worst 3.52                1.3          FAIL
farthest load over Manhattan distance    (``clknet_5_11_0_clk_regs``, 434.5 um for
                                         123.4 um)
SRAM input transition at ss (estimate)   0.736 ns at ``u_bank1/u_sram/addr1[7]``,       0.40 ns      FAIL
                                         135 of 277 pins above 0.40 ns
lane hold at sign-off                    +0.005 ns                                      +0.02 ns     FAIL
=======================================  =============================================  ===========  ======

The spread counts the top's 5,175 flip-flops and the 10 SRAM clock pins.
The flip-flops alone run from 4.864 to 5.878 ns (1.014 ns), so an SRAM
clock pin sets the early end. The root's delay net (``delaynet_0_clk``)
runs 2,114 um for a Manhattan distance of 685 um (ratio 3.09), and most
other high ratios are on the register tree's fifth and sixth levels
(``clknet_5_*`` and ``clknet_6_*``).

Commands
--------

From the repository root, with ``BUILD`` the build of run top-28 and
``RELEASE`` a checkout of commit 75fd366:

======================================================================  ===========================
command                                                                 tables
======================================================================  ===========================
``SIGNOFF_DIR=$BUILD/signoff tests/layout/clock.sh lane``               power by group and unit,
                                                                        tree cells (lane), lane
                                                                        hold
``SIGNOFF_DIR=$BUILD/signoff SRAM_VIEWS=$BUILD/flow/top/views``         power by group and unit,
``LANE_VIEWS=$BUILD/views tests/layout/clock.sh top``                   tree cells (top), clock
                                                                        and SRAM pin figures
``tests/power/holds.py $BUILD/signoff/dtof_lane`` and ``dtof_top``      enable flip-flops
``RTL_DIR=$RELEASE/rtl tests/power/holds.sh workload calibration``      RTL hold counts
======================================================================  ===========================

Not covered
-----------

The lane's activity is that of its own sign-off, and the lanes' placements
in the top were not given their own activity. The calibration run was
simulated at RTL only, so it gives hold counts and no power. No figure of
this record was made on release 1.1.
