..
   ===========================================================================
   floorplan.rst : nhr_top outline, partitions, pins and power grid
   ===========================================================================

=====================================
Bremen-NHR top floorplan
=====================================

1 Outline
=========

The top is an L with its long arm along the south edge and its short arm
along the west edge, wrapped around the packet editor to the north-east.
Descriptors enter both arms on their outer edges and headers leave on
their inner edges, so every arm has the same cross-section: a 12 um bus
strip on the outer edge, one row of partitions, and a 4 um margin on the
inner edge. The elbow is the square at the south-west corner where the
two arms meet, and it holds the configuration decoder, the template
master, the reply gather, the test access port and the reset stages.

The layout script derives the outline from the partition abstracts, so it
follows the partitions' own floorplans. With partitions of W x H um
(south) and H x W' um (west), five south and three west partitions and
12 um channels, the figures are derived as in the following table. The
values are those of the last placement, with a south partition of
80.028 x 169.02 um and a west partition of 169.02 x 80.19 um.

+---------------------------+----------------------------------------+-------------+
| Item                      | Derivation                             | Value (um)  |
+===========================+========================================+=============+
| Arm depth, elbow side     | 12 + H + 4                             | 185.020     |
+---------------------------+----------------------------------------+-------------+
| First partition origin    | elbow + 12, down to the 0.048 grid     | 196.992     |
+---------------------------+----------------------------------------+-------------+
| Partition pitch           | end of the partition before + 12, down | 92.016 to   |
|                           | to the 0.048 grid                      | 92.208      |
+---------------------------+----------------------------------------+-------------+
| Die width                 | origin of pipe 4 + W + 4               | 649.084     |
+---------------------------+----------------------------------------+-------------+
| Die height                | origin of pipe 7 + W' + 4              | 465.502     |
+---------------------------+----------------------------------------+-------------+
| Far end of the long arm   | die width - elbow                      | 464.064     |
+---------------------------+----------------------------------------+-------------+
| Die area                  | L polygon                              | 171,988 um2 |
+---------------------------+----------------------------------------+-------------+

The die and the core are the same six-vertex polygon, the core snapped to
the 0.054 um site and 0.27 um row grid. The notch is left out of the die
itself rather than covered by blockages, so the inner edges are true die
edges for the header pins.

2 Partition placement
=====================

The partition of pipe p is found as the block instance that receives
``desc_valid[p]``. Pipes 0 to 4 stand in the south arm and pipes 5 to 7 in
the west arm, each arm in pipe order from the elbow. Partition origins lie
on the 48 nm pitch of M4 and M5, so their pins land on the top's tracks.
Each origin is snapped down from the end of the partition before it (the
elbow for the first), so that no channel is wider than 12 um. The channels
are 11.970 to 11.988 um wide. When every origin was snapped on its own
from the ideal pitch, two channels came out at 12.036 and 12.018 um.

The orientation is read from the abstract. A south partition is mirrored
in y if its descriptor pins are not on its south half, and in x if its
configuration pins are not on its west half; a west partition likewise
with the axes exchanged. Both abstracts currently need R0.

3 Strips, channels and pin windows
==================================

Standard cells of the top stand in the elbow, in the channels, in the
parts of the strips between the descriptor pin rows and in the inner
margins. Every port has a buffer, and the descriptor and header wires run
from the partition pins toward the die edge on the partition pin's layer
through these buffers. The pin windows keep the wires straight. A window
spans a partition's pin row, widened by 1 um along the edge, and has
neither rows nor M5 straps or stacked vias of the grid.

The windows are given in the following table, by their depth from the
die edge. The input buffers stand in a band of six rows of the strip, and
the output buffers in the rows of the inner margin, both within 1.5 um of
their ports.

