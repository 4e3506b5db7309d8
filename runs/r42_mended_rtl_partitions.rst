..
   ===========================================================================
   r42_mended_rtl_partitions.rst : partition layouts of the mended RTL
   ===========================================================================

==========================================
r42 Partition layouts of the mended RTL
==========================================

Commit ec59ccb mends five RTL defects. Two change the partition: the SRAM
pin mux masks its command leg while the test leg selects, and the header
builder sends 0 in the reserved byte after the VNI, so the VRF field no
longer travels down the pipe (48 registers fewer) and Geneve's C flag
comes from the option type. Both partitions were built again from
synthesis with the flow of r40.

1 South partition
=================

The south partition went through every stage at the first try. The change
stage read the figures in the table of section 3.

2 West partition
================

The west partition's global route stopped on one gcell edge::

   violation type: Horizontal congestion
        comment: capacity:11 usage:12 congestion:1
        bbox = (66.6900, 5.1300) - (67.2600, 5.7000) on Layer -
   FLOW-FAIL: global route leaves 1 gcell edges over capacity

The nets on that edge run from the side pins on the south edge (the row
then ended at 64 um) east to the output stage and the command register,
for example ``cfg_reply_data[108]`` through its port buffer to
``u_pipe.u_output_stage.reply_data_q[108]``. Every east-bound net from the
side pins passes under the SRAM row, and the edge lies at the foot of the
gap before the endpoint table, just past the end of the pin row. A trial
with M2's reservation at 7% in place of 10% moved the overflow 2.9 um down
the same column (capacity 17, usage 18), and a trial with routability-driven
global placement gave the same placement. The side pins now stand at three
tracks a pin (0.144 um), from 4.14 to 95.82 um, so that the east-bound nets
enter the band along more of its length (commit eec2114). Global route then
left no edge over capacity and detailed route no marker.

3 Results
=========

The flow's figures after the change stage are given in the following
table, with those of r40's layouts.

+------------------------------+-----------------+-----------------+
| Figure                       | r40             | r42             |
+==============================+=================+=================+
| South setup, hold            | +24.1, +5.3 ps  | +25.2, +6.5 ps  |
+------------------------------+-----------------+-----------------+
| West setup, hold             | +4.6, +10.0 ps  | +18.2, +10.1 ps |
+------------------------------+-----------------+-----------------+
| West clock to output, fast   | 192.6 - 280.2   | 212.3 - 311.3   |
+------------------------------+-----------------+-----------------+
| South clock to output, fast  | 177.6 - 280.3   | 181.0 - 291.5   |
+------------------------------+-----------------+-----------------+

Setup and hold in the r40 column are sign-off's figures of r40, whose flow
figures were not kept, and in the r42 column the flow's own. Clock to
output is the range over every port arc of the fast views, in ps. The views were committed in 89b4ab6, and sign-off ran on these
layouts in the clean-checkout run r44.
