..
   ===========================================================================
   r45_clean_checkout_signoff.rst : make signoff at cca4f37, every level PASS
   ===========================================================================

==============================================
r45 Clean-checkout run with the new bench step
==============================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` ran in a fresh clone
at commit cca4f37, with an empty build folder, from 20:58 to 00:09 (3 hours
10 minutes). The commit differs from that of r44 (0b39a6c) only in the
top-level testbench, which gains the step ``instruction_reset`` inside the
trst run: BIST_STATUS is loaded before each of two resets, Test-Logic-Reset
through ``tms`` and a ``trst_n`` pulse with ``tck`` stopped low, and the
next data scan must see the bypass register. The three whole sign-off runs
ended as follows::

   SIGNOFF PASS nhr_part_south: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS nhr_part_west: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS nhr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Each sign-off run took about twice as long as in r44 on the same sources
(south 13.7 and west 10.9 minutes against about 6, the top 116 minutes
against 54), with the same core count. Its cause was not looked into. The
release run of the top (``--release -j 10``) on the same build then took
2 hours 22 minutes and passed::

   SIGNOFF PASS nhr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partitions' release runs were not made at this commit, for lack of
time.

The trst run, with the new step, passed in sign-off's bench on the RTL
and in its gate-level simulation check on the top's synthesized and final
netlists, from three random register states and from all ones. The top's
coverage is 99.666% of lines and 95.197% of branches, and the mutant draws
caught 30 of 30 and 20 of 20. In the partitions, mutants 97 (both) and 95
(west) still survive, as in r44.

The 14 figures of each level that sign-off records in ``runs/signoff.csv``
equal those of r44 to the last digit, and the pictures of ``doc/images/``
drawn from this build (``make image-LEVEL``, ``make gds-image``, ``make
drop-maps-nhr_top``) are byte for byte the committed ones. The project's
checks printed::

   scan shift: 34 chains checked
   PASS: 8 channels, widest 11.988 um, limit 12.0 um
   PASS: SLVT share at most 32.0% at every level
   PASS: placed utilization within 53.0 +/- 1.0%; later stages add the tree and repair cells
   PASS: worst 2.106% at 1.25 times the power, limit 3.0%
   flat: VDD    top          0.856 %   5.99 mV,  1.071 % at 1.25 x
   flat: VDD    partitions   0.936 %   6.55 mV,  1.170 % at 1.25 x
   flat: VSS    top          0.750 %   5.25 mV,  0.937 % at 1.25 x
   flat: VSS    partitions   0.919 %   6.44 mV,  1.149 % at 1.25 x
   flat: func slow setup WNS 28.2 ps at g_south[3].u_part/u_pipe.u_table_walk.u_member.u_macro/addr_in[4], worst hold 21.2 ps
   flat: func fast setup WNS 250.1 ps at g_south[4].u_part/u_pipe.cfg_req_valid_q$_SDFF_PP0_/D, worst hold 8.6 ps at g_south[0].u_part/u_pipe.length_q[1][1]$_DFF_P_/SI
   PASS: no setup or hold miss across the levels
   workload     FIGURE latency_cycles 14
   workload     FIGURE lookups_per_pipe_cycle 1.000
   bist         INFO BIST_STATUS 0842108421
   bist_fault   INFO BIST_STATUS 9eef37ace3
   FINAL-SIM PASS: 3 runs

The scan shift simulation passed at every level (4, 4 and 34 chains) and
the four-state reset check printed ``BENCH PASS``. ``make
bump-currents-nhr_top`` gave 339.2 mA on VSS, worst 16.2 mA at (75, 425)
um, as in r44.

Not run or not judged here: the DRC deck ran on 611 of the top's 3,055
windows, as sign-off samples them, and no second sample was drawn. The
final-netlist bench (``make final-sim-nhr_top``) runs workload, bist and
bist_fault, not trst; the trst run on the final netlists is sign-off's,
with each level's netlist alone. Only scan shift is simulated, and the
SRAMs have typical-only views and empty layouts. The pipe scan ports are
not at the elbow (r43).
