Specification
=============

dtof_top is the pixel skew calibration and histogram engine of a 32 x 24-zone
SPAD direct time-of-flight sensor. It is built in sky130 with the
sky130_fd_sc_hd cells and the sky130 SRAM macros, and runs on one clock,
``clk``, with a period of 12.0 ns. Four TDC event streams enter at the north
edge, one for each group of eight columns. For every event the block looks up
the skew of the pixel, subtracts it from the time stamp and adds the event to
two adjacent bins of the pixel's histogram. When a row is complete its
histograms leave on the east edge. In calibration frames the block also
correlates each pixel's histogram with the mean histogram of the array and
moves the pixel's skew toward the result, so that all pixels share one time
base.

The ports, word formats, registers and the outcome of colliding requests are
given in the Interface. This document describes how the block meets them.

Structure
---------

The design has two levels. The lane partition ``dtof_lane`` is hardened once
and placed four times. The top, ``dtof_top``, holds the four lanes, the five
SRAMs and the logic between them.

=============================  ======================================  ==============================================
instance                       type                                    function
=============================  ======================================  ==============================================
``u_lane0`` to ``u_lane3``     ``dtof_lane``                           lane n serves stream n and columns 8n to 8n+7
``u_bank0`` to ``u_bank3``     ``dtof_bank_sram``, holding one         bank b holds the bins with bin mod 4 = b
                               ``sky130_sram_1kbyte_1rw1r_32x256_8``
``u_skew_map``                 ``dtof_skew_sram``, holding one         one 16-bit skew for each of the 768 zones
                               ``sky130_sram_2kbyte_1rw1r_32x512_8``
=============================  ======================================  ==============================================

The SRAMs, the clock gates (``sky130_fd_sc_hd__sdlclkp_4``) and the reset
synchroniser are used only through their wrappers in ``rtl/common``. Each
level has several clock gates, which are listed under Clocking.
Every other register is a scan flop with a synchronous reset.

=====  ======================  ===============================================================
level  unit                    content
=====  ======================  ===============================================================
lane   event pipeline          four-entry input buffer, skew subtraction, bin split, range
                               and column checks, two requester FIFOs, ``upd0`` and ``upd1``
                               output registers with credit counters
lane   skew store              eight skews of the active row, load, update after calibration
lane   histogram fetch         read requests in bin order, pixel by pixel, under read credits
lane   correlator              template copy, 17-entry window, LAGS multiply-accumulate units,
                               sample scaling
lane   peak finder             largest sum, parabolic fit with a short sequential divider,
                               skew update
lane   lane controller         calibration sequence, skew write-back, ``sts_idle``,
                               ``sts_drop``, clock gate enable
top    event slices            four two-entry register slices at the north edge
top    command decoder         packet parser, registers, row controller
top    crossbar                four-entry receive buffers of a head and a ring, per-bank
                               round-robin arbitration, response routing
top    bank pipelines          four, each with read-modify-write and forwarding, clear and
                               the peak exponent table
top    skew map controller     clear, row load, write-back, register writes, dump
top    read-out and template   read-out to the hist port, template accumulator and broadcast
top    reset                   synchroniser and registered copies
=====  ======================  ===============================================================

The planned sizes are 18,000 cells for a lane and 14,000 for the top's own
logic. The sign-off limits hold twice these estimates as a ceiling, because
synthesis settings alone move the count by about half.

=======  ========  =================================================  ===================
level    estimate  measured                                           run
=======  ========  =================================================  ===================
lane     18,000    14,325 (first synthesis), 24,785 (ABC area script  lane-1, lane-5
                   for the multipliers)
top      14,000    13,933 (first synthesis), 24,453 (area script),    top-1, top-5, top-8,
                   14,567 (speed script), 14,622 (head and ring         top-10
                   buffers, one-hot grants)
=======  ========  =================================================  ===================

Data flow
---------

Each stream passes a two-entry register slice at the north edge of the top. The
slice consumes the row-end word, which closes its stream for the row, and sends
events to its lane under credit flow control. The lane keeps the eight skews of
its columns for the active row, loaded from the skew map when the row starts.

The lane subtracts the skew from the time stamp and splits the event between
bins k and k+1 as given in the Interface, section Event processing. Because k
and k+1 have opposite parity, the lane sends the part for the even bin on
``upd0`` and the part for the odd bin on ``upd1``. An update carries the global
pixel number, the bin and a weight of 1 to 16. A weight of 0 is not sent. A
part that falls outside bins 0 to 63 is discarded alone, and the event is
counted as dropped only when no part is left or when its column belongs to
another lane. Each dropped event raises ``sts_drop`` for one cycle, and the top
counts these pulses for the read-out header. The lane accepts one event per
cycle while both requester FIFOs have room.

``upd0`` serves banks 0 and 2 and ``upd1`` serves banks 1 and 3, so each bank
has four requesters, one from each lane. The eight update requesters are the
only writers while a row accumulates. At the end of the row, the read-out unit
reads every count, sends it on the hist port and writes zero in its place.

Histogram banks
---------------

The four banks together hold 32 pixels x 64 bins of 16-bit counts for the
active row.

=================  ====================================================
field              taken from
=================  ====================================================
bank               bin[1:0]
word address       {pixel[4:0], bin[5:3]}
half               bin[2], 0 selects bits [15:0]
write mask         ``4'b0011`` for half 0, ``4'b1100`` for half 1
=================  ====================================================

