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
values are those of the final layout of r27, with a south partition of
80.028 x 169.02 um and a west partition of 169.02 x 80.19 um.

+---------------------------+----------------------------------------+-------------+
| Item                      | Derivation                             | Value (um)  |
+===========================+========================================+=============+
| Arm depth, elbow side     | 12 + H + 4                             | 185.020     |
+---------------------------+----------------------------------------+-------------+
| First partition origin    | elbow + 12, down to the 0.048 grid     | 196.992     |
+---------------------------+----------------------------------------+-------------+
| Partition pitch           | end of the partition before + 12, down | 92.016 to   |
|                           | to the 0.048 grid                      | 92.160      |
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
elbow for the first), so that no channel is wider than 12 um. The channel
check of r27 reads 11.970 to 11.988 um on the final layout. When every
origin was snapped on its own from the ideal pitch, two channels came out
at 12.036 and 12.018 um.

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
first placement, 993 flops each. The 221 registers on ``tck``, those of
the test access port and the synchronizers and held copies of the BIST
status bits, stay out of the chains, so that the chains shift on ``clk`` alone. Seventeen of them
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

The partitions' edge rails on their bottom and top edges, and the V2
arrays on them, stand 9 nm past the outline that the abstracts obstruct,
and their M3 17 nm. A top V2 routed 21 nm below such an array broke the
deck's rule V2.S.2 (run r35). The route stage therefore obstructs M2 and
M3 for 36 nm, one M2 pitch, beyond each partition's bottom and top edges
(``flow/nhr_top/route_obstructions.tcl``). The bands go in at routing
only, since in the floorplan they moved placement and the tree and left
setup 27 ps short (run r36).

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
enters, aimed 1 ps past that margin (section 10). Every end under 3 ps in
the top's own timing gets one as well, since sign-off's extraction read
hold up to 3.6 ps worse than the flow's. The repair then mends only real
misses. Run r21 records the diagnosis. A partition's change stage gives
every end under 5 ps of hold in its own timing delay cells in the same
way, since sign-off read a port register of the south partition 4.6 ps
below the flow (run r39).

8 Bump and strap plan
=====================

8.1 Bumps
---------

Power enters from the package through a checkerboard of VDD and VSS bumps
over the whole L. The bump array belongs to the package interface and is
fixed against the lower-left corner of the outline, which is the die
origin, as the following table gives. A bump is kept where its whole pad
lies inside the L.

+----------------------------------+----------------------------------------+
| Item                             | Value                                  |
+==================================+========================================+
| Bump pitch, x and y              | 50 um                                  |
+----------------------------------+----------------------------------------+
| First bump centre                | (25, 25) um from the lower-left corner |
+----------------------------------+----------------------------------------+
| Rail                             | VDD where column + row is even, VSS    |
|                                  | where it is odd                        |
+----------------------------------+----------------------------------------+
| Pad                              | 16 x 16 um on M9                       |
+----------------------------------+----------------------------------------+
| Bumps along the long arm, elbow  | 26 VDD, 26 VSS                         |
| included (y = 25 to 175 um)      |                                        |
+----------------------------------+----------------------------------------+
| Bumps of the short arm above the | 10 VDD, 10 VSS                         |
| elbow (x = 25 to 175 um)         |                                        |
+----------------------------------+----------------------------------------+
| Bumps in all                     | 36 VDD, 36 VSS                         |
+----------------------------------+----------------------------------------+
| Feed points                      | 9 for each bump, 324 on each rail      |
+----------------------------------+----------------------------------------+

Each pad covers three M9 straps of its own rail. The bump plan feeds each
of them at the pad's centre row and 5.33 um above and below it. For a bump
centred at x = c the feed points stand at c - 6.25, c - 1.25 and
c + 3.75 um on VDD, and at c - 3.75, c + 1.25 and c + 6.25 um on VSS.

Each feed point lies on the centre line of its strap. The floorplan step
fails when one does not, and it did fail on the grid of r33 and before,
whose M9 straps stood 0.75 um west of these points because the grid
script passed pdngen a strap's edge where it takes the centre line
(run r34).

The workload's 237.4 mW (run r44) is about 339 mA on each rail at 0.70 V,
or 9.4 mA for each bump on average. ``make bump-currents-nhr_top`` sums the
current of single bumps from the current files of the flat analysis
(section 9.3) with ``scripts/bump_currents.py``. For every feed point it
adds up the currents of the grid segments that leave the point's source,
and it adds the nine feed points of a bump together. On the layout of run
r44 the sums come to 339.1 mA on each rail, the whole load. The results
are given in the following table. Each SRAM counts at the specification's
figure for a read every cycle, so they are estimates.

