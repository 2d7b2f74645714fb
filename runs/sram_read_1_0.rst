SRAM read path on release 1.0
=============================

The read path of the five SRAMs was checked on the build of run top-28, the
``make signoff`` from a clean checkout of ad1455a that release 1.0 rests on.
Its databases are those of top-27. The check is ``tests/sram/run.sh`` with
that build folder as its argument and its defaults otherwise (``workload``
and ``calibration``, two simulations at a time). It ended ``SRAM PASS``.

The SRAM's Liberty view launches ``dout1`` at the falling edge of ``clk1``
with 0.34 to 0.48 ns, while the PDK's Verilog model waits ``DELAY`` = 3 ns
and drives ``dout1`` unknown ``T_HOLD`` = 1 ns after every rising edge. The
view is typical only, so every timing figure below is an estimate.

Read margin at ss
-----------------

Each row is the pin and edge of that half of ``dout1`` with the least
absorbed access time. Access is the timed delay from the falling edge at
``clk1`` to the pin, with the late derate of 1.10, and absorbed is access
plus slack. The lag is the late rising edge at the capturing register less
the late one at ``clk1``.

=================  =======  =======  ======  ========  ======  ======  ==========================================
SRAM               dout1    slack    access  absorbed  margin  lag     capturing register
=================  =======  =======  ======  ========  ======  ======  ==========================================
``u_bank0``        [15:0]   4.341    0.399   4.740     1.740   -0.047  ``g_bank[0].u_pipeline/read_data[4]``
``u_bank0``        [31:16]  4.284    0.405   4.689     1.689   -0.070  ``g_bank[0].u_pipeline/read_data[30]``
``u_bank1``        [15:0]   4.446    0.392   4.839     1.839   0.062   ``g_bank[1].u_pipeline/read_data[0]``
``u_bank1``        [31:16]  4.452    0.385   4.837     1.837   0.059   ``g_bank[1].u_pipeline/read_data[30]``
``u_bank2``        [15:0]   4.287    0.416   4.703     1.703   -0.090  ``g_bank[2].u_pipeline/read_data[7]``
``u_bank2``        [31:16]  4.223    0.403   4.626     1.626   -0.186  ``g_bank[2].u_pipeline/read_data[25]``
``u_bank3``        [15:0]   4.990    0.397   5.387     2.387   0.691   ``g_bank[3].u_pipeline/read_data[14]``
``u_bank3``        [31:16]  4.988    0.397   5.385     2.385   0.688   ``g_bank[3].u_pipeline/read_data[18]``
``u_skew_map``     [15:0]   3.700    0.448   4.148     1.148   -0.795  ``u_skew_control/read_data[14]``
``u_skew_map``     [31:16]  3.713    0.435   4.148     1.148   -0.796  ``u_skew_control/read_data[16]``
=================  =======  =======  ======  ========  ======  ======  ==========================================

Times are in ns. The margin is absorbed less the model's 3 ns. Registers are
named without their ``$_DFFE_PP_`` suffix.

Every read path absorbs at least 4.148 ns after the falling edge, 1.148 ns
more than the model's access time. The least is the skew map, whose clock
pin is fed late in the tree. ``report_checks`` on its worst path, in a
session set up as in ``read_margin.tcl``, reads::

   0.525   11.424 v sram_clkbuf_9/X (sky130_fd_sc_hd__clkbuf_16)
   0.000   11.424 v u_skew_map/u_sram/clk1 (sky130_sram_2kbyte_1rw1r_32x512_8)
   0.448   11.873 v u_skew_map/u_sram/dout1[14] (sky130_sram_2kbyte_1rw1r_32x512_8)
   0.000   11.873 v u_skew_control/read_data[14]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_4)
           11.873   data arrival time
   ...
            3.700   slack (MET)

The view's own delay on that path is 0.407 ns before the derate. A late
derate of 2.0 on the SRAM arcs in place of 1.10 would add 0.37 ns and leave
3.33 ns, and the path would still meet setup up to a derate of about 10.

No capturing register is clocked more than 0.691 ns after its SRAM, which
stays below the model's 1 ns hold of ``dout1``. The lags are late against
late, so the common part of the tree cancels.

Simulation
----------

The testbench ran on the top's ``6_final.v`` linked with the lane's
``6_final.v``, with zero-delay kit cells and the SRAM models' own delays.
The monitor found 32 read data registers at each SRAM, all ``sedfxtp`` cells
whose ``D`` is the ``dout1`` net itself.

=============  ======  =======  =======  ===============================================
test           bench   cycles   unknown  register loads (banks 0 to 3, skew map)
=============  ======  =======  =======  ===============================================
workload       PASS    17,076   0        328,512, 321,344, 317,504, 325,376, 16,384
calibration    PASS    40,087   0        588,192, 578,848, 590,016, 603,104, 44,544
saturation     PASS    28,139   0        314,336, 314,208, 314,656, 314,944, 1,024
hist_stall     PASS    15,609   0        40,352, 40,832, 40,928, 40,544, 13,312
reset_min      PASS    9,899    0        68,768, 69,088, 68,512, 67,744, 15,360
range          PASS    9,791    0        86,016, 86,112, 85,760, 85,728, 13,824
bin_pair       PASS    6,846    0        96,768, 96,768, 96,768, 96,768, 1,024
one_lane       PASS    6,508    0        87,488, 89,152, 90,240, 89,664, 2,048
reset_rows     PASS    6,465    0        54,560, 55,328, 55,904, 55,040, 14,336
reset_burst    PASS    5,287    0        44,000, 43,712, 42,944, 43,104, 13,824
dump           PASS    4,686    0        18,240, 18,336, 18,176, 18,016, 37,376
same_bin       PASS    3,895    0        83,968, 16,384, 16,384, 16,384, 512
=============  ======  =======  =======  ===============================================

The first two rows are the check with its defaults, which ended ``SRAM
PASS``. The other ten tests ran in a second call of the runner on the same
build with ``SRAM_TESTS`` naming them, which also ended ``SRAM PASS``. A load
is one register taking ``D`` at one edge, so each read counts 32. Icarus
draws other random numbers than the sign-off simulator, so the cycle counts
differ slightly from sign-off's (17,075 for ``workload`` and 39,849 for
``calibration``).

Faulty input
------------

With ``SRAM_DELAY=6.5`` the runner makes its model copies return ``dout1``
6.5 ns after the falling edge, past the next rising edge, and judges the
margin against 6.5 ns. Every half of every SRAM was then short by 1.113 to
2.352 ns, and both simulations stopped at the first load of the skew map
after reset, in which all 32 registers took an unknown::

   SRAM READ: 7866000, u_skew_map/u_sram dout1[31] at u_skew_control/read_data[31]$_DFFE_PP_, captures x
   SRAM FAIL

What was not run
----------------

The margin was computed at ss only, where setup is worst, and the lag was
not computed at ff. The simulation has no cell or wire delays, so it does
not see the clock tree's skew, which the margin covers.