+---------------------------+---------------------------+---------------------------+
| Pins                      | Window                    | Buffer rows               |
+===========================+===========================+===========================+
| Descriptors, long arm     | 0 to 0.54 um (pin stubs)  | 0.54 to 2.16 um           |
| (M5)                      | and 2.16 um to the        |                           |
|                           | partition                 |                           |
+---------------------------+---------------------------+---------------------------+
| Descriptors, short arm    | 2.16 um to the partition  | 0 to 2.16 um              |
| (M4)                      |                           |                           |
+---------------------------+---------------------------+---------------------------+
| Headers, long arm (M5)    | 0 to 0.54 um (pin stubs)  | 0.54 um to the            |
|                           | and the partition's 1 um  | partition's 1 um halo     |
|                           | halo                      |                           |
+---------------------------+---------------------------+---------------------------+
| Headers, short arm (M4)   | none                      | 0 um to the partition's   |
|                           |                           | 1 um halo                 |
+---------------------------+---------------------------+---------------------------+

On the long arm the pins are on M5, so the pin stubs and the partition's
halo are kept clear of M5 straps. On the short arm the pins are on M4,
which the M5 straps do not block. The grid's M5 obstructions stop half a
row short of each window, so the rails along a window's edge still meet
M5 straps. Rows keep a 1 um halo from the partitions, and every row
segment ends in a tap cell, which covers the short rows of the channels
and of the short arm's bands.

The signals of the top use M2 to M7. Only M7 crosses a partition, since
the partitions block M1 to M6.

The global placer may fill the channels above the strips to 25% at most.
Without that limit the reply gather and the command bus repeaters piled
up in the channel beside each partition's side pins, where the routes into
those pins then overflowed. The limit is a partial blockage over each
channel, which the placement step removes after global placement, so
later repairs may still use the channels.

4 Pins
======

The pin assignment is given in the following table. Chain c of pipe p is
``scan_in[4p+c]`` and ``scan_out[4p+c]``, and the top's own chains are
bits 32 and 33.

+---------------------------------------------+---------------------------+-------+
| Ports                                       | Edge                      | Layer |
+=============================================+===========================+=======+
| ``desc_valid[p]``, ``desc_data`` of pipe p, | south edge, straight      | M5    |
| p = 0 to 4                                  | below the partition pin   |       |
+---------------------------------------------+---------------------------+-------+
| ``desc_valid[p]``, ``desc_data`` of pipe p, | west edge, straight west  | M4    |
| p = 5 to 7                                  | of the partition pin      |       |
+---------------------------------------------+---------------------------+-------+
| ``hdr_valid[p]``, ``hdr_data`` of pipe p,   | inner edge of the long    | M5    |
| p = 0 to 4                                  | arm, above the pin        |       |
+---------------------------------------------+---------------------------+-------+
| ``hdr_valid[p]``, ``hdr_data`` of pipe p,   | inner edge of the short   | M4    |
| p = 5 to 7                                  | arm, east of the pin      |       |
+---------------------------------------------+---------------------------+-------+
| ``scan_in``, ``scan_out`` of pipe p,        | south edge, in the        | M5    |
| p = 0 to 4                                  | channel on the elbow side |       |
|                                             | of the partition          |       |
+---------------------------------------------+---------------------------+-------+
| ``scan_in``, ``scan_out`` of pipe p,        | west edge, in the channel | M4    |
| p = 5 to 7                                  | on the elbow side of the  |       |
|                                             | partition                 |       |
+---------------------------------------------+---------------------------+-------+
| ``clk``, ``rst_n``, ``scan_en``,            | elbow, south edge         | M5    |
| ``scan_mode``, top chains 32 and 33         |                           |       |
+---------------------------------------------+---------------------------+-------+
| ``tck``, ``tms``, ``tdi``, ``tdo``,         | elbow, west edge          | M4    |
| ``trst_n``                                  |                           |       |
+---------------------------------------------+---------------------------+-------+

Descriptor and header pins are 0.24 um stubs inside the die edge on the
partition pin's track, straight in front of the partition pin. The header
pins stand 0.096 um inside the inner edges, because the router takes the
notch as an obstruction, and each of the 4,360 header pins broke an
end-of-line and a short rule against it while they touched the edge. At
0.048 um each still broke the 0.072 um spacing of wide metal. The
other pins are placed by the pin placer within
their edge segments. A pipe's scan pins sit next to the corner of its
partition that holds the partition's own scan pins, so its chains do not
cross the arm.

