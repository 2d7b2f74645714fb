Hand-off views
==============

The hand-off views were built by ``make handoff`` from the routed databases of
lane-4 and top-5 and the outputs of their sign-off runs. The results of both
runs were taken from saved copies, because the flows were being run again in
their usual build folders::

    make handoff LANE_RESULTS=/var/cache/dtof/snap/lane4_results \
        TOP_RESULTS=/var/cache/dtof/snap/top5_results VIEWS=/var/cache/dtof/snap/lane4_views

Every database, GDS and lane view matched the digest that its sign-off run had
recorded, so the SPEF and resolved SDC of those runs belong to these layouts.
The build took 7 minutes with two threads for each tool and wrote 47 files::

    handoff: dtof_lane judged PASS, 2 inputs as judged
    handoff: dtof_top judged FAIL, 7 inputs as judged
    handoff: 47 files in /work/main/build/handoff

Abstract and keep-out
---------------------

The first abstract of the top, written as the layout stood, had 43
obstructions over the PLL keep-out on met1 to met5, among them one met5
rectangle from x = 981.70 um across the whole keep-out. They came from the
routing blockages that the top's floorplan places over the keep-out, and they
would have kept the chip from placing the PLL there. The abstract script now
leaves these blockages out and fails if any obstruction lies on the keep-out,
or on a routing layer within its halo::

    abstract: 5 keep-out blockages left out, keep-out 1001.70 0.00 1502.54 234.94 free

Clock pin
---------

Flat timing shows that the ``clk`` net of top-5 carries 0.385 pF from the pin
on the west edge to the first two buffers of the tree, which stand 434 um and
1251 um away. With the ``sky130_fd_sc_hd__buf_2`` driver of the constraints,
the pin alone takes 2.1 ns of the 6.7 ns mean arrival at ss::

    Fanout      Cap     Slew    Delay     Time   Description
         2    0.385    2.895    2.125    2.125 ^ clk (in)
         1    0.147    0.287    1.150    3.275 ^ delaybuf_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
         1    0.114    0.198    0.468    3.743 ^ delaybuf_1_clk/X (sky130_fd_sc_hd__clkbuf_16)

The top's timing models are written without driving cells, so their clock tree
path (1.55 to 4.76 ns at ss, 1.34 to 1.74 ns at ff) leaves this out. A buffer
at the pin belongs in the top's clock tree script and has not been tried.

Flat timing
-----------

The flat reports reuse the scripts of tests/flat on the SPEF that sign-off
extracted for each level, instead of extracting the top again. The figures
agree with the flat check of top-5 within 0.02 ns.

====================================  ==================  ==================
slack (ns)                            tests/flat, top-5   make handoff, top-5
====================================  ==================  ==================
func, ss, setup                       -1.355              -1.356
func, ss, hold                        -0.241              -0.225
func, ff, hold                        -0.132              -0.121
u_lane3 inputs, func, ss, setup       0.334               0.337
u_lane1 outputs, func, ff, hold       0.023               0.030
====================================  ==================  ==================

The tightest path through a lane port at ss runs from the template broadcast
register to ``u_lane3``, over buffers that drive detoured nets of up to
0.48 pF::

    u_lane3 inputs, setup
    Startpoint: u_template/tpl_valid$_SDFF_PN0_
    Endpoint: u_lane3/u_correlator/beat_valid$_SDFF_PP0_
         2    0.460    1.816    1.005    8.900 ^ place11613/X (sky130_fd_sc_hd__buf_4)
         1    0.086    0.404    2.450   11.351 ^ place11612/X (sky130_fd_sc_hd__buf_4)
                                         0.337   slack (MET)

The tightest hold through a lane port is at ff, on the outputs of ``u_lane1``::

    slack func fast u_lane1/out 4.298 0.030

Timing models
-------------

Each model was written in its own session with one corner loaded. The worst
slacks that the model script prints come from ``scan_en``, which the model
leaves free to serve both modes. At the functional period its chain of over
30 buffers at the top misses by 32 ns at ss, which no mission path sees,
because sign-off holds ``scan_en`` in each mode. At ss::

    worst slack max -32.46
    worst slack min -0.24

At ff the same lines read -7.59 and -0.13.

Not checked
-----------

The top's views come from a layout that fails sign-off, with 19,007 routing
violations and 216 LVS shorts, and must be built again from the final top
run. The abstract and the top's two models were loaded back by OpenROAD only
(150 pins on a 2504.24 x 1879.52 um macro). No chip-level tool has used them, and
the top's models were not compared with flat timing.
