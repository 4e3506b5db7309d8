..
   ===========================================================================
   r44_clean_checkout_signoff.rst : make signoff at 0b39a6c, every level PASS
   ===========================================================================

==============================================
r44 Clean-checkout run of the mended RTL
==============================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` ran in a fresh clone
at commit 0b39a6c, with an empty build folder, from 00:38 to 02:06 (1 hour
28 minutes, 54 minutes of it in the top's sign-off run). The commit holds
the five RTL mends of ec59ccb with their testbench steps, the west
partition's side pins at three tracks a pin (r42), and the pipe scan ports
in the channels as before (r43). The partition layouts came out as those
of the build that ``views/`` was taken from (rebuilt check passed), and the
top's change stage reproduced the channel layout of r43 (+43.3 ps, +5.5 ps
in the flow). The three whole sign-off runs ended as follows::

   SIGNOFF PASS nhr_part_south: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS nhr_part_west: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS nhr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks printed::

   scan shift: 34 chains checked
   PASS: 8 channels, widest 11.988 um, limit 12.0 um
   PASS: SLVT share at most 32.0% at every level
   PASS: placed utilization within 53.0 +/- 1.0%; later stages add the tree and repair cells
   VDD    nhr_part_south     1.446   0.239   1.685    2.106  ok
   PASS: worst 2.106% at 1.25 times the power, limit 3.0%
   flat: VDD    top          0.856 %   5.99 mV,  1.071 % at 1.25 x
   flat: VDD    partitions   0.936 %   6.55 mV,  1.170 % at 1.25 x
   flat: VSS    top          0.750 %   5.25 mV,  0.937 % at 1.25 x
   flat: VSS    partitions   0.919 %   6.44 mV,  1.149 % at 1.25 x
   flat: func slow setup WNS 28.2 ps at g_south[3].u_part/u_pipe.u_table_walk.u_member.u_macro/addr_in[4], worst hold 21.2 ps
   flat: func fast setup WNS 250.1 ps at g_south[4].u_part/u_pipe.cfg_req_valid_q$_SDFF_PP0_/D, worst hold 8.6 ps at g_south[0].u_part/u_pipe.length_q[1][1]$_DFF_P_/SI
   PASS: no setup or hold miss across the levels
   workload     FIGURE lookups_per_pipe_cycle 1.000
   bist         INFO BIST_STATUS 0842108421
   bist_fault   INFO BIST_STATUS 9eef37ace3
   FINAL-SIM PASS: 3 runs

The scan shift simulation passed at every level (4, 4 and 34 chains,
49,690 scan flops at the top) and the four-state reset check printed
``BENCH PASS``. The bench steps of the mends ran in sign-off's bench and
gate-level simulation checks at every level, on the RTL and on the
synthesized and final netlists. The top's mutant 108, a survivor up to
r40, is caught, and 97 (both partitions) and 95 (west) still survive.

Figures before and after are given in the following table, against the
last clean-checkout run r40.

+-----------------------------------+----------------------+----------------------+
| Figure                            | r40 (e2d23c6)        | r44 (0b39a6c)        |
+===================================+======================+======================+
| Verdicts, south, west, top        | PASS, PASS, PASS     | PASS, PASS, PASS     |
+-----------------------------------+----------------------+----------------------+
| Setup, south, west, top           | +24.1, +4.6, +18.3   | +30.4, +23.5, +61.6  |
|                                   | ps                   | ps                   |
+-----------------------------------+----------------------+----------------------+
| Hold, south, west, top            | +5.3, +10.0, +4.2 ps | +8.2, +6.5, +4.4 ps  |
+-----------------------------------+----------------------+----------------------+
| Flat setup and hold               | +11.1, +3.5 ps       | +28.2, +8.6 ps       |
+-----------------------------------+----------------------+----------------------+
| Registers, each partition         | 6,019                | 5,963                |
+-----------------------------------+----------------------+----------------------+
| Power, south, west, block         | 28.7, 29.4,          | 28.6, 29.0,          |
|                                   | 238.1 mW             | 237.4 mW             |
+-----------------------------------+----------------------+----------------------+
| Top's drop, sign-off              | 1.47%, 1.34%         | 1.45%, 1.32%         |
+-----------------------------------+----------------------+----------------------+
| Partitions' own drop, worst       | 0.42%, 0.45% (west)  | 0.24% (south VDD,    |
|                                   |                      | west VSS)            |
+-----------------------------------+----------------------+----------------------+
| IR sum at 1.25 x, worst           | 2.36%                | 2.11%                |
+-----------------------------------+----------------------+----------------------+
| Flat, partitions' cells at 1.25 x | 1.25%, 1.35%         | 1.17%, 1.15%         |
+-----------------------------------+----------------------+----------------------+
| Top's delay cells for hold        | 902                  | 0                    |
+-----------------------------------+----------------------+----------------------+
| Clock pin spread, slow            | 91.3 ps              | 101.3 ps             |
+-----------------------------------+----------------------+----------------------+

The release runs (``--release``) then ran on the same build, one at a
time::

   SIGNOFF PASS nhr_part_south: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS nhr_part_west: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS nhr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The row ``test_pins_at_elbow`` of ``signoff/pending``, which no sign-off
check reads, did not stop them. ``make handoff`` on the same build passed
every SDC and GDS check, and the register latencies of the integration
notes, section 4.3, were read from the timer results of the whole runs.

Not run or not judged here: the DRC deck ran on 611 of the top's 3,055
windows, as sign-off samples them, with no marker outside the classes
that stock blocks break too, and no second sample was drawn on this
layout. Only scan shift is simulated, and the SRAMs have typical-only
views and empty layouts, so every timing, power and drop figure that rests
on them is an estimate. The pipe scan ports are not at the elbow (r43).