5 Scan
======

Every flop of the top on ``clk`` becomes its scan twin after the
floorplan and is stitched by location into chains 32 and 33 after the
first placement, 993 flops each. The 77 registers on ``tck``, those of the
test access port and the synchronizer of the BIST done bits, stay out of
the chains, so that the chains shift on ``clk`` alone. Seventeen of them
reset on ``trst_n`` asynchronously, for which the kit has no scan flop.
The port is tested through its own pins.

The eight first stages of the BIST start synchronizer stay out of the
chains as well. Stitched by location, chain 33 ended on one of them, so
its output reached the scan port as well as the second stage, which a
synchronizer must not do.

6 Clock tree
============

The partitions are sinks of the top's tree, not of a separate macro tree.
The tree builder reads each partition's clock pin to register latency from
its timing view (218 ps at most at the slow corner, 139 ps at the fast
one) and aims to give the top's registers the same arrival as the
partitions' own. The SRAMs inside the partitions are handled by the
partitions' own flow, and the flow's step that hangs SRAM clock pins on
the register tree leaves the partitions out.

The top's tree uses the LVT buffers of the partitions, so that its
latency scales between the corners as theirs does. With RVT buffers the
top's registers were reached at 430 to 680 ps at the slow corner, and the
repair after the tree added 5,875 hold buffers, 4,959 of them on
descriptor inputs, which run straight into the partitions. With LVT
buffers it added 2,753 on the same placement. The tree is built with a 30 ps skew target, the constraints are read
again once the tree is marked as built, and setup and hold are repaired at
both corners.

The builder balances each partition pin against the latest register clock
of the view, and the partition's registers spread over about 60 ps below
it. At the top, the registers that matter are those at the partition
ports. A descriptor input holds when they clock early enough against the
mean of the top's registers, and a header output holds when they clock
late enough. At the fast corner the window between the two is only 30 to
40 ps wide, and the views' port timing gives it, with the clock latency of
exactly these registers. After the tree, and again on the global routes,
each partition pin is therefore moved until the worst hold slack of its
descriptor inputs equals that of its header outputs at the fast corner.
A pin is first moved one level up the tree where its own buffer drives
nothing else, and is then delayed by BUFx4 buffers of about 18 ps each.
The tree builder ignores a clock latency set on a pin, so the delay is
made of cells.

Delaying every partition pin until the middle of its view's clock latency
met the mean of the top's registers was tried first. It asked for about
25 ps at the slow corner and left 2,230 descriptor inputs under the hold
margin, because the registers at the descriptor pins clock late within a
partition.

7 Routing
=========

The top routes signals on M2 to M7 and keeps M8 and M9 for the supply.
The global router holds back 5% of each layer, where the partitions hold
back 25%. The command bus takes a repeater for each bit next to every
partition's side pins, and at 25% the strip overflowed at the channel
mouths by 861 tracks, on gcell edges that all had free tracks.

The design repair on global routes is left out at the top. Run there, it
buffered 8,937 nets into or over the partitions against switching
neighbours, which no limit asks for, and the strip then overflowed by
14,276 tracks. With that part of the repair turned off it found no net
over a slew, capacitance or fanout limit. Setup and hold are still
repaired on the global routes.

Hold is repaired with a margin just below zero (-0.001 ps), which has the
repair mend only the ends that miss hold. At a margin of zero or more it
also pads ends that meet hold narrowly. On the global routes a single end
0.05 ps short then took 2,537 buffers, and a 10 ps margin took 4,885
buffers for 429 ends, and both overflowed the strips.

