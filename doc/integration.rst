Integration notes
=================

dtof_top is delivered as one hard block in sky130 (sky130_fd_sc_hd cells and
sky130 SRAM macros) with a 4:3 outline, routed on met1 to met5. It has one
clock and one asynchronous reset, valid/ready ports on three edges, ten scan
chains and a keep-out at the south edge for the TDC reference PLL. Its planned
outline is derived in the Specification, section Floorplan, and will be
replaced by the size of the routed block. Word formats, registers and protocols are given in the Interface, and
sizes, floorplan and budgets in the Specification.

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

The scan pins lie on the south edge outside the PLL keep-out. Exact pin
positions are those of the block's LEF.

Clock
-----

``clk`` runs at 12.0 ns in mission mode and at 50.0 ns or slower in scan shift.
The constraints assume a 50% duty cycle, because the SRAMs write and read at
the falling edge. Any duty-cycle error must fit in the chip's clock uncertainty.

The block's port budgets count from the mean clock arrival at its registers,
not from the ``clk`` pin. The chip's clock tree must therefore deliver ``clk``
to the block pin early by the block's insertion delay, so that the block's
registers and the neighbours' registers are clocked together. The insertion
delay is reported by the block's timing run (``clock_latency_ns``) and will be
given with the hand-off views.

``clk`` must run while ``rst_n`` is low, because every register except the
reset synchroniser resets synchronously.

Reset
-----

``rst_n`` is active low and may be asserted at any time. It must stay low for
at least the minimum pulse given in the Interface, section Minimum reset
pulse, with ``clk`` running. A reset affects the neighbours as follows.

* ``ev*_ready``, ``cmd_ready`` and ``hist_valid`` drop as soon as ``rst_n``
  falls, and no port transfers a word at an edge where ``rst_n`` is low.
* After ``rst_n`` rises, the block clears its histogram banks and its skew map.
  ``cmd_ready`` stays low until the clear has finished.
* The sequencer must restart at a header word. A ``REG_WRITE`` header whose data
  word had not been taken is dropped.
* Every TDC stream must discard its unfinished row and restart at the first
  event of the next commanded row, because event words carry no row index.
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

Port budgets
------------

The block is signed off with the outside budgets of the Specification, section
Port budgets. A neighbour must meet them as follows.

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

PLL keep-out
------------

The keep-out is centred on the south edge and is sized in the Specification,
section Floorplan. The block has no cells, no signal
routing on met1 to met5 and no power grid inside the keep-out and its halo.
The PLL is placed there by chip integration. Its connections must enter from
the south edge of the die, because no block pin lies on the keep-out and the
block routes none of its signals across it. The block's abstract view must
leave the keep-out free of obstructions, which is to be checked on the
hand-off LEF.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The SRAMs' ``vccd1`` and ``vssd1`` are
joined to them inside the block. The block's supply pins are on met5 at both
ends of every met5 strap, which run east to west, so they lie on the west and
east edges. Each pin must be connected to the chip grid.

The static IR drop of 3% per rail is spent inside the block, counted from its
supply pins. The chip's own drop to those pins comes in addition. The block's
power will be taken from the workload run on the final netlist at the typical
corner, with 3 mW for each histogram bank and 2 mW for the skew map, which are
estimates.

Scan
----

All registers are on ten scan chains. ``scan_in[2n+1:2n]`` and
``scan_out[2n+1:2n]`` carry the two chains of lane n, and ``scan_in[9:8]`` and
``scan_out[9:8]`` the two chains of the top's own logic. The chain lengths come
from the scan stitching run.

1. Hold ``rst_n`` high for the whole test, because the reset synchroniser's
   flops are in a chain and reset asynchronously.
2. Set ``scan_en`` to 1 and shift with ``clk`` at 20 MHz or slower.
3. Set ``scan_en`` to 0 for the capture pulses, which are timed in mission mode.
4. Reset the block before mission use.

The SRAMs are not in any chain and have no built-in self-test. Shifting may
write them, which is why the reset and its clear must follow a scan test.

Hand-off views
--------------

The Makefile's hand-off target writes the views below from the routed
databases of both levels.

======================  ======================================================
view                    content
======================  ======================================================
GDS                     ``dtof_lane`` and ``dtof_top``, the top with the lanes
LEF                     abstract of ``dtof_top``, and of ``dtof_lane`` for the
                        top's own use
Liberty                 ``dtof_top`` and ``dtof_lane`` at the slow, fast and
                        typical corners
netlist                 flat netlist of the whole block
SPEF                    each level at each corner
SDC                     each level in the func and shift modes, with the port
                        budgets
======================  ======================================================

The pin plan and the flat timing reports are delivered with them.

Known limits
------------

* The SRAMs have a Liberty view at typical conditions only (tt, 1.8 V, 25 C).
  They are timed at every corner with a 10% derate, so every figure that rests
  on them is an estimate. That covers the half-cycle read path, the bank write,
  the skew map paths and the SRAM power.
* The SRAM Liberty limits the input slew of ``addr0``, ``addr1`` and ``wmask0``
  to 0.04 ns, which no driver meets at the slow corner, and its tables end at
  0.04 ns of slew and 27.6 fF of load. The flow uses a copy without that slew
  limit, and delays beyond the tables are extrapolated.
* The SRAM simulation model drives read data 3 ns after the falling edge, a
  value its authors call arbitrary.
* The skew map is lost at every reset and must be restored by register writes.
