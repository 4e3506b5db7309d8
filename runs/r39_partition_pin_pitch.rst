..
   ===========================================================================
   r39_partition_pin_pitch.rst : partition M6 pins at 2.7 um, trial build
   ===========================================================================

===============================================
r39 Partition supply pins at a 2.7 um pitch
===============================================

With every SRAM at its stated power the top's drop check still read
1.92% on VDD against the top's 1.8% share (r38). The worst node is the
midpoint of an M6 pin of pipe 7, because sign-off's analysis draws each
partition pin's current at the pin's midpoint and feeds it over 1.7 and
3.7 um of the 0.288 um pin from the nearest V6 arrays. This run tried
more pin metal on a trial build in a scratch clone, level by level.

1 Width or pitch
================

M6's width table allows 0.032, 0.16, 0.288, 0.416 and 0.544 um, and the
deck wants every V5 cut as wide as the M6 above it (V5.M6.AUX.2). The
kit's LEF builds such bar cuts for a 0.288 um strap alone
(M6_M5widePWR1p152). A floorplan with 0.544 um pins got arrays of
0.024 x 0.032 um cuts from pdngen (``VIA56_8_3_66_58``), which break that
rule, so the pins keep their width and stand at half the pitch: two pairs
in every 5.4 um, 0.096 um apart, which clears the 0.072 um that M6 asks
beside any strap wider than 0.032 um. Each pin then carries half the
current over the same 1.7 and 3.7 um, and the V5 arrays double::

   south   via5_6_216_288_1_4_58_322   1,069 -> 2,109
   west    via5_6_216_288_1_4_58_322     984 -> 1,972

2 Hold at a partition port
==========================

The south partition's trial layout passed every check but one::

   fail hold/func/FF: -0.000953 ns (at least 0), cfg_reply_data[127] to
        u_pipe.u_output_stage.reply_data_q[127]$_DFF_P_/D

The flow read +3.6 ps there. A hold repair in the change stage to 5 ps
added 175 buffers for that one end and left a gcell edge with no free
track, and one to the partitions' 10 ps margin changed 593 nets. The
change stage now gives each end under a block's ``end_hold_margin`` delay
cells in front of its pin, as the top's stage does, and the partitions ask
for 5 ps::

   flow: hold 3.6 ps at u_pipe.u_output_stage.reply_data_q[127]$_DFF_P_/D, 1 x BUFx2_ASAP7_75t_R
   flow: 2 nets routed again after the change

3 Results
=========

The results of the trial build's sign-off runs, each on its own
``--out``, are given in the following table, with the layouts of r38 for
comparison. The partitions' runs were whole and failed only ``rebuilt``
(views/ still held the old pins) and ``record``. The top ran its drop
check alone.

+-----------------------------+------------------+------------------+
| Figure                      | r38, 5.4 um      | r39, 2.7 um      |
+=============================+==================+==================+
| South setup, hold           | +29.9, +3.6 ps   | +24.1, +5.3 ps   |
+-----------------------------+------------------+------------------+
| South own drop, VDD and VSS | 0.26%, 0.25%     | 0.23%, 0.20%     |
+-----------------------------+------------------+------------------+
| West setup, hold            | +14.6, +9.6 ps   | +4.6, +10.0 ps   |
+-----------------------------+------------------+------------------+
| West own drop, VDD and VSS  | 0.43%, 0.46%     | 0.42%, 0.45%     |
+-----------------------------+------------------+------------------+
| Top drop, VDD               | 1.92% (FAIL)     | 1.47%            |
+-----------------------------+------------------+------------------+
| Top drop, VSS               | 1.72%            | 1.34%            |
+-----------------------------+------------------+------------------+

The top's check printed::

   drop/VDD: 1.467 % (at most 1.8), 10.3 mV at g_west[7].u_part (96.51, 421.359)
   drop/VSS: 1.3431 % (at most 1.8), 9.4 mV at g_west[7].u_part (96.51, 420.975)
   note: nothing fails under the pending row nhr_top:ir in signoff 1.6d: remove the row if its fault is mended

The rows ``nhr_top:ir`` and ``ir_sum`` were therefore removed
(commit 3e17f1a).

4 Flat hold
===========

Flat timing of the trial build read +2.9 ps of hold at
``g_west[6].u_part/u_pipe.desc_q[308]`` in ``func`` and ``mbist`` at the
fast corner, below the change stage's 3 ps margin, as r36 read +2.0 ps.
The ends that fall under the margin met it before the stage, and its own
delay cells and routing moved them by up to 1.0 ps, so the stage now aims
its needs at 4 ps. Its result is in the clean-checkout run r40.

5 Not run
=========

The trial top's other checks, DRC among them, were not run. The
partitions' widest width, 0.544 um, was not routed, since its V5 arrays
already break the deck's rule in the floorplan.
