..
   ===========================================================================
   r02_first_placement.rst : first placement of both partitions
   ===========================================================================

=========================================
r02 and r03 First partition placements
=========================================

Both partitions were placed on commit 773fd71 with scan flops swapped in,
the clock gates kept, 5% derates and 28 ps of setup uncertainty. The core
was sized from the synthesized area at 53% and the 169 um height that the
SRAM column needs.

A stand-in netlist before them had missed by -54.7 ps, all of it from
``scan_en`` through its buffer tree of 5,600 loads to the scan-enable pins.
The flow's own SDC leaves ``scan_en`` and ``scan_mode`` free, so that shift
paths are timed and repaired. It now gives them a multicycle of 10 setup and
9 hold cycles, the time of the 10 ns shift clock, with that reason written
beside it. The mode SDCs of sign-off hold both pins by case analysis.

The side pins (configuration, BIST, scan, reset and clock, 561 in all) need
54 um of the west edge on M4, while the SRAM column left 10.8 um free. A
13.5 um input band and the narrow VNI map moved beside the next-hop banks
made room.

=========================  ===============  ===============
Figure                     nhr_part_south   nhr_part_west
=========================  ===============  ===============
Core (um)                  71.93 x 169.02   169.02 x 71.82
Setup WNS, slow (ps)       +72.0            +44.3
Hold WNS, fast (ps)        -9.8             -10.0
Utilization                58.9%            59.1%
Standard cells             16,962           16,752
=========================  ===============  ===============

Placement added 12% of cell area (scan flops, buffers, taps), so both
outlines read 59% against the 53% target. The outlines were derived again
from the placed area (r05): 80.03 x 169.02 um and turned. Hold was left to
the clock-tree stage.
