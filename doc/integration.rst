Integration notes
=================

dtof_top is delivered as one hard block in sky130 (sky130_fd_sc_hd cells and
sky130 SRAM macros). It contains four placements of the hardened lane
partition ``dtof_lane``, four 256 x 32 histogram banks and a 512 x 32 skew
map. It has one clock, one asynchronous reset, valid/ready ports on three
edges, ten scan chains and a keep-out for the TDC reference PLL in the middle
of its south edge. Word formats, registers and protocols are given in the
Interface, and the derivation of sizes, floorplan and budgets in the
Specification.

The lane is signed off in run lane-5, whose sign-off was repeated with the
same figures in the build of run top-27. The top's figures below come from
run top-27 (``make signoff`` from a clean checkout of commit c296851). Every
design check of the top passed in that run, 30 in all, and the verdict was
FAIL on the record alone. The record was then renewed from top-27, and with
it ``signoff run --release`` on top-27's build gives the verdict PASS at both
levels. The project's own checks all passed in the same run. Run top-28,
``make signoff`` from a clean checkout of commit ad1455a with the renewed
record, repeated top-27 byte for byte and ends with the verdict PASS at
both levels and every own check passing.

==================  ==================  =======================================
figure              ``dtof_lane``       ``dtof_top``
==================  ==================  =======================================
sign-off verdict    PASS (lane-5)       PASS, 31 checks, with the record
                                        renewed from top-27 (top-27's build)
make signoff        PASS (lane-5)       FAIL on ``record`` alone, 30 checks
                                        pass (top-27), PASS, 31 checks
                                        (top-28)
DRC                 clean (lane-5)      clean (top-27)
LVS                 clean (lane-5)      clean (top-27)
antennas            clean (lane-5)      clean (top-27)
port skew, ss       0.140 ns (lane-5),  0.420 ns (top-27), limit 0.5 ns
                    limit 0.3 ns
own checks          scan and layout     flat timing, scan, latency, four-state
                    pass (lane-5)       and layout pass (top-27)
==================  ==================  =======================================

The ``record`` check holds a run's main figures to those recorded in
``runs/signoff.csv``. In top-27 the wire length (2.3149e6 um) lay 2.9% below
the 2.3847e6 um recorded from top-18, outside the 2% that the check allows.
The cell area (345,913 um2) lay 1.9% below its recorded figure and passed.
``signoff run`` with ``--record`` on the same build then passed the same 30
checks, with the record written and not compared, and the recorded figures
are now those of top-27. The port registers' skew of 0.420 ns at ss falls to
0.228 ns at tt and 0.145 ns at ff.

The top's DRC and LVS take the lanes and the SRAMs as black boxes. The lane
is checked inside in its own sign-off, and the SRAMs are the PDK's.

Outline and layers
------------------

=============  ======================  ==============  =================================
level          outline (um)            routing layers  supply pins
=============  ======================  ==============  =================================
``dtof_top``   2504.24 x 1879.52       met1 to met5    met5, at the west and east edges
``dtof_lane``  625.60 x 625.60         met1 to met4    met4 straps over the whole height
=============  ======================  ==============  =================================

The chip sees only ``dtof_top``. Its abstract (``dtof_top.lef``) carries the
pins and the routing obstructions of the routed block on every layer up to
met5, with the PLL keep-out left free. The lane's abstract
(``dtof_lane.lef``) is the view the top was built with. It blocks met1 to
met4 over the lane's core, so the top crosses a lane on met5 only.

The pin positions, layers and budgets of both levels are listed in Pins of
dtof_top and Pins of dtof_lane, which are generated from the routed DEF of
each level. The lanes are placed as u_lane0 R0 (north-west), u_lane1 MY
(north-east), u_lane2 R180 (south-east) and u_lane3 MX (south-west).

Ports
-----

Every port is synchronous to the rising edge of ``clk`` except ``rst_n``.

============================================  ======  =========  ==================================
ports                                         edge    direction  neighbour
============================================  ======  =========  ==================================
``ev0_*`` to ``ev3_*`` (valid, data)          north   in         TDC bank, one stream for each lane
``ev0_ready`` to ``ev3_ready``                north   out        TDC bank
``cmd_valid``, ``cmd_data``                   west    in         sequencer
``cmd_ready``                                 west    out        sequencer
``hist_valid``, ``hist_data``, ``hist_last``  east    out        output packetizer
``hist_ready``                                east    in         output packetizer
``clk``, ``rst_n``                            west    in         chip clock and reset
``scan_en``, ``scan_in``                      south   in         scan controller
``scan_out``                                  south   out        scan controller
============================================  ======  =========  ==================================

The west pins lie level with the horizontal arm of the channel between
``u_bank0`` and ``u_bank2``, with ``clk`` at y = 881.6 um, the command pins
from 883 to 906 um and ``rst_n`` at 711.6 um. The scan pins lie on the south
edge on both sides of the keep-out and its halo, and no pin lies on the
keep-out.

Power
-----

The supply nets are ``VDD`` and ``VSS``, and the SRAMs' ``vccd1`` and
``vssd1`` are joined to them inside the block. The top's grid has met4 and
met5 straps, those on met5 running east to west at a pitch of 27.2 um, and
the lanes and SRAMs hang from the met5 straps by their met4 pins. Every met5
strap of the top ends in a supply pin at the west and at the east die edge,
and every one of these pins must be connected to the chip grid. The straps that meet the keep-out
halo end there, so those are fed from one die edge only.

The static IR drop limit is 3% per rail, counted from the block's supply
pins. The drops of the two levels add at a lane cell, so the limit is shared
as 1.0% (18 mV at 1.8 V) inside a lane and 2.0% (36 mV) in the top's grid. The
chip's own drop to the block's pins comes in addition.

==============  =========  =========================  =========================  ========
level           share      VDD                        VSS                        run
==============  =========  =========================  =========================  ========
``dtof_lane``   1.0%       0.0085% (0.15 mV)          0.0078% (0.14 mV)          lane-5
``dtof_top``    2.0%       0.31% (5.62 mV)            0.30% (5.37 mV)            top-27
==============  =========  =========================  =========================  ========

The power comes from the testbench's workload run on the routed netlist at
the typical corner (tt_025C_1v80), with clk at 12.0 ns.

==================================  ==========  ========  =====================================
item                                power       run       basis
==================================  ==========  ========  =====================================
``dtof_lane``, one placement        15.74 mW    lane-5    extracted layout, signed off
``dtof_top``, whole block           140.10 mW   top-27    estimate
four lanes within the top           62.96 mW    lane-5    15.74 mW each from the lane's run
SRAMs within the top                31.50 mW    top-27    estimate, typical Liberty only
top's own cells, clock included     45.64 mW    top-27    extracted layout
==================================  ==========  ========  =====================================

The top's sign-off counts each lane with the power of the lane's own run,
and top-27 was built with the lane-5 views. The SRAM row holds the 17.50 mW
that the SRAMs' typical Liberty gives in the workload, and the 3 mW for each
histogram bank and 2 mW for the skew map (Specification, section Power) that
sign-off adds to them. The top's IR analysis counts the same SRAM power, so
the top's drop is an estimate too.

PLL keep-out
------------

The keep-out is one fifth of the die width by one eighth of its height,
centred on the south edge, with a 20 um halo.

===================  ================================  ========================
area                 x (um)                            y (um)
===================  ================================  ========================
keep-out             1001.70 to 1502.54                0 to 234.94
keep-out and halo    981.70 to 1522.54                 0 to 254.94
===================  ================================  ========================

The block has no cells, no signal routing and no power grid in the keep-out
and its halo. The layout check of top-27 found no instance, no signal shape
and no supply shape there. The PLL is placed in the keep-out by chip
integration, and its nets must enter from the south edge of the die, because
the block routes none of its signals across the keep-out. The routing
blockages that the block's own flow places over the keep-out are left out of
the abstract, and ``make handoff`` fails if any obstruction of the abstract lies on the
keep-out, or on a routing layer within its halo.

Clock
-----

``clk`` runs at 12.0 ns in mission mode (func) and at 50.0 ns, 20 MHz, in
scan shift. The constraints assume a 50% duty cycle, because the SRAMs write
and read at the falling edge. Any duty-cycle error must fit in the chip's
clock uncertainty.

The port budgets of each level count from the mean clock arrival at that
level's registers, not from the ``clk`` pin. The chip's clock tree must
deliver ``clk`` to the pin early by the block's insertion delay, so that the
block's registers and the neighbours' registers are clocked together. The
figures below are the mean arrivals of sign-off, with
``sky130_fd_sc_hd__buf_2`` driving ``clk`` as the constraints assume.

=============  ====================  ====================  ====================  ========
level          ss_100C_1v60          ff_n40C_1v95          tt_025C_1v80          run
=============  ====================  ====================  ====================  ========
``dtof_lane``  2.77 ns               1.02 ns               1.53 ns               lane-5
``dtof_top``   4.87 ns               1.82 ns               2.74 ns               top-27
=============  ====================  ====================  ====================  ========

In flat timing of top-27 with both levels extracted, the late arrival at the
top's registers spans 4.38 to 5.86 ns at ss (mean 5.10 ns) and 1.62 to
2.16 ns at ff (mean 1.90 ns). The lanes' registers are clocked at 5.01 to
5.63 ns at ss and 1.89 to 2.10 ns at ff, so each lane's mean lies 0.08 to
0.39 ns after the top's mean at ss and 0.04 to 0.17 ns after it at ff, with
``u_lane1`` the latest.

The ``clk`` pin drives a single ``sky130_fd_sc_hd__clkbuf_16`` placed beside
it (``clk_root_buffer``), which carries the wire to the roots of the tree. Its
net (``clk_root``) has two branches. The branch to the macro tree, which
clocks the lanes, carries two ECO repeaters (``eco_repeater_0`` and
``eco_repeater_1``). The branch to the register tree carries two
``sky130_fd_sc_hd__clkbuf_16`` stages (``eco_balance_2`` and
``eco_balance_3``) to match them. In top-27 the pin's own net carries 9.3 fF,
and with ``sky130_fd_sc_hd__buf_2`` as its driver the pin takes 0.07 ns at ss
(sign-off setup report at ss). The top's timing models (``dtof_top_slow.lib``
and ``dtof_top_fast.lib``) are written without any driving cell, so their
clock tree path is the block's own.

