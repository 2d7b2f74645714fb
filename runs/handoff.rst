Hand-off views
==============

The hand-off views of top-27 and lane-5 were built by ``make handoff`` in the
release checkout of top-27, from the routed databases that ``make signoff``
built there at commit c296851 and the outputs of their sign-off runs. ``make
signoff`` calls ``make handoff`` as its last step only when both levels give
SIGNOFF PASS and every one of the project's own checks passes. In this build
the top's sign-off passed its 30 design checks and ended FAIL on ``record``
alone, so ``make signoff`` stopped with an error after the project's own
checks, which all passed. The sign-off command had printed::

    SIGNOFF PASS dtof_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF FAIL dtof_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The record was then renewed from the same build by ``signoff run`` with
``--record``, which ended::

    SIGNOFF PASS dtof_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``make handoff`` ran on its own afterwards in the same checkout, with two
threads for each tool::

    handoff: dtof_lane judged PASS, 2 inputs as judged
    handoff: dtof_top judged FAIL, 7 inputs as judged
    handoff: 21 inputs present
    handoff: 47 files in /var/cache/dtof/rel2/build/handoff

The top's verdict read here is that of the ``make signoff`` run, whose only
failed check is the record. The run with ``--record`` recorded the same
digests for the same inputs. Every database, GDS and lane view matched the
digest that its sign-off run had recorded, so the SPEF and resolved SDC of
those runs belong to these layouts. The 47 files are listed in
``manifest.sha256``, and the tool logs are kept beside them under ``logs/``.
The pin tables that ``make handoff`` generates from the routed DEF of each
level came out unchanged.

Abstract and keep-out
---------------------

The top's floorplan places routing blockages over the PLL keep-out. The
abstract script leaves them out, because they would keep the chip from
placing the PLL there, and fails if any obstruction of the abstract lies on
the keep-out, or on a routing layer within its halo. For top-27 it read::

    abstract: 5 keep-out blockages left out, keep-out 1001.70 0.00 1502.54 234.94 free

Clock pin
---------

In top-5 the ``clk`` pin drove the wire to the roots of the tree on its own.
Top-27 has a ``sky130_fd_sc_hd__clkbuf_16`` beside the pin
(``clk_root_buffer``), so the pin now sees almost no load. From the flat
reports at ss, with the ``sky130_fd_sc_hd__buf_2`` driver of the
constraints:

=============================  ========  ========
``clk`` pin at ss              top-5     top-27
=============================  ========  ========
net load (pF)                  0.385     0.009
slew (ns)                      2.895     0.090
delay of the pin (ns)          2.125     0.066
=============================  ========  ========

Flat timing
-----------

The flat reports reuse the scripts of tests/flat on the SPEF that sign-off
extracted for each level, while the flat check of ``make signoff`` extracts
the top again. Their worst slacks agree within 0.02 ns, and both pass in
both modes at both corners.

=========================================  ===================  ===================
slack (ns)                                 tests/flat, top-27   make handoff, top-27
=========================================  ===================  ===================
func, ss, setup                            0.131                0.125
func, ss, hold                             0.271                0.271
func, ff, hold                             0.024                0.021
func, ff, total negative hold slack        0.000                0.000
``u_lane0`` inputs, func, ss, setup        1.471                1.462
``u_lane0`` inputs, func, ff, hold         0.160                0.166
``u_lane3`` inputs, func, ff, hold         0.079                0.084
=========================================  ===================  ===================

In the hand-off reports the worst hold of the block runs from the input
``ev3_data[12]`` into ``g_stream[3].u_slice/spare[12]`` (0.021 ns), and the
least margin at a lane port is the hold from ``scan_in[7]`` into
``u_lane3/u_peak_finder/peak_index[1]`` (0.084 ns). The path that failed hold
in top-24, from the event slice of stream 0 into the input buffer of
``u_lane0``, now meets it, because the lane's clock arrives 0.24 ns after the
slice's, against 0.44 ns in top-24::

    Startpoint: g_stream[0].u_slice/head[6]$_DFFE_PN_
    Endpoint: u_lane0/u_event_pipeline/buffer[0][5]$_DFFE_PP_
                       0.045    0.002    1.734 ^ g_stream[0].u_slice/head[6]$_DFFE_PN_/CLK (sky130_fd_sc_hd__sedfxtp_1)
                       0.047    0.001    1.976 ^ u_lane0/u_event_pipeline/buffer[0][5]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_1)
                                         0.166   slack (MET)

Timing models
-------------

Each model was written in its own session with one corner loaded. The model
script printed these worst slacks at ss::

    worst slack max -22.74
    worst slack min 0.18

At ff the same lines read -4.27 and -0.02. The log names no path. In top-5
the negative setup figure came from ``scan_en``, which the models leave free
to serve both modes, and that was not traced again for top-27. The models
rest on the SRAMs' typical-only Liberty, so their figures are estimates.

Not checked
-----------

The top's views come from a layout whose ``make signoff`` passed every design
check and failed the record alone. The record was renewed from that run, and
no later ``make signoff`` has been read for these views. No chip-level tool
has used the abstract or the models, and the top's models were not compared
with flat timing.
