..
   ===========================================================================
   r16_west_signoff.rst : nhr_part_west sign-off runs
   ===========================================================================

==================================
r16 and r17 nhr_part_west sign-off
==================================

The first whole sign-off run of the west partition, on commit 18b6ba5,
passed every check but one (its other figures were not kept, since the
second run wrote to the same folder)::

   FAIL  clocks       12 of 15 items passed, 517 s
         fail slew/func/TT: 72.334 ps (at most 60), u_pipe.u_flow_hash.hash_q[16]$_DFF_P_/CLK;
         74 of 6019 pins over

The clock leaves were small this time (6 to 18 sinks, 6 to 16 um of wire),
so the cause was not the clustering of r14. Seven BUFx4 leaf drivers in the
crowded band below the SRAM row drove routed nets of up to 31 fF and came
out at 104 to 108 ps of slew at the slow corner. The change stage on the
routed database now gives a leaf driver the strongest clock buffer of the
tree's list (BUFx12f) where its routed output slew at the slow corner passes
80 ps, since the typical corner reads about two thirds of the slow one.
The west partition got seven such changes and 38 nets routed again, with no
global-route overflow and no router violation. The south partition has no
leaf over the bound and did not change.

The second run (r17) passed every check::

   PASS  clocks       15 of 15 items passed, 556 s
   PASS  ir           2 of 2 items passed, 630 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nhr_part_west: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The figures of r17 are given in the following table.

===============================  ==========================
Figure                           Value
===============================  ==========================
Setup slack, every mode          +14.6 ps
Hold slack, every mode           +9.6 ps
Clock slew at typical            34.2 ps at most
Static drop                      0.43% VDD, 0.46% VSS
Power                            50.2 mW
Cell area                        3,651 um2
===============================  ==========================

On the routed netlist, the workload run printed
``FIGURE lookups_per_pipe_cycle 1.000`` and ``FIGURE latency_cycles 14``,
and the BIST fault run read ``BIST_STATUS 9eef37ace3``, the faulty SRAM of
every pipe flagged with its table code.
