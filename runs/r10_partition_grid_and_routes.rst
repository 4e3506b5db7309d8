..
   ===========================================================================
   r10_partition_grid_and_routes.rst : partition grid rework and clean routes
   ===========================================================================

==============================================
r10 to r13 Partition grid and clean routes
==============================================

The first whole sign-off run of the south partition (r08) read 0.88% of
static drop on VDD and 0.72% on VSS, against the partition's 0.6% share.
The drop map showed 1 to 2 mV across the logic and peaks of 3 to 6 mV in
the rows beside the SRAM halos. Those rows start at the halo edge, where the
nearest M5 strap lies just outside them, so their M1 and M2 rails ended up to
5.3 um from their first via, and the clock buffers there drew through that
dead end. The SRAMs draw 34 of the partition's 49.4 mW.

The router's drop analysis, fed with sign-off's instance powers at the M6
pins, reads about 1.27 times sign-off's figure. On the old placement it
compared these grids.

==============================================  ========  ========
Grid                                            VDD (mV)  VSS (mV)
==============================================  ========  ========
As routed in r06                                7.89      5.85
M5 pitch halved to 2.7 um                       3.30      2.17
Short M5 straps at rail ends                    2.98      3.14
Rail-end straps and M5 straps 0.216 um wide     2.58      2.50
==============================================  ========  ========

The last grid was chosen. Its wider straps and via stacks took M3 and M4
tracks, and with the route stage now failing on any overflow, both
partitions stopped at global routing: the south with 19 edges over at the
mouth beside the VNI map and the slit between the next-hop banks (r10), the
west with 376 tracks in the band below its SRAM row (r11).

The detailed router had filled up to 85% of the M2 tracks and 83 to 96% of
M3 to M5 within a 2.16 um tile on the earlier clean layouts, and had closed
layouts with 75 and 103 tracks of global overflow. The stock reserve of 25%
of every layer therefore held back tracks that it uses. The fixes were:

* Global-route reserves per layer: M2 10%, M3 5%, M4 none, M5 5%.
* An M2 blockage over the 0.53 um slit between the stacked next-hop banks,
  the only place in the bank column where a net could step east.
* The south VNI map 2.7 um further east, widening the mouth to 14 um, with
  40% density caps there and at the VNI map's corner in the input band.
* In the west partition, density caps of 40% at the foot of each SRAM gap
  and of 50% in a 3 um band in front of each SRAM's pin face, where hold
  repair places its buffers, and the rail-end straps removed where a
  regular strap pair already crosses the rows.

A try with a 30 ps hold margin at the clock tree, meant to place the hold
buffers before global routing, added 4,058 buffers in the south partition
and made the first global route worse (23 edges), and was dropped. So was a
pin-face density cap in the south partition, which pushed cells into the
mouth.

Both partitions then routed with no overflow at any global route and no
router violation (r12, r13). The west partition left a hold miss of -4.2 ps
at the slow corner on extracted wires. A change stage on the routed
database repaired it with 626 buffers, moving only new cells and rerouting
the 1,250 touched nets, again with no overflow and no violation.

================  ============  ============  ============  ============
Figure            South, r06    South, r12    West, r07     West, r13
================  ============  ============  ============  ============
Setup WNS (ps)    +25.2         +15.9         +31.0         +10.3
Hold WNS (ps)     +9.1          +6.6          +9.3          +12.3
Global overflow   103           0             75            0
Router markers    0             0             0             0
Utilization       55.3%         55.3%         55.5%         55.6%
================  ============  ============  ============  ============

Both final netlists were proved equal to the RTL, and the scan shift
simulation moved a pattern intact through the four chains of 1,504 and
1,505 flops in each.
