Runs
====

Every run of the flow that decided something is listed here, failed ones
too. Slack is at the slow corner (ss_100C_1v60 with maximum RC), hold at the
fast corner, in the func mode, unless the record says otherwise. Area is the
die area. Figures that rest on the SRAMs' typical-only Liberty are
estimates.

=======  ======  ==================  =============  ========  =========  ==========  =========  ==========  ==============
run      level   stage reached       RTL commit     WNS (ns)  TNS (ns)   hold (ns)   overflow   DRC         die (um2)
=======  ======  ==================  =============  ========  =========  ==========  =========  ==========  ==============
lane-1   lane    GDS, sign-off       0acb0d2 (*)    +0.101    0          +0.038      0          0 router    394,786
                 timing and layout
lane-2   lane    GDS, whole          0acb0d2        +0.106    0          +0.028      0          0           391,375
                 sign-off run
top-1    top     global route        d639aa1        -0.12     -2.68      not run     93,851     not run     4,277,718
                 (congested)                        (placed)
lane-3   lane    GDS, whole          8d61516        +0.075    0          +0.059      0          0           391,375
                 sign-off run,
                 SIGNOFF PASS
top-2    top     global route        8d61516        not       not        not run     99,279     not run     4,257,337
                 trial (congested)                  judged    judged
top-3    top     detailed routing    8d61516        +0.073    0          +0.053      38,680     not run     4,706,769
                 not ended                          (flat,               (flat,
                                                    est.)                est.)
lane-4   lane    GDS, whole          8d61516        +0.071    0          +0.062      0          0           391,375
                 sign-off run,
                 SIGNOFF PASS
top-4    top     global route        8d61516        +0.65     0          not run     10,181     not run     4,706,769
                 trial on the                       (placed)             (trial)
                 placed top
top-5    top     GDS, whole          8d61516        -1.36     -440       -0.23       6,180      19,007      4,706,769
                 sign-off run,
                 SIGNOFF FAIL
lane-5   lane    GDS, whole          22a8b2b        +0.137    0          +0.005      0          0           391,375
                 sign-off run,
                 SIGNOFF PASS
top-6    top     global route        22a8b2b        -1.44     -205       not run     1,758      not run     4,706,769
                 trials (not kept)                  (GR est)
top-7    top     global route        22a8b2b        -0.39     -15.4      not run     0          not run     4,706,769
                 trials (not kept)                  (GR est)
top-8    top     global route,       22a8b2b        -1.54     -1,129     not run     0 (first   not run     4,706,769
                 stopped in antenna                 (GR est)                         pass)
                 repair
top-9    top     global route        4079507        +0.89     0          not run     138        not run     4,706,769
                 (did not converge)                 (placed)
top-10   top     global route with   ab7b5dc        -0.006    -0.0       +0.040      66 (first  not run     4,706,769
                 repair and                         (GR est)             (GR est)    pass)
                 antennas (5 left)
top-11   top     GDS, whole          ab7b5dc        -0.994    -1.686     +0.02       66 (first  0           4,706,769
                 sign-off run,                                                       pass)
                 SIGNOFF FAIL
                 (slack, slew,
                 one clock pin)
top-12   top     ECO round after     ab7b5dc        -0.996    not read   +0.012      66 (first  0 router    4,706,769
                 detailed routing,                  (ECO                 (ECO        pass)      (before
                 stopped                            extr.)               extract.)              ECO)
top-13   top     top-11 with one     ab7b5dc        -0.516    -36.35     +0.029      66 (first  0           4,706,769
                 ECO round, whole                   (ECO                 (ECO        pass)
                 sign-off run,                      extr.)               extract.)
                 SIGNOFF OPEN
top-14   top     ECO stage (2        ab7b5dc        -0.098    not read   +0.031      57 (first  0 router    4,706,769
                 rounds); final                     (ECO                 (ECO        pass)
                 report stopped                     extr.)               extract.)
                 (PSM-0069)
top-15   top     top-11 with the     ab7b5dc        +0.185    0          +0.021      66 (first  0           4,706,769
                 ECO stage of                                                        pass)
                 d1cab12 (3
                 rounds), whole
                 sign-off run,
                 SIGNOFF FAIL
top-16   top     top-11 with the     ab7b5dc        +0.162    0          +0.024      66 (first  0           4,706,769
                 ECO of 0648e09                                                      pass)
                 (3 rounds), whole
                 sign-off run,
                 SIGNOFF FAIL
