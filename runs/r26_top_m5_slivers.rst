..
   ===========================================================================
   r26_top_m5_slivers.rst : the top's M5 slivers, two fixes tried
   ===========================================================================

================================
r26 The top's M5 slivers
================================

Run r24 left one DRC marker at the top, V5.M5.EN.1 at (375.04, 184.11)
um, on a VDD M5 sliver 24 nm wide that pdngen draws in the middle of each
channel of the long arm's inner margin. The layout holds five of them
(x = 283.0, 375.0, 467.0, 559.1 and 642.5 um), each from the M6 strap at
y = 184.11 um to the topmost rail piece at y = 184.95 um, which no regular
M2 to M5 stack reaches so close to the notch edge (PDN-0195, PDN-0242).
The deck's sample of windows held one of them. Two fixes were built in a
scratch build from an empty folder, and neither went to sign-off.

Fixes tried
===========

The first fix removed the topmost row pieces of the long arm's inner
margin between the header windows, which hold only tap and edge cells, so
that no rail needs the sliver. The floorplan stage then had no sliver and
a whole grid. The second fix keeps the rows and widens each sliver after
pdngen to a full 0.12 um strap, with the strap crossing's own 1 x 2 V5
array to the M6 strap in place of the sliver's single cut. Its floorplan
stage has no sliver either, and its supply check passes. The first trial
had also shown that simply deleting the slivers with their vias cuts those
rail pieces off the grid (PSM-0069).

Both fixes change the grid or the rows that the placer reads, so placement,
repair and routing all came out differently. The following table gives
each build's route stage and change stage against r21.

=======================  ============  ============  ===========  ==================================
Build                    Setup, route  Hold, route   Cells        Change stage
=======================  ============  ============  ===========  ==================================
r21 (signed-off layout)  +2.6 ps       +2.0 ps       21,076       3 delay cells, +2.5 / +3.3 ps
Row pieces removed       -3.7 ps       -26.4 ps      18,121       4,494 delay cells, stopped
Slivers widened          +3.9 ps       -3.5 ps       18,090       639 delay cells, +3.9 / +5.7 ps
=======================  ============  ============  ===========  ==================================

The widened straps are taken, in ``flow/nhr_top/pdn.tcl``: they keep the
rows, mend the rule at its cause in the grid, and perturb the layout
least. Their change stage timed the routed top flat with the partitions'
final netlists, found 465 pins under 3 ps of hold across the levels and
put 639 delay cells in front of them. It ended with setup +3.9 ps and hold
+5.7 ps, no gcell edge without a free track and no router violation. The layout that they give has not been signed off. Its timing, DRC
and drop need a whole run, and the flat timing and drop analyses need to
run again.
