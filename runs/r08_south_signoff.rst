..
   ===========================================================================
   r08_south_signoff.rst : first whole sign-off run of nhr_part_south
   ===========================================================================

============================================
r08 First whole sign-off run, nhr_part_south
============================================

The routed south partition of commit a4613cb went through a whole run of
the sign-off command in 12 minutes. It passed 24 checks and failed 4. These
lines are from its report::

   PASS  slack        54 of 54 items passed, 190 s
   PASS  lvs          7 of 7 items passed, 238 s
   PASS  drc          3 of 3 items passed, 629 s
   PASS  coverage     3 of 3 items passed, 270 s
   PASS  mutants      2 of 2 items passed, 648 s
   FAIL  structure    5 of 6 items passed, 48 s
         fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input":
         desc_data[329], desc_data[330], desc_data[331], desc_data[332], desc_data[333]
   FAIL  gatesim      20 of 22 items passed, 518 s
         fail synth/test=bist_fault,sram_fault=g_south_3_.u_part.u_pipe.u_table_walk.u_group:
         fails from seed1, seed2, seed3, ones: BENCH FAIL, after: MISMATCH edge 510 pipe 3
   FAIL  ir           0 of 2 items passed, 730 s
         fail drop/VDD: 0.88443 % (at most 0.6), 6.19 mV at clkbuf_4_3__f_clk (19.332, 53.73)
         fail drop/VSS: 0.71771 % (at most 0.6), 5.02 mV at clkbuf_leaf_24_clk (58.914, 51.84)
   ERROR record       0 of 1 items passed, 0 s

The figures of the run are given in the following table.

=========================  =====================
Figure                     Value
=========================  =====================
Setup slack                +25.5 ps
Hold slack                 +9.5 ps
Power                      49.4 mW
Lines, branches covered    100%, 96.1%
Mutants caught             27 of 30, 16 of 20
Cells in synthesis         15,414
=========================  =====================

Structure named the five reserved descriptor bits, which the interface
specification says are ignored. They are now listed under ``[[allow]]``
with that reason.

The bist_fault run failed on both netlists. The SRAM models find the memory
to fault by a part of their instance path, and the netlists rename the
levels between a partition and its SRAMs (``u_u_pipe.u_table_walk...``), so
no memory was faulted while the bench expected one. A pattern is now a list
of path parts separated by ':' and found in order (``g_south[3]:u_group``).
An ``--only bench,gatesim`` run then passed 22 of 22 gatesim items.

The static drop exceeds the partition's 0.6% share on both rails, with the
worst nodes in the middle of the logic between the SRAM columns. The grid is
being redesigned. The record check needs ``runs/signoff.csv``, which is
written with ``--record`` once the figures are stable.

The mutant survivors are listed in the following table with the reason
each one survives. After the bench gained a directed ECMP case, a second
mutant run on the same draw caught 28 of 30 and 16 of 20.

======  ==========================================================  ===========================================
Mutant  Change                                                      Reason, or the test that follows
======  ==========================================================  ===========================================
5       VNI SRAM scan-bypass register bit stuck at 0                observable only through the scan chains
13      MAC rewrite scan-bypass register bit inverted               observable only through the scan chains
6       hash bit 0 stuck at 1 in the ECMP partial products          caught after the directed ECMP case was added
97      read capture also loads on reads of tables 6 to 8           every read of tables 0 to 5 captures again
                                                                    before its reply, and commands are 8 slots
                                                                    apart, so no output sees it
107     chip enable of an idle SRAM stuck at 1                      changes power only
108     rewrite SRAM chip enable stuck at 1                         changes power only
109     ``cfg_rsp_valid`` inverted                                  read data are 0 unless valid, so the top's
                                                                    outputs do not depend on the valid bit
======  ==========================================================  ===========================================
