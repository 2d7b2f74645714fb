Hand-off views
==============

The hand-off views of top-24 and lane-5 were built by ``make handoff`` in the
release checkout at commit e16cf82, from the routed databases of that build
and the outputs of their sign-off runs. ``make signoff`` calls ``make
handoff`` as its last step only when both levels give SIGNOFF PASS and every
one of the project's own checks passes. In this build it stopped with an
error after the checks, at the test of the top's sign-off verdict (FAIL on
``clocks`` and ``record``). Flat timing had failed as well. ``make
handoff`` was therefore run on its own in the same checkout, with two
threads for each tool::

    handoff: dtof_lane judged PASS, 2 inputs as judged
    handoff: dtof_top judged FAIL, 7 inputs as judged
    handoff: 21 inputs present
    handoff: 47 files in /var/cache/dtof/rel/build/handoff

Every database, GDS and lane view matched the digest that its sign-off run
had recorded, so the SPEF and resolved SDC of those runs belong to these
layouts. The 47 files are listed in ``manifest.sha256``, and the tool logs
are kept beside them under ``logs/``.

Abstract and keep-out
---------------------

The top's floorplan places routing blockages over the PLL keep-out. The
abstract script leaves them out, because they would keep the chip from
placing the PLL there, and fails if any obstruction of the abstract lies on
the keep-out, or on a routing layer within its halo. For top-24 it read::

    abstract: 5 keep-out blockages left out, keep-out 1001.70 0.00 1502.54 234.94 free

Clock pin
---------

In top-5 the ``clk`` pin drove the wire to the roots of the tree on its own.
Top-24 has a ``sky130_fd_sc_hd__clkbuf_16`` beside the pin
(``clk_root_buffer``), so the pin now sees almost no load. From the flat
reports at ss, with the ``sky130_fd_sc_hd__buf_2`` driver of the
constraints:

=============================  ========  ========
``clk`` pin at ss              top-5     top-24
=============================  ========  ========
net load (pF)                  0.385     0.009
slew (ns)                      2.895     0.090
delay of the pin (ns)          2.125     0.066
=============================  ========  ========

Flat timing
-----------

The flat reports reuse the scripts of tests/flat on the SPEF that sign-off
extracted for each level, while the flat check of ``make signoff`` extracts
the top again. Their worst slacks agree within 0.01 ns. Both miss hold at ff on the
inputs of ``u_lane0`` and ``u_lane1``.

=========================================  ===================  ===================
slack (ns)                                 tests/flat, top-24   make handoff, top-24
=========================================  ===================  ===================
func, ss, setup                            0.121                0.116
func, ss, hold                             0.310                0.310
func, ff, hold                             -0.035               -0.031
func, ff, total negative hold slack        -0.657               -0.571
``u_lane0`` inputs, func, ss, setup        2.053                2.047
``u_lane0`` inputs, func, ff, hold         -0.035               -0.031
``u_lane1`` inputs, func, ff, hold         -0.030               -0.028
=========================================  ===================  ===================

The worst hold path runs from the event slice of stream 0 into the input
buffer of ``u_lane0``, whose clock arrives 0.44 ns after the slice's::

    Startpoint: g_stream[0].u_slice/head[6]$_DFFE_PN_
    Endpoint: u_lane0/u_event_pipeline/buffer[0][5]$_DFFE_PP_
                       0.046    0.002    1.554 ^ g_stream[0].u_slice/head[6]$_DFFE_PN_/CLK (sky130_fd_sc_hd__sedfxtp_1)
                       0.047    0.001    1.995 ^ u_lane0/u_event_pipeline/buffer[0][5]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_1)
                                        -0.031   slack (VIOLATED)

Timing models
-------------

Each model was written in its own session with one corner loaded. The model
script printed these worst slacks at ss::

    worst slack max -22.16
    worst slack min 0.23

At ff the same lines read -4.04 and -0.01. The log names no path. In top-5 the negative setup figure came from
``scan_en``, which the models leave free to serve both modes, and that was
not traced again for top-24.

Not checked
-----------

The top's views come from a layout that fails sign-off on the port register
skew at ss and on the record of two figures, and flat timing misses hold at
ff. No chip-level tool has used the abstract or the models, and the top's
models were not compared with flat timing.
