..
   ===========================================================================
   r33_clean_checkout_signoff.rst : make signoff from a clean checkout at 29b32cf
   ===========================================================================

=================================================
r33 Sign-off of every level from a clean checkout
=================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` ran in a fresh
clone at commit 29b32cf, with an empty build folder, on the 15 cores of
the machine, from 21:44 to 00:16 (2 hours 32 minutes, 1 hour 37 minutes
of it in the top's sign-off run). This commit holds the views' corner
check in ``make abstract``, the four-state reset check in ``make
signoff`` and the partition bench with its count run (r32). Every level's
final DEF and the top's netlist came out byte for byte as in r27 and r30
(top DEF MD5 5710cd20, netlist 406e8e81, south DEF 61916260, west DEF
08bc6688), and the partitions' rebuilt check found their views equal to
the committed ones.

1 Verdicts
==========

The three whole sign-off runs ended as follows::

   SIGNOFF PASS nhr_part_south: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS nhr_part_west: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN nhr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Each partition's bench check ran 15 items, the top-level bench's 12 runs
with the partition bench's response, idle and count runs, and the mutant
check left the control survivors of r31::

   PASS  bench        15 of 15 items passed, 441 s
   PASS  mutants      2 of 2 items passed, 509 s
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
           note: survivor 97 (control): rtl/nhr_cfg_slave.sv:161: bit 0 of a constant inverted in '4'd5: begin', in the logic of u_pipe.u_cfg_slave.capture

The west partition's survivors were 95 and 97, and the top's 108. The top
passed DRC and every other check but the drop, which stays open on its
tool row (r23, r29, r32)::

   OPEN  ir           0 of 2 items passed, 4350 s
           fail drop/VDD: 3.4856 % (at most 1.8), 24.4 mV at g_west[7].u_part (96.51, 420.009) [open: tool: ...]
           fail drop/VSS: 2.9687 % (at most 1.8), 20.8 mV at g_west[7].u_part (96.51, 419.625) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 5618 s
           note: the deck ran on 611 of the die's 3055 windows; --seed draws others
           note: 672308 markers lie in 17 rules that stock blocks break too, and are not judged

The figures that the command wrote to ``runs/signoff.csv`` equal the
committed ones, so the file did not change.

2 Project checks
================

The project's checks on the same build gave the following lines::

   VIEWS-PASS: 1616 arcs in corner order        (each partition)
   scan shift: 4 chains checked                 (each partition)
   INFO reset low at edge 3, high at edge 7, 755 edges checked
   BENCH PASS                                   (four-state reset check)
   scan shift: 34 chains checked                (top, with the partitions' netlists)
   PASS: 8 channels, widest 11.988 um, limit 12.0 um
   PASS: SLVT share at most 32.0% at every level
   PASS: placed utilization within 53.0 +/- 1.0%; later stages add the tree and repair cells
   FAIL: 4 rail and partition pairs over 3.0% at 1.25 times the power
   flat: VDD within 3.0 % at 1.25 x, top cells within 1.8 %
   flat: VSS within 3.0 % at 1.25 x, top cells within 1.8 %
   PASS: no setup or hold miss across the levels
   FINAL-SIM PASS: 3 runs

The IR sum fails because it adds the command's top figure, which carries
the tool row's current model, and its row in ``signoff/pending`` follows
the tool row. ``make signoff`` ended with exit status 2 for that reason
alone.

3 Figures
=========

The figures of r30 and r33 are given in the following table.

==========================================  =====================  =====================
Figure                                      r30                    r33
==========================================  =====================  =====================
Setup, south / west / top (ps)              +29.9 / +14.6 / +5.0   +29.9 / +14.6 / +5.0
Hold, south / west / top (ps)               +3.6 / +9.6 / +5.6     +3.6 / +9.6 / +5.6
Flat setup / hold (ps)                      +18.7 / +2.8           +18.7 / +2.8
Power, south / west / top (mW)              49.6 / 50.2 / 404.8    49.6 / 50.2 / 404.8
Drop, south VDD / VSS                       0.27% / 0.30%          0.27% / 0.30%
Drop, west VDD / VSS                        0.43% / 0.46%          0.43% / 0.46%
Drop, top by sign-off, VDD / VSS            3.49% / 2.97%          3.49% / 2.97%
Flat drop at 1.25 x, VDD / VSS              1.72% / 1.96%          1.72% / 1.96%
IR sum at 1.25 x, VDD / VSS                 4.89% / 4.28%          4.89% / 4.28%
Widest channel                              11.988 um              11.988 um
Placed utilization, south / west            53.6% / 53.8%          53.6% / 53.8%
Rate, latency (final netlists)              1.000, 14 cycles       1.000, 14 cycles
Partition bench runs                        none                   3 of 3 in each
Top verdict                                 OPEN, ir               OPEN, ir
==========================================  =====================  =====================

Nothing else failed. The release bars were applied to the partitions on
this build afterwards (section 4). The top's release run was not repeated,
since the top's layout and open row are those of r28, where it failed on
the tool row alone.

4 Release bars on the partitions
================================

Both partitions' release runs (``signoff run signoff/PART.toml --release``,
own ``--out``) on the same build passed, with the record check now
comparing each figure with ``runs/signoff.csv``::

   SIGNOFF PASS nhr_part_south: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS nhr_part_west: 30 passed; not applicable: frozen, antenna, levels, faults

At the release bars the command scores the top-level bench alone, so the
control survivors there are 97 and 107 to 109 in both partitions and 95 in
the west one, as in r31.