top-17   top     committed flow      ab7b5dc        -0.549    -1.28      +0.046      57 (first  0           4,706,769
                 from top-14's                                                       pass)
                 global route, ECO
                 (2 rounds), whole
                 sign-off run,
                 SIGNOFF FAIL
top-18   top     top-16 with one     ab7b5dc        +0.164    0          +0.023      66 (first  0           4,706,769
                 ECO round of                                                        pass)
                 1d77975, whole
                 sign-off run,
                 SIGNOFF FAIL (rows
                 left on the
                 pending list);
                 repeated: SIGNOFF
                 PASS
top-19   top     ECO round 1;        ab7b5dc        -1.064    not read   -0.122      44 (first  not run     4,706,769
                 router crashed                     (routed,             (routed,    pass)
                 (signal 11)                        ECO                  ECO
                                                    extr.)               extract.)
top-20   top     ECO round 1;        ab7b5dc        -0.294    not read   -0.012      36 (first  not run     4,706,769
                 router crashed                     (routed,             (routed,    pass)
                 (signal 11)                        ECO                  ECO
                                                    extr.)               extract.)
top-21   top     top-20's global     ab7b5dc        -0.269    -1.573     +0.034      36 (first  not run     4,706,769
                 route, ECO of                                                       pass)
                 44c8dcf (3
                 rounds), GDS;
                 sign-off on the
                 timing classes
                 only, SIGNOFF
                 FAIL
top-22   top     make signoff at     ab7b5dc        -0.294    not read   -0.012      36 (first  not run     4,706,769
                 44c8dcf; equal to                  (routed,             (routed,    pass)
                 top-21 through                     ECO                  ECO
                 ECO round 1;                       extr.)               extract.)
                 stopped there
top-23   top     make signoff at     ab7b5dc        +0.122    not read   +0.037      53 (first  not run     4,706,769
                 d7497c1; ECO                       (ECO                 (ECO        pass)
                 round 4 left 3                     extr.)               extr.)
                 slew pins;
                 stopped
top-24   top     make signoff at     ab7b5dc        +0.116    0          +0.030      53 (first  clean       4,706,769
                 e16cf82, GDS,                                                       pass)
                 SIGNOFF FAIL
                 (clocks, record)
top-25   top     top-24 + one ECO    ab7b5dc        +0.109    0          +0.032      53 (first  clean       4,706,769
                 round of 4680a7c,                                                   pass)
                 SIGNOFF FAIL
                 (record)
top-26   top     top-24's routed    ab7b5dc        +0.117    0          +0.022      53 (first  clean       4,706,769
                 database + ECO of                                                   pass)
                 c296851, flat
                 timing passes
top-27   top     make signoff at     ab7b5dc        +0.125    0          +0.022      53 (first  clean       4,706,769
                 c296851 from a                                                      pass)
                 clean checkout,
                 30 checks pass,
                 record renewed
top-28   top     make signoff at     ab7b5dc        +0.125    0          +0.022      53 (first  clean       4,706,769
                 ad1455a from a                                                      pass)
                 clean checkout,
                 SIGNOFF PASS at
                 both levels
