Interface
=========

dtof_top has one clock, ``clk`` (83.3 MHz, 12.0 ns), and one reset, ``rst_n``.
Every port is sampled or driven at the rising edge of ``clk``. This document
gives every port and register of both levels, the formats of the event,
command and histogram words, and the outcome wherever two requests can meet
on one address or resource.

Top-level ports
---------------

=====================  =========  ======  ========================================
port                   direction  edge    function
=====================  =========  ======  ========================================
``clk``                in         west    clock, 12.0 ns in mission mode
``rst_n``              in         west    reset, active low, asserted asynchronously
``ev0_valid`` ..       in         north   event stream n valid
``ev3_valid``
``ev0_ready`` ..       out        north   event stream n ready
``ev3_ready``
``ev0_data[15:0]`` ..  in         north   event stream n word
``ev3_data[15:0]``
``cmd_valid``          in         west    command word valid
``cmd_ready``          out        west    command word ready
``cmd_data[15:0]``     in         west    command word
``hist_valid``         out        east    histogram word valid
``hist_ready``         in         east    histogram word ready
``hist_data[31:0]``    out        east    histogram word
``hist_last``          out        east    last word of a read-out or dump
``scan_en``            in         south   scan shift enable
``scan_in[9:0]``       in         south   scan chain inputs
``scan_out[9:0]``      out        south   scan chain outputs
=====================  =========  ======  ========================================

Every valid/ready port transfers a word at a rising edge where both valid
and ready are 1. A source must hold valid and the word until the transfer.
``ev*_ready``, ``cmd_ready`` and ``hist_valid`` are forced to 0 while the
synchronised reset is asserted, and that reset asserts asynchronously with
``rst_n``. No port therefore transfers a word at an edge where ``rst_n`` is
low, nor before the clear that follows reset has finished.

Stream n is served by lane n, which owns columns 8n to 8n+7.
``scan_in[2n+1:2n]`` and ``scan_out[2n+1:2n]`` carry the two chains of lane
n, and ``scan_in[9:8]`` and ``scan_out[9:8]`` the two chains of the top's own
logic. ``rst_n`` must be held high while ``scan_en`` is 1, and a reset must
follow a scan test before mission use, because shifting can write the SRAMs.

Event word
----------

=========  ==========================================================
bits       meaning
=========  ==========================================================
[15:11]    column, 0 to 31
[10:1]     time stamp t in sixteenths of a bin (bin t[9:4], fraction t[3:0])
[0]        row end; a word with this bit set carries no event
=========  ==========================================================

A stream is accepted only in the accumulate phase of a row, and only until
it has delivered its row-end word. After the row-end word its ready stays
low until the next row's accumulate phase.

Event processing
----------------

Let s be the signed 16-bit skew of the event's zone (row, column), in
1/256 of a bin. The corrected time is ``T = 16*t - s`` in 1/256 bin, a signed
value. The event is split between bin ``k = floor(T / 256)`` and bin k+1,
with ``f = floor(T / 16) mod 16``. Bin k receives weight 16 - f and bin k+1
receives weight f. A weight of 0 is no update. A part outside bins 0 to 63
is discarded. The event is counted as dropped when it has no part left in
bins 0 to 63, or when column[4:3] differs from the lane number. Each count
is 16 bits and saturates at 0xFFFF, so 16 counts one event.

Command stream
--------------

A packet is a header word, followed by one data word for a register write.

==========  ===========  =======================================================
header      name         fields
==========  ===========  =======================================================
0x0...      NOP          ignored
0x1...      ROW_START    [4:0] row (0 to 23), [5] first row of a frame,
                         [6] calibration frame
0x2...      REG_WRITE    [7:0] register address; the next word is the data
0x3...      SKEW_DUMP    none
0x4 to 0xF  reserved     ignored, one word
==========  ===========  =======================================================

The opcode is header bits [15:12], and unused header bits are ignored. A
ROW_START with a row above 23 is ignored, no row runs, and the TDC streams
deliver no row for it.

``cmd_ready`` is 1 only while no row, dump or clear runs, so register
writes and dumps are taken only between rows. Once a ROW_START or
SKEW_DUMP header has been accepted, ``cmd_ready`` is 0 until that row's
read-out or the dump has sent its last word. A REG_WRITE header and its
data word are both taken between rows. A reset drops a header whose data
word has not arrived; the sequencer restarts at a header word after reset.

Registers
---------

================  =======  =====  ============================================
register          address  reset  function
================  =======  =====  ============================================
``SKEW_ZONE``     0x01     0      zone index (row*32 + column), 16 bits
``SKEW_DATA``     0x02     none   write only: writes the 16-bit skew of zone
                                  ``SKEW_ZONE`` to the skew map, then
                                  ``SKEW_ZONE`` increments (767 wraps to 0)
================  =======  =====  ============================================

Writes to other addresses are ignored. A ``SKEW_DATA`` write with
``SKEW_ZONE`` above 767 writes nothing and still increments, and 65535
wraps to 0. Reads are not
supported; the skew map is read back by SKEW_DUMP.