+-----------------------------+-----------------------+----------------------+
| Bumps                       | VDD (mA)              | VSS (mA)             |
+=============================+=======================+======================+
| Mean of 36                  | 9.4                   | 9.4                  |
+-----------------------------+-----------------------+----------------------+
| Elbow, 8 of each rail       | 0.1 to 5.3            | 0.2 to 5.1           |
+-----------------------------+-----------------------+----------------------+
| Long arm east of the elbow, | 8.3 to 14.1           | 8.2 to 13.6          |
| 18 of each rail             |                       |                      |
+-----------------------------+-----------------------+----------------------+
| Short arm above the elbow,  | 9.0 to 17.6           | 8.4 to 16.2          |
| 10 of each rail             |                       |                      |
+-----------------------------+-----------------------+----------------------+
| Worst                       | 17.6 at (125, 425) um | 16.2 at (75, 425) um |
+-----------------------------+-----------------------+----------------------+

The elbow's bumps carry little, because the top's own cells draw only
about 6 mW. The last row of the short arm carries the most, since it also
feeds the 40 um beyond it (section 9.5).

8.2 Straps
----------

The straps of both levels are given in the following table. The VDD and
VSS columns give the centre line of the first strap of each rail from the
level's own origin, read from the routed DEFs of run r27, for the
partitions' M6 from those of run r40, and for the top's M8 and M9 from that
of run r34. The partition grid starts each pair with VSS and the top's grid
with VDD.

+-----------+--------+------------+-------+-------+-------+-------+-----------------------------+
| Level     | Layer  | Direction  | Width | Pitch | VDD   | VSS   | Use                         |
|           |        |            | (um)  | (um)  | (um)  | (um)  |                             |
+===========+========+============+=======+=======+=======+=======+=============================+
| partition | M1, M2 | horizontal | 0.018 | 0.54  | rows  | rows  | rails                       |
+-----------+--------+------------+-------+-------+-------+-------+-----------------------------+
| partition | M5     | vertical   | 0.216 | 5.4   | 2.488 | 2.200 | straps, and short straps at |
|           |        |            |       |       |       |       | rail ends by SRAM halos     |
+-----------+--------+------------+-------+-------+-------+-------+-----------------------------+
| partition | M6     | horizontal | 0.288 | 2.7   | 0.897 | 0.513 | straps, which are the       |
|           |        |            |       |       |       |       | partition's supply pins     |
+-----------+--------+------------+-------+-------+-------+-------+-----------------------------+
| top       | M1, M2 | horizontal | 0.018 | 0.54  | rows  | rows  | rails of the top's cells    |
+-----------+--------+------------+-------+-------+-------+-------+-----------------------------+
| top       | M5     | vertical   | 0.12  | 5.4   | 0.600 | 0.792 | straps over the top's cells |
+-----------+--------+------------+-------+-------+-------+-------+-----------------------------+
| top       | M6     | horizontal | 0.288 | 5.4   | 0.513 | 0.897 | straps over the top's cells |
+-----------+--------+------------+-------+-------+-------+-------+-----------------------------+
| top       | M7     | vertical   | 0.544 | 5.4   | 1.000 | 3.700 | everywhere, across the      |
|           |        |            |       |       |       |       | partitions' M6 pins         |
+-----------+--------+------------+-------+-------+-------+-------+-----------------------------+
| top       | M8     | horizontal | 1.5   | 5     | 3.750 | 6.250 | everywhere                  |
+-----------+--------+------------+-------+-------+-------+-------+-----------------------------+
| top       | M9     | vertical   | 1.5   | 5     | 3.750 | 6.250 | everywhere, fed under the   |
|           |        |            |       |       |       |       | bump pads                   |
+-----------+--------+------------+-------+-------+-------+-------+-----------------------------+

The partitions' grid is built by ``flow/common/pdn.tcl`` with the M5
offset set in each partition's floorplan script, and the top's by
``flow/nhr_top/pdn.tcl`` from the bump plan. In a partition each M2 to M5
stack has 6, 4 and 3 cuts in V2, V3 and V4. The top's M5 straps stop
short of the pin windows (section 3). The topmost rail pieces of the long arm's inner
margin, between the header windows, lie too close to the notch edge for
the regular via stacks. pdngen reaches each by a 24 nm M5 sliver in the
middle of the channel, which the grid script widens to a full strap with
a 1 x 2 V5 array to the M6 strap (run r26).