The change stage works on extracted wires and puts delay cells (BUFx2)
in front of a pin instead of padding. The top's own timing counts port
budgets from the mean clock arrival of the top's registers, and flat
timing counts them from the mean of every register, partitions' included,
which lies about 40 ps earlier at the slow corner. The change stage
therefore times the routed top flat with both partitions' final netlists
in every mode at both corners, and every path under 3 ps of hold gets
delay cells in front of the partition pin or top register pin that it
enters. Every end under 3 ps in the top's own timing gets one as well,
since sign-off's extraction read hold up to 3.6 ps worse than the flow's.
The repair then mends only real misses. Run r21 records the diagnosis.

8 Power grid and bumps
======================

Power enters from the package's checkerboard of VDD and VSS bumps at a
50 um pitch, the first bump centre 25 um in from the lower-left corner, VDD
where the column and row numbers add up to an even number. Each bump lands
on a 16 um square pad on M9. A bump is kept where its whole pad lies
inside the L, which gives 36 VDD and 36 VSS bumps.

The grid layers are given in the following table. Pitches are those of one
rail, the other rail's strap standing half a pitch away.

+-------+-------------+-----------+------------------------------------------+
| Layer | Width (um)  | Pitch (um)| Use                                      |
+=======+=============+===========+==========================================+
| M1,M2 | 0.018       | 0.54      | rails of the top's cells                 |
+-------+-------------+-----------+------------------------------------------+
| M5    | 0.12        | 5.4       | straps over the top's cells              |
+-------+-------------+-----------+------------------------------------------+
| M6    | 0.288       | 5.4       | straps over the top's cells              |
+-------+-------------+-----------+------------------------------------------+
| M7    | 0.544       | 5.4       | everywhere, to the partitions' M6 pins   |
+-------+-------------+-----------+------------------------------------------+
| M8    | 1.5         | 5         | everywhere, VDD at y = 3.75 mod 5        |
+-------+-------------+-----------+------------------------------------------+
| M9    | 1.5         | 5         | everywhere, VDD at x = 3.75 mod 5        |
+-------+-------------+-----------+------------------------------------------+

The M8 and M9 pitch is a tenth of the bump pitch, with VDD straps a
quarter pitch before the bump centres and VSS straps a quarter pitch after
them, so every pad covers three M9 straps of its own rail. Straps of
1.5 um leave the 1 um that the spacing rule asks between straps of 1 um
and more. The vias use cut pitches of 0.078 um (M6 to M8) and 0.114 um
(M8 to M9), which keep them inside the V6 to V8 spacing rules. M8 and M9
are given 10.0 ohm/um at their 0.04 um minimum width, which is M7's
0.401 ohm a square, because the platform leaves them without resistance.

The first M5 pair stands 0.6 um in from the west edge. There it feeds the
short rows of the short arm's input buffer band, and the M4 landings of its
via stacks keep 0.3 um from the ends of the descriptor pins. The pair that
feeds the short arm's inner margin then falls 0.23 um short of the header
pins on the inner edge. With the pair 0.3 um in, the landings stood 8 nm
from the descriptor pins and left 880 router violations, and with it
0.9 um in, the inner pair's VSS landings lay on the header pins and left
688.

The bump plan script reads the die outline from the floorplan and writes
the bump list (``bumps.csv``), the list for the grid (``bumps.tcl``) and
the feed points in the form of sign-off's ``[power]`` sources
(``bumps.toml``). Each M9 strap of a bump's rail whose centre lies under
the pad is fed at the pad's centre row and 5.33 um above and below it,
which gives 324 feed points on each rail. The floorplan step runs the
script before the grid, and fails if a feed point lies on no M9 strap of
its rail. ``make bumps-nhr_top`` copies the feed points to the sign-off
configuration.

9 Static drop
=============

The static drop target of the top is 1.8% of the supply, from the bumps
to the partition pins. ``make ir-nhr_top`` estimates it on the placed
layout at the typical corner (0.70 V), which sign-off uses, and at the
slow corner (0.63 V), with a source at every feed point. The power is an
estimate, made up as in the following table, and the same figure serves
both corners.

