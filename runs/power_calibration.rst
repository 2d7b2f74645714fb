Calibration-frame power
=======================

This record gives the power at the typical corner of the bench's
calibration test (``+test=calibration`` with ``tests/cases/calibration.*``)
on the final netlists of release 1.0 (commit 75fd366, run top-28 with its
lane of lane-5). Sign-off reports the workload test only. Release 1.1 is
measured on top-35 below, which is not a release run.

The figures come from ``tests/power/run.sh``, which ``tests/README.rst``
describes under Calibration-frame power. Verilator simulates the locked
bench on the top's and the lane's ``6_final.v`` with the kit's functional
models and the SRAMs' PDK models, and the toggles of every cell pin go into
OpenSTA with sign-off's database and tt parasitics of each level. Each lane
is reported on the lane's own database with the activity of its instance,
and the four are added to the top's own standard cells. The SRAM figure
rests on their typical-only model and is an estimate.

Method check on the workload
----------------------------

The same run with ``workload`" comes within 0.15 mW of sign-off's
figures. The lane agrees to 0.01 mW and the top's own cells are 0.12 mW
(0.3%) lower. Sign-off simulates the top's netlist with the lanes' RTL,
and the two activities were not compared pin by pin, so the cause of that
small gap was not traced.

========================  ================  ========  ==========
figure (mW)               sign-off, top-28  this run  difference
========================  ================  ========  ==========
lane (u_lane0)            15.74             15.74     +0.00
top's own standard cells  45.64             45.52     -0.12
block standard cells      108.60            108.45    -0.15
SRAMs (estimate)          31.50             31.44     -0.06
total                     140.10            139.90    -0.20
========================  ================  ========  ==========

Release 1.0, calibration test
-----------------------------

The test runs 39,850 cycles (478.2 us) and ends ``BENCH PASS``. The
workload's 17,076 cycles are given beside it.

===============================  ============  ===========
figure (mW)                      calibration   workload
===============================  ============  ===========
u_lane0                          15.54         15.74
u_lane1                          15.54         15.73
u_lane2                          15.55         15.73
u_lane3                          15.54         15.73
top's own standard cells         44.65         45.52
block standard cells             106.82        108.45
SRAMs (estimate)                 31.44         31.44
total                            138.27        139.90
===============================  ============  ===========

The calibration test takes 1.6 mW less than the workload in the standard
cells. Most of the power is clocking, which does not depend on the test.
OpenSTA's groups for the calibration test are given below. In a lane the
clock tree takes 7.33 mW and the flip-flops 7.98 mW, and at the top 21.6
and 20.8 mW.

===============  ==========  ===========  ==========  ===========
group (mW)       lane, cal.  lane, work.  top, cal.   top, work.
===============  ==========  ===========  ==========  ===========
sequential       7.98        8.05         20.8        21.1
clock            7.33        7.32         21.6        21.6
combinational    0.23        0.37         2.20        2.81
===============  ==========  ===========  ==========  ===========

The lane's groups in the workload are those of its u_lane0 run. By unit,
the calibration test moves little: the lane's correlator takes 2.81 mW
(2.91 mW in the workload), its peak finder 3.06 mW and its event pipeline
1.27 mW. At the top the template takes 7.64 mW, the crossbar 5.13 mW and
the skew control 3.12 mW.

Command
-------

From the repository root, with the build of run top-28 in ``BUILD``::

    POWER_TESTS="workload calibration" tests/power/run.sh $BUILD

The build took 6 to 10 minutes on 3 cores, the two simulations 50 and
110 s, and the ten power sessions about 2 minutes.

Not covered
-----------

The simulation has no delays, so glitches are not counted, as in
sign-off. A cell that Verilator drops because its output has no load gets
OpenSTA's propagated activity: three pins at the top and two in each lane.
Release 1.1 has not been measured. Its build was still running when this
record was written.

Release 1.1 so far, top-35
--------------------------

The same script on top-35 (the ECO of commit 8aaca5d on top-34's routed
database, runs/release_1_1.rst) with its lane of lane-9 (a clean 8-thread
lane equal to lane-9 in every sign-off figure). top-35 failed sign-off on
port skew alone, besides the record, so these figures are not those of a
release.

===============================  ============  ===========  =============
figure (mW)                      calibration   workload     sign-off,
                                                            workload
===============================  ============  ===========  =============
u_lane0                          4.04          4.23         4.23
u_lane1                          4.03          4.22         4.23
u_lane2                          4.05          4.22         4.23
u_lane3                          4.04          4.22         4.23
top's own standard cells         16.03         18.04        18.18
block standard cells             32.18         34.94        35.10
SRAMs (estimate)                 31.44         31.44        31.50
total                            63.63         66.38        66.61
===============================  ============  ===========  =============

Sign-off counts each lane at lane-9's 4.231 mW. Against release 1.0 the
calibration test takes 32.18 mW of standard cells instead of 106.82 mW,
and 63.63 mW with the SRAMs' estimate instead of 138.27 mW.
