..
   ===========================================================================
   r05_south_routing.rst : first routing of both partitions
   ===========================================================================

======================================
r05 to r07 First routing of partitions
======================================

The re-derived outlines of 80.03 x 169.02 um (south) and 169.02 x 80.19 um
(west) placed at 53.0% and 53.1%. The first global route of the south
partition failed. The 539 side-pin nets had to leave the pocket beside the
VNI SRAM through 491 tracks. The VNI SRAM moved 11.3 um into the logic,
facing west, which opened the pocket. Placed slack fell from +86.6 to
+40.9 ps, since the VNI read now travels further.

The first detailed route showed three M4 spacing markers where stacked
SRAMs abutted. A 0.54 um gap between them removed the markers, and the
south output band shrank to 6.84 um.

The clock tree at first hung the VNI SRAM on a gated leaf. SRAMs now join
the nearest register leaf of the clock net they had before the tree.
Hold repair added about 1,750 buffers (south) and 2,450 (west).

==================  ==============  ==============  ==============  ==============
Figure              South, CTS      South, routed   West, CTS       West, routed
==================  ==============  ==============  ==============  ==============
Setup WNS (ps)      +37.4           +25.2           +31.8           +31.0
Hold WNS (ps)       +9.7            +9.1            +9.5            +9.3
Utilization         54.8%           55.3%           55.2%           55.5%
Standard cells      19,562          20,199          --              20,577
==================  ==============  ==============  ==============  ==============

Global routing left an overflow of 103 (south) and 75 (west) after its
repair passes, and detailed routing closed both to 0 violations. The flow's
rule is to start detailed routing only with no overflow, so this is open
for the next round. The routed netlists were proved equal to the RTL.
