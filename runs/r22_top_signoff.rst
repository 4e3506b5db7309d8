..
   ===========================================================================
   r22_top_signoff.rst : whole sign-off run of the top
   ===========================================================================

====================================
r22 Whole sign-off run of the top
====================================

The top of r21 (commit a5e7324, both partitions' signed-off views, netlists
and GDS) went into a whole sign-off run with three times the usual tool
time, on 10 cores, with ``--record``. No row of ``signoff/pending`` named
the top. The run took 2 hours 42 minutes, most of it in DRC, and ended
with SIGNOFF FAIL on the static drop and DRC. These lines are from its
log::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  structure    6 of 6 items passed, 92 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  rtl          6 of 6 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  bench        15 of 15 items passed, 206 s
   PASS  coverage     3 of 3 items passed, 226 s
   PASS  gatesim      22 of 22 items passed, 238 s
   PASS  placement    4 of 4 items passed, 414 s
   PASS  mutants      2 of 2 items passed, 635 s
   PASS  grid         7 of 7 items passed, 2276 s
   PASS  crossings    8 of 8 items passed, 2864 s
   PASS  lvs          7 of 7 items passed, 3091 s
   PASS  parasitics   3 of 3 items passed, 3428 s
   PASS  electrical   19 of 19 items passed, 3429 s
   PASS  slack        72 of 72 items passed, 3430 s
   PASS  corners      14 of 14 items passed, 3430 s
   PASS  power        4 of 4 items passed, 3639 s
   PASS  macros       11 of 11 items passed, 5562 s
   PASS  exceptions   3 of 3 items passed, 7088 s
   PASS  clocks       24 of 24 items passed, 7089 s
   PASS  constrained  26 of 26 items passed, 7091 s
   PASS  sdc          30 of 30 items passed, 7115 s
   FAIL  ir           0 of 2 items passed, 7583 s
           fail drop/VDD: 3.4871 % (at most 1.8), 24.4 mV at g_west[7].u_part (96.51, 420.009)
           fail drop/VSS: 2.9707 % (at most 1.8), 20.8 mV at g_west[7].u_part (96.51, 419.625)
   PASS  routing      6 of 6 items passed, 8219 s
   FAIL  drc          3 of 5 items passed, 9559 s
           fail rule/M5.AUX.3: 54125 of 'M5 may not bend' at (178.93, 64.24) in nhr_top, (179.05, 64.24) in nhr_top, (178.93, 64.28) in nhr_top and 54122 more; stock blocks have none
           fail rule/V5.M5.EN.1: 1 of 'Min. enclosure of V5 by M5 on at least two opposite sides : 11nm' at (375.04, 184.11) in nhr_top; stock blocks have none
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL nhr_top (not signed off): 27 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

Its timing reports give the worst slack in the following table, in every
mode, on sign-off's own extraction with the partitions timed by their views.

=======  ==============  ==============  ==============
Mode     Setup, slow     Hold, slow      Hold, fast
=======  ==============  ==============  ==============
func     +7.4 ps         +33.6 ps        +5.5 ps
shift    +296.3 ps       +33.6 ps        +5.5 ps
mbist    +7.4 ps         +33.6 ps        +5.5 ps
=======  ==============  ==============  ==============

Output hold is at least +50.2 ps and removal at least +49.0 ps, both at the
fast corner. Against r20 on the layout of r19, setup rose from +3.9 ps and
hold from +0.1 ps, the latter from the change stage's own-timing delay cells.

Static drop
===========

The run failed the static drop check::

   FAIL  ir           0 of 2 items passed, 7583 s
           fail drop/VDD: 3.4871 % (at most 1.8), 24.4 mV at g_west[7].u_part (96.51, 420.009)
           fail drop/VSS: 2.9707 % (at most 1.8), 20.8 mV at g_west[7].u_part (96.51, 419.625)

Sign-off's drop analysis puts the 406 mW of the workload on the cells and
on each partition instance, the partitions with the power of their own
runs (49.6 mW south, 50.24 mW west). The three worst nodes of the voltage
file are the west partitions' supply nodes at x = 96.5 um, pipe 7 at
0.6756 V, pipe 6 at 0.6769 V and pipe 5 at 0.6788 V. The top's own rails
around pipe 7 read about 0.6851 V (2.1%), in the far corner of the short
arm, which lies 40 um beyond the last bump row. The flow's own estimate on
the placed layout (r09) had read 1.04% at 356 mW, under a third of this at
88% of the power, and its cause is not known yet. The estimate gives its
layers the kit's resistance per unit length (``set_layer_rc``), while
sign-off sets a sheet resistance for each layer (0.401 ohm a square on M7
to M9). A probe after the run, outside the flow, gave the flow's own
analysis the final layout of r21, each partition its own run's power
(49.6 and 50.24 mW) and sign-off's sheet resistances, which its database
already held: it read 1.19% on VDD and 1.27% on VSS, worst at the same
pipe 7 node. So neither the power nor the resistances explain the gap to
sign-off's 3.49% and 2.97%; the feed points and the layout that each
reads are what is left to compare.

The grid therefore misses its 1.8% share. The row ``nhr_top:ir`` was added to ``signoff/pending``
while the run went on, after the check had already been judged, so the run
failed rather than ending open. What the next grid has to change:

* more feed into the far end of the short arm, where no bump row covers the
  last 40 um, by wider or denser M8 and M9 straps there;
* more connection between the top's straps and each west partition's M6
  supply pins, since the partition nodes sit about 1.4% below the top's
  grid around them;
* the flow's estimate must agree with sign-off's on the same layout before
  it can judge a grid.

DRC
===

The deck ran on 611 of the top's 3,055 windows. It found 54,125 markers of
M5.AUX.3 ('M5 may not bend') and one of V5.M5.EN.1 in the top's own cell,
which stock blocks do not break. A count of the markers by 50 um square
puts them over the elbow and both strips, most in the elbow (5,692 in the
square at 150, 0 um). Each sits at a corner of a 0.12 x 0.046 um M5 pad,
the M5 layer of the via ``VIA45_1_2_58_58`` that the grid places 38,372
times where its M2 rails climb to its 0.12 um M5 straps.

In the database every such pad lies exactly on its strap. In the GDS the
via cell held two M5 rectangles, 0.120 and 0.122 um wide: the west
partition's GDS has a via cell of the same name with a 0.122 um pad, and
the GDS merge read it into the top's cell of that name, so every such via
stood 1 nm out of both edges of its strap. The merge added the shapes of
13 west and 4 south via cells to the top's cells of the same names in the
same way. It now renames a block's via cell that collides with one of the
top's, after the block; the rebuilt top GDS holds one 0.120 um pad in
``VIA_VIA45_1_2_58_58`` and the west one's in
``nhr_part_west_VIA_VIA45_1_2_58_58``, and both partitions' own GDS came
out byte-identical. The top's DRC has not been judged on the new GDS yet,
and the row ``nhr_top:drc`` stays until it has.

The other checks
================

LVS, routing, the grid's structure, levels (both partitions PASS on the
same GDS and RTL), clocks, crossings, electrical limits and the SDC checks
passed. The IR sum script, run on this report and the partitions' of r21,
read 4.89% on VDD and 4.28% on VSS at 1.25 times the power, against 3%.

The bench change that followed this run (a second read of every template,
for mutant 91) was judged by a run of its own at the top with
``--only bench,coverage,mutants``, which passed all three and left
survivors 8 and 108 only, of the classes listed in run r08.