Skew map
--------

The skew map SRAM holds zone z in word ``z >> 1``, bits [15:0] for even z and
[31:16] for odd z. Row r uses words 16r to 16r+15. Words 384 to 511 are
unused and hold zero.

Row sequence
------------

1. Clear. After reset, every histogram bank word and every skew map word is
   written to zero. This takes 512 cycles. ``cmd_ready`` and ``ev*_ready``
   stay 0 until it is done.
2. Load. On ROW_START, the row's 16 skew map words are read and sent to the
   lanes, four words to each. In the first row of a calibration frame the
   template is also formed and broadcast (see Calibration).
3. Accumulate. Each stream is accepted until it has delivered its row-end
   word. The phase ends when all four have.
4. Drain. The lanes and the bank pipelines finish every update.
5. Calibrate. Only in a calibration frame with a valid template. Each lane
   reads its eight histograms, computes eight new skews and writes them to
   the skew map.
6. Read-out. The row's histograms leave on the hist port and are cleared.

Every stream must deliver a row-end word in every commanded row, also
when it has no events, because the accumulate phase does not end
otherwise.

A stream that is reset while its row is unfinished must discard the rest of
that row. After a reset of dtof_top every TDC stream restarts at the first
event of the next commanded row, because event words carry no row index and
a late row-end word would close the next row for that lane. The sequencer,
the TDC streams and the packetizer are reset together with dtof_top, never
alone.

Histogram port
--------------

A read-out is a header word and 1024 count words. A skew dump is a header
word and 384 skew map words. ``hist_last`` is 1 on the final word only.

Header word:

========  =============================================================
bits      meaning
========  =============================================================
[31:16]   read-out: events dropped in the row, saturating at 0xFFFF;
          dump: 0
[15:12]   0x1 read-out, 0x2 skew dump
[11:8]    0
[7]       read-out: calibration ran in this row
[6]       calibration frame
[5]       first row of a frame
[4:0]     row
========  =============================================================

For a dump, bits [7:0] are 0. Count word ``32*p + j`` (p = pixel, that is
the column, 0 to 31, and j = 0 to 31) carries bin 2j of pixel p in bits
[15:0] and bin 2j+1 in bits [31:16]. Dump word i is skew map word i.

Each count is cleared as it is read out. A reset during a read-out or a
skew dump ends it at once, without a word carrying ``hist_last``. The
receiver must discard the words it has taken since the last header word,
and the counts of that row are lost. ``hist_valid`` may be held 0 for
any number of cycles, and ``hist_ready`` may be held 0 for any time without
loss.

Calibration
-----------

The template accumulator holds 64 sums of 26 bits. In the read-out of every
row of a calibration frame, each count of each pixel is added to the sum of
its bin. At a ROW_START with first row and calibration frame both set,
before the row starts:

* if any sum is non-zero, the template is ``sum[b] >> max(0, L - 8)``, where
  L is the bit length of the largest sum, the template is marked valid and
  broadcast to the lanes;
* if every sum is zero, the template is marked not valid;
* the sums are then cleared.

Other ROW_START commands leave the template and its flag unchanged, and
rows of normal frames leave the sums unchanged. Reset clears the sums and
the flag.

In the calibrate phase, lane n reads bins 0 to 63 of each of its pixels
8n to 8n+7 in order. At LAGS below 17 it reads each pixel's 64 bins twice
in a row. Each count c is scaled to ``x = c >> max(0, e - 8)``,
where e is the bit length (0 to 16) of the pixel's largest count in the row.
For lags L from -8 to +8 the lane forms

``C[L] = sum over b of x[b] * tpl[b - L]``, with ``tpl`` 0 outside bins 0 to 63.

Let p be the lowest lag with the largest C, and a = C[p-1], m = C[p],
c = C[p+1]. The refined lag in sixteenths of a bin is ``16p + d``, where d
is 0 at p = -8 or p = +8, and otherwise ``d = round(8(c - a) / D)`` with
``D = 2m - a - c``, rounded to nearest with halves away from zero
(the magnitude of d is at most 8). The new skew is ``s + 2(16p + d)``, saturated to
-32768 and 32767. The skew is unchanged when e = 0, when m = 0, or when
D = 0 at a lag between -7 and +7.

The symmetric rounding keeps a converged array from drifting. Rounding d
towards minus infinity would bias the refined lag by -1/32 bin, which moves
the mean skew by about 1/288 bin per calibration frame once the template's
one-frame lag is counted, a whole bin after some 290 calibration frames.

Minimum reset pulse
-------------------

``rst_n`` must be held low for at least 4 clock cycles. The registered
copies take the reset at the first and second edges after ``rst_n`` falls,
and the logic at the third. A clock gate in front of registers with a
reset has the reset register in its enable, so those registers take the
reset at the third edge as well, and every register is reset while
``rst_n`` is still low. After ``rst_n`` rises, the synchroniser releases at
the second edge and the copies at two more, so all logic leaves reset
together at the fourth edge after ``rst_n`` rises. The clear then starts.

