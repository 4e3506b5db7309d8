..
   ===========================================================================
   r15_south_signoff_pass.rst : nhr_part_south signed off
   ===========================================================================

=====================================
r15 nhr_part_south signed off
=====================================

The south partition of commit 18b6ba5, with the tighter clock leaves, went
through two whole sign-off runs. The first passed every check and left only
the record open, and the second, with ``--record``, wrote
``runs/signoff.csv`` and ended::

   PASS  slack        54 of 54 items passed, 158 s
   PASS  gatesim      22 of 22 items passed, 507 s
   PASS  ir           2 of 2 items passed, 607 s
   PASS  clocks       15 of 15 items passed, 616 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nhr_part_south: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The figures of the run are given in the following table.

===============================  ==========================
Figure                           Value
===============================  ==========================
Setup slack, every mode          +29.9 ps
Hold slack, every mode           +3.6 ps
Clock slew at typical            under 60 ps on every pin
Static drop                      0.27% VDD, 0.30% VSS (r14)
Power                            49.6 mW
Cell area                        3,523 um2
Wire length                      183,491 um
===============================  ==========================

Sign-off's gatesim check ran every bench run on the routed netlist, with the
five south pipes as gates. The workload run printed
``FIGURE lookups_per_pipe_cycle 1.000`` and ``FIGURE latency_cycles 14``,
and the BIST fault run, with one SRAM faulted in each of the eight pipes,
read ``BIST_STATUS 9eef37ace3``: done and fail in every pipe, with table
codes 0 to 6 and 4, as the model expects.

The SRAMs have a typical timing view only, derated by 10%, and their power
is Liberty's plus the specification's 2.0 and 1.2 mW, so the slack and drop
figures that rest on them are estimates, as sign-off notes.
