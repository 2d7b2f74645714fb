Design review
=============

The plan was reviewed before design work by working concrete cases through
it, and only faults that a failing case could show were kept. Rows 1 to 12
come from the first review, rows 13 to 15 from a second reading of the
plan, rows 16 and 17 from the review of the floorplan changes that the
first top runs called for, rows 20 to 28 from a review of the reworked
bank cluster, in which the reviewer had only the requirements and the
specification's floorplan section, and rows 29 to 31 from a review of the
clock gates of release 1.1, with the requirements and the specification's
Clocking, Reset and Test sections. Every fix is part of the Specification
and the Interface. Test names are testbench runs selected by ``+test=NAME``.
Runs marked planned have not taken place yet.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - After reset nothing wrote the skew map, so the first row loaded unknown
       skews. The bins, the drop count and ``ev*_ready`` went unknown, and a
       large random skew dropped every event.
     - serious
     - The clear writes zero to all 512 skew map words as well as the banks.
       Every ready stays low until it is done.
     - ``reset_burst``, four-state simulation after reset (tests/xprop)
   * - 2
     - Peak exponents were kept per bank. A pixel with bins 20 to 23 at 1000,
       3000, 2000 and 400 scaled to 250, 187, 250 and 200, so the true peak
       became a dip and the lag moved by more than a bin.
     - serious
     - Every response carries the largest of the four banks' exponents for the
       pixel.
     - ``calibration``
   * - 3
     - In frames cal, normal, cal the normal frame converted and cleared the
       sums. The second calibration frame got a zero template, a 17-way tie
       and a 0/0 fit, and every skew drifted. A dead pixel drifted the same
       way.
     - serious
     - Sums add and convert only in calibration frames, and the template is
       valid only when non-zero. The skew stays unchanged when the largest
       count, the largest sum or the fit denominator is zero, and it
       saturates.
     - ``calibration``
   * - 4
     - The template copy sat behind the correlator clock gate, which is closed
       at row start and was closed in reset. The copy never loaded and the
       gated registers never reset.
     - serious
     - The template copy is on the ungated clock with a load enable. The gate
       is open while the lane is in reset.
     - ``calibration``, ``reset_min``
   * - 5
     - ``rst_n`` fell in mid-cycle during a burst. A ready from a synchronously
       reset register stayed 1 to the next edge, so a word was taken in reset
       and lost, and a command data word in flight was later decoded as a
       header.
     - serious
     - ``ev*_ready`` and ``cmd_ready`` are gated by the synchronised reset,
       which asserts asynchronously. A reset drops a partly received packet.
     - ``reset_burst``
   * - 6
     - Both sides register the lane ports, so the flow-control loop takes four
       cycles. A two-entry skid buffer lost items or halved the rate, so one
       lane could not take an event per cycle and a calibration row took over
       1000 cycles.
     - serious
     - Credit flow control with four-entry receive buffers on every crossing
       between top and lane.
     - ``one_lane``, ``calibration`` (cycles per row printed)
   * - 7
     - A 2 ns lane output budget could not hold the clock-to-output of
       ``sdfxtp_1`` at ss, the port buffer and the skew inside the lane with
       0.36 ns uncertainty and 5% derate.
     - serious
     - About 4 ns inside the lane for outputs and 3 ns for inputs, counted
       from the mean clock arrival.
     - lane sign-off timing at ss (run lane-1: setup +0.101 ns), flat
       timing across both levels (tests/flat, run top-28: lane ports at
       least +1.471 ns setup at ss and +0.079 ns hold at ff)
   * - 8
     - An event at -1/32 bin lost the 15/16 that belongs in bin 0.
     - minor
     - Only the part outside bins 0 to 63 is dropped. The event counts as
       dropped only when no part lies in range.
     - ``range``
   * - 9
     - An event whose column belongs to another lane took another pixel's
       skew.
     - minor
     - The event is dropped and counted.
     - ``range``
   * - 10
     - The plan misplaced the ``addr1`` pins and the ``addr0``, ``csb0`` and
       ``web0`` pins of the banks.
     - minor
     - Floorplan text corrected. The vertical arm of the cross is sized for
       eight address bits per bank.
     - global route congestion of the top (run top-1: overflow open)
   * - 11
     - With every event on one pair of bins, two banks carry every update, so
       the rate is exactly the bank limit and the plan's claim of headroom was
       false.
     - minor
     - Claim removed. Arbitration is work-conserving.
     - ``bin_pair`` (rate printed)
   * - 12
     - 18,000 cells of 12 um2 at 50% give a core of 657 um, not 680 um.
     - minor
     - The outline is taken from the first synthesis.
     - first lane synthesis and floorplan (runs lane-1 and lane-2)
   * - 13
     - A block reset in mid-row left a TDC stream one row out of step. A
       source that was not reset delivered the rest of its old row, and that
       row's row-end word closed the next row for its lane.
     - serious
     - Interface rule that after a block reset every stream discards its
       unfinished row and restarts at the next commanded row.
     - ``reset_rows``
   * - 14
     - The rounding of the parabolic fit was not specified. Floor rounding
       biases the refined lag by -1/32 bin, which moves a converged array by
       about 1/288 bin per calibration frame after the one-frame template lag,
       a whole bin after some 290 calibration frames.
     - serious
     - Round to nearest with halves away from zero.
     - reference model drift check (``model/drift_check.py``)
   * - 15
     - ``hist_valid`` was not gated by reset. If reset reached the data
       registers before the valid register, the packetizer took a corrupted
       word.
     - serious
     - ``hist_valid`` is gated by the synchronised reset like the readies.
     - ``reset_min``, with ``rst_n`` falling while the final word is stalled
   * - 16
     - With every lane pin on the inner edge, the crossbar ports of
       ``u_lane3`` and ``u_lane2`` faced a bank across the 30 um plain
       channel. The channel holds about 65 met2 and 32 met4 tracks, less the
       grid, for 182 crossbar nets of each lane.
     - serious
     - The crossbar ports lie on the lane's south edge at its east end, which
       in every placement faces the band between two lanes. Row pieces in
       the plain channels are removed, so that they carry wires only.
     - lane-3, top global routing (runs top-2 and top-3)
   * - 17
     - In a die of 2386 x 1792 um the horizontal arm between the banks was
       100 um high and the write strips 80 um. The crossbar, the bank
       pipelines and the lanes' buses meet there, and global routing
       overflowed over the whole bank cluster (99,279 in run top-2).
     - serious
     - Horizontal arm of 160 um and write strips of 90 um, which brings the
       die to 2504 x 1880 um, the planned size. The vertical arm widens with
       the 4:3 width.
     - top global routing (run top-3), which still overflows, 91% of it
       over the northern lanes and the banks; open
   * - 18
     - The skew ports lay in each lane's crossbar corner. For ``u_lane0`` and
       ``u_lane1`` that corner is south of the lane, while the skew map
       controller sits north of the upper banks, so 71 skew nets a lane had
       to pass the 30 um gap between the lane and the upper bank. Global
       routing took them straight over the lanes, where a gcell has no
       vertical track (run top-3).
     - serious
     - The skew ports move to the lane's east edge, below the scan ports, so
       that a northern lane faces the skew map's column with them.
     - lane-4, top global routing (run top-4)
   * - 19
     - With the skew ports moved, global routing of the top still overflowed
       by 10,181, most of it where the south edge of ``u_lane0`` or
       ``u_lane1`` meets the upper bank. The 30 um plain channel there is the
       only short way between the band beside the lanes and the skew map's
       column, and about 117 nets used it: crossbar buffers, scan, template
       and command nets.
     - serious
     - 60 um between each lane and its banks, with rows and logic, taken
       from the vertical arm of the cross. The lane prefixes of the scan
       chains follow a nearest-neighbour path.
     - top global routing (run top-5)
   * - 20
     - The channel table came from a global routing trial and had no cut
       through the 55 um strip between the lower banks and the keep-out
       halo, where 21 write-side pins of each lower bank can only be reached.
     - moderate
     - Cuts through the strip on both sides of the halo; the table is
       regenerated from the run as built.
     - ``flow/top/channels.tcl`` on run top-8
   * - 21
     - The SRAM's read data comes after the falling edge, but its only
       Liberty is typical (0.34 to 0.48 ns from ``clk1``), while its
       behavioural model waits 3 ns and drives ``dout1`` unknown 1 ns after
       each rising edge. At the slow corner the half cycle could be used up,
       and timing with the 10% derate would not show it.
     - serious
     - The margin is measured on the built top. At ss every read path
       absorbs at least 4.148 ns after the falling edge, against the model's
       3 ns. A late derate of 2.0 on the SRAM arcs would leave the worst
       path 3.33 ns of slack. A gate-level run with the model's delays fails
       when a read data register loads an unknown. The figures rest on the
       typical view and remain estimates, as the integration notes say.
     - SRAM read path check (tests/sram), run top-28: PASS, no unknown
       load in ``workload`` and ``calibration``. It fails with a model that
       answers after 6.5 ns.
   * - 22
     - The die tables still gave the first plan's sizes (2490 x 1867.5 um,
       a keep-out of about 498 x 234 um) and did not add up to the built die.
     - minor
     - Both stacks restated from the floorplan script's values, margins
       included, with the keep-out at 500.85 x 234.94 um.
     - top floorplan check (``flow/top/check_plan.tcl``), run top-8
   * - 23
     - The text put the blockages on the keep-out alone, while the
       requirement keeps cells and signal routing out of the halo as well.
     - minor
     - The blockages already cover keep-out and halo; the text says so.
     - layout check (``tests/layout``), run top-8
   * - 24
     - The text said the whole write port faced the vertical arm, put
       ``addr0[0]`` on the west edge, gave the loop as 397.5 um, and counted
       nine read address nets in each gap.
     - minor
     - Corrected: ``addr0[7:1]``, ``csb0`` and ``web0`` face the arm, the
       write data faces the strip at its end, the loop runs 0.65 to 1.0 mm,
       and four pins a bank face a gap.
     - specification, floorplan section
   * - 25
     - ``addr1`` is driven from arbitration without a register, and on the
       upper banks ``addr1[3:1]`` and ``csb1`` land in the gap beside the
       northern lane's corner.
     - moderate
     - Kept, because the bank pipeline's latency is part of the update
       budget. The gap cuts count these nets, and sign-off timing covers the
       path at ss.
     - channel table and sign-off timing, run top-8
   * - 26
     - The channel table counted met5 at full pitch and listed met1 and met3
       over a macro, where only met5 is free.
     - minor
     - The text states how tracks are counted and that only met5 is free
       over a macro.
     - specification, floorplan section
   * - 27
     - The quarter turn was rejected for the supply ring alone, although a
       macro grid could lay straps on the turned ring.
     - note
     - The main reason is stated: a turned bank adds 164.6 um to the centre
       column and about 19% to the die.
     - specification, floorplan section
   * - 28
     - The 60 um between a lane and its banks is called a space with logic,
       but the plan named none.
     - note
     - The cells placed there are counted from the placed top.
     - run top-8
   * - 29
     - The port comparison starts both copies from all-zero registers, so it
       cannot see a gated group that misses its reset. With ``!top_rst_n``
       taken out of the accumulate gate's enable, the update buffers keep
       their heads through a reset. The twelve runs of the port comparison
       and three random runs from a zero start with 47 resets all pass,
       while from a random start ``ev*_ready`` differs from release 1.0 at
       6.768 us, in the first row.
     - moderate
     - No RTL change. A random run (tests/review) drives both copies
       with legal traffic: frames with and without calibration, register
       writes, dumps, read-out stalls and resets of 4.2 to 13.8 cycles at
       any phase. It runs from a zero start with the gate checks, and from a
       random start in which each copy draws its own registers and SRAM
       words, where ``hist_data`` is compared while ``hist_valid`` is 1.
     - tests/review on this release's RTL: PASS, 30 runs of 300,000 cycles,
       1,871 packets, 824 rows with calibration and 1,616 resets. FAIL with
       the enable above in both random-start runs.
   * - 30
     - The Interface still resets the gated registers by the fourth edge and
       names only the correlator gate, while the specification's Reset
       section resets every gated group with a reset at the third edge.
     - minor
     - The Interface's minimum reset pulse is restated to match.
     - Interface, minimum reset pulse
   * - 31
     - In capture, ``scan_en`` falls after the last shift edge and must
       reach the ``SCE`` pin of all 24 gates before the capture edge. No
       mode times that change, because func holds ``scan_en`` at 0, shift
       holds it at 1 and the top's flow takes it out of setup. A gate that
       still sees 1 passes the capture edge, and its group captures whatever
       its enable. This affects test only, never mission mode.
     - minor
     - The test program holds ``scan_en`` low for one shift period (50 ns)
       before the capture edge, which the Test section is to state.
     - not checked