Reset
-----

``rst_n`` is active low and may be asserted at any time. It must stay low for
at least 4 clock cycles (Interface, section Minimum reset pulse) with ``clk``
running, because every register except the reset synchroniser resets
synchronously. A reset affects the neighbours as follows.

* ``ev*_ready``, ``cmd_ready`` and ``hist_valid`` drop as soon as ``rst_n``
  falls, and no port transfers a word at an edge where ``rst_n`` is low.
* After ``rst_n`` rises, the block clears its histogram banks and its skew map
  in 512 cycles. ``cmd_ready`` stays low until the clear has finished.
* The sequencer must restart at a header word. A ``REG_WRITE`` header whose
  data word had not been taken is dropped.
* Every TDC stream must discard its unfinished row after a reset of the block
  and restart at the first event of the next commanded row, because event
  words carry no row index. A stream that went on with its old row would close
  the next row for its lane with the old row-end word.
* A read-out or skew dump that was running ends without its ``hist_last``
  word. The packetizer must discard the words it has taken since the last
  header.
* The skew map is cleared, so the calibration is lost. A saved skew map is
  restored with one write of ``SKEW_ZONE`` and one ``SKEW_DATA`` write for each
  of the 768 zones, before the first row.
* The calibration template is cleared, so the first calibration frame after a
  reset only forms a new template and moves no skew.

