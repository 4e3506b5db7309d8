..
   ===========================================================================
   r27_clean_checkout_signoff.rst : make signoff from a clean checkout
   ===========================================================================

==================================================
r27 Sign-off of every level from a clean checkout
==================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` ran in a fresh
clone at commit cd0d9a5, with an empty build folder, on the 15 cores of
the machine. The flows kept their pinned 4 threads and the sign-off
command took 14 cores. The run started at 10:25 and built and signed off
the south partition (sign-off 10:28 to 10:40), the west partition (10:42
to 10:54), the top's flow (10:55 to 11:09) and the top's sign-off (11:10
to 13:28), then ran the project's checks until 13:58. The top's layout is
that of r26, with the widened M5 slivers. Its final DEF and netlist came
out byte for byte as in the scratch build of r26 (MD5 5710cd20 and
406e8e81). The partitions' abstracts and Liberty views came out equal to
the committed ones, which were written from their layouts of r15 and r17.

1 Verdicts
==========

The three whole sign-off runs ended as follows::

   SIGNOFF PASS nhr_part_south: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS nhr_part_west: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF FAIL nhr_top (not signed off): 27 passed; failed: drc; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The partitions passed with the same figures as in r21 and r24. The top
passed every check but two. Its DRC check found no marker in a class
beyond a stock block's, and failed only because the pending row
``nhr_top:drc`` had nothing left under it. Its drop check stayed open on
the tool row ``nhr_top:ir``::

   FAIL  drc          3 of 4 items passed, 7685 s
           fail pending/*: nothing fails under the pending row nhr_top:drc: remove the row
           note: the deck ran on 611 of the die's 3055 windows; --seed draws others
           note: 672308 markers lie in 17 rules that stock blocks break too, and are not judged
   OPEN  ir           0 of 2 items passed, 7958 s
           fail drop/VDD: 3.4856 % (at most 1.8), 24.4 mV at g_west[7].u_part (96.51, 420.009) [open: tool: ...]
           fail drop/VSS: 2.9687 % (at most 1.8), 20.8 mV at g_west[7].u_part (96.51, 419.625) [open: tool: ...]

The row ``nhr_top:drc`` was removed after the run (commit 8063687), and
the top's release run (r28) judges the same build again without it.

2 DRC at the top
================

The deck ran on 611 windows, as many as in r22 and r24, and they again
hold the place of the sliver at x = 375.0 um that carried the one marker
of r24. Its marker list has only rules that stock blocks break there
(V3.M4.AUX.2, V4.M5.AUX.2 and V5.M6.AUX.2 between y = 183.97 and
184.96 um), and none of V5.M5.EN.1. The marker counts of the rules that
the top broke beyond a stock block's are given in the following table.

=================  ============  ============  ============
Rule               r22           r24           r27
=================  ============  ============  ============
M5.AUX.3           54,125        0             0
V5.M5.EN.1         1             1             0
=================  ============  ============  ============

The widened straps of r26 thus mend the rule at its cause. The other four
slivers of the layout of r21 lay outside the sample, and the grid script
widens all five. The router's final check lists 41 spacing violations of
VDD shapes on M4 and M5 against the die's notch edge (y = 185.02 um),
which it does not count (DRT-9916), among them the widened straps at
x = 283.0 and 375.0 um. The deck, which reads the GDS, found none of them
in its windows. The remaining 2,444 windows were not checked.

3 Static drop, the tool row tried again
=======================================

Sign-off's drop check read 3.49% on VDD and 2.97% on VSS, as on the
layout of r21, worst at the midpoint of the M6 VDD straps of pipe 7, where
its model of a hardened partition puts each strap's current (r23). The
row therefore stays a ``tool:`` row, with the flat analysis of both levels
standing in for it.

A grid that puts an M7 strap over that midpoint was considered and not
built. Every VDD and VSS pin shape of a west partition spans the same
169 um, so both rails have their midpoint at x = 96.51 um, and only one
rail's strap can stand there. From the figures of r23 the strap segment
accounts for about 7 mV of the 24.4 mV on VDD, while the M7 and M8 straps
that gather 15 such point currents into one column account for about
9 mV more than the spread current does. Even with no strap segment left,
the model would then read about 17 mV, or 2.5%, against the 12.6 mV of
the 1.8% share. This is an estimate from r23's files, not a run.

4 Timing and power
==================

The top's figures against those of r24, on the layout of r21, are given in
the following table.

==============================  ==============  ==============
Figure                          r24             r27
==============================  ==============  ==============
Setup, slow corner, any mode    +7.4 ps         +5.0 ps
Hold, both corners, any mode    +5.5 ps         +5.6 ps
Power, workload                 405.9 mW        404.8 mW
Placed cells                    21,076          18,729
Wire length                     459,258 um      454,047 um
==============================  ==============  ==============

The worst setup path runs from the port ``desc_valid[3]`` into pipe 3 in
``func`` and ``mbist``, and the worst hold path from the configuration
decoder to a scan input of the template store at the fast corner.

5 Project checks
================

The project's checks ran on the same build, as the following table gives.

=========================  =========================================================  ======
Check                      Result                                                     State
=========================  =========================================================  ======
Scan shift, every level    4, 4 and 34 chains, every bit through                      pass
Channels                   widest 11.988 um of 12                                     pass
SLVT                       0.0% at every level                                        pass
Utilization, placed        53.6% and 53.8%, within 53.0 +/- 1.0%                      pass
IR sum                     4.89% VDD, 4.28% VSS at 1.25 x, sign-off's top figure      fail
Flat drop, both levels     1.38% VDD, 1.57% VSS; 1.96% at 1.25 x; top cells 1.31%     pass
Flat timing                +18.7 ps setup, +2.8 ps hold, every mode, both corners     pass
Final-netlist bench        rate 1.000, latency 14, BIST 0842108421 and 9eef37ace3     pass
=========================  =========================================================  ======

The IR sum fails because it adds sign-off's top figure, which follows the
tool row. ``make signoff`` therefore ended with an error (exit status 2), after every
target had run.

6 Release runs of the partitions
================================

After ``make signoff`` the partitions had their release runs on the same
build, one at a time (``--release``, 10 cores, own ``--out``), which
compare their figures with ``runs/signoff.csv``. Both passed, with the
record check now counted::

   SIGNOFF PASS nhr_part_south: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS nhr_part_west: 30 passed; not applicable: frozen, antenna, levels, faults

``make handoff`` ran on the same build at 11:11, during the top's sign-off
run, and wrote every view. The partitions' LEF and Liberty views equal the
committed ones in ``views/`` byte for byte.

7 Not run
=========

The flow's drop estimate (``make ir-nhr_top``) was not run on this layout.
The DRC deck ran on 611 of the top's 3,055 windows, as sign-off samples
them, and the others were not checked. The top's release run is r28.