The M8 and M9 pitch is a tenth of the bump pitch. Straps of 1.5 um leave
the 1 um that the spacing rule asks between straps of 1 um and more. With
straps of 1.6 um at a 10 um pitch, the flow's estimate of that time read
1.54% on VDD and 1.74% on VSS on the placed layout, against 1.04% and 1.07%
with the present straps (r09). The platform leaves M8 and M9 without
resistance, so they are given 10.0 ohm/um at their 0.04 um minimum width,
which is M7's 0.401 ohm a square.

The via arrays between the top's straps are given in the following table,
counted in the final DEF of run r40. The cut pitches keep the arrays
inside the V6 to V8 spacing rules, which the default arrays break. The
resistance of an array follows from the cut resistances that every drop
analysis here uses, 8.2 ohm for a V6 or V7 cut and 6.3 ohm for a V8 cut.

+----------+---------------+-----------+---------+-------+-----------------+
| Layers   | Overlap (um)  | Cut pitch | Cuts    | Array | Arrays, VDD     |
|          |               | (um)      |         | (ohm) | and VSS         |
+==========+===============+===========+=========+=======+=================+
| M6 to M7 | 0.544 x 0.288 | 0.078     | 4 x 7   | 0.29  | 9,803 and 9,700 |
+----------+---------------+-----------+---------+-------+-----------------+
| M7 to M8 | 0.544 x 1.5   | 0.078     | 19 x 7  | 0.062 | 6,292 and 6,224 |
+----------+---------------+-----------+---------+-------+-----------------+
| M8 to M9 | 1.5 x 1.5     | 0.114     | 13 x 13 | 0.037 | 6,696 and 6,660 |
+----------+---------------+-----------+---------+-------+-----------------+

8.3 Partition pins
------------------

The M6 straps of a partition are its supply pins, 0.288 um wide, with one
pair of VSS and VDD straps every 2.7 um, which is half the M5 pitch. The
width is the widest that the kit's vias serve. M6 takes widths of 0.032,
0.16, 0.288, 0.416 and 0.544 um, and the deck wants every V5 cut to span
the whole width of the M6 strap above it (V5.M6.AUX.2). The kit's LEF
builds such bar cuts for a 0.288 um strap alone (four bars of
0.024 x 0.288 um on a 0.216 um M5 strap, two on the top's 0.12 um straps).
A 0.544 um pin got arrays of 0.024 x 0.032 um cuts, which break that rule
(run r39), so the pins got more metal by their pitch instead. The 0.096 um
between the straps of a pair clears the 0.072 um that M6 asks beside a
strap wider than 0.032 um, and the straps cover 21% of M6, which carries no
signal in a partition.

The top's M7 straps run across every partition, and the top's grid places
a V6 array at each crossing of an M7 strap with a pin of the same rail
(``add_pdn_connect`` from M6 to M7 for the partition cells). The crossings
are given in the following table, counted in the final DEF of run r40,
whose grid and partition pins the layout of r44 keeps, with each
partition's current at the power of its own sign-off run of r44 (28.6 and
29.0 mW).

+----------------+-------------------+--------------+------------+-------------+
| Partition      | Pins of each      | M7 straps    | V6 arrays, | Current per |
|                | rail              | across, each | each rail  | array (mA)  |
|                |                   | rail         |            |             |
+================+===================+==============+============+=============+
| nhr_part_south | 63, 80.0 um long  | 15           | 945 (VDD), | 0.043       |
|                |                   |              | 932 (VSS)  |             |
+----------------+-------------------+--------------+------------+-------------+
| nhr_part_west  | 30, 169.0 um long | 31           | 930        | 0.045       |
+----------------+-------------------+--------------+------------+-------------+

The VSS count of the south partitions is a mean over the five. From each
crossing the current spreads along the pin and down the partition's M5
straps, so no cell of a partition lies more than 2.7 um in either
direction from an array. Sign-off's drop check of the top draws each pin's
current at the pin's midpoint instead, and feeds it over 1.7 and 3.7 um
of the pin from the nearest arrays. With the pins at a 5.4 um pitch that
check read 1.92% on VDD against the top's 1.8% share, and with the present
pins 1.47% (runs r38 and r39).

