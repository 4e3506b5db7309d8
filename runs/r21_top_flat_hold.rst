..
   ===========================================================================
   r21_top_flat_hold.rst : top rebuilt, hold across the levels mended
   ===========================================================================

===========================================================
r21 Top rebuilt, hold across the levels in the change stage
===========================================================

Run r20 left flat timing failing with hold misses of up to 8.2 ps that the
top's own sign-off timing did not show. This run found their cause, added
a step to the top's change stage that times the levels flat and mends them,
and rebuilt the top from synthesis.

Diagnosis
=========

The flat timing script named the test reset pins of the TAP as its worst
hold endpoint. That label was wrong: it took the first path of the first
path group (the asynchronous group, +238 ps), not the worst path. The
script now sorts by slack. The real misses of r20 were these:

================================================================  ======  ==============
Endpoint                                                          Corner  Hold (ps)
================================================================  ======  ==============
``scan_in[27]`` to pipe 6 ``header13_q[106]`` (SI)                slow    -6.98
same, in shift mode                                               slow    -8.24
``rst_n`` to ``u_reset_pipe.elbow_rst_n`` (D)                     fast    -3.61
20 descriptor inputs of pipe 6 (``desc_q``, ``cfg_req_valid_q``)  fast    -2.77 to -0.04
================================================================  ======  ==============

The top's port budgets count from the mean clock arrival of the registers
(``at_mean_arrival``). Timed by the partitions' views, these are the top's
own registers. Timed flat, they are every register, 48,208 in the
partitions and 1,994 at the top. The top's tree balances its registers
against the latest register of each view, so the two means differ. The
late clock arrivals at the slow corner, from a flat session of r20, are
given in the following table.

=====================  =========  ===========
Registers              Count      Mean (ps)
=====================  =========  ===========
pipe 0                 6,026      584.9
pipe 1                 6,026      586.1
pipe 2                 6,026      615.1
pipe 3                 6,026      593.7
pipe 4                 6,026      624.8
pipe 5                 6,026      635.2
pipe 6                 6,026      650.4
pipe 7                 6,026      626.9
top                    1,994      652.8
flat reference pin     --         615.4
=====================  =========  ===========

The input budgets thus start 38 ps earlier flat than at the top, and pipe
6, whose registers clock 35 ps after the flat mean, misses hold on its
shortest inputs. Its partition clock pin had been set against the top's
own mean.

Fix
===

The top's change stage (``flow/nhr_top/eco.tcl``) now writes the routed
netlist, times it flat with both partitions' final netlists and extracted
wires in every mode at both corners (``flow/nhr_top/flat_hold.tcl``, six
sessions of the standalone timer), and puts delay cells in front of the
partition pin or top register pin of every path under 3 ps. The same step
gives each end under 3 ps of the top's own hold timing one delay cell. The
repair on extracted wires had padded every end under its 2 ps margin, 2,618
buffers for a single end at +1.986 ps, and their reroute overflowed 26
gcell edges, so it now mends only real misses. The incremental route of
the change stage counts a congestion marker only on a net that it routed
again. The one marker of this run lies on three untouched nets of the
routed database, whose detailed route was clean.

The top was also rebuilt from synthesis. The west partition's views of
r17 had been written after the top's synthesis of r19, so the top's
synthesis, floorplan and placement stamps were out of date. The partitions'
change stage, run again with the current scripts, gave byte-identical
databases, and their GDS is now written without time stamps. Both
partitions ended a whole sign-off run with SIGNOFF PASS again (south:
setup +29.9 ps, hold +3.6 ps; west: +14.6 ps, +9.6 ps), unchanged from
r15 and r17.

Results
=======

The rebuilt top's routing and change stage gave the figures in the
following table (flow's own extraction, slow corner for setup).

=========================  ============  ============  ==============
Figure                     r19           r21 routed    r21 final
=========================  ============  ============  ==============
Setup WNS, slow            +4.1 ps       +2.6 ps       +2.5 ps
Hold WNS, fast             +2.4 ps       +2.0 ps       +3.3 ps
Cells at the top           19,205        21,076        21,079
Router violations          0             0             0
=========================  ============  ============  ==============

The flat step found no path under 3 ps in any mode at either corner, so
it added no cell. The own-timing step added three, at two descriptor
inputs of pipe 1 (needs of 1.0 and 0.1 ps) and the elbow's reset register
(0.3 ps). The change stage's incremental global route reported one gcell
edge of the south strip one track over its adjusted capacity, with free
tracks, and its detailed route left no violation.

The route stage's own check after its timing repair reads a congestion
report that the incremental global route there does not write, so it
cannot fail. The final global route of this run had left that same edge one
track over, which the change stage's check found. This weakness of the
route stage is listed open, since a fix would change the stage's inputs at
every level.

Flat timing across the levels (``make flat-timing-nhr_top``) on the final
netlists and the flow's extraction of all three levels now passes. Its
summary is given below; the labels are the worst setup and hold
endpoints::

   mode   corner   setup WNS  worst hold (ps)
   func   fast      241.4       5.5  ...  g_south[1].u_part/u_pipe.desc_q[308]$_DFF_P_/D
   func   slow       18.7      11.3  ...  g_south[1].u_part/u_pipe.u_output_stage.hdr_data_q[39]$_SDFF_PP0_/SI
   mbist  fast      241.4       5.5  ...  g_south[1].u_part/u_pipe.desc_q[308]$_DFF_P_/D
   mbist  slow       18.7      11.3  ...  g_south[1].u_part/u_pipe.u_output_stage.hdr_data_q[39]$_SDFF_PP0_/SI
   shift  fast      770.8       6.6  ...  g_south[1].u_part/u_pipe.desc_q[308]$_DFF_P_/D
   shift  slow      576.9      10.3  ...  g_south[1].u_part/u_pipe.u_output_stage.hdr_data_q[39]$_SDFF_PP0_/SI
   PASS: no setup or hold miss across the levels

The setup figure of 18.7 ps is a path inside the west partitions (hash to
the ECMP member SRAM address), which the partition's own run times at
+14.6 ps with sign-off's extraction.

The project's checks on this layout (``make channels-nhr_top``,
``slvt-nhr_top``, ``utilization-nhr_top``, ``scan-sim-nhr_top``) passed::

   PASS: 8 channels, widest 11.988 um, limit 12.0 um
   PASS: SLVT share at most 32.0% at every level
   PASS: placed utilization within 53.0 +/- 1.0%; later stages add the tree and repair cells
   chains: 34 holding all 50138 scan flops
   scan shift: 34 chains checked
