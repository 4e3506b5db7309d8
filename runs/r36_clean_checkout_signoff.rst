..
   ===========================================================================
   r36_clean_checkout_signoff.rst : partition edge bands, make signoff at a43ab42
   ===========================================================================

===================================================
r36 Partition edge bands and a clean-checkout run
===================================================

Run r35 failed DRC at the top on one pair of V2 cuts, a top via 21 nm
below the V2 array of a partition's edge rail, which stands 9 nm past the
outline that the partition's abstract obstructs. This run keeps the top's
M2 and M3 out of a band one M2 pitch (36 nm) deep along each partition's
bottom and top edges, judges the new layout alone, and then repeats
``make signoff`` from a clean checkout.

1 Edge bands
============

The bands were first made in the top's floorplan. The placer and the tree
builder then saw them too, every stage came out differently, and the
change stage ended with setup at -27.2 ps on the descriptor inputs of
pipe 2, whose partition clock pin the tree had put 20 ps earlier. The
bands therefore go in at the start of the route stage, through a hook of
the route stage (``route_obstruction_script``) that the top alone sets.
Placement and the tree are then those of r35::

   flow: 32 M2 and M3 bands along the partitions' row edges
   flow: 332 pins under 3.0 ps of hold across the levels
   flow: 451 delay cells for hold

A count on the merged GDS, with KLayout, found no top-level V2 cut within
23 nm of a partition's V2 cut, where r35 had the one pair. Sign-off's
checks alone on this layout, each on its own ``--out``, gave the
following lines::

   PASS  slack        72 of 72 items passed, 844 s
   PASS  electrical   19 of 19 items passed, 844 s
   figures: period_ns=0.943 setup_slack_ns=0.007621 hold_slack_ns=0.005261
   PASS  drc          3 of 3 items passed, 5260 s
           note: the deck ran on 611 of the die's 3055 windows; --seed draws others

Flat timing across the levels read +18.7 ps of setup and +2.0 ps of hold,
the latter at ``g_west[6].u_part/u_pipe.cfg_req_valid_q`` at the fast
corner in ``func`` and ``mbist``.

