..
   ===========================================================================
   r38_sram_power_model.rst : SRAM power at stated figures, drop judged again
   ===========================================================================

===========================================================
r38 SRAM power at the stated figures, the drop judged again
===========================================================

Sign-off adds each SRAM's stated read power (``[power.macro_mw]``) to the
power that the SRAM's Liberty view gives. The kit's views give each SRAM
about 3.0 mW on the workload, nearly all of it the clock pin's 1.345 pJ at
each edge, so each 256-word SRAM counted about 5.0 mW and the 128 x 64
about 4.2 mW, where the block specification counts 2.0 mW and 1.2 mW.
Every power, current and drop figure up to r37 carries this. The layouts
of this run were built from an empty build folder at commit 50739da and
equal those of r36 (the same setup and hold figures at both partitions),
and the runs read the configuration of commit ef5d3c9.

1 Cause and fix
===============

A baseline run with the old configuration (``--only timing,power,ir``) on
the south partition gave these lines from ``power/instances.tsv``::

   u_pipe.u_table_walk.u_endpoint.u_macro  fakeram_256x64  0.00285  1.78e-05  0.000129  0.002999
   u_pipe.u_table_walk.u_rewrite.u_macro   fakeram7_128x64 0.00285  1.63e-05  0.000129  0.002998

and ``macro_power_mw=34.151``, which is the 13.2 mW stated for the seven
SRAMs plus 20.95 mW of Liberty power. Sign-off now reads views of the four
SRAMs that ``scripts/sram_signoff_view.py`` writes under ``build/`` from
the kit's views (``make sram-views``). Each leaves out the internal power
groups and the leakage and keeps every other line of the kit's view in
order, and the script fails if a timing group is lost or a power group
remains. On a truncated view it failed with ``braces do not balance``.
The partitions' drop estimate (``flow/common/ir.tcl``) gives each SRAM its
stated figure alone too. With the views, the same layout gives::

   u_pipe.u_table_walk.u_endpoint.u_macro  fakeram_256x64  0.0  1.78e-05  0.0  1.78e-05
   u_pipe.u_table_walk.u_rewrite.u_macro   fakeram7_128x64 0.0  1.63e-05  0.0  1.63e-05
   PASS  goals        3 of 3 items passed
   macro_power_mw/min: 13.278 (at least 13.1)     macro_power_mw/max: 13.278 (at most 13.4)

Each SRAM thus counts its stated 2.0 or 1.2 mW, which sign-off adds, and
the switching power of its read data nets (2 to 18 uW), which it books to
the SRAM as their driver. No timing figure moved, as the following table
shows.

+------------------+------------------+-------------+-------------+-----------------+
| Partition        | Model            | Setup (ps)  | Hold (ps)   | Power (mW)      |
+==================+==================+=============+=============+=================+
| nhr_part_south   | Liberty + stated | +29.946     | +3.646      | 49.599          |
+------------------+------------------+-------------+-------------+-----------------+
| nhr_part_south   | stated alone     | +29.946     | +3.646      | 28.727          |
+------------------+------------------+-------------+-------------+-----------------+
| nhr_part_west    | Liberty + stated | +14.582     | +9.564      | 50.235 (r36)    |
+------------------+------------------+-------------+-------------+-----------------+
| nhr_part_west    | stated alone     | +14.582     | +9.564      | 29.363          |
+------------------+------------------+-------------+-------------+-----------------+

Both whole runs failed only ``record``, whose recorded power is that of
r36.

2 The drop, judged again
========================

The top's drop check then ran alone on the top's layout of r36, on its own
``--out``, with each partition at the power of its own run above
(13 minutes)::

   OPEN  ir           1 of 2 items passed, 774 s
           fail drop/VDD: 1.9233 % (at most 1.8), 13.5 mV at g_west[7].u_part (96.51, 420.009)
           pass drop/VSS: 1.7163 % (at most 1.8), 12 mV at g_west[7].u_part (96.51, 419.625)

The flat analysis, the IR sum and the bump currents followed on the same
reports. The results before and after are given in the following table.
The workload's power falls from 404.6 to 237.6 mW, 5.9 mW of it the top's
own cells.

+-----------------------------------+-----------------+-----------------+
| Figure                            | r36             | r38             |
+===================================+=================+=================+
| Partition power, south and west   | 49.6, 50.2 mW   | 28.7, 29.4 mW   |
+-----------------------------------+-----------------+-----------------+
| Block power, current on each rail | 404.6 mW,       | 237.6 mW,       |
|                                   | 578.0 mA        | 339.5 mA        |
+-----------------------------------+-----------------+-----------------+
| South partition's own drop        | 0.27%, 0.30%    | 0.26%, 0.25%    |
+-----------------------------------+-----------------+-----------------+
| West partition's own drop         | 0.43%, 0.46%    | 0.43%, 0.46%    |
+-----------------------------------+-----------------+-----------------+
| Top, sign-off ir check            | 3.29%, 2.93%    | 1.92%, 1.72%    |
+-----------------------------------+-----------------+-----------------+
| Flat, top's own cells             | 1.08%, 1.34%    | 0.90%, 0.88%    |
+-----------------------------------+-----------------+-----------------+
| Flat, partitions' cells           | 1.39%, 1.59%    | 1.10%, 1.12%    |
+-----------------------------------+-----------------+-----------------+
| IR sum at 1.25 x, worst           | 4.64%, 4.24%    | 2.94%, 2.72%    |
|                                   | (FAIL)          | (PASS)          |
+-----------------------------------+-----------------+-----------------+
| Worst bump, VDD and VSS           | 30.1, 30.5 mA   | 17.4, 16.5 mA   |
+-----------------------------------+-----------------+-----------------+

Drops are VDD then VSS at the workload's power unless marked. The west
partition's own drop does not move, because its worst cell is a clock
buffer (``clkbuf_1_0__f_clk``) whose own current sets it. The IR sum
script printed::

   VDD    nhr_part_west      1.923   0.426   2.349    2.936  ok
   PASS: worst 2.936% at 1.25 times the power, limit 3.0%

The top still misses its 1.8% share on VDD by 0.12 points, at the same
midpoint node of a west partition's M6 pin as before, so the partitions'
pins were changed next (r39).

3 Not run
=========

The top's other checks were not run on this layout, and the drop maps of
the documents were not redrawn from it, since the pins change in r39.