8.4 Short arm buffer bands
--------------------------

The first M5 pair stands 0.6 um in from the west edge. There it feeds the
short rows of the short arm's input buffer band, and the M4 landings of its
via stacks keep 0.3 um from the ends of the descriptor pins. The pair that
feeds the short arm's inner margin then falls 0.23 um short of the header
pins on the inner edge. With the pair 0.3 um in, the landings stood 8 nm
from the descriptor pins and left 880 router violations, and with it
0.9 um in, the inner pair's VSS landings lay on the header pins and left
688.

8.5 Bump plan
-------------

The bump plan script reads the die outline from the floorplan and writes
the bump list (``bumps.csv``), the list for the grid (``bumps.tcl``) and
the feed points in the form of sign-off's ``[power]`` sources
(``bumps.toml``). The floorplan step runs the script before the grid, and
fails if a feed point lies off the centre line of every M9 strap of its
rail. ``make
bumps-nhr_top`` copies the feed points to the sign-off configuration.

9 Static drop
=============

9.1 Target and shares
---------------------

Static drop must not exceed 3% per rail at 1.25 times the peak workload's
power (Bremen-NHR block specification, section 9). Drop scales with
current, so the limit is 2.4% at the workload's own power. The two levels'
drops add, and the limit is shared between them as the following table
shows, in mV at the typical corner's 0.70 V, which sign-off uses.

+-------------------------------------+-------+--------------+---------------------+
| Path                                | Share | mV at 0.70 V | At 1.25 x the power |
+=====================================+=======+==============+=====================+
| Bumps to partition pins (top)       | 1.8%  | 12.6         | 2.25%               |
+-------------------------------------+-------+--------------+---------------------+
| Partition pins to cells (partition) | 0.6%  | 4.2          | 0.75%               |
+-------------------------------------+-------+--------------+---------------------+
| Sum                                 | 2.4%  | 16.8         | 3.0%                |
+-------------------------------------+-------+--------------+---------------------+

The top takes three quarters of the limit because its grid carries the
whole block's 340 mA up to about 40 um from a bump, while a partition's
grid carries only its own 41 mA, and no further than 2.7 um from a V6
array (run r44).

9.2 Hand estimate
-----------------

The drop from a bump to a partition pin was estimated by hand along the
path from the pad through M9, M8 and M7 and the vias onto the pin. The
estimate and the flat analysis that it is compared with below were made at
the power of run r27, which counted each SRAM's Liberty power besides its
stated figure. Drop follows current, so at the power of run r44, 0.59 times
that of r27, every drop of this section is about 0.59 times as large. One
rail's M9 straps cover 1.5/5 of the width, so in y they act as a sheet of
0.401 x 5 / 1.5 = 1.34 ohm a square. The M7 straps add 3.98 ohm a square in
parallel (1.00 together), and M8 gives 1.34 ohm a square in x. The
spreading from a bump is taken in the geometric mean of the two, 1.16 ohm
a square.

A bump at the centre of a round share of radius R, loaded evenly, drops
I Rs / (2 pi) (ln(R / r) - (1 - r^2 / R^2) / 2) from its pad of radius r to
the share's edge. The 171,988 um2 of the L give each bump of a rail
4,777 um2 (R = 39 um), and a round pad of the same area has r = 9 um. At
the far end of the short arm the current beyond the last row is taken as
a line feed along the row, and the row's bumps, 100 um apart on each rail,
add the spreading term in the table. The parts of the path are given in
the following table.

