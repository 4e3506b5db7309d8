..
   ===========================================================================
   r14_south_signoff.rst : second whole sign-off run of nhr_part_south
   ===========================================================================

=============================================
r14 Second whole sign-off run, nhr_part_south
=============================================

The south partition of commit ef397c0, with the reworked grid and the clean
routes of r12, went through a whole sign-off run in 10 minutes. It passed
25 checks, failed 2, and left the record open. These lines are from its
report::

   PASS  slack        54 of 54 items passed, 138 s
   PASS  gatesim      22 of 22 items passed, 466 s
   FAIL  clocks       12 of 15 items passed, 495 s
         fail slew/func/TT: 88.508 ps (at most 60), u_pipe.u_output_stage.reply_data_q[8]$_DFF_P_/CLK;
         127 of 6019 pins over
   FAIL  ir           2 of 3 items passed, 611 s
         fail pending/*: nothing fails under the pending row nhr_part_south:ir: remove the row
   OPEN  record       0 of 1 items passed, 0 s

The static drop now passes at 0.275% on VDD and 0.298% on VSS against the
0.6% share, worst at the MAC rewrite SRAM, so the pending row that the
failure names is removed. Power is 49.2 mW, setup slack +24.0 ps and hold
slack +2.5 ps.

The clock slew at the typical corner reached 88.5 ps on 127 register clock
pins. The reply registers of the output stage, 146 flops spread over the
pocket and the column beside the next-hop banks, hang on 22 leaf nets, the
largest with 41 sinks on one BUFx8 driver. The tree builder had clustered
up to 64 pins to a leaf and aimed at 37.5 ps, and the routed leaves, which
detour round the crowded pocket, came out far slower. The partitions' tree
now takes a sink slew aim of 40 ps, clusters of at most 24 sinks and a
cluster span of at most 20 um.