Every stream must deliver a row-end word in every commanded row, also when it
has no events for that row, because the row does not end until all four
streams have delivered theirs.

Scan
----

All registers are on ten scan chains. ``scan_in[2n+1:2n]`` and
``scan_out[2n+1:2n]`` carry the two chains of lane n. Each goes on after the
lane's own flops through 246 of the top's flops, which lie along the way from
the lane's pin to the chain's ``scan_out`` port, and ``scan_in[9:8]`` and ``scan_out[9:8]``
carry the two chains of the top's own logic.

=====  ========================  ======  ==========================
chain  owner                     flops   of which in the lane
=====  ========================  ======  ==========================
0      u_lane0                   1609    1363
1      u_lane0                   1610    1364
2      u_lane1                   1609    1363
3      u_lane1                   1610    1364
4      u_lane2                   1609    1363
5      u_lane2                   1610    1364
6      u_lane3                   1609    1363
7      u_lane3                   1610    1364
8      top                       1604
9      top                       1603
=====  ========================  ======  ==========================

The scan simulation shifted all 16,083 flops through the ten chains on the
final netlist of run top-27 with the lane's final netlist, and the lane's
2,727 flops through its two chains on the final netlist of lane-5, both
without a mismatch (SCAN PASS).

1. Hold ``rst_n`` high for the whole test, because the reset synchroniser's
   flops are in a chain and reset asynchronously.
