dtof_top
========

dtof_top is the pixel skew calibration and histogram engine of a 32 x 24-zone
SPAD direct time-of-flight sensor in sky130. Its documents are listed below.

============================  ==============================================================
document                      content
============================  ==============================================================
Specification                 design, pipelines, calibration, clocking, reset, test, port
                              budgets, floorplan and power
Interface                     ports, word formats, registers, protocols and the outcome of
                              colliding requests, for both levels
Design review                 faults found in the plan, their fixes and the runs that cover
                              them
Integration notes             what chip integration needs to place and connect the block
Pin plans                     every port of the top and of the lane with its edge, layer,
                              position and budget, generated from the final layouts
============================  ==============================================================