2 Clean-checkout run
====================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` then ran in a
fresh clone at commit a43ab42, with an empty build folder, from 03:37 to
05:36 (1 hour 59 minutes; the DRC run of section 1 shared the cores for
its first hour). The partitions came out byte for byte as in r33, and the
top's layout as in section 1. The three whole sign-off runs ended as
follows::

   SIGNOFF PASS nhr_part_south: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS nhr_part_west: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN nhr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top's DRC passed on the same 611 windows, and its drop stays on the
tool row::

   PASS  drc          3 of 3 items passed, 3622 s
           note: the deck ran on 611 of the die's 3055 windows; --seed draws others
   OPEN  ir           0 of 2 items passed, 4443 s
           fail drop/VDD: 3.2893 % (at most 1.8), 23 mV at g_west[7].u_part (96.51, 420.009) [open: tool: ...]
           fail drop/VSS: 2.9346 % (at most 1.8), 20.5 mV at g_west[7].u_part (96.51, 419.625) [open: tool: ...]

The mutant survivors are those of r33: 97 in both partitions, 95 in the
west one and 108 at the top. The project's checks on the same build gave
the following lines::

   VIEWS-PASS: 1616 arcs in corner order        (each partition)
   scan shift: 4 chains checked                 (each partition)
   INFO reset low at edge 3, high at edge 7, 755 edges checked
   scan shift: 34 chains checked                (top, with the partitions' netlists)
   PASS: 8 channels, widest 11.988 um, limit 12.0 um
   PASS: SLVT share at most 32.0% at every level
   PASS: placed utilization within 53.0 +/- 1.0%; later stages add the tree and repair cells
   VDD    nhr_part_west      3.289   0.426   3.715    4.644  MISS
   VSS    nhr_part_west      2.935   0.456   3.391    4.239  MISS
   FAIL: 4 rail and partition pairs over 3.0% at 1.25 times the power
   flat: VDD    top          1.080 %   7.56 mV,  1.351 % at 1.25 x, at output17234 (183.8970, 445.7700)
   flat: VDD    partitions   1.391 %   9.73 mV,  1.738 % at 1.25 x, at p7_34565 (180.8580, 438.2820)
   flat: VSS    top          1.344 %   9.41 mV,  1.681 % at 1.25 x, at PHY_EDGE_ROW_1657_1_1_Right_12006 (9.9360, 447.6600)
   flat: VSS    partitions   1.589 %  11.13 mV,  1.987 % at 1.25 x, at p7_160893 (15.9960, 436.3920)
   PASS: no setup or hold miss across the levels
   workload     FIGURE latency_cycles 14
   workload     FIGURE lookups_per_pipe_cycle 1.000
   bist         INFO BIST_STATUS 0842108421
   bist_fault   INFO BIST_STATUS 9eef37ace3
   FINAL-SIM PASS: 3 runs

The IR sum fails with the tool row, and ``make signoff`` ended with exit
status 2 for that reason alone. The command's figures went to
``runs/signoff.csv``. ``make handoff`` on the same build took 1 minute
19 seconds, passed every SDC and GDS check, and found the committed
partition views equal to the rebuilt ones byte for byte. ``make
bump-currents-nhr_top`` read 578.0 mA on each rail, with the worst bumps
at 30.1 mA (VDD) and 30.5 mA (VSS) in the short arm's last row.

3 Figures
=========

The figures of r33, r35 and r36 are given in the following table.

==========================================  =====================  =====================  =====================
Figure                                      r33                    r35                    r36
==========================================  =====================  =====================  =====================
Setup, south / west / top (ps)              +29.9 / +14.6 / +5.0   +29.9 / +14.6 / +12.1  +29.9 / +14.6 / +7.6
Hold, south / west / top (ps)               +3.6 / +9.6 / +5.6     +3.6 / +9.6 / +1.9     +3.6 / +9.6 / +5.3
Flat setup / hold (ps)                      +18.7 / +2.8           +18.7 / +1.7           +18.7 / +2.0
Top delay cells for hold                    639                    611                    451
Top cell area (um2)                         2,332.7                2,270.1                2,266.9
Power, top (mW)                             404.8                  404.7                  404.6
Drop, top by sign-off, VDD / VSS            3.49% / 2.97%          3.29% / 2.93%          3.29% / 2.93%
Flat drop at 1.25 x, VDD / VSS              1.72% / 1.96%          1.74% / 1.99%          1.74% / 1.99%
IR sum at 1.25 x, VDD / VSS                 4.89% / 4.28%          4.64% / 4.24%          4.64% / 4.24%
DRC markers beyond stock classes            0                      2 (V2.S.2)             0
Rate, latency (final netlists)              1.000, 14 cycles       1.000, 14 cycles       1.000, 14 cycles
Top verdict                                 OPEN, ir               FAIL, drc; OPEN, ir    OPEN, ir
==========================================  =====================  =====================  =====================

The straps on the bump plan lowered sign-off's top drop from 3.49% to
3.29% on VDD, where the model's midpoint nodes still set the figure. The
flat analysis read slightly more than in r33 (1.74% against 1.72% on VDD
at 1.25 times the power), at the same partition cells. A DRC run with
another seed, on other windows, passed afterwards (r37).

4 Release bars on the partitions
================================

Both partitions' release runs (``signoff run signoff/PART.toml --release``,
own ``--out``) on the build of this run passed, with the record check
comparing each figure with the ``runs/signoff.csv`` that the run wrote::

   SIGNOFF PASS nhr_part_south: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS nhr_part_west: 30 passed; not applicable: frozen, antenna, levels, faults

At the release bars the command scores the top-level bench alone, so the
control survivors there are 97 and 107 to 109 in both partitions and 95 in
the west one, as in r31 and r33. The top's release run was not repeated,
since its open row counts as a failure there (r28).