Where requests meet
-------------------

=====================================  =====================================================
case                                   outcome
=====================================  =====================================================
same bin updated by several lanes      every update is applied; the order is free, the
                                       final count is the saturated sum
updates to both halves of one word     both applied; the write mask keeps the other half
read of a word while it is written     the bank pipeline forwards the newest pending sum,
                                       so no update is lost
requesters on one bank                 round-robin among the four requesters of the bank;
                                       a bank never idles while a requester's head entry
                                       targets it
read-out against clear                 each word is read, then written to zero; an update
                                       cannot arrive in read-out
commands during a row                  not accepted until the row's last read-out word
event words outside accumulate         not accepted (ready 0)
reset in mid-transfer                  the transfer in the cycle where ``rst_n`` is low does
                                       not happen; a half-received REG_WRITE is dropped
skew write-backs from several lanes    round-robin; all are written before read-out
=====================================  =====================================================

Lane partition ports
--------------------

dtof_lane is placed four times. Every lane port is registered inside the
lane, and every top net into a lane starts at a top register. All ports
are synchronous to ``clk``.

==========================  =====  ===================================================
port                        dir    function
==========================  =====  ===================================================
``clk``                     in     clock
``rst_n``                   in     synchronous reset, active low, from a top register,
                                   low for at least 6 cycles
``lane_id[1:0]``            in     lane number, tied at the top
``scan_en``                 in     scan shift enable
``scan_in[1:0]``            in     scan chain inputs
``scan_out[1:0]``           out    scan chain outputs
``ev_valid``                in     event word valid (row-end words are not sent)
``ev_data[15:0]``           in     event word
``ev_credit``               out    one pulse per entry freed in the lane's event buffer
``upd0_valid``              out    update for an even bin (banks 0 and 2)
``upd0_pixel[4:0]``         out    pixel (column)
``upd0_bin[5:0]``           out    bin
``upd0_weight[4:0]``        out    weight, 1 to 16
``upd0_credit``             in     one pulse per entry freed in the top's upd0 buffer
``upd1_*``                  out    the same for an odd bin (banks 1 and 3); ``upd1_credit`` in
``rd_valid``                out    histogram read request
``rd_pixel[4:0]``           out    pixel (column)
``rd_bin[5:0]``             out    bin
``rd_credit``               in     one pulse per entry freed in the top's read buffer
``rsp_valid``               in     read response, in request order, never stalled
``rsp_data[15:0]``          in     count
``rsp_exponent[4:0]``       in     bit length of the pixel's largest count in the row
``skew_ld_valid``           in     skew load word
``skew_ld_word[1:0]``       in     word w: skews of local columns 2w ([15:0]) and 2w+1;
                                   a row's words come before its first event, in any order
``skew_ld_data[31:0]``      in     two skews
``skew_wb_valid``           out    skew write-back word
``skew_wb_word[1:0]``       out    as for skew_ld_word
``skew_wb_data[31:0]``      out    two skews
``skew_wb_credit``          in     one pulse per entry freed in the top's write-back buffer
``tpl_valid``               in     template beat
``tpl_index[3:0]``          in     beat i: byte j (bits 8j+7 to 8j) is template bin 4i+j;
                                   a row's beats come before its first event, in any order
``tpl_data[31:0]``          in     four template bins
``ctl_calibrate``           in     one-cycle pulse: calibrate the row
``sts_idle``                out    no event, update, read or write-back pending in the lane
``sts_drop``                out    one-cycle pulse for each dropped event
==========================  =====  ===================================================

Credit flow control
-------------------

Every valid/ready crossing between the top and a lane (``ev``, ``upd0``,
``upd1``, ``rd``, ``skew_wb``) uses credits. The receiver has a four-entry
buffer. The sender holds a credit count, which is 4 after reset, sends only
while the count is above zero, and decrements it for every item sent. The
receiver sends one credit pulse in the cycle after an entry leaves its
buffer, and the sender adds it when it arrives. Both sides register their
ports, so the loop takes four cycles, and four entries let a sender send in
every cycle. An item is never refused, so a buffer overflow is a protocol
error that the testbench flags.

``rsp`` has no flow control. A lane bounds its outstanding reads by its read
credits, and consumes every response in the cycle it arrives.

``sts_idle`` is a registered level. The lane drives it 1 only when its event
buffer, event pipeline, requester FIFOs and output registers are empty, all
of its update and write-back credits have returned, and no calibration is
running. The top reads it no earlier than four cycles after the last item
or ``ctl_calibrate`` it sent to the lane, so that the level already covers
that item.

Fixed latencies
---------------

Without contention, an update takes 4 cycles from the lane's output
register to the bank write, and a histogram read takes 5 cycles from the
lane's request register to the response registered in the lane. The
limits are 5 and 6 cycles, for every lane-to-bank pair.