Every read uses port 1 and every write uses port 0. A bank completes one
read-modify-write per cycle. When the bins of the events spread over all four
banks, the cluster completes four updates per cycle, which is two events. When
every event falls on one pair of bins, for example in a converged calibration
frame with a narrow pulse, two banks carry every update and the rate is exactly
the required one event per cycle. That case has no headroom, so each bank
arbitrates round-robin and work-conserving. A bank never idles while the head
entry of one of its requesters targets it.

Each bank pipeline keeps a table of 32 x 5 bits with the largest bit length of
its own bins for each pixel, updated at every write and cleared for the next
row. A read response carries the largest of the four banks' entries for the
pixel, because a bank's own entry would scale the four banks' bins differently
and move the correlation peak.

Read-modify-write pipeline
--------------------------

In the table, edge n is the rising edge at which a register loads. Arbitration
runs between edges 1 and 2 and drives the ``addr1`` pins directly.

====  ================================================  ================================================
edge  update path                                       histogram read path
====  ================================================  ================================================
0     lane output register (``upd0`` or ``upd1``)       lane request register (``rd``)
1     top receive buffer head beside the arbiters       top receive buffer head
2     bank port 1 registers the address                 bank port 1 registers the address
3     read data register at the ``dout1`` pins          read data register at the ``dout1`` pins
4     bank port 0 registers the sum (the bank write)    response register beside the crossbar
5                                                       lane response register
====  ================================================  ================================================

The update latency is 4 cycles against a limit of 5, and the read latency is 5
cycles against a limit of 6. Both hold for every lane-to-bank pair without
contention, so the farthest lane gets no extra stage. The spare cycle of each
path is kept as margin. If placed timing needs it, it can become one more
register on the long wires, the same for every lane.

The SRAM model registers its inputs at a rising edge, writes port 0 at the
following falling edge and drives ``dout1`` 3 ns after the falling edge at
which port 1 reads. At 12.0 ns the read data therefore arrives in the second
half of the cycle, and it is registered at the next rising edge by a register
placed at the ``dout1`` pins. The add stage between edges 3 and 4 adds the
weight to the 16-bit half, saturates at ``0xFFFF``, selects a forwarded value
where needed and updates the peak exponent table, all within one cycle.

A read and a write that take place at the same falling edge race in the model,
and silicon gives no order either. A read registered at the same edge as a
write, or earlier, must therefore not rely on that write. Take an update U
whose port 1 address is registered at edge n, and an earlier update V on the
same word and half whose address was registered at edge n - j.

===  ======================================  ====================================  ===============
j    V written at the falling edge after     V's sum while U is in the add stage   U's read sees V
===  ======================================  ====================================  ===============
1    edge n + 1                              write register, loaded at n + 1       no, forward
2    edge n, when U's read takes place       previous write register               race, forward
3    edge n - 1                              in the SRAM                           yes
===  ======================================  ====================================  ===============

The forwarding depth is therefore two. The add stage compares {word address,
half} of U with the write register and with one register that holds the
previous write, and takes the newer match in place of the read data. An update
to the other half of the same word needs no forwarding, because the write mask
leaves that half unchanged. The read-out clears only the half it has just read,
so it needs no forwarding either. The ``same_bin`` run drives back-to-back hits
on one bin from all four lanes.

Credit flow control
-------------------

Every valid/ready crossing between the top and a lane (``ev``, ``upd0``,
``upd1``, ``rd``, ``skew_wb``) uses credits, with the rules in the Interface,
section Credit flow control. Both sides register their ports, so a freed entry
reaches the sender and comes back as a new item only after four cycles.

=====  ==================================================
cycle  step
=====  ==================================================
e      an entry leaves the receiver's buffer
e + 1  the receiver's credit register pulses
e + 2  the sender's input register holds the credit
e + 3  the sender's output register holds a new item
e + 4  the item enters the receiver's buffer
=====  ==================================================

A sender that sends in every cycle has four items in this loop at any time, so
every receiving buffer has four entries and the sender starts with four
credits. A two-entry skid buffer with a registered ready, the usual choice for
one register on each side, would lose items or limit a requester to half rate
on this loop.

The top's receive buffers hold their four entries as a head register and a
ring of four slots behind it. The bank arbiters read only the heads, and a pop
loads the head from the ring's oldest slot, or from the incoming item when the
ring is empty. An incoming item is written into the ring's next free slot in
every case and is counted only if the head does not take it, so the ring
always has a free slot and its write does not depend on the pop. The pop,
which the arbiters decide across all four lanes in one cycle, therefore
reaches only the heads and the ring pointers, and the head registers can be
placed beside the arbiters while each ring stays near its lane. The buffer is
proven equal to a four-entry shift queue (``tests/buffer``).

The response path ``rsp`` has no flow control. A lane bounds its outstanding
reads by its read credits and consumes every response in the cycle it arrives.

Row sequence
------------

The row controller in the command decoder steps through the phases below. The
command words and their fields are given in the Interface, section Command
stream.

===========  ===================================  ============================================
phase        entered                              work and length
===========  ===================================  ============================================
Clear        when the logic leaves reset          writes zero to all 256 words of every bank
                                                  and all 512 words of the skew map, 512 cycles