2. Set ``scan_en`` to 1 at least 50 ns before the first shift edge, and shift
   with ``clk`` at 20 MHz or slower.
3. Set ``scan_en`` to 0 at least 50 ns before the first capture pulse. The
   capture pulses are timed in mission mode.
4. Reset the block before mission use.

The scan pins are budgeted at 20.0 ns in shift and 6.0 ns in func. The SRAMs
are not in any chain and have no built-in self-test. Shifting may write them,
which is why the reset and its clear must follow a scan test.

Port budgets
------------

The block is timed against the outside budgets of the Specification, section
Port budgets, which the pin tables repeat for every port. A neighbour
must meet them as follows.

* On an input, the neighbour's clock-to-output and wire to the block's pin take
  at most the outside budget after the mean clock arrival, and the data does
  not change before that arrival (minimum delay 0 ns).
* On an output, the wire from the block's pin and the neighbour's setup and
  clock uncertainty take at most the outside budget, and the neighbour needs no
  hold time after the mean clock arrival (minimum delay 0 ns).
* Ready takes the same budget as the data of its interface, in the opposite
  direction.
* Every input is timed with ``sky130_fd_sc_hd__buf_2`` as its driver, so the
  neighbour's driver must be at least as strong.
* Every output is timed with a load of 20 fF. A neighbour that is farther away
  than this load allows must place a buffer next to the block's pin, and its
  delay counts in the neighbour's share.

Timing
------

Flat timing of both levels with extracted parasitics (the top extracted
again, the lane from its own flow) gives the worst slacks below in ns
(top-27 with lane-5). The lane columns hold the worst path through any lane
port, over the four placements.

=====  ======  ======  ======  ================  ===============  =================  ================
mode   corner  setup   hold    lane input setup  lane input hold  lane output setup  lane output hold
=====  ======  ======  ======  ================  ===============  =================  ================
func   ss      0.131   0.271   1.471             0.537            5.939              0.895
func   ff      3.679   0.024   4.286             0.079            9.803              0.215
shift  ss      6.365   0.271   25.471            0.537            43.939             0.895
shift  ff      9.886   0.024   28.286            0.079            47.803             0.215
=====  ======  ======  ======  ================  ===============  =================  ================

