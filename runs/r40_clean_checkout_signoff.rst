..
   ===========================================================================
   r40_clean_checkout_signoff.rst : make signoff at e2d23c6, every level PASS
   ===========================================================================

==============================================
r40 Clean-checkout run, every level signed off
==============================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` ran in a fresh clone
at commit e2d23c6, with an empty build folder, from 14:25 to 15:48 (1 hour 23 minutes, 53 minutes of it in the top's
sign-off run). The
commit holds the SRAM views without Liberty power (r38), the partitions'
M6 pins at a 2.7 um pitch, the delay cells at partition ends under 5 ps of
hold and the top's flat hold needs aimed at 4 ps (r39). The layouts came
out byte for byte as those of the trial build of r39 (the same final DEFs
at all three levels). The three whole sign-off runs ended as follows::

   SIGNOFF PASS nhr_part_south: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS nhr_part_west: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS nhr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's drop check, open since r22, passed::

   PASS  ir           2 of 2 items passed, 2860 s
           drop/VDD: 1.4671 % (at most 1.8), 10.3 mV at g_west[7].u_part (96.51, 421.359)
           drop/VSS: 1.3431 % (at most 1.8), 9.4 mV at g_west[7].u_part (96.51, 420.975)

and the project's checks printed::

   PASS: 8 channels, widest 11.988 um, limit 12.0 um
   PASS: SLVT share at most 32.0% at every level
   PASS: placed utilization within 53.0 +/- 1.0%; later stages add the tree and repair cells
   VDD    nhr_part_west      1.467   0.423   1.890    2.363  ok
   PASS: worst 2.363% at 1.25 times the power, limit 3.0%
   flat: VDD    top          0.876 %   6.13 mV,  1.094 % at 1.25 x
   flat: VDD    partitions   1.003 %   7.02 mV,  1.254 % at 1.25 x
   flat: VSS    top          0.808 %   5.66 mV,  1.011 % at 1.25 x
   flat: VSS    partitions   1.083 %   7.58 mV,  1.354 % at 1.25 x
   flat: func fast setup WNS 238.7 ps at g_south[4].u_part/u_pipe.cfg_req_valid_q$_SDFF_PP0_/D, worst hold 3.5 ps at g_west[6].u_part/u_pipe.desc_q[304]$_DFF_P_/D
   flat: func slow setup WNS 11.1 ps at g_west[6].u_part/u_pipe.u_table_walk.u_member.u_macro/addr_in[6], worst hold 25.6 ps
   PASS: no setup or hold miss across the levels
   workload     FIGURE lookups_per_pipe_cycle 1.000
   bist         INFO BIST_STATUS 0842108421
   bist_fault   INFO BIST_STATUS 9eef37ace3
   bist_fault   FIGURE latency_cycles 14
   FINAL-SIM PASS: 3 runs

The scan shift simulation passed at every level (4, 4 and 34 chains), and
the four-state reset check printed ``BENCH PASS``.

Figures before and after are given in the following table, against the
last clean-checkout run r36.

+-----------------------------------+----------------------+----------------------+
| Figure                            | r36 (a43ab42)        | r40 (e2d23c6)        |
+===================================+======================+======================+
| Verdicts, south, west, top        | PASS, PASS, OPEN     | PASS, PASS, PASS     |
+-----------------------------------+----------------------+----------------------+
| Setup, south, west, top           | +29.9, +14.6, +7.6   | +24.1, +4.6, +18.3   |
|                                   | ps                   | ps                   |
+-----------------------------------+----------------------+----------------------+
| Hold, south, west, top            | +3.6, +9.6, +5.3 ps  | +5.3, +10.0, +4.2 ps |
+-----------------------------------+----------------------+----------------------+
| Flat setup and hold               | +18.7, +2.0 ps       | +11.1, +3.5 ps       |
+-----------------------------------+----------------------+----------------------+
| Power, south, west, block         | 49.6, 50.2,          | 28.7, 29.4,          |
|                                   | 404.6 mW             | 238.1 mW             |
+-----------------------------------+----------------------+----------------------+
| Top's drop, sign-off              | 3.29%, 2.93% (open)  | 1.47%, 1.34%         |
+-----------------------------------+----------------------+----------------------+
| Partitions' own drop, worst       | 0.43%, 0.46% (west)  | 0.42%, 0.45% (west)  |
+-----------------------------------+----------------------+----------------------+
| IR sum at 1.25 x, worst           | 4.64% (open)         | 2.36%                |
+-----------------------------------+----------------------+----------------------+
| Flat, partitions' cells at 1.25 x | 1.74%, 1.99%         | 1.25%, 1.35%         |
+-----------------------------------+----------------------+----------------------+
| Top's delay cells for hold        | 451                  | 902                  |
+-----------------------------------+----------------------+----------------------+

The release runs (``--release``) then ran on the same build, one at a
time, and passed at every level::

   SIGNOFF PASS nhr_part_south: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS nhr_part_west: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS nhr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` on the same build passed every SDC and GDS check in
55 seconds and left ``views/`` unchanged. The register latencies of the
integration notes, section 4.3, were read from the timer results of the
release runs and equal those of the whole runs.

The top's change stage placed 902 delay cells on the 621 pins that flat
timing put under 4 ps, against 451 under 3 ps in r36. The rows of
``signoff/pending`` were removed in commit 3e17f1a, and nothing failed
under a row in this run.

Not run or not judged here: the DRC deck ran on 611 of the top's 3,055
windows, as sign-off samples them, with no marker outside the classes
that stock blocks break too. Only scan shift is simulated, and the SRAMs
have typical-only views and empty layouts, so every timing, power and
drop figure that rests on them is an estimate.