Idle         after Clear, Read-out or Dump        ``cmd_ready`` is 1, register writes are taken
Load         on ``ROW_START``                     reads the row's 16 skew map words and sends
                                                  four to each lane, and in the first row of
                                                  a calibration frame forms and broadcasts the
                                                  template in 16 beats
Accumulate   after Load                           takes events until all four streams have
                                                  delivered their row-end words
Drain        after the last row-end word          waits until the update pipelines are empty
Calibrate    in calibration frames with a valid   each lane reads its eight histograms and
             template                             writes back eight skews, about 600 cycles
Read-out     after Drain or Calibrate             a header word and 1024 count words, up to
                                                  one per cycle while ``hist_ready`` is 1
Dump         on ``SKEW_DUMP``                     a header word and 384 skew map words
===========  ===================================  ============================================

A lane's ``sts_idle`` covers only the items the lane has already received. The
top therefore waits until every event credit has returned, then at least four
more cycles, and then until every lane reports idle and the crossbar buffers
and bank pipelines are empty. The same four-cycle rule applies after
``ctl_calibrate``.

The clear writes the skew map as well as the banks, so the first row after
reset loads defined skews. A saved skew map is restored afterwards by register
writes.

Calibration
-----------

The template accumulator holds 64 sums of 26 bits. In the read-out of every row
of a calibration frame each count is added to the sum of its bin. A frame of
768 zones with every count at ``0xFFFF`` gives 768 x 65535, which is below
2^26, so the sums cannot overflow. At the first row of the next calibration
frame the sums are shifted to 8 bits by the bit length of the largest sum,
stored as the template, marked valid, broadcast to the lanes and cleared.
Normal frames leave the sums and the template unchanged, so the template always
comes from the previous calibration frame. An all-zero set of sums marks the
template not valid, and calibration is then skipped. The mean histogram has the
shape of the sum, so no division is needed.

Each lane keeps its own 64 x 8-bit copy of the template on the ungated clock
with a load enable, because it must load at row start while the correlator's
clock is stopped. In the calibrate phase the histogram fetch reads the 64 bins
of each of the lane's eight pixels in order, one per cycle. Each count is
scaled to 8 bits by the pixel's peak exponent from the response. Each sample
feeds LAGS multiply-accumulate units, which cover lags -8 to +8 against a
17-entry sliding window of the template that is zero outside bins 0 to 63.
Because one sample fans out to every unit, the sample register is replicated
once for each group of lags, and the 8 x 8 products are registered before they
are accumulated. A sum over 64 bins of products of at most 255 x 255 fits in
22 bits.

The four lanes start on bank 0 together. Round-robin arbitration serves them in
turn, and after the first three cycles each lane reads a different bank in
every cycle, so the read rate is one bin per lane and cycle. The peak finder and the
write-back of one pixel overlap the accumulation of the next, because the sums
are copied out. At LAGS = 17 a row takes 512 cycles of reads plus the read
latency, the multiply and accumulate stages and the peak finder of the last
pixel, about 600 cycles in all.

The peak finder takes the lowest lag with the largest sum and refines it with a
parabolic fit to 1/16 bin, rounded to nearest with halves away from zero. The
pixel's skew moves by one eighth of the refined lag and saturates at the 16-bit
range. The exact rules, including the cases that leave the skew unchanged, are
in the Interface, section Calibration.

The rounding rule keeps a converged array in place. Let every skew drift by v
bins per calibration frame, and let b be the mean error of the refined lag
caused by rounding. The template lags the pixels by one frame, so a lane
measures -v + b and the skew moves by one eighth of that. A steady drift
therefore needs v = (b - v) / 8, which gives v = b / 9. Rounding toward minus
infinity has b = -1/32 bin and drifts the whole array by 1/288 bin per
calibration frame, a full bin after about 290 frames. Rounding to nearest with
halves away from zero has b = 0 for noise that is symmetric about the peak. The
reference model's drift check (``model/drift_check.py``) runs several hundred
calibration frames with both rules.

Clocking
--------

The block has one clock, ``clk``, and no asynchronous clock domain. Both levels
use the same clock name in both modes.

=======  ==========  ===========  ==================================================
mode     ``clk``     ``scan_en``  use
=======  ==========  ===========  ==================================================
func     12.0 ns     held 0       mission mode and scan capture
shift    50.0 ns     held 1       scan shift at 20 MHz
=======  ==========  ===========  ==================================================

Setup is checked at ss_100C_1v60, about two times slower than typical, and hold
at ss_100C_1v60 and ff_n40C_1v95. Power and static IR drop use tt_025C_1v80.
The clock uncertainty is 0.36 ns for setup and 0.05 ns for hold. Cells and
nets carry derates of 5% early and late, and the SRAMs carry 10% because they
have only a typical view.

Clock gates
~~~~~~~~~~~

Register groups that hold for most of the time sit behind clock gates, each a
``dtof_clock_gate`` around ``sky130_fd_sc_hd__sdlclkp_4``. A gate's enable is
the load condition that its group had on the ungated clock, so the group's
registers load at every edge that the gate passes and need no load enable of
their own. Registers that load one entry at a time (skews, template bins,
buffer slots, table entries) keep the selection of the entry. ``SCE`` is
``scan_en`` on every gate.

A lane has four gates.