+-------------------------------+------------------------------+--------------------+-------------+
| Part of the path              | Model                        | Current            | Drop (mV)   |
+===============================+==============================+====================+=============+
| V8 array under a feed point   | 0.037 ohm                    | 3.4 mA, a ninth of | 0.13        |
|                               |                              | the worst bump     |             |
+-------------------------------+------------------------------+--------------------+-------------+
| M9 and M8, bump to the edge   | 1.16 ohm a square,           | 23 mA, the long    | 4.2         |
| of its share                  | r = 9 um, R = 39 um          | arm's heaviest     |             |
+-------------------------------+------------------------------+--------------------+-------------+
| V7 array                      | 0.062 ohm                    | 0.15 mA            | 0.01        |
+-------------------------------+------------------------------+--------------------+-------------+
| M7, up to 2.5 um to a pin     | 1.84 ohm                     | 0.15 mA            | 0.28        |
| crossing                      |                              |                    |             |
+-------------------------------+------------------------------+--------------------+-------------+
| V6 array onto a pin           | 0.29 ohm                     | 0.15 mA            | 0.04        |
+-------------------------------+------------------------------+--------------------+-------------+
| Long arm, bump to pin         | sum of the above             |                    | 4.7 (0.67%) |
+-------------------------------+------------------------------+--------------------+-------------+
| Far end, 36.5 um of partition | line feed, 5.3 uA/um2,       |                    | 3.5         |
| beyond the last row           | 1.00 ohm a square            |                    |             |
+-------------------------------+------------------------------+--------------------+-------------+
| Far end, spreading into the   | (I Rs / 2 pi) ln(d / 2 pi r) | 30.7 mA            | 3.2         |
| row from bumps 100 um apart   |                              |                    |             |
+-------------------------------+------------------------------+--------------------+-------------+
| Far end, bump to pin          | with the vias and M7         |                    | 7.2 (1.03%) |
|                               | above                        |                    |             |
+-------------------------------+------------------------------+--------------------+-------------+

The flat analysis of run r27 reads 8.3 to 9.4 mV at the cells of pipes 0
to 4. Their own grids drop 1.9 to 2.1 mV in their sign-off runs, so
roughly 6.4 to 7.3 mV of that is the top's. The hand estimate of 4.7 mV
reads about two thirds of it, because it spreads the load evenly, while
the load sits on the partitions and the elbow's bumps carry almost nothing.
At the far end the flat analysis reads 7.6 mV on VDD and 9.2 mV on VSS at
the top's own cells, against the estimate's 7.2 mV. The worst VSS cell
lies in the corner 71 um from the nearest VSS bump, where the line feed is
optimistic. The vias and M7 add about 0.5 mV in either case, so the drop
is set by the spreading in M8 and M9.

9.3 Results
-----------

The analyses of the final layout of run r44 are given in the following
table, at the workload's power of 237.4 mW in the top's sign-off run of r44
and at 1.25 times it, at the typical corner. The flow's estimate was not
run in r44, and its row is that of r23 on the layout of r21, at the power
of that time. The partitions count with the power of their own sign-off
runs, and the 1.25 x columns are the first two times 1.25. Every SRAM is
taken as read in every cycle, at 2.0 mW for a 256-word SRAM and 1.2 mW for
the 128 x 64 in place of its Liberty power, and the SRAMs have
typical-only views, so every figure here is an estimate.

+-----------------------------+-----------+-------+-------+--------+--------+-------------+--------------+
| Analysis                    | Run       | VDD   | VSS   | VDD at | VSS at | Limit       | State        |
|                             |           |       |       | 1.25 x | 1.25 x |             |              |
+=============================+===========+=======+=======+========+========+=============+==============+
| South partition's own grid, | r44       | 0.24% | 0.21% | 0.30%  | 0.26%  | 0.6% share  | met          |
| sign-off ir check           |           |       |       |        |        |             |              |
+-----------------------------+-----------+-------+-------+--------+--------+-------------+--------------+
| West partition's own grid,  | r44       | 0.21% | 0.24% | 0.26%  | 0.30%  | 0.6% share  | met          |
| sign-off ir check           |           |       |       |        |        |             |              |
+-----------------------------+-----------+-------+-------+--------+--------+-------------+--------------+
| Top, sign-off ir check      | r44       | 1.45% | 1.32% | 1.81%  | 1.66%  | 1.8% share  | met          |
+-----------------------------+-----------+-------+-------+--------+--------+-------------+--------------+
| IR sum script, worst        | r44       | 1.69% | 1.57% | 2.11%  | 1.96%  | 2.4%, 3% at | met          |
| partition plus the top      |           |       |       |        |        | 1.25 x      |              |
+-----------------------------+-----------+-------+-------+--------+--------+-------------+--------------+
| Top, flow estimate in       | r23,      | 3.46% | 2.97% | 4.33%  | 3.71%  | 1.8% share  | old power,   |
| sign-off's model            | layout of |       |       |        |        |             | old pins     |
|                             | r21       |       |       |        |        |             |              |
+-----------------------------+-----------+-------+-------+--------+--------+-------------+--------------+
| Flat, top's own cells       | r44       | 0.86% | 0.75% | 1.07%  | 0.94%  | 1.8% share  | met          |
+-----------------------------+-----------+-------+-------+--------+--------+-------------+--------------+
| Flat, partitions' cells,    | r44       | 0.94% | 0.92% | 1.17%  | 1.15%  | 2.4%, 3% at | met          |
| both levels                 |           |       |       |        |        | 1.25 x      |              |
+-----------------------------+-----------+-------+-------+--------+--------+-------------+--------------+