top-29   top     clock tree trials   ab7b5dc        +0.089    0          not run     0 (first   not run     4,706,769
                 on 1.0's placement                 (GR)                             pass)
                 at 4 threads,
                 global route
top-30   top     clock tree trials   5bc3c98        -0.138    not read   not run     151        not run     4,706,769
                 on the gated RTL,                  (GR, old
                 global route                       lane views)
lane-6   lane    GDS, sign-off       ce1cd66        not read  not read   not read    0          stale lyt   384,598
                 with a stale                                                                   in build
                 layer map, FAIL
lane-7   lane    GDS, SIGNOFF FAIL   ce1cd66        +0.204    0          +0.039      0          0           391,375
                 (clocks, record)
lane-8   lane    make signoff at     5bc3c98        +0.207    0          +0.034      0          0           391,375
                 1664698, SIGNOFF
                 FAIL (one clock
                 pin 1.09 ps over
                 at tt, record)
lane-9   lane    lane-8 from the     5bc3c98        +0.132    0          +0.064      0          0           391,375
                 tree with 1b6e3ea,
                 SIGNOFF FAIL
                 (record only)
top-31   top     make signoff at     5bc3c98        +0.110    0          not run     0          1 after    4,706,769
                 1664698; second                    (GR)                             first
                 detailed routing                                                    routing
                 stuck at 3 shorts,
                 no verdict
top-32   top     make signoff at     5bc3c98        -0.238    not read   not run     0 (first   4 shorts    4,706,769
                 402ab31; first                     (GR)                  pass)      after first
                 detailed routing                                                    routing
                 held 4 shorts on
                 nets through the
                 banks, stopped
top-33   top     make signoff at     5bc3c98        +0.157    not read   +0.035      0 (first   not run     4,706,769
                 0e9bf84; ECO read                  (GR)                 (ECO        pass)
                 -0.408 ns, round 1                                      extract.)
                 stopped by
                 DRT-0352 after
                 antenna repair,
                 no verdict
top-34   top     make signoff at     5bc3c98        +0.090    0          +0.024      0 (first   0           4,706,769
                 0e9bf84 with                                                        pass)
                 56c2234's ECO,
                 GDS, SIGNOFF FAIL
                 (trunk nets named
                 after their
                 buffers; clock
                 pins; record)
top-35   top     ECO of 8aaca5d on   5bc3c98        +0.229    0          +0.035      0          0           4,706,769
                 top-34's database,
                 GDS, SIGNOFF FAIL
                 (port skew 1.011
                 ns, record)
top-36   top     ECO of 6919c2b on   5bc3c98        +0.152    0          +0.031      0          0           4,706,769
                 top-34's database,
                 GDS, SIGNOFF FAIL
                 (port skew 0.774
                 ns, record)
lane-10  lane    GDS, whole          5bc3c98        +0.132    0          +0.064      0          0           391,375
                 sign-off run,
                 SIGNOFF PASS
top-37   top     GDS, whole          5bc3c98        +0.210    0          +0.030      0          0           4,706,769
                 sign-off run,
                 SIGNOFF FAIL
                 (record)
lane-11  lane    GDS; sign-off's     5bc3c98        -         -          -           0          -           391,375
                 clocks check only,
                 PASS (port skew
                 0.234 ns)
top-38   top     make signoff at     5bc3c98        -         -          -           -          1 (first    4,706,769
                 14aebed with                                                                   pass, 60th
                 98cd8e5's ECO;                                                                 iteration)
                 stopped in the
                 first detailed
                 routing pass
top-39   top     make signoff at     5bc3c98        -         -          -           -          253 (first  4,706,769
                 98cd8e5; stopped                                                               pass, 8th
                 in the first                                                                   iteration)
                 detailed routing
                 pass
top-40   top     make signoff at     5bc3c98        -         -          -           -          1 (first    4,706,769
                 845c87f from                                                                   pass, 40th
                 top-39's global                                                                iteration)
                 routing; stopped
                 in the first
                 antenna reroute
top-41   top     make signoff at     5bc3c98        -         -          -           -          9 (first    4,706,769
                 c3fc1ca from                                                                   pass, 40th
                 top-39's clock                                                                 iteration)
                 tree; stopped in
                 the first antenna
                 reroute
top-42   top     make signoff at     5bc3c98        +0.237    -          -0.097      -          0 (every    4,706,769
                 29bf19e from                       (ECO's               (ECO's                 pass to
                 top-39's clock                     extrac-              extrac-                the ECO)
                 tree; stopped in                   tion,                tion,
                 the ECO's first                    before               before
                 round                              rounds)              rounds)
=======  ======  ==================  =============  ========  =========  ==========  =========  ==========  ==============

(*) lane-1 ran on the lane RTL as it stood just before that commit; lane-2
on the committed RTL.

Records: lane-1 to lane-5 in lane.rst, top-1 to top-28 in top.rst, top-29,
top-30, lane-6 and lane-7 in clock_1_1.rst, lane-8, lane-9, top-31 and
top-32 to top-42, lane-10, lane-11 and the trials drt1, grtest, e2 to e7 and drt22 in release_1_1.rst. Release 1.0's baseline figures are in baseline_1_0.rst, its
SRAM read margins in sram_read_1_0.rst and the calibration-frame power in
power_calibration.rst. Pictures:
lane_place.png (lane-3, placed), lane_final.png (lane-4, routed metals),
top_place.png (top-10, placed), top_congestion.png (top-5, gcells that
overflowed in global routing, in red), top9_congestion.png and
top10_congestion.png (the same for top-9 and top-10) top_final.png
(top-5, routed metals) top11_final.png (top-11, routed metals, from the
flow's final report) top13_final.png (top-13, the same), top15_final.png (top-15, the same), top18_final.png (top-18, the same) and
top21_worst_path.png (top-21, the worst path after the ECO, from the
flow's final report) top24_final.png (top-24, routed metals, from the
flow's final report), top27_final.png and top27_clocks.png (top-27, routed
metals and clock tree, from the flow's final report).