================================  ======================================  =====  ================================  ============================================
gate                              registers                               flops  enable                            open
================================  ======================================  =====  ================================  ============================================
``u_clock_gate``                  correlator samples, window, products    951    ``reset``, ``calibrate_q`` or     in reset, at the edge that starts the
                                  and accumulators, histogram fetch,             ``calibrating`` of the lane       lane's calibration, and until its last
                                  write-back word of the lane controller         controller                        skew word is sent
``u_correlator/u_template_gate``  template copy, 64 x 8 bits              512    ``beat_valid``                    the cycle after each of the 16 template
                                                                                                                   beats
``u_peak_finder/u_fit_gate``      copy of the sums, peak search, fit,     725    ``sums_valid``, or ``state``      36 edges for each pixel, from the arrival
                                  divider and skew update                        other than ``IDLE``               of its sums to its skew update
``u_skew_store/u_store_gate``     eight skews                             128    ``load_valid`` or                 the cycle after each of the row's four skew
                                                                                 ``update_valid``                  words, and each skew update
================================  ======================================  =====  ================================  ============================================

The top has eight.

======================================  ======================================  ========  ================================  ==========================================
gate                                    registers                               flops     enable                            open
======================================  ======================================  ========  ================================  ==========================================
``u_template/u_sum_gate``               template sums, 64 x 26 bits, and the    1716      ``clear_active``, ``adding`` or   the clear after reset, the cycle after
                                        broadcast beat registers                          ``forming``                       each read-out word of a calibration frame,
                                                                                                                            and the 32 cycles of template forming
``u_accumulate_gate``                   the crossbar's eight update receive     664       ``top_rst_n`` low, or the         in reset and in those phases
                                        buffers                                           accumulate or drain phase
``u_calibrate_gate``                    the crossbar's four read receive        1155      ``top_rst_n`` low, or the         in reset and in that phase
                                        buffers and response registers, the               calibrate phase
                                        skew map controller's four write-back
                                        buffers and their arbiter
``g_bank[b].u_pipeline/u_table_gate``   the bank's peak exponent table,         160 each  ``top_rst_n`` low,                in reset, at a row start, and in the cycle
                                        32 x 5 bits                                       ``table_clear`` or                after each write of the bank
                                                                                          ``newest_valid``
``u_command/u_command_gate``            register address and skew map write     35        ``ready``                         between rows, while commands are taken
                                        registers
======================================  ======================================  ========  ================================  ==========================================

The phase gates at the top rely on the row controller. It leaves the
accumulate, drain and calibrate phases only after every lane reports idle,
every credit has returned and the crossbar and write-back buffers are empty.
No update therefore reaches the crossbar outside the accumulate and drain
phases, and no read request, response or skew write-back outside the
calibrate phase. In the same way a lane fetches histograms and sends skews
only while it calibrates. The port comparison (``tests/ports``) checks these
rules at every edge that one of these gates blocks.

The correlators stay gated outside calibration frames, because a lane's
``calibrate_q`` follows ``ctl_calibrate``, which the row controller raises
only in calibration frames with a valid template. The template copy has a
gate of its own, because it loads at the first row of a calibration frame,
while ``u_clock_gate`` is closed.

Every enable is formed from the registers named in the tables through at
most a few gates. The enable path is timed by the clock gating check, whose
clock pin is earlier than the gated registers by the latency of the gated
tree, so each gate is placed beside its enable registers. A gate whose group
has a synchronous reset has the reset in its enable, as described under
Reset.

The SRAMs are clocked by ``clk`` on both ports. Reads complete after the
falling edge, so the half cycle from the falling edge to the read data register
depends on the SRAM clock pins being balanced with the top's registers. The
constraints assume a 50% duty cycle.

In a lane, the tree builder makes ``clkbuf_4`` leaves of up to ten registers
within 40 um, ``clkbuf_8`` levels at most 300 um apart and a ``clkbuf_16``
root, and balances each gated tree against the free one with delay buffers.

At the top, a ``clkbuf_16`` beside the west ``clk`` pin drives a trunk of
``clkbuf_16`` stages, at most 700 um apart, along the horizontal arm at the
pin's height to a branch point in the middle of the cross. Three branches
leave that point, each through a buffer of its own there. The register tree
is built by the tree builder from ``clkbuf_8`` leaves of up to 32 registers
within 100 um and ``clkbuf_16`` levels. The two lane branches run back along
the arm to the channel between the lanes and the banks on their side, and
split there into one branch up and one down the channel to each lane's
``clk`` pin. Every net of the trunk and of the lane branches joins two points
on one straight line or lies at one point, so no trunk goes round a macro
and no stage has to balance a detour.

After the tree is built, the top levels its branches at ss on placement
parasitics. A clock gate whose registers come more than 0.1 ns before the
free registers gets ``clkbuf_8`` stages in front of it. Each leaf buffer takes
the clock buffer or delay cell that brings the mean arrival of its registers
nearest the median over the leaves, within the clock pins' slew limit. Stages
at the branch point then bring the lanes' mean register arrival, their pin's
arrival plus the insertion delay of their timing view, level with the mean
of the top's registers. The SRAM clock pins are held off the tree, and each
gets a buffer beside it that is fed from the net of the nearest leaf of the
free clock, so the SRAMs switch with the registers that read them.

``rst_n`` enters only the reset synchroniser. Its path is bounded by a maximum
delay and has no hold check, because it is asynchronous to ``clk``.

Reset
-----

