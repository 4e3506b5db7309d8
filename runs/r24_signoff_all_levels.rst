..
   ===========================================================================
   r24_signoff_all_levels.rst : whole sign-off runs of all three levels
   ===========================================================================

=====================================
r24 Whole sign-off runs of all levels
=====================================

Every level went through a whole run of the sign-off command with
``--record``, one after the other: ``nhr_part_south`` at commit 9618903
and ``nhr_part_west`` at a704499 on 6 cores (23 and 24 minutes), then
``nhr_top`` at a704499 on 10 cores (2 hours 39 minutes). The commits
between them change only documents, a record and scripts that sign-off
does not read. The layouts are those of r21 (top, commit a5e7324)
and r15 and r17 (partitions). Since r22 the flow's route and change stages
check their global routes in a new way, the GDS merge keeps a block's via
cells apart, the bench has a run in scan mode, and the partitions' sign-off
configurations compare the committed abstracts in ``views/``. Every level
was built again from its sources before these runs, and came out byte for
byte as before. A separate build from an empty build folder gave the same
GDS, DEF and netlist at all three levels.

Partitions
==========

Both partitions passed, with the same figures as in r21::

   SIGNOFF PASS nhr_part_south: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS nhr_part_west: 29 passed; not applicable: frozen, antenna, levels, faults, record

The following table gives their figures.

==============  ==========  =========  ============  ============  ===========
Level           Setup       Hold       Drop VDD      Drop VSS      Power
==============  ==========  =========  ============  ============  ===========
nhr_part_south  +29.9 ps    +3.6 ps    0.27%         0.30%         49.6 mW
nhr_part_west   +14.6 ps    +9.6 ps    0.43%         0.46%         50.2 mW
==============  ==========  =========  ============  ============  ===========

The new rebuilt check passed at both (4 of 4 items), so the abstracts in
``views/`` equal the ones that the layout gives.

Top
===

The top's run ended open on the drop and DRC rows of ``signoff/pending``,
with every other check passed::

   PASS  gatesim      24 of 24 items passed, 307 s
   PASS  mutants      2 of 2 items passed, 640 s
   PASS  lvs          7 of 7 items passed, 2913 s
   OPEN  ir           0 of 2 items passed, 4522 s
           fail drop/VDD: 3.4871 % (at most 1.8), 24.4 mV at g_west[7].u_part (96.51, 420.009) [open: tool: ...]
           fail drop/VSS: 2.9707 % (at most 1.8), 20.8 mV at g_west[7].u_part (96.51, 419.625) [open: tool: ...]
   PASS  slack        72 of 72 items passed, 4738 s
   PASS  routing      6 of 6 items passed, 8021 s
   OPEN  drc          3 of 4 items passed, 8938 s
           fail rule/V5.M5.EN.1: 1 of 'Min. enclosure of V5 by M5 on at least two opposite sides : 11nm' at (375.04, 184.11) in nhr_top; stock blocks have none
           note: the deck ran on 611 of the die's 3055 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN nhr_top (not signed off): 27 passed; open: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

Timing, power and the drop are those of r22, as the layout is the same:
setup +7.4 ps and hold +5.5 ps in every mode, 405.9 mW. The bench now has
12 runs, and the gate simulation passed all of them on the synthesized
and the final netlist (24 items). The only mutant that survived at the
top is 108, listed below.

DRC
---

The GDS merge's fix removed every marker of M5.AUX.3, as the following
table gives for the same 611 windows.

=================  ============  ============
Rule               r22           r24
=================  ============  ============
M5.AUX.3           54,125        0
V5.M5.EN.1         1             1
=================  ============  ============

The one marker left is a V5 cut whose M5 is a 24 nm sliver, from y =
183.969 to 184.973 um at x = 375.024 um. The sliver stands in the
floorplan stage's database already, so pdngen made it. The topmost row of
the long arm's inner margin is cut into short pieces between the header
windows, and the VDD rail of each piece (y = 184.95 um) lies too close to
the die edge for the regular M2 to M5 via stacks, which pdngen removes
(PDN-0195, PDN-0242). pdngen then joins each piece to the M6 strap below
by a sliver of M5 in the middle of the channel. The layout holds five of
them, at x = 283.0, 375.0, 467.0, 559.1 and 642.5 um. The deck runs on a
sample of the windows, and the sample held one.

Removing the slivers with their vias after pdngen was tried on a scratch
build. It cut those rail pieces, which hold only tap and edge cells, off
the grid, and the floorplan stage's supply check failed (PSM-0069), as it
should. The fix must therefore change those row pieces or give them a
strap of full width. It needs a new layout and a whole run, and the row
``nhr_top:drc`` names the cause.

Mutant survivors
================

The run in scan mode killed the survivors of the SRAM output bypass (top
8, partition 5 and 13), which it caught on their saved netlists and on two
patched RTL copies. The mutants that still survive at some level are
these, and no port or stated behaviour can see them:

* Top 108 and partition 97 (``nhr_cfg_slave.sv`` line 161) only add a
  capture of the read data register while tables 6 to 8 are read. That
  register feeds the response for tables 0 to 5 only, and each read of
  those tables loads it again at its own capture edge before the response
  leaves. The decoder keeps commands 8 slots apart, so no other command
  reaches the partition in between.
* Partition 109 inverts ``cfg_rsp_valid``. The top uses it only in the
  reply gather, which passes the gathered data or zero, and a partition's
  response data are zero whenever it is not answering, so both choices give
  the same reply. Only the partition's own pin differs, and the bench
  reaches no pin inside the top.
* Partition 107 and 108 keep an SRAM's chip enable on while its lookup leg
  is idle. Reads never change an array, their data go to stages whose
  header is dropped, and configuration and BIST enable the SRAM themselves.
  Neither the interface specification nor the block specification states
  when an SRAM is enabled, so no assertion was added.
* West 95 holds ``pipe_zero`` at 0, which the top already ties to 0 in
  every west partition (pipes 5 to 7).

The project's checks
====================

The project's own checks ran on the same build after the runs, as the
following table gives.

=========================  =========================================================  ======
Check                      Result                                                     State
=========================  =========================================================  ======
Scan shift, every level    4, 4 and 34 chains, every bit through                      pass
Channels                   widest 11.988 um of 12                                     pass
SLVT                       0.0% at every level                                        pass
Utilization, placed        53.6% and 53.8%                                            pass
Flat drop, both levels     1.38% VDD, 1.60% VSS; 2.00% at 1.25 x; top cells 1.47%     pass
IR sum                     4.89% VDD, 4.28% VSS at 1.25 x, sign-off's top figure      fail
Final-netlist bench (r25)  rate 1.000, latency 14, BIST clean and 8 faults flagged    pass
Flat timing                not run again; r21 on the same layout: +18.7 / +5.5 ps     --
=========================  =========================================================  ======