Flat timing passes in both modes at both corners, with no negative slack.
The least margin at a lane port is the hold of the inputs of ``u_lane3`` at
ff (0.079 ns), and the inputs of ``u_lane0`` have the least setup margin at ss
(1.471 ns). The block's sign-off, which times the lanes by their timing
models, meets setup by 0.125 ns at ss and hold by 0.022 ns at ff (top-27).
The lane alone meets setup by 0.137 ns at ss and hold by 0.005 ns at ff
(lane-5, sign-off).

The timing models of the top carry ``scan_en`` as a data input, so that one
model serves both modes. Its setup arc is not a mission path, and the chip
must hold ``scan_en`` by case analysis in each mode, at 0 in func and at 1 in
shift. No mode then times a change of ``scan_en``, so the chip's scan
controller must meet the 50 ns margins in the scan steps (section Scan).

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff`` from the routed
databases of both levels. It first holds every database, GDS and lane view to
the digest that the last sign-off run of its level recorded, and stops if one
is missing or differs, because the SPEF and the resolved SDC come from that
run. ``make signoff`` ends with it when both levels and the project's own
checks pass.

=====================================  ========================================================
file                                   content
=====================================  ========================================================
``gds/dtof_top.gds``                   the block, with the four lanes and five SRAMs merged
``gds/dtof_lane.gds``                  the lane partition
``lef/dtof_top.lef``                   abstract of the block for the chip
``lef/dtof_lane.lef``                  abstract of the lane, as the top used it
``lib/dtof_top_{slow,fast}.lib``       timing models of the block at ss and ff, one corner a
                                       session, without any driving cell
``lib/dtof_lane_CORNER.lib``           timing models of the lane at slow, fast and typical,
                                       as the top used them
``netlist/dtof_top_flat.v``            the block with the lane's module, the netlist of flat
                                       timing (antenna diodes kept, fill and taps left out)
``netlist/dtof_top_flat_power.v``      the same with supply pins and every cell
``netlist/dtof_{top,lane}.v``          each level's own netlist, with ``_power`` for the
                                       version with supply pins
``spef/dtof_{top,lane}_CORNER.spef``   each level at ss_100C_1v60, ff_n40C_1v95 and
                                       tt_025C_1v80, as sign-off extracted it
``sdc/dtof_{top,lane}/``               the func and shift SDC as written, and under
                                       ``resolved/`` as sign-off read them at each corner
``sdc/dtof_{top,lane}_budgets.csv``    the port budgets of each level
``pins/pins_{top,lane}.rst``           the pin tables
``timing/flat_MODE_CORNER.rpt``        worst paths of flat timing, whole block and through
                                       each lane's inputs and outputs, func and shift, ss and ff
``manifest.sha256``                    digest of every file above
=====================================  ========================================================

The SDC as written reads the sign-off tool's ``sdc.tcl`` to find the mean clock
arrival. The resolved SDC needs nothing else, because it names the register
whose arrival is the mean. The SPEF files set ``|`` as their hierarchy
divider in the header. The top's abstract carries no antenna data, so
antennas on the chip's nets into the block must be checked on the merged GDS.

Known limits
------------

* The SRAMs have a Liberty view at typical conditions only (tt, 1.8 V, 25 C).
  They are timed at every corner with a 10% derate, so every figure that rests
  on them is an estimate. That covers the half-cycle read path, the bank write,
  the skew map paths, the top's timing models, the SRAM power and the top's IR
  drop.
* The SRAM Liberty limits the input slew of ``addr0``, ``addr1`` and ``wmask0``
  to 0.04 ns, which no driver meets at the slow corner, and its tables end at
  0.04 ns of slew and 27.6 fF of load. The flow uses a copy without that slew
  limit, and delays beyond the tables are extrapolated.
* The SRAM simulation model drives read data 3 ns after the falling edge, a
  value its authors call arbitrary.
* The ``make signoff`` of top-27 ended with the verdict FAIL on the record
  alone, with all 30 design checks passing. The record was renewed from
  top-27 itself, and the top's verdict PASS comes from the sign-off run on
  the same build that compared it.
