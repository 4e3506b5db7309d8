..
   ===========================================================================
   r09_top_placement.rst : top placement with partition views
   ===========================================================================

=========================================
r09 Top placement with partition views
=========================================

The top of commit 16c8d4d was placed on its L outline (649.1 x 465.6 um,
arms 185 um deep) with the south partition's view from its placed stage and
a stand-in west view of the same outline. The runs before it decided the
following.

Synthesis stopped on the test access port's flops with an asynchronous
reset, which the partitions bar because no scan flop has one. The top
allows that flop, and the 77 registers on ``tck`` (the TAP and the done
synchronizer) stay out of the scan chains. The TAP is tested through its
own pins.

With every scan pin at the elbow, the worst paths ran from pipe 7's scan
ports 400 um away (+30.2 ps). Each pipe's scan pins moved into the channel
beside its partition, and placement reached +94.0 ps.

Buffering every port then dropped the slack to -698.8 ps. The 7,125 port
buffers were legalized far from their ports, because the pin windows had no
rows. Input buffers now stand in a band of six rows at the die edge and
output buffers in the inner margin, widened from 2 to 4 um, so every buffer
sits within 1.52 um of its port. The grid's obstructions stop half a row
short of each window, after a band rail without a strap via had read 4.08%
of static drop on VSS.

The static drop estimate put the worst node of both rails at pipe 7's
partition, 33 um beyond the last bump row of the short arm. The grid
changed as the following table shows. The power is an estimate: 43.7 mW a
partition (SRAMs at 2.0 and 1.2 mW and 30.5 mW of logic) and 5 mW of top
cells, 355 mW in all.

================================  ==========  ==========  ==========  ==========
M8 and M9 straps                  VDD, typ    VSS, typ    VDD, slow   VSS, slow
================================  ==========  ==========  ==========  ==========
1.6 um at a 10 um pitch           1.54%       1.74%       1.91%       2.14%
1.5 um at a 5 um pitch            1.04%       1.07%       1.28%       1.31%
================================  ==========  ==========  ==========  ==========

The final placement met the slow corner by +58.2 ps (TNS 0) and held +5.7 ps
at the fast corner with ideal clocks, at 36.7% utilization. The worst paths
run from the command register at the elbow through about ten repeaters to
pipes 4 and 7, the far ends of the arms. Global routing used 7.67% of the
tracks, with the tightest spot at 120% of its adjusted capacity beside pipe
1's side pins. The early sign-off run on the placed database passed all five
of its checks. Nothing of the west partition's own timing was judged there,
because its view was a stand-in.
