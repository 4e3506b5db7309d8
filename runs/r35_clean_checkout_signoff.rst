..
   ===========================================================================
   r35_clean_checkout_signoff.rst : make signoff from a clean checkout at 4c18fdd
   ===========================================================================

=================================================
r35 Sign-off of every level from a clean checkout
=================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` ran in a fresh
clone at commit 4c18fdd, with an empty build folder, on the 15 cores of
the machine, from 01:49 to 03:20 (1 hour 31 minutes). This commit holds
the top's straps on the bump plan and the change stage's single set of
hold cells a pin (r34). The partitions came out byte for byte as in r33,
and the top's final DEF as in r34 (MD5 84b95583).

1 Verdicts
==========

The three whole sign-off runs ended as follows::

   SIGNOFF PASS nhr_part_south: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS nhr_part_west: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF FAIL nhr_top (not signed off): 27 passed; failed: drc; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top's drop stays on its tool row, with the same midpoint nodes and
lower figures than r33 (3.49% and 2.97%)::

   OPEN  ir           0 of 2 items passed, 2034 s
           fail drop/VDD: 3.2891 % (at most 1.8), 23 mV at g_west[7].u_part (96.51, 420.009) [open: tool: ...]
           fail drop/VSS: 2.9344 % (at most 1.8), 20.5 mV at g_west[7].u_part (96.51, 419.625) [open: tool: ...]

DRC failed on one rule that stock blocks do not break::

   FAIL  drc          3 of 4 items passed, 2716 s
           fail rule/V2.S.2: 2 of 'Min. corner-to-corner spacing between two V2 instances—both with a 5 nm M3 end-cap : 23nm' at (361.37, 11.98) in nhr_top, (361.39, 11.98) in nhr_top; stock blocks have none
           note: the deck ran on 611 of the die's 3055 windows; --seed draws others

2 The V2.S.2 markers
====================

At (361.38, 11.98) um the top routed net ``_02754_`` from M3 down to an
M2 track at y = 11.961 um, through a V2 cut from 11.952 to 11.970 um. Just
above it, at the bottom edge of pipe 3's partition (y = 12.0 um), the
partition's M2 edge rail carries a 1 x 6 V2 array from 11.991 to
12.009 um, so the two cuts stand 21 nm apart where the rule asks 23. The
partitions' GDS show their M1, M2, V1 and V2 reaching 9 nm and their M3
17 nm past the bottom and top edges, the half width of the edge rails,
while the abstract's obstructions end at the outline (they are cut back
there on purpose, so that they do not cover the edge pins from outside).
The top's router thus saw neither the rail's overhang nor its cuts.

A count on the merged GDS, with KLayout, of top-level V2 cuts less than
23 nm from a partition's V2 cuts found this one place in the whole die,
three edge pairs of the same two cuts. The count is a diagnosis only and
is not part of the flow.

3 Project checks
================

The project's checks on the same build gave the following lines::

   scan shift: 4 chains checked                 (each partition)
   INFO reset low at edge 3, high at edge 7, 755 edges checked
   scan shift: 34 chains checked                (top, with the partitions' netlists)
   PASS: 8 channels, widest 11.988 um, limit 12.0 um
   PASS: SLVT share at most 32.0% at every level
   PASS: placed utilization within 53.0 +/- 1.0%; later stages add the tree and repair cells
   FAIL: 4 rail and partition pairs over 3.0% at 1.25 times the power
   flat: VDD    top          1.080 %   7.56 mV,  1.351 % at 1.25 x, at output17234 (183.8970, 445.7700)
   flat: VDD    partitions   1.391 %   9.73 mV,  1.738 % at 1.25 x, at p7_34565 (180.8580, 438.2820)
   flat: VSS    top          1.318 %   9.22 mV,  1.647 % at 1.25 x, at PHY_EDGE_ROW_1635_1_left_Right_11607 (2.1060, 441.7200)
   flat: VSS    partitions   1.588 %  11.12 mV,  1.985 % at 1.25 x, at p7_160893 (15.9960, 436.3920)
   PASS: no setup or hold miss across the levels
   FINAL-SIM PASS: 3 runs

The IR sum fails with the tool row, as in r33. The figures of r33 and r35
are given in the following table.

==========================================  =====================  =====================
Figure                                      r33                    r35
==========================================  =====================  =====================
Setup, south / west / top (ps)              +29.9 / +14.6 / +5.0   +29.9 / +14.6 / +12.1
Hold, south / west / top (ps)               +3.6 / +9.6 / +5.6     +3.6 / +9.6 / +1.9
Flat setup / hold (ps)                      +18.7 / +2.8           +18.7 / +1.7
Power, top (mW)                             404.8                  404.7
Drop, top by sign-off, VDD / VSS            3.49% / 2.97%          3.29% / 2.93%
Flat drop at 1.25 x, VDD / VSS              1.72% / 1.96%          1.74% / 1.99%
Rate, latency (final netlists)              1.000, 14 cycles       1.000, 14 cycles
Top verdict                                 OPEN, ir               FAIL, drc; OPEN, ir
==========================================  =====================  =====================

The record that the command wrote to ``runs/signoff.csv`` in the clone
was not taken, since the top failed. Run r36 bands the partitions' edges
for the top's routing and repeats the run.