+------------------------------------------------+------------+
| Item                                           | mW         |
+================================================+============+
| 6 SRAMs of 256 words at 2.0 mW, each partition | 12.0       |
+------------------------------------------------+------------+
| 1 SRAM of 128 x 64 at 1.2 mW, each partition   | 1.2        |
+------------------------------------------------+------------+
| Logic of each partition                        | 30.5       |
+------------------------------------------------+------------+
| Each partition                                 | 43.7       |
+------------------------------------------------+------------+
| Eight partitions                               | 349.6      |
+------------------------------------------------+------------+
| Top cells at an activity of 0.2                | about 5    |
+------------------------------------------------+------------+
| Total                                          | about 355  |
+------------------------------------------------+------------+

The partition logic figure is the plan's first estimate less the SRAM
figures, and is replaced by the partitions' own power once their layouts
exist.

With straps of 1.6 um at a 10 um pitch the drop was worst at the far end
of the short arm, at pipe 7's partition. The last bump row ends 33 um
short of that end, so the current of the end partition spreads from one
side only through M8 and M9, which then covered 16% of the area for each
rail. The drop fell by a fifth when the straps were widened to 2 um,
and the grid now has twice the metal of the first one. The figures on the
placed layout are given in the following table.

+-------------------------------+--------------+--------------+--------------+--------------+
| Grid                          | VDD, typical | VSS, typical | VDD, slow    | VSS, slow    |
+===============================+==============+==============+==============+==============+
| M8, M9 1.6 um at 10 um        | 1.54%        | 1.74%        | 1.91%        | 2.14%        |
+-------------------------------+--------------+--------------+--------------+--------------+
| M8, M9 1.5 um at 5 um         | 1.04%        | 1.07%        | 1.28%        | 1.31%        |
+-------------------------------+--------------+--------------+--------------+--------------+

With the present grid the worst node of both rails is still at pipe 7's
partition, 7.5 mV below the supply at the typical corner.

Sign-off's ir check on the routed top of r21 (run r22) reads 3.49% on VDD
and 2.97% on VSS at 406 mW, the partitions counted with their own runs'
power (49.6 and 50.2 mW). Its worst nodes are the three west partitions'
supply nodes, pipe 7's 24.4 mV below the supply, and the top's grid around
pipe 7 reads about 2.1%. This estimate therefore reads under a third of
sign-off's figure, at 88% of its power, and the grid misses its 1.8% share.
Why the estimate reads so low is not known yet. Its result cannot stand
for the grid until it agrees with sign-off's on the same layout.

10 Results
==========

The top was last built from synthesis through routing, the change stage
and the GDS in run r21, with both partitions' views and netlists from their
signed-off layouts. The figures are given in the following table. They rest
on abstracts of the partitions and on the flow's own extraction, and are
estimates.

+--------------------------------------------+------------------------------+
| Figure                                     | Value                        |
+============================================+==============================+
| Top cells after synthesis                  | 4,168 (2,071 registers)      |
+--------------------------------------------+------------------------------+
| Port buffers                               | 2,730 inputs, 4,395 outputs  |
+--------------------------------------------+------------------------------+
| Setup WNS, slow corner, after placement    | +88.0 ps (TNS 0)             |
+--------------------------------------------+------------------------------+
| Setup WNS, slow corner, after the tree     | +15.7 ps (TNS 0)             |
+--------------------------------------------+------------------------------+
| Hold buffers after the tree and on global  | 3,060 and 273                |
| routes, delay cells in the change stage    | 3                            |
+--------------------------------------------+------------------------------+
| Global route overflow, final               | one edge one track over its  |
|                                            | adjusted capacity, free      |
|                                            | tracks left                  |
+--------------------------------------------+------------------------------+
| Router violations, routing and change      | 0 and 0                      |
| stage                                      |                              |
+--------------------------------------------+------------------------------+
| Setup WNS, slow corner, final              | +2.5 ps (TNS 0)              |
+--------------------------------------------+------------------------------+
| Hold WNS, final, slow and fast corner      | +32.1 ps and +3.3 ps         |
+--------------------------------------------+------------------------------+
| Utilization, final                         | 36.8%, 21,079 cells          |
+--------------------------------------------+------------------------------+

