..
   ===========================================================================
   r32_views_and_drop_retry.rst : view corners, drop check, SRAM enable count
   ===========================================================================

=====================================================
r32 View corners, the top's drop check, SRAM enables
=====================================================

Three things were checked on the build of r30 (clean checkout, layouts
byte for byte those of r27) before the clean-checkout run r33.

1 Timing views by corner
========================

A partition's timing view of the fast corner, written in a session that
also holds the slow corner's libraries, takes the slow clock-to-output
times and hides hold misses at the top. ``flow/common/views.tcl`` already
writes each corner in a session of its own, from the views' SDC without
port drivers or loads. The new ``scripts/check_views.py`` now holds every
clock-to-output arc of a partition's three views to fast < typical < slow,
and ``make abstract`` fails without it (commit ef677af). On the views of
r30 it printed these lines::

   views: fast     clock to output   176.9 to   291.5 ps over 1616 arcs     (south)
   views: typical  clock to output   223.3 to   360.6 ps over 1616 arcs
   views: slow     clock to output   304.3 to   503.6 ps over 1616 arcs
   VIEWS-PASS: 1616 arcs in corner order
   views: fast     clock to output   192.1 to   277.8 ps over 1616 arcs     (west)
   views: typical  clock to output   239.8 to   368.1 ps over 1616 arcs
   views: slow     clock to output   323.2 to   527.8 ps over 1616 arcs
   VIEWS-PASS: 1616 arcs in corner order

Given the south slow view in place of the fast one, it failed, and so did
the make target::

   VIEWS-FAIL: 1616 of 1616 arcs are out of corner order
   make: *** [Makefile:307: build/nhr_part_south/views/corner_order.log] Error 1

The top's views and its hold figures are therefore unchanged by this.

2 Drop check at the top
=======================

The drop check ran alone once more on the top's layout of r30 (``signoff
run signoff/nhr_top.toml --only ir``, own ``--out``, command version 1.6d,
commit f1f6356, 25 minutes)::

   OPEN  ir           0 of 2 items passed, 1493 s
           fail drop/VDD: 3.4856 % (at most 1.8), 24.4 mV at g_west[7].u_part (96.51, 420.009) [open: tool: ...]
           fail drop/VSS: 2.9687 % (at most 1.8), 20.8 mV at g_west[7].u_part (96.51, 419.625) [open: tool: ...]
           note: static, with ideal supplies: VDD at the 324 points of power.sources; VSS at the 324 points of power.sources

The figures equal those of r27, r29 and r30. The command's current file
again feeds each M6 VDD strap of pipe 7 at its midpoint through one M6
segment from the nearest M7 via::

   M6,96.5100,403.8090,M6,98.2000,403.8090,3.081e-03
   M6,96.5100,420.0090,M6,98.2000,420.0090,2.899e-03
   M6,96.5100,436.2090,M6,98.2000,436.2090,2.852e-03

The partition current model is unchanged, so the tool row ``nhr_top:ir``
stays, with this run added to its reason, and the row ``ir_sum`` follows
it.

3 SRAM enables under traffic
============================

The partition bench of r31 showed only that an idle pipe enables no SRAM.
A count run was added (commit 29b32cf). The bench places exactly 120 slots
(lookups, and commands with or without a lookup in their slot) whose
address edges all lie in clock edges 600 to 900, and none other that
reaches them. Every SRAM model counts its chip enables in that window and
fails the run unless there are 120, as section 7.4 of the interface
specification states them.

An RTL copy in which every SRAM is enabled whenever any table is selected
for a command (``|| (|cfg_select)`` in place of ``|| cfg_select[k]`` in the
table walk) was built in a scratch folder and run with both benches. It
gave the following results.

==================================  ===================================================
Bench and run                       Result on the RTL copy
==================================  ===================================================
Top-level bench, all 12 runs        BENCH PASS in every run
Partition bench, response           BENCH PASS
Partition bench, idle               BENCH PASS
Partition bench, count              fail: 179 chip enables of the VNI map, expected 120
==================================  ===================================================

The count run therefore catches an enable at a wrong edge in a command's
slot, which no other run sees. It does not check the edge itself: an
enable moved to another edge of the same slot keeps the count and is
caught only through the read data, by the top-level bench. On the
unchanged RTL the count run passed in both partitions, with two seeds
each. The whole sign-off runs of r33 run it as part of the extra bench.