Sign-off's figure is not the grid's own. Its analysis puts a partition's
current at the midpoint of each of the partition's M6 pin shapes, where
the partition's own analysis lets the current of a pin pass into the
partition through the via stacks along its length (run r23). The worst
node of the top therefore lies at a midpoint of a west partition's pin.
Up to r37 the sign-off figure also counted each SRAM's Liberty power, about
3.0 mW, besides its stated figure, and read 3.29% on VDD and 2.93% on VSS
(r36). With each SRAM at its stated figure alone it read 1.92% and 1.72%
on the same layout (r38), and with the partition pins at half their pitch
(section 8.3) 1.47% and 1.34% (r39, r40), and 1.45% and 1.32% on the
layout of the mended RTL (r44). The flow's estimate
(``make ir-nhr_top``, OpenROAD) uses sign-off's model and agreed with it
within 1% on the layout of r21 (r23).

The flat analysis (``make flat-ir-nhr_top``) joins the top's and every
partition's cells and supply wiring into one DEF, gives every cell the
power of its own level's sign-off run, and feeds each rail at the 324 feed
points alone. It fails where a rail exceeds 3% at 1.25 times the power, or
where the top's own cells exceed 1.8%. The IR sum script adds sign-off's
top figure to each partition's own. Both pass, and both sign-off checks
pass at every level, so the specification's drop target is met by every
analysis here, as estimates.

The worst nodes of run r44 are given in the following table.

+------------------------------+------+----------+--------------------------------------+------------------+
| Analysis                     | Rail | Drop     | Node                                 | Location (um)    |
+==============================+======+==========+======================================+==================+
| Sign-off ir check            | VDD  | 10.1 mV  | g_west[7].u_part                     | (96.51, 421.359) |
+------------------------------+------+----------+--------------------------------------+------------------+
| Sign-off ir check            | VSS  | 9.3 mV   | g_west[7].u_part                     | (96.51, 420.975) |
+------------------------------+------+----------+--------------------------------------+------------------+
| Flat, top's own cells        | VDD  | 5.99 mV  | output16217                          | (183.84, 436.05) |
+------------------------------+------+----------+--------------------------------------+------------------+
| Flat, top's own cells        | VSS  | 5.25 mV  | PHY_EDGE_ROW_1657_1_1_Right_12006    | (9.94, 447.66)   |
+------------------------------+------+----------+--------------------------------------+------------------+
| Flat, partitions' cells      | VDD  | 6.55 mV  | p7_33831, pipe 7                     | (180.80, 437.74) |
+------------------------------+------+----------+--------------------------------------+------------------+
| Flat, partitions' cells      | VSS  | 6.44 mV  | p7_163910, pipe 7                    | (14.86, 439.63)  |
+------------------------------+------+----------+--------------------------------------+------------------+

9.4 Drop maps
-------------

The maps show the worst node in each 3 um square, with the outline, the
partitions, the bumps of the rail (white squares) and the worst node
(magenta ring). Grey squares hold no node. Sign-off's files hold one node
for each partition, so its partitions are grey, and in the flat analysis
the SRAMs are. ``make drop-maps-nhr_top`` draws them with
``scripts/drop_map.py`` from sign-off's voltage files (``SIGNOFF_OUT``,
or ``DROP_MAP_SIGNOFF`` for the folder itself) and from the flat
analysis.

The following map is drawn from the VDD voltage file of sign-off's ir
check in run r44.

.. image:: images/nhr_top_drop_VDD.png
   :width: 640px
   :alt: VDD drop of nhr_top in sign-off's ir check, run r44

The following map is drawn from the VSS voltage file of the same run.

.. image:: images/nhr_top_drop_VSS.png
   :width: 640px
   :alt: VSS drop of nhr_top in sign-off's ir check, run r44

The following map is drawn from the VDD voltage file of the flat analysis
of run r44.

.. image:: images/nhr_top_flat_drop_VDD.png
   :width: 640px
   :alt: VDD drop of the flat analysis, run r44