The layout of r21 is shown in the following picture, drawn from the final
DEF by ``make image-nhr_top``, with the partitions as their outlines.

.. image:: images/nhr_top.png
   :width: 480px
   :alt: routed nhr_top of run r21

Three faults of the earlier rounds were mended. The partitions' abstracts
blocked M1 to M6 from 0.023 um below to 0.023 um above their outlines, so
every pin on a partition's north or south edge lay under its obstruction.
A detailed route then left 20,030 violations, most of them at the long
arm's header and descriptor pins. The views are now written with their
obstructions cut back to the outlines. The 880 violations that were left
lay in the short arm's input buffer band, between the descriptor pins and
the first M5 pair (section 8). The hold repair on global routes added 3,311
to 6,872 buffers, most of them in the inner margins, and the global route
then asked up to 613% of what detailed routing can fill near pipe 7's
header pins. With the partition clock pins set between their port hold
limits (section 6) and the repair mending only the ends that miss
(section 7), it added 4.

The change stage's flat step (section 7) found no path under its 3 ps
margin on this layout, in any mode at either corner, and the top's own
timing gave three ends under 3 ps a delay cell each. Run r22 is the top's
whole sign-off run on it.

11 Checks across the levels
===========================

The targets that the sign-off command does not measure are checked by
short scripts, each with a make target. Every script fails on an input
that does not exist yet. The checks are given in the following table.

+----------------------------------+----------------------------------------+-------------------------------+
| Target                           | What is read                           | Limit                         |
+==================================+========================================+===============================+
| ``make channels-nhr_top``        | the top's DEF (``CHECK_STAGE``, final  | every channel between         |
|                                  | by default) and the partition LEFs     | partitions and between the    |
|                                  |                                        | elbow and an arm's first      |
|                                  |                                        | partition at most 12 um       |
+----------------------------------+----------------------------------------+-------------------------------+
| ``make slvt-nhr_top``            | the DEFs of the top and both           | SLVT at most 32% of the cells |
|                                  | partitions                             | of each level and of all      |
|                                  |                                        | levels together               |
+----------------------------------+----------------------------------------+-------------------------------+
| ``make utilization-nhr_top``     | the placed and final DEFs of both      | placed utilization 53% within |
|                                  | partitions                             | one point                     |
+----------------------------------+----------------------------------------+-------------------------------+
| ``make ir-sum-nhr_top``          | the ir check of each level's sign-off  | for each rail and partition,  |
|                                  | report                                 | 1.25 times the top's drop     |
|                                  |                                        | plus the partition's own, at  |
|                                  |                                        | most 3%                       |
+----------------------------------+----------------------------------------+-------------------------------+
| ``make flat-timing-nhr_top``     | the final netlists of all levels and   | no setup or hold miss in any  |
|                                  | their extracted parasitics             | mode at the slow and fast     |
|                                  |                                        | corners                       |
+----------------------------------+----------------------------------------+-------------------------------+

Fill, decap and tap cells are left out of the SLVT count, and so are the
partitions and SRAMs. Utilization counts cells, taps and SRAMs over the
core. The 53% target holds at RTL freeze, so the placed layout is judged
and the final one is reported beside it, since the tree and its repairs
add cells after the freeze. The drop of each level comes from its own
sign-off run at the workload's power, and static drop grows with current,
so the sum is scaled by the same 1.25. Flat timing reads each partition's
SPEF onto every copy of it and runs one session for each mode and corner.

Each script was seen to fail on a bad input. The channel check failed on
the earlier floorplan, in which every origin was snapped on its own
(12.036 and 12.018 um). The SLVT check failed on a copy of the south
partition's DEF with its RVT cells renamed to SLVT (95.8% there, 53.3%
over all levels). The utilization check failed with the top's floorplan
given as a partition (36.3%). The drop sum and flat timing failed while
the top's sign-off report and routed netlist did not exist.
