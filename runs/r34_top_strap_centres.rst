..
   ===========================================================================
   r34_top_strap_centres.rst : top straps on the feed points, hold cells
   ===========================================================================

===============================================
r34 The top's straps on the bump plan's points
===============================================

The M8 and M9 straps of the top stood 0.75 um west and south of the bump
plan, so that every feed point lay on the east edge of its M9 strap. The
grid script gave pdngen a strap's edge as its offset, where pdngen takes
the centre line. The floorplan step's check counted a point on the edge
as on the strap. This run moves the straps onto the plan, makes the check
ask for the centre line, and judges the new top layout at the change
stage, by flat timing and by sign-off's slack and electrical checks alone
(own ``--out``). The partitions were rebuilt from an empty build folder
and came out byte for byte as in r33.

1 Grid and check
================

``flow/nhr_top/pdn.tcl`` now passes each rail's centre line as the offset
of the M8 and M9 straps, and the drop estimate and the flat analysis put
their sources on the feed points themselves. The check in the floorplan
step accepts a feed point only within 5 nm of a strap's centre line. Run
with the old offsets, the floorplan step failed::

   FLOW-FAIL: 324 feed points of VDD lie on no M9 strap centre line of it: {M9 18.750 19.667} ...

With the new offsets it passed::

   flow: 324 feed points of VDD on its M9 strap centre lines
   flow: 324 feed points of VSS on its M9 strap centre lines

The first straps of each rail now have their centre lines at 3.75 um (VDD)
and 6.25 um (VSS) on both layers. The VDD strap at the east end of the
long arm, which stood at x = 648.0 um, would now cross the die edge at
649.084 um and is left out, so the last VDD strap there stands at
643.75 um. No feed point lies east of 631.25 um.

2 Hold cells counted twice
==========================

On the new layout the change stage ended with setup +2.7 ps and hold
+3.3 ps, but sign-off's slack check failed on one input path::

   fail setup/func/SS: -0.005089 ns (at least 0), desc_valid[7] to g_west[7].u_part/desc_valid; 1 of 7962 endpoints miss

The path held four delay cells in front of the partition pin, where its
largest need called for two. The change stage collects hold needs from
flat timing, which names a pin as the database does
(``g_west\[7\].u_part/desc_valid``), and from the top's own timing, which
names it as the timer does (``g_west[7].u_part/desc_valid``). The two
names were two keys, and each took its own delay cells. 473 of the 518
pins took two sets, 1,142 cells where 611 cover every need. The same fault
is in the layout of r33 and the release. Built again from commit f0af791,
that top gave the r33 DEF byte for byte, with 140 of 465 pins padded
twice, 639 cells where 499 would do. That layout passed sign-off at
+5.0 ps of setup.

``flow/nhr_top/eco.tcl`` now takes each need to the timer's name of its
pin and keeps the largest need for each pin and corner before it inserts
cells::

   flow: 991 hold needs on 518 pins
   flow: 611 delay cells for hold

3 Figures
=========

The figures of r33 and of the two builds of this run are given in the
following table. Flat timing is the project's script on the flow's
extraction. Sign-off's figures come from ``--only slack,electrical``.

====================================  ===============  ===============  ===============
Figure                                r33              r34, cells       r34, one set
                                                       counted twice    a pin
====================================  ===============  ===============  ===============
Delay cells for hold                  639              1,142            611
Change stage, setup / hold (ps)       +3.9 / +5.7      +2.7 / +3.3      +13.1 / +3.3
Sign-off setup, worst mode (ps)       +5.0             -5.1             +12.1
Sign-off hold, worst mode (ps)        +5.6             +1.9             +1.9
Sign-off electrical                   pass             pass             pass
Flat setup / hold (ps)                +18.7 / +2.8     +18.7 / +2.7     +18.7 / +1.7
====================================  ===============  ===============  ===============

The worst sign-off hold of the new layout is +1.86 ps at the fast corner,
on the scan path from ``u_cfg_decoder.cmd_data[61]`` to
``u_cfg_decoder.request[74]``, in every mode. The flow's extraction had
put it above the change stage's 3 ps margin. The worst flat hold is
+1.7 ps, at ``g_west[5].u_part/u_pipe.desc_q[239]``. Both are met, with
less margin than in r33.

The DRC, drop and every other check of the new layout were not run here.
They run in the whole sign-off of r35.