The following map is drawn from the VSS voltage file of the flat analysis
of run r44.

.. image:: images/nhr_top_flat_drop_VSS.png
   :width: 640px
   :alt: VSS drop of the flat analysis, run r44

9.5 Far end of the short arm
----------------------------

The last bump row of the short arm stands at y = 425 um and its pads end at
433 um, while the die ends at 465.5 um, about 40 um beyond the row. Pipe
7's partition reaches y = 461.5 um. The current of this band reaches the
grid from one side only, so the last row's bumps carry the most current
of any (section 8.1), and the top's worst cells of both rails lie there.
In the flat analysis of run r44 the worst VSS cell of the top, at
(9.9, 447.7) um, reads 5.25 mV (0.75%) and stands about 69 um from the
nearest VSS bump. The worst VDD cell, at (183.8, 436.1) um, reads 5.99 mV
(0.86%). The end of the long arm lies 24 um beyond its last bump column.
There, in run r40, the cells of pipe 4 read at most 4.9 mV and the top's
own cells 4.0 mV.

The grid has not been changed for this. The bump array is fixed by the
package, so the remedy lies in the grid, with wider or denser M8 and M9
straps over the last 40 um of the short arm, as run r22 noted.

10 Results
==========

The top was last built from synthesis through routing, the change stage
and the GDS in run r44, from an empty build folder at commit 0b39a6c with
the grid of r34, the partition edge bands of r36 and the partition pins of
r39 and r42, and with both partitions' views and netlists from their signed-off
layouts. The figures are given in the following table. They rest
on abstracts of the partitions and on the flow's own extraction, and are
estimates.

+--------------------------------------------+------------------------------+
| Figure                                     | Value                        |
+============================================+==============================+
| Top cells after synthesis                  | 4,505 (2,215 registers)      |
+--------------------------------------------+------------------------------+
| Port buffers                               | 2,729 inputs, 4,395 outputs  |
+--------------------------------------------+------------------------------+
| Setup WNS, slow corner, after placement    | +75.5 ps (TNS 0)             |
+--------------------------------------------+------------------------------+
| Setup WNS, slow corner, after the tree     | +54.0 ps (TNS 0)             |
+--------------------------------------------+------------------------------+
| Hold buffers after the tree and on global  | 44 and 3,260                 |
| routes, delay cells in the change stage    | none                         |
+--------------------------------------------+------------------------------+
| Global route overflow, final               | no edge over its adjusted    |
|                                            | capacity, free tracks left   |
|                                            | on every edge                |
+--------------------------------------------+------------------------------+
| Router violations, routing and change      | 0 and 0                      |
| stage                                      |                              |
+--------------------------------------------+------------------------------+
| Setup WNS, slow corner, final              | +43.3 ps (TNS 0)             |
+--------------------------------------------+------------------------------+
| Hold WNS, final, slow and fast corner      | +33.9 ps and +5.5 ps         |
+--------------------------------------------+------------------------------+
| Utilization, final                         | 36.8%, 21,494 cells          |
+--------------------------------------------+------------------------------+

The layout of r44 is shown in the following picture, drawn from the final
DEF by ``make image-nhr_top``, with the partitions drawn as their
abstracts.

.. image:: images/nhr_top.png
   :width: 480px
   :alt: routed nhr_top of run r44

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
(section 7), it added 4 in run r18.

On the layout of r44 the change stage's flat step (section 7) found no
pin under the 4 ps that it aims at, and no end of the top's own timing lay
under 3 ps, so the stage added no delay cell. On the layout of r40 it had
found 621 pins, 612 of them descriptor inputs of pipes 5, 6 and 7, and
added 902 delay cells. The hold repair on global routes added 3,251 of the
3,260 buffers of r44, most of them on descriptor inputs.
The stage aims 1 ps past its 3 ps margin because its own cells and routing
moved ends by up to 1.0 ps, and flat timing read +2.0 ps after it in r36
and +2.9 ps on the trial build of r39, where it aimed at 3 ps. Flat
timing read +3.5 ps after it in r40, and reads +8.6 ps in r44. Until r34 a pin that both timings named took a set of cells for each,
because one names it with escaped brackets and the other without (140 of
465 pins in r27 to r33). In the top's whole sign-off run of r44 the worst
setup slack on this layout is +61.6 ps (func and mbist, slow corner) and
the worst hold slack +4.4 ps (fast corner).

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
