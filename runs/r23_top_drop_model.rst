..
   ===========================================================================
   r23_top_drop_model.rst : why sign-off's top drop is three times the flow's
   ===========================================================================

=============================================
r23 Static drop of the top: partition current
=============================================

Sign-off's drop check ran alone on the top of r21 (``--only ir``, 33
minutes), with the same result as in r22::

   OPEN  ir           0 of 2 items passed, 1992 s
           fail drop/VDD: 3.4871 % (at most 1.8), 24.4 mV at g_west[7].u_part (96.51, 420.009)
           fail drop/VSS: 2.9707 % (at most 1.8), 20.8 mV at g_west[7].u_part (96.51, 419.625)

Its voltage and current files, the layout tool's own analysis of the same
layout with the same powers, sources and resistances, and a flat analysis
of both levels were then compared.

Cause
=====

Three differences were suspected. The feed points were the first. The top's
M9 straps are its supply pins, and a solver that feeds a net over its pins
would make every strap an ideal supply. The layout tool's analysis read
1.21% on VDD both with the pins kept and with them turned into plain wires,
so with a source file it feeds the net at the sources alone. The
resistances were the second. The same table of sheet and cut resistances
(0.401 ohm a square on M7 to M9, 8.2 ohm a V6 cut, 6.3 ohm a V8 cut) went
into every analysis here. Away from the west partitions the two results agree.
Over 36,178 non-filler pins the mean difference is 0.1 mV.

The third difference, how a partition's current enters the top's grid, is
the whole gap. Sign-off's current file shows a current source at the
midpoint of every M6 supply pin shape of every partition, and none
elsewhere::

   M6,92.8000,420.0090,M6,96.5100,420.0090,1.554e-03
   M6,96.5100,420.0090,M6,98.2000,420.0090,2.899e-03

Each of the 15 VDD straps of a west partition runs 169 um across the
partition, and each draws about 4.5 mA into the node at x = 96.51 um. The
nearest M7 straps cross 1.7 and 3.7 um away, so the current flows along
the 0.288 um M6 strap (0.38 ohm a square) from both sides. That alone
costs about 7 mV, and it pulls the top's M7 straps over the partition
down with it. The south partitions' straps are 80 um long and number 32,
so each carries about 1.6 mA and the effect is smaller there. The partition's
own analysis (its sign-off run r21) shows how the current really enters.
The strap at y = 38.697 um passes 7.4 mA into the partition through 35 via
stacks along its length, none of them over 0.52 mA. The layout tool's solver
spreads an instance's current over every node of its pins. It reads
0.6915 V at the pipe 7 node where sign-off reads 0.6756 V. The drop
difference is 15.9 mV, 17.7 mV at pipe 6 and 16.3 mV at pipe 5.

The sign-off model of a hardened partition is therefore unlike the
partition's own current, and the row ``nhr_top:ir`` now starts with
``tool:``.

Analyses of the same layout
===========================

The following table gives each analysis of the layout of r21 at the
workload's power of 406 mW, at the typical corner (0.70 V).

=================================================  ====================================  ========  ========
Analysis                                           Partition current                     VDD       VSS
=================================================  ====================================  ========  ========
Sign-off ir check                                  midpoint of each pin shape            3.49%     2.97%
Flow estimate, ``make ir-nhr_top`` (OpenROAD)      midpoint of each pin shape            3.46%     2.97%
Layout tool's solver, same inputs                  every node of the pins                1.21%     --
Flat, ``make flat-ir-nhr_top``, partition cells    every cell, on its own grid           1.38%     1.60%
Flat, ``make flat-ir-nhr_top``, top's own cells    every cell, on its own grid           1.09%     1.47%
=================================================  ====================================  ========  ========

The flow's estimate now runs in OpenROAD, whose solver sign-off uses, on
the DEF of the chosen stage. It turns the M9 pins into wires and feeds the
net at the 324 feed points of the bump plan. Each partition gets the power
of its own sign-off run (49.6 and 50.2 mW) and the top's cells an activity
of 0.2 (403 mW in all). It agrees with sign-off within 1% on both rails,
so a grid can be judged by it in about ten minutes.

Flat analysis
=============

``scripts/flat_supply_def.py`` writes one DEF with the top's cells and
supply wiring and every partition's cells and supply wiring moved into
place (all eight stand in orientation N, so the move is a shift). Signal
nets are left out. Every cell takes the power of its own level's sign-off
run and every SRAM its stated read power (2.0 or 1.2 mW), 405.9 mW in all.
``flow/nhr_top/flat_ir.tcl`` then feeds each rail at the bump feed points
alone, with the same resistance table, in the layout tool's solver (1.7
million resistors, 23 s a rail). It fails where a rail's worst drop exceeds
3% at 1.25 times the power, or where the top's own cells exceed the top's
1.8% share. With every cell's power raised 2.5 times it failed on both
counts, as it should (VSS 3.67% at the top's cells, 4.01% at the partitions').

The worst VDD node is in pipe 7, 9.65 mV down, and the worst VSS node is
in pipe 7's south-west corner, 11.23 mV up. The top's own worst cells are
at the far end of the short arm, where the last bump row lies 40 um from
the end. At 1.25 times the power the rails read 1.72% and 2.00% against
the specification's 3%, and the partitions add about 0.3% to the top's
grid around them, within their 0.6% share.

What was not done
=================

The grid was not changed in this run. The flat analysis ran in the layout
tool's solver only. OpenROAD's solver, given the same flat DEF, powers and
sources, ended with negative node voltages (a 111% drop on VDD over 4.5
million resistors), so it gave no figure to compare with. The weak spot at the far end of the short arm stays,
and it is what the next grid change would address. The IR sum script still
adds sign-off's top figure to each partition's, so its row ``ir_sum``
follows the tool row.