``rst_n`` drives ``dtof_reset_sync``, two flops that assert asynchronously and
release at the second rising edge after ``rst_n`` rises. The synchronised reset
feeds one plain register for each lane, which drives the lane's ``rst_n``, and
two plain registers in series for the top's own logic. A lane registers its
``rst_n`` once more inside. The lanes and the top therefore leave reset at the
same edge, the fourth after ``rst_n`` rises, and the clear starts there.

The synchronised reset also forces ``ev*_ready``, ``cmd_ready`` and
``hist_valid`` to 0 through a gate after their registers. These outputs drop as
soon as ``rst_n`` falls, so no port transfers a word at an edge where ``rst_n``
is low, whatever the state of the registers behind them.

Counting rising edges from the fall of ``rst_n``, the registered copies are low
after the first and second edges, and the ordinary registers take their reset
at the third. A gated group with a synchronous reset has the reset register in
its gate's enable (the lane's ``reset``, the top's ``top_rst_n``). That
register is asserted from the second edge, the gate's latch takes the enable
while ``clk`` is low, and the gate therefore passes the third edge, so these
registers take their reset with the ordinary ones. The minimum pulse of 4
cycles given in the Interface therefore resets every register while ``rst_n``
is still low. The synchroniser's release adds two more edges of margin.

The gated groups without a reset (template sums, template copies, skews, the
peak finder's datapath and the command registers) had none on the ungated
clock either. Their gates stay closed in reset unless a phase opens them, and
the clear after reset rotates zeros through the sums with the sum gate
open.

==============================  ============================================  ==============================================
port or state                   while the reset is asserted                   after the reset
==============================  ============================================  ==============================================
``ev*_ready``                   0 from the fall of ``rst_n``                  0 until the accumulate phase of the next row
``cmd_ready``                   0 from the fall of ``rst_n``                  0 until the clear has finished
``hist_valid``                  0 from the fall of ``rst_n``                  0 until the next read-out or dump
``hist_data``, ``hist_last``    reset with the top's logic                    valid only with ``hist_valid``
command packet                  a header without its data word is dropped     the sequencer restarts at a header word
read-out or dump                ends without the word that carries            the counts of the row are lost
                                ``hist_last``
event streams                   an unfinished row is discarded                every stream restarts at the next commanded row
banks and skew map              contents kept until the clear                 every word zero after the clear
template                        sums and valid flag cleared                   calibration skipped until a template is formed
lane crossings                  credit counters at 4, buffers empty           lanes and top start at the same edge
==============================  ============================================  ==============================================

An event word carries no row index, so a TDC stream that was not reset would
deliver the rest of its old row, and that row's row-end word would close the
next row for its lane. The rule that every stream restarts at the next
commanded row is part of the Interface, section Row sequence.

Test
----

Every register is a scan flop. There are ten chains: two in each lane and two
for the top's own logic. The flow stitches each level's chains by placement
after global placement and balances their lengths. At the top, each lane chain
goes on from its lane's ``scan_out`` pin through the top's flops that lie along
the straight way to the chain's ``scan_out`` port, so that it ends beside the
port; the top's own two chains take the rest in a serpentine.

============  =========================  ==========================
chains        inputs                     outputs
============  =========================  ==========================
lane n        ``scan_in[2n+1:2n]``       ``scan_out[2n+1:2n]``
top's own     ``scan_in[9:8]``           ``scan_out[9:8]``
============  =========================  ==========================

Shift runs at 20 MHz with ``scan_en`` at 1, and capture runs in func mode.
Every clock gate has ``scan_en`` on its ``SCE`` input, so every gated register
shifts at each edge while ``scan_en`` is 1. In capture, with ``scan_en`` at 0,
a gate follows its functional enable, which the shifted-in state of its enable
registers sets, and its registers capture only at an edge that it passes.
``scan_en`` must rise at least one shift period (50 ns) before the first
shift edge and fall at least one shift period before the capture edge. The
flow times it to every ``SCE`` pin of the scan flops and gates over four
periods of 12.0 ns (48 ns), and neither mode times it, because both hold it
constant. The gates' latches are in no chain. ``rst_n`` must be held high
during shift and capture, because the synchroniser's flops are in a chain and
assert asynchronously. No chain ends on the synchroniser's first stage. The
SRAMs are not in any chain, and shifting may write them, so a reset and its
clear must follow a scan test before mission use.

Port budgets
------------

Budgets count from the mean clock arrival at the registers of the level that
is being timed. The hold side of every budget is 0 ns.

Top ports
~~~~~~~~~

Every top output comes from a register, apart from the gate that forces the
readies and ``hist_valid`` low in reset, and every input goes to logic placed
against its edge. The outside budget applies to the data and to the
ready in the opposite direction, because the outside logic of a valid/ready
interface takes the same share for both.

==========================  ======  ==============  ============
interface                   edge    outside budget  inside share
==========================  ======  ==============  ============
``ev0_*`` to ``ev3_*``      north   4.2 ns          7.8 ns
``cmd_*``                   west    6.0 ns          6.0 ns
``hist_*``                  east    6.6 ns          5.4 ns
==========================  ======  ==============  ============

The event budget is the tightest on the outside because the TDC bank is
adjacent, and the histogram budget the widest because the packetizer is across
the die. The event slices, the command decoder and the read-out unit are each
placed against their edge.

Lane ports
~~~~~~~~~~

Every lane port is registered inside the lane, and every top net into a lane
starts at a top register, so one set of budgets holds in all four placements. A
lane output gets 4.0 ns inside the lane and the top gets the remaining 8.0 ns.
A lane input gets 3.0 ns inside the lane and the top gets 9.0 ns. The crossing
cycle holds only the wire between a lane and the crossbar, so the top's share
covers the farthest lane as well.

The figures below are estimates at ss_100C_1v60 for a partition of about
660 um.

===================================================  ===========  ==========
item                                                 lane output  lane input
===================================================  ===========  ==========
clock-to-output of ``sdfxtp_1``                      0.9 ns
port buffer and wire between register and pin        0.8 ns       0.8 ns
setup of ``sdfxtp_1``                                             0.4 ns
clock skew against the mean arrival                  0.3 ns       0.3 ns
5% derate on the delays above                        0.1 ns       0.1 ns
setup uncertainty                                    0.36 ns      0.36 ns
sum                                                  2.46 ns      1.96 ns
margin in the chosen share (4.0 ns, 3.0 ns)          1.54 ns      1.04 ns
margin in a 2.0 ns share                             -0.46 ns     0.04 ns
===================================================  ===========  ==========

The clock-to-output of 0.8 to 0.9 ns at light load is the largest single item.
With the port buffer, the skew and the uncertainty it leaves a 2 ns output share
short, and a 2 ns input share would leave nothing for a register placed away
from the edge. The chosen shares are confirmed by
flat timing across both levels with the lanes' real clock latency.

Floorplan
---------

Lane
~~~~

The lane outline is square at 50% starting utilization. At 18,000 cells of
about 12 um2 the core is sqrt(18,000 x 12 / 0.5) = 657 um on a side. With a
margin of about 11.5 um on each side for the port buffers and pin access, the
planned outline was 680 um. The first synthesis gave 14,325 cells before scan,
and the outline was sized from the synthesized and scan cell area at 50%,
which gives a square of 625.6 um, a whole number of 2.72 um rows (run
lane-2). The clock gates of release 1.1 turn enable flops into plain ones and
shrink the cell area, and the outline is held at 625.6 um, on which the top's
floorplan and pin plans are built, so the starting utilization is about 49%.
The lane routes on met1 to met4.

A lane has 209 signal pins. The crossbar ports (``upd*``, ``rd``, ``rsp``,
``tpl``, ``ctl``, ``sts`` and the credits) lie on the south edge of the R0
outline at its east end, on met2 three tracks apart. The event ports, then
``clk``, ``rst_n``, ``lane_id`` and the scan ports, and below them the skew
ports (``skew_ld`` and ``skew_wb``), lie on the east edge at its north end,
on met3 two tracks apart. In each of the four placements the crossbar corner
faces the band between a pair of lanes, next to the bank cluster, so the 111
crossbar nets leave the lane into open placement area. The 71 skew nets of a
northern lane leave it on the inner edge beside the skew map's column, and
those of a southern lane beside the lower write strip.

Two earlier pin plans did not route at the top. With every pin on the inner
edge, the crossbar ports of ``u_lane3`` and ``u_lane2`` faced a bank across a
30 um plain channel, which holds about 65 met2 and 32 met4 tracks for their
182 nets. With the skew ports in the crossbar corner, the skew nets of
``u_lane0`` and ``u_lane1`` had to reach the skew map controller through the
30 um gap between the lane and the upper bank, and global routing took them
over the lanes instead (run top-3).

Die
~~~

The die is a 4:3 rectangle in three columns. The west column holds ``u_lane0``
(north, R0) and ``u_lane3`` (south, MX), with the command decoder between them
at the west edge. The east column holds ``u_lane1`` (north, MY) and ``u_lane2``
(south, R180), with the read-out and template logic between them at the east
edge. The lanes take 1251.2 um of each side column, which leaves 606.6 um
between them. The centre column holds, from the north edge, the event slices,
the skew map, the write strip of the upper banks, the bank cluster, the strip
below the lower banks, and the top logic beside the keep-out.

The floorplan script derives the die from the lane outline and the SRAM
sizes. The centre column sets the height, because it must fit above the
keep-out, which takes one eighth of the height.

=================================================  ============
item in the centre column                          height (um)
=================================================  ============
core margins, 2 x 10.88                            21.76
event slice strip                                  50.0
skew map                                           416.54
upper write strip                                  90.0
two banks of 397.5 um                              795.0
horizontal arm of the cross                        195.0
strip below the lower banks                        55.0
keep-out halo                                      20.0
sum, above the keep-out                            1643.30
keep-out, one eighth of the height                 234.94
die height, in whole rows                          1879.52
=================================================  ============

The sum is seven eighths of the height (1643.30 / 0.875 = 1878.06 um), and
the rows round it up. The SRAM top edges are then moved down onto the
routing grid (0.8 um above a multiple of 6.9 um), which shortens the strips
above them by up to 6.9 um. Any strip that grows grows the die. The width
is four thirds of the height, on the site grid, and what the lanes and
banks leave is the vertical arm.

=================================================  ============
item across the die                                width (um)
=================================================  ============
core margins, 2 x 10.12                            20.24
two lanes of 625.6 um                              1251.20
lane to bank, 2 x 60                               120.00
two banks of 479.78 um                             959.56
vertical arm of the cross                          153.24
die width, 4:3 on the site grid                    2504.24
=================================================  ============

The first plan, from the estimated lane outline of 680 um, had a die of
2490 x 1867.5 um. The first top run had an arm of 100 um and strips of 80 um
in a die of 2386.48 x 1792.48 um, and its global routing overflowed in the
bank cluster and the strips around it (runs top-1 and top-2). The arm was
160 um and the lower strip 90 um until the trials of run top-7, when the
arm's met3 ran full.

Bank cluster
~~~~~~~~~~~~

The banks form a 2 x 2 cluster around a cross-shaped channel. In the
macro's own frame ``dout1`` and ``clk1`` lie on the north edge, ``din0``,
``wmask0``, ``clk0`` and ``addr0[0]`` on the south edge, ``addr0[7:1]``,
``csb0`` and ``web0`` on the west edge, and ``csb1`` with ``addr1[3:1]`` on the
east edge. The other ``addr1`` bits sit near the east end of the north and
south edges. The orientations turn every bank's read data toward the
horizontal arm, its write address and controls toward the vertical arm, and
its write data toward the strip beside the vertical arm's end.

============  ===========  =====================  =======================  ==========================  ===========================
bank          orientation  dout1, clk1            addr0, csb0, web0        din0, wmask0, clk0          addr1[3:1], csb1
============  ===========  =====================  =======================  ==========================  ===========================
``u_bank0``   S            horizontal arm         vertical arm             upper write strip           west gap
``u_bank1``   FS           horizontal arm         vertical arm             upper write strip           east gap
``u_bank2``   FN           horizontal arm         vertical arm             lower strip                 west gap
``u_bank3``   N            horizontal arm         vertical arm             lower strip                 east gap
============  ===========  =====================  =======================  ==========================  ===========================

Each pin group belongs to one stage of the bank pipeline.

====================================================  =======================================================
pins                                                  driven by or loading
====================================================  =======================================================
``addr1``, ``csb1``                                   the crossbar's grant (edge 1) or the read-out address
``dout1``                                             the read data register (edge 3), within 50 um
``din0``, ``wmask0``, ``addr0``, ``csb0``, ``web0``   the add and forward stage, from the edge 3 registers
``clk0``, ``clk1``                                    leaves of the register tree
====================================================  =======================================================

``dout1`` and ``din0`` lie on opposite edges, so every bank's
read-modify-write loop runs around its macro, about 0.65 to 1.0 mm from a
``dout1`` pin through the vertical arm to its ``din0`` pin. With the write
address on the vertical arm, the loop stays in the cross and the strip at
its end. Until run top-7 the write
ports faced the gaps beside the lanes, and those gaps also carry all the
traffic between the bands and the north strip (the skew write-back of the
southern lanes, the commands into the skew map controller and the dump into
the read-out unit). The read address pins that now face the gaps are four
a bank (``addr1[3:1]`` and ``csb1``).

A quarter turn would put ``dout1`` and ``din0`` on the side edges, where met5
could carry the write data straight over the macro. It was not taken. A
turned bank is 479.78 um tall, which adds 164.6 um to the centre column and,
at 4:3, about 19% to the die. The macro's supply ring also has its met4
stripes on the side edges, so turned they would run east to west under the
met5 straps, and the grid would need straps of its own laid on each
stripe.

The ``dout1`` pins drive at most 27.6 fF, so each read data register is
placed within 50 um of its pins. The same applies to the skew map.

Every address, mask, data and enable input of an SRAM has a buffer of its
own, placed after global placement just outside the macro's halo at the
pin, so that the pin sees a few microns of wire and its transition at ss
stays under 0.40 ns. The
long wire moves to the buffer's input, which repair treats as any other
net. Left to placement, the drivers stood up to 771 um from their pins in
release 1.0 and the worst pin reached 0.736 ns at ss.

Channels
~~~~~~~~

Every north to south route on the west side passes either the 60 um gap
between ``u_lane0`` and ``u_bank0`` or the vertical arm, and the same holds
on the east side. The table counts the nets that cross a cut through each
channel against the tracks of the layers that are free there, from global
routing of the placed top (the last trial of run top-7, on the floorplan as
built). It was generated by ``flow/top/channels.tcl``. Spans are measured
between the macro edges, tracks are counted at full pitch, and a net counts
when one of its routing guides crosses the cut within the span. A gcell of 6.9 um holds two met5 tracks, and the straps
take about half of them. Over a macro only met5 is free.

========================================  =========  ================================================
cut                                       span (um)  nets/tracks by layer
========================================  =========  ================================================
west gap at u_lane0's corner              60         met2 76/130, met4 38/65
east gap at u_lane1's corner              60         met2 83/130, met4 39/65
west gap at u_lane3's corner              60         met2 52/130, met4 37/65
east gap at u_lane2's corner              60         met2 74/130, met4 38/65
vertical arm beside the upper banks       154        met2 138/333, met4 50/166
vertical arm beside the lower banks       154        met2 105/333, met4 29/166
west band into the horizontal arm         607        met1 399/1783, met3 247/891, met5 28/178
east band into the horizontal arm         607        met1 307/1783, met3 234/891, met5 24/178
horizontal arm below u_bank0              196        met1 210/576, met3 198/288, met5 18/57
horizontal arm below u_bank1              196        met1 201/576, met3 168/288, met5 20/57
upper write strip above u_bank0           94         met1 124/276, met3 97/138, met5 18/27
upper write strip above u_bank1           94         met1 90/276, met3 72/138, met5 12/27
over u_bank0                              398        met1 14/1169, met3 10/584, met5 0/116
========================================  =========  ================================================

Global routing holds back 30% of met1, 20% of met2 and 5% of met3 and met4
for pin access. The met4 straps of the core grid, 1.6 um every 13.6 um,
take another tenth of met4 in the gaps.

Keep-out and channels
~~~~~~~~~~~~~~~~~~~~~

The keep-out for the TDC reference PLL is centred on the south edge. It is one
fifth of the die width by one eighth of its height, 500.85 x 234.94 um, with
a 20 um halo. The keep-out and its halo (540.85 x 254.94 um) carry a
placement blockage and routing blockages on met1 to met5, and the power grid
stops at the halo. It lies within the centre column,
so no lane moves for it. Channels between partitions are plain and at most
30 um wide. The top routes on met1 to met5.

Each lane stands 60 um from the banks beside it, and that space holds rows
and logic, so it is not a plain channel. Where a northern lane's south edge
meets the upper bank's outer edge, this space is the only short way between
the band that holds the lanes' crossbar ports and the skew map's column. As
a 30 um plain channel it carried about 117 nets for roughly 70 vertical
tracks and overflowed (run top-4). The 30 um added on each side came out of
the vertical arm, so the die kept its size. In run top-8 the placer put
671 cells into the west spaces (mostly the pipelines of ``u_bank0`` and
``u_bank2`` and crossbar buffers) and 815 into the east ones (mostly the
read-out and template logic and crossbar buffers).

Pins
~~~~

=================  ========================================  ====
edge               ports                                     pins
=================  ========================================  ====
north              ``ev0_*`` to ``ev3_*``                    72
west               ``cmd_*``, ``clk``, ``rst_n``             20
east               ``hist_*``                                35
south              ``scan_en``, ``scan_in``, ``scan_out``    21
=================  ========================================  ====

The scan pins lie on the south edge outside the keep-out and its halo.
The west pins lie level with the horizontal arm between ``u_bank0`` and
``u_bank2``, so that the command nets run straight east into the cross. In
run top-21 they were free along the whole edge between the lanes, the pin
placer put them within 40 um of ``u_lane0``'s corner, and the command path
from ``cmd_data[15]`` took a detour north beside ``u_lane0`` that failed
setup by 0.269 ns.

Power
-----

The static drop limit is 3% of the supply on each rail. Drops of the two levels
add at a lane cell, so the budget is shared as 1.0% inside a lane and 2.0% at
the top. At 1.8 V this allows 18 mV in a lane and 36 mV at the top.

The lane grid has met1 rails and met4 straps, and its supply pins are on met4.
The top grid has met4 and met5 straps, joins the lanes and the SRAMs on met5,
and is fed at both ends of every met5 strap. The met5 straps run east to west,
and those that meet the keep-out halo end there and are fed from the die edge
only. The supply nets are ``VDD`` and
``VSS``, and the SRAMs' ``vccd1`` and ``vssd1`` connect to them.

The IR analysis counts 3 mW for each bank and 2 mW for the skew map. These
figures are estimates, because the SRAMs have only a typical model. The power
of the cells comes from the workload run on the final netlist.

Sizing parameter LAGS
---------------------

``LAGS`` sets the number of parallel multiply-accumulate units in each lane. The
planned value is 17, and values from 9 to 17 are accepted. Below 17 the lane
makes two passes over each histogram, so calibration takes about twice as long.
Normal rows are not affected. The value is the default of the lane's parameter,
because the top instantiates the lanes without an override. It is lowered only
if the measured lane does not fit its outline or its timing at 17.

=========  ======  ===========================
``LAGS``   passes  calibration of a row
=========  ======  ===========================
17         one     about 600 cycles
9 to 16    two     about twice as long
=========  ======  ===========================

Verification
------------

The self-checking testbench checks every hist word against the reference
model and the port protocol in every run. A run is selected by the plusarg
``+test=NAME``.

===============  ===========================================================================
run              content
===============  ===========================================================================
``workload``     flood-flash traffic on all four streams over calibration and normal
                 frames, printing ``FIGURE events_per_kcycle N``, at least 1000
``one_lane``     every event into one lane at one per cycle, rate printed
``bin_pair``     every event on one pair of bins, rate printed
``same_bin``     back-to-back hits on one bin from all four lanes
``calibration``  frames cal, normal, cal with a dead pixel and a peak that spans banks,
                 calibration cycles per row printed
``range``        events at both range ends and a foreign column
``saturation``   counts that reach ``0xFFFF``
``hist_stall``   ``hist_ready`` held low for a long time
``dump``         skew dump after register writes
``reset_burst``  ``rst_n`` in mid-burst and between a ``REG_WRITE`` header and its data
                 word, then the clear and a row, with an access in the first cycle after
``reset_min``    reset at its minimum length from a random start state, and ``rst_n``
                 falling while the final read-out word is stalled
``reset_rows``   reset after some streams have delivered their row-end words
===============  ===========================================================================

Beyond the testbench, the reference model's drift check covers the rounding
rule, a four-state simulation covers unknown control outputs after reset, a
scan shift simulation covers every chain, and flat timing across both levels
confirms the lane budgets.
