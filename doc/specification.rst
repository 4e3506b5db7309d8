..
   ===========================================================================
   specification.rst : Bremen-NHR block specification and floorplan
   ===========================================================================

=================================
Bremen-NHR block specification
=================================

1 Design
========

Bremen-NHR is the overlay next-hop resolver of the leaf switch. For each of
the switch's eight packet pipelines it takes one 336-bit descriptor per cycle,
walks seven tables and returns a 544-bit header word 14 cycles later. The
header word holds the outer headers that the packet editor puts in front of
the inner frame, with the outer frame length, the egress port and a status.
The block is built in ASAP7 for a 943 ps core clock (1.06 GHz) at the SS
corner, 0.63 V and 100 C, which gives 1.06 G lookups/s per pipe and 8.48 G
lookups/s for the block. Configuration packets travel in pipe 0's streams, and
each one costs every pipe one slot. The ports, formats and registers are given
in the Bremen-NHR interface specification, which applies wherever the two
documents differ.

The resolver RTL is one module, ``nhr_pipe``, wrapped twice so that each arm
of the L-shaped outline gets its own hardened layout with pins on the sides
that face the route lookup and the packet editor. The three levels are listed
in the following table.

===============  ==================  ============  ====================  =========  ============
Level            Module              Instances     Cells at synthesis    Registers  Macros
===============  ==================  ============  ====================  =========  ============
Top              ``nhr_top``         1             3,119 own             1,952      8 partitions
South partition  ``nhr_part_south``  pipes 0 to 4  15,421 each           6,019      7 SRAMs each
West partition   ``nhr_part_west``   pipes 5 to 7  15,421 each           6,019      7 SRAMs each
===============  ==================  ============  ====================  =========  ============

The counts are those of the first synthesis (run r01), which puts the block at
about 126,500 cells and 56 SRAMs. The estimates before synthesis were 24,000
cells per partition and 14,000 at the top. The partitions came out about a
third smaller, while their registers are close to the 5,500 planned, and the
top needs few gates for its decoder, templates and test access port. The top's
own logic grew to about 4,170 cells once the test access port's flops with an
asynchronous reset were allowed (r09), and the top rebuilt in r27 has 4,168
cells after synthesis, 2,071 of them registers. The top sits at the elbow of
the L and holds the configuration decoder, the master copy of the tunnel
templates, the test access port and the reset and test control.

2 Function and pipeline
=======================

2.1 Function
------------

A descriptor carries the inner five-tuple, the bridge domain, the overlay
next-hop index and the inner frame length. A CRC-32 of the inner flow selects
the ECMP member and gives the outer UDP source port. The walk reads the VNI
map and the next-hop table in parallel, then the remote endpoint, the ECMP
group, the ECMP member and the MAC rewrite table in series, each address taken
from the previous read's data. The endpoint also selects one of eight tunnel
templates. The header builder composes the outer Ethernet header with an
optional 802.1Q tag, IPv4 with its checksum, UDP and VXLAN or Geneve with one
8-byte option, and appends the inner destination MAC when the next-hop entry
asks for it. The formats are in the Bremen-NHR interface specification,
sections 4, 6 and 7.

2.2 Pipeline
------------

Every stage runs in every cycle and nothing stalls. Edge t is the edge at
which the partition's input register samples the descriptor, and the header
word leaves the output register after edge t+14. The stages are given in the
following table.

====  ======================================  ===============================================
Edge  Registered at the edge                  Work in the cycle before
====  ======================================  ===============================================
t     descriptor and kind                     none (input register at the pins)
t+1   flow hash first half, keys              CRC-32 over the first half of the key
t+2   flow hash                               CRC-32 over the second half
t+3   keys, configuration command             command leaves the top's second bus stage
t+4   VNI map and next-hop addresses          bd and nhi[7:0] through the SRAM pin mux
t+5   remote endpoint address                 bank select on the next-hop data, ep field
t+6   ECMP group address, endpoint fields     grp field of the endpoint data
t+7   group base and count, partial checksum  IPv4 header words known so far summed
t+8   ECMP member address                     base + ((hash[15:0] x count) >> 16), modulo 256
t+9   MAC rewrite address                     rw field of the member data
t+10  rewrite entry, template                 8-to-1 select from the local template copy
t+11  header, first stage                     template sip added to the checksum, byte lanes
t+12  header, second stage                    checksum folded and inverted, shift after a tag
t+13  header, third stage                     spare stage for the header builder
t+14  output register at the pins             pipe 0 places a reply in its own slot
====  ======================================  ===============================================

Where only a field is selected, the next SRAM takes its address straight from
the previous SRAM's read data (edges t+5, t+6 and t+9). Where arithmetic
follows, the read data are registered first (the group entry at t+7 and the
rewrite entry at t+10). A read-to-address stage leaves 943 ps less 240 ps of
derated read delay, 50 ps of setup and 28 ps of uncertainty, which is 625 ps
for the field select, the pin mux and the wire between the two macros. The 16
by 8 bit ECMP multiply before t+8 needs a carry-save tree with a fast final
adder. At first synthesis it was the worst path of the partition, 51.6 ps
short (r01), and placement met it with margin (r02). On the final layouts,
flat timing across the levels names the hash to the ECMP member address
inside the west partitions as its worst setup path, at +18.7 ps (r27). The
latency of 14 cycles is two below the limit of 16.

3 Memories
==========

Each partition holds seven single-port SRAMs from the kit's fakeram set, each
behind a wrapper with its own behavioural model. The memories are listed in
the following table, with the edge at which a lookup or a command presents the
address.

====  ================  ===================  ============  ============  ============
Code  Table             Macro                Words x bits  Size (um)     Address edge
====  ================  ===================  ============  ============  ============
0     VNI map           ``fakeram7_256x34``  256 x 34      8.93 x 42.0   t+4
1     Next hop, bank 0  ``fakeram_256x64``   256 x 64      16.72 x 42.0  t+4
2     Next hop, bank 1  ``fakeram_256x64``   256 x 64      16.72 x 42.0  t+4
3     Remote endpoint   ``fakeram_256x64``   256 x 64      16.72 x 42.0  t+5
4     ECMP group        ``fakeram7_256x32``  256 x 32      8.36 x 42.0   t+6
5     ECMP member       ``fakeram_256x64``   256 x 64      16.72 x 42.0  t+8
6     MAC rewrite       ``fakeram7_128x64``  128 x 64      16.72 x 21.6  t+9
====  ================  ===================  ============  ============  ============

The macros cover 3,896 um2 per partition. Both next-hop banks are read in
every slot, and nhi[8] picks one of the two words. The entry bit maps are in
the Bremen-NHR interface specification, section 5. The macros come with a
typical timing view only, so sign-off derates them by 10%, and every figure
that rests on them is an estimate. Read data appear 218 ps after the clock
(240 ps derated). Address, data and enables need 50 ps of setup and 50 ps of
hold, and every pin sits on the macro's left edge on M4. The SRAM pin mux
selects lookup, configuration or BIST. The lookup leg takes the fastest input,
and any hold delay is placed on the configuration and BIST legs. The BIST leg
also carries the clear pass, and the configuration leg is masked while the
BIST leg selects. A command then neither writes nor reads that pipe's tables,
although a template write still reaches its local copy.

4 Configuration path
====================

4.1 Path and timing
-------------------

Partition 0 passes a configuration packet on ``cfg_req_*`` to the decoder at
the elbow, which issues it as a command on ``cfg_cmd_*`` unless it is refused
or invalid. Read data return on ``cfg_rsp_*`` through an OR chain in the strip
and reach partition 0 on ``cfg_reply_*``. The path is given in the following
table.

==========  ==========================  =======================================
Edge        Place                       Action
==========  ==========================  =======================================
t           partition 0 input register  packet sampled
t+1         decoder at the elbow        packet checked and decoded
t+2         bus strip                   command register stage
t+3         every partition             command register
t+4 to t+9  every partition             each table at its address edge
t+10        every partition             template copy written, read data driven
t+11, t+12  bus strip                   read data gathered and registered
t+12        top                         master template copy written or read
t+13        partition 0                 reply registered
t+14        partition 0                 reply in the header word
==========  ==========================  =======================================

The command bus is 131 wires. Its data field has 113 bits, the 112 bits of a
template and its valid bit, so that one packet writes a whole template. The
other 18 wires are valid, write, table (4), pipe (3), all and address (8).
This corrects an earlier estimate of a 112-bit field and about 130 wires,
which left out the template's valid bit. The response bus is 114 wires.

The reply path has exactly three register stages. Should flat timing need one
more stage on either bus, the latency becomes 15 cycles and every later edge
moves by one. That is still within 16, but it changes the Bremen-NHR interface
specification and the testbench. Flat timing across the levels passes with
the three stages in every mode at both corners (r27), so no stage is added.

4.2 Slot rules
--------------

The route lookup holds pipes 1 and above idle in every slot in which pipe 0
carries a configuration packet, and that configuration slot travels down every
pipe in lockstep with the packet. In that slot every pipe's SRAM pin mux
selects the command, whatever the pipe carries, unless the pipe runs BIST or
its clear pass (section 3). A write is therefore seen by every descriptor
sampled after edge t and by none sampled before, in every pipe and for every
table and template. A valid descriptor that still arrives on another pipe in
an issued command's slot gives an exception word and adds one to that pipe's
counter (table 8), and the command is carried out in that pipe as in every
other.

Configuration packets must be at least 8 slots apart, because the command
register in a partition is busy from t+3 to t+10. The spacing is counted from
the last issued packet, and a refused or invalid packet does not restart it.
With packets at slots 0, 7 and 14, the first is issued, the second refused and
the third issued. A read names one pipe, and a write names one pipe or every
pipe. Template commands ignore the pipe field. The checks, their order and the
reply codes are in the Bremen-NHR interface specification, section 8.

5 Templates
===========

A tunnel template holds the outer IPv4 source address (32 bits), the UDP
destination port (16 bits), the 8-byte Geneve option (64 bits) and a valid
bit, 113 bits in all. The top holds the master copy of the eight templates,
and every pipe holds a local copy of 904 flops that its lookup reads, so that
no template bus runs from the top to the partitions.

A descriptor selects its template once, at edge t+10, by the endpoint's tpl
field. The template's source address is added to the IPv4 checksum after that
edge, so that no descriptor sees two versions of a template. A template write
changes every local copy at edge t+10 of its slot and the master copy at edge
t+12, which is the edge at which template reads are answered from the master
copy. Template reads and writes thus keep packet order with every other
command. The reset clears every template's valid bit, and a descriptor whose
template is not valid gives an exception word, so that no header goes out with
a zero source address or UDP port.

6 Exceptions
============

Every valid descriptor gives exactly one header word. Where the lookup cannot
build a header, the word is an exception word, with status bit 7 set and the
prefix, length and port fields at 0. This happens for a descriptor of kind 3,
or of kind 2 off pipe 0, for a valid descriptor on another pipe in an issued
command's slot, and when an entry along the walk or the template is not valid.
It also happens when the ECMP member count is 0, when the outer frame length
would exceed 65,535 bytes and when the prefix would exceed 64 bytes. Where
several apply, the first in the order of the Bremen-NHR interface
specification, section 6.2 is reported, and that section gives the codes.

The last cause is a limit of the output format. The untagged VXLAN prefix is
50 bytes (Ethernet 14, IPv4 20, UDP 8, VXLAN 8). A tag adds 4, Geneve adds 8
and the inner MAC adds 6. Geneve with a tag and the inner MAC would need 68
bytes, and the 512-bit prefix holds 64, so that combination always resolves as
an exception with its own code. The other seven combinations give the lengths
50, 54, 56, 58, 60, 62 and 64, which are all different. A good status carries
that length in bits 6:0, so the packet editor knows where the prefix ends and
whether it holds the inner MAC.

7 Clocks, resets and modes
==========================

7.1 Clocks and modes
--------------------

The port ``clk`` carries the core clock and the scan shift clock, and ``tck``
runs only the test access port. The SDC clocks are given in the following
table.

=========  =======  ===================  ==================  =========================
SDC clock  Port     Period               Modes               Uncertainty (setup, hold)
=========  =======  ===================  ==================  =========================
``clk``    ``clk``  0.943 ns             func, mbist         28 ps, 8 ps
``clk``    ``clk``  10 ns                shift               28 ps, 8 ps
``tck``    ``tck``  40 ns, asynchronous  func, shift, mbist  28 ps, 8 ps
=========  =======  ===================  ==================  =========================

Each mode has its own SDC for sign-off. The modes are given in the following
table.

=====  ==========  ===========  =============  ==================================
Mode   Core clock  ``scan_en``  ``scan_mode``  SRAM pins driven by
=====  ==========  ===========  =============  ==================================
func   943 ps      0            0              lookup and configuration
shift  10 ns       1            1              scan (SRAM outputs bypassed)
mbist  943 ps      0            0              BIST engines, started from the TAP
=====  ==========  ===========  =============  ==================================

``scan_mode`` is 1 throughout scan test, in shift and in capture, and selects
the SRAM output bypass and the clock gates' test enable. The constraints used
while the layout is built leave ``scan_en`` and ``scan_mode`` free, because
with ``scan_en`` held at 1 the timer passes no clock through a gate whose test
enable is set, and the gated registers' shift paths would go untimed and
unrepaired. Only the sign-off mode SDCs set them.

The only clock-domain crossings are between the TAP's data registers and the
core at the elbow, through synchronizer wrappers. BIST control is
quasi-static. The status bits of each pipe (done, fail and mem) cross into
``tck`` together through two-stage synchronizers, and BIST_STATUS takes a
pipe's new value only once two successive synchronized samples agree. A
capture that overlaps a change, a reset by ``rst_n`` included, therefore
shows either the old result or the new one and never a mix of the two.

7.2 Resets
----------

``rst_n`` is synchronous to ``clk``. It is registered at the elbow, passes a
second stage on its way to the partitions and is registered once more at each
partition edge, and the top's own registers see the same three stages. The
whole core therefore enters and leaves reset at the same edge. With n the
first edge at which ``rst_n`` is sampled low and m the first at which it is
sampled high again, the reset timing is given in the following table.

==================================================================  ======================
Event                                                               Edge
==================================================================  ======================
every core register takes its reset value, ``hdr_valid`` is 0       n+3
descriptors lost in flight                                          sampled at n-11 to n+2
every pipe writes zeros to its seven tables, one address per cycle  m+3 to m+258
descriptors dropped with no header word                             sampled up to m+258
first descriptor accepted                                           sampled at m+259
==================================================================  ======================

The reset clears the template valid bits, the counters and the BIST status.
The tables keep their contents until the clear pass, which makes sure that no
entry left from power-up reads as valid. ``trst_n`` resets the test access
port, its instruction register and the BIST control register asynchronously
and touches no core register. The exact rules are in the Bremen-NHR interface
specification, section 9.

8 Floorplan and clocking
========================

8.1 Outline
-----------

The outline is an L with its long arm along the south edge and its short arm
along the west edge, wrapped around the packet editor to the north-east. The
elbow is the square at the south-west corner where the arms meet. Each arm
holds a 12 um bus strip along its outer edge, then the partitions, then a
4 um margin along its inner edge for the header port buffers. The long arm
holds pipes 0 to 4 with pipe 0 next to the elbow, and the short arm holds
pipes 5 to 7. Partitions are at most 12 um apart, and at most 12 um separate
the elbow from the first partition of each arm.

The partition outlines were derived from the area of the first placement at
53% utilization (runs r02 and r03) and are in use from run r05 on. In both
partitions the die equals the core. The depth of an arm is set by the SRAM
column of section 8.3. The layout script derives the top's outline from the
partition outlines, as the Bremen-NHR top floorplan, section 1, describes.
The figures are given in the following table.

==========================  ====================================  =====================================
Item                        Value                                 Derivation
==========================  ====================================  =====================================
SRAM area per partition     3,896 um2                             the seven macros of section 3
Placed cells and taps       3,270 um2 south, 3,284 um2 west       first placement, r02 and r03
Partition area at 53%       13,521 um2 south, 13,547 um2 west     (3,896 + 3,270) / 0.53
South partition core        80.028 x 169.02 um, 13,526 um2        1,482 sites by 626 rows
West partition core         169.02 x 80.19 um, 13,554 um2         3,130 sites by 297 rows
Placed utilization          53.4% south, 53.6% west               utilization check of r44
Routed utilization          55.3% south, 55.7% west               final layouts, utilization check of r44
Arm depth and elbow         185.02 um                             12 + 169.02 + 4
Long arm beyond the elbow   464.064 um                            649.084 - 185.02
Short arm beyond the elbow  280.482 um                            465.502 - 185.02
Bounding box                649.084 x 465.502 um                  final layout of r27
Outline area                171,988 um2                           the L polygon, final layout of r27
Channel width               11.970 to 11.988 um                   final layout, channel check of r27
==========================  ====================================  =====================================

The first derivation, from 24,000 estimated cells, gave 84 x 169 um
partitions, arms 183 um deep and a 665 x 473 um box. The smaller synthesized
partitions made the arms shorter, and the inner margin, widened from 2 to
4 um for the header port buffers (r09), made them 2 um deeper.

8.2 Pins
--------

Descriptors enter the top on its outer edges and cross the bus strip to each
partition's outer edge. Headers leave each partition's inner edge and cross
the 4 um margin to the top's pins on the same layer. The test access port,
``clk``, ``rst_n``, ``scan_en``, ``scan_mode`` and the top's own scan chains
sit on the elbow's outer edges. Each pipe's scan pins sit on the outer edge
in the channel on the elbow side of its partition, so the requirement that
test pins sit at the elbow is not met for these 64 ports. Layouts with them
at the elbow missed setup or hold, because their wires and repeaters share
the strips with the command bus and move the partitions' clock pins out of
their port hold windows (run r43). The partition pins are given in the
following table.

=======================================  =====  ======================  =====================
Pins                                     Count  South partition         West partition
=======================================  =====  ======================  =====================
``desc_*``                               337    outer (south) edge, M5  outer (west) edge, M4
``hdr_*``                                545    inner (north) edge, M5  inner (east) edge, M4
configuration, BIST, scan, reset, clock  561    west edge, M4           south edge, M5
=======================================  =====  ======================  =====================

An 80.028 um edge holds 1,667 tracks at the 48 nm pitch of M4 and M5. The
descriptor pins take three tracks each, 1,011 tracks or 61% of the outer
edge, and the header pins two each, 1,090 tracks or 65% of the inner edge. A
band of logic along each of these two edges keeps the SRAMs out of the pin
windows. The other 561 pins sit on the side edge toward the elbow, near the
outer corner where the strip turns into the channel. In a south partition
they take two tracks a pin, about 54 um of the 169.02 um edge. In a west
partition they take three, from 4.14 to 95.82 um, because every east-bound
net from them passes under the SRAM row, and at two tracks global routing
overflowed where the row ended (run r42).

8.3 SRAM placement
------------------

In a south partition the SRAMs stand in two columns against the west and
east edges, above a 13.5 um input band and 0.54 um apart. The west column is
mirrored, so that its pins face east into the logic, and holds both next-hop
banks and, above them, the MAC rewrite table. It starts 42 um above the input
band, which leaves a pocket that frees the west edge for the 561 side pins.
The VNI map stands in that pocket, 14 um east of the banks' pin face, with
its pins facing west. The east column holds, from the south, the remote
endpoint, ECMP group and ECMP member tables. The walk thus starts at the VNI
map and the banks, crosses to the east column for the endpoint, group and
member, and returns west for the rewrite table under the 6.84 um output
band. The west column with its pocket is 148.68 um tall.

A west partition keeps the walk order from west to east. Its 80.19 um height
has room for one row of 42 um macros only, so they stand in one row at
19.2 um, all with their pins on the west face, each with the logic that
reads it in the gap to its west. The gaps are 10.8 um before the VNI map,
which includes the input band, then 6, 5, 8, 7, 9 and 8 um, the 9 um gap
holding the ECMP multiply. The 14.3 um east of the MAC rewrite table hold
the output registers. The macros take 100.89 um of the 169.02 um width, and
the rest of the logic sits in the rows below and above them.

8.4 Routing, strips and channels
--------------------------------

Partitions use M1 to M6 and route signals up to M5, with their supply pins on
M6. The top routes signals on M2 to M7 in the elbow, the strips and the
channels, and crosses partitions on M7 only. M8 and M9 carry power only.
Repeaters and the bus register stages stand in the strips.

At its elbow end the south strip carries the command bus (131), the response
bus (114), 30 BIST wires and the reset and scan controls (3), 278 wires in
all. They run along the strip on M4 and M6, where 12 um holds 250 and 187
tracks, so the strip is about 64% full on these two layers. The descriptors
cross it on M5. The west strip carries 266 wires on M5 and M7, about 61% of
their tracks, and the descriptors cross it on M4. The scan wires of each pipe
stay out of the strips, because its scan pins sit in the channel beside it.

A channel feeds the side pins of the partition on its far side from the elbow.
For pipes 1 and above, 263 of the 561 side pins are routed, because the
``cfg_req_*`` outputs are unused and ``cfg_reply_*`` and ``pipe_id`` are tied
at the top. A 12 um channel holds 770 tracks on its three lengthwise layers
(333 at 36 nm, 250 at 48 nm and 187 at 64 nm), so it is about 34% full where
it leaves the strip. Partition 0's side edge faces the elbow, so its
configuration request and reply run straight across the gap.

8.5 Port budgets
----------------

The top's inputs have 470 ps of input delay and its outputs 377 ps of output
delay in func and mbist, driven by ``BUFx4_ASAP7_75t_R`` into 5 fF. Every
partition input is registered at the partition edge and every output comes
from a register. An input therefore has 943 ps less 470 ps and 28 ps of
uncertainty, about 445 ps, for the wire across the 12 um strip and the
register's setup. An output has about 538 ps for the clock to output of the
partition's output register and the inner margin to the top's pin.

Each partition is timed alone against budgets derived from these. The
descriptor inputs get 500 ps of input delay, the top's 470 ps plus 30 ps for
the port buffer and the wire across the strip. The header outputs get 400
ps, the top's 377 ps plus 23 ps for the inner margin's buffer. Configuration,
BIST, reset and scan ports run register to register through the top, and
their period is split 70/30, so each side of the partition edge sees 660 ps
of external delay. In shift every port has 2.5 ns. The partition budgets are
given in the following table.

==============================  ==========  ===========
Ports                           Input (ps)  Output (ps)
==============================  ==========  ===========
``desc_valid``, ``desc_data``   500         --
``hdr_valid``, ``hdr_data``     --          400
all others, func and mbist      660         660
all, shift                      2,500       2,500
==============================  ==========  ===========

8.6 Clocking
------------

``clk`` enters at the elbow's outer edge. The top's clock tree runs through
the elbow and the strips to each partition's ``clk`` pin on its side edge, and
each partition has its own tree behind that pin. The bus stages in the strips
and the partitions' port registers form register-to-register paths across the
partition boundary, so the top's tree is balanced against each partition's
insertion delay from its timing view, and skew at the port registers is
checked at sign-off. The largest port skew on ``clk`` that sign-off read in
r27 is 24.9 ps, in the south partition, and 14.0 ps at the top.
``tck`` stays in the elbow.

9 Power
=======

Power enters through the package's 50 um checkerboard of VDD and VSS bumps
over the whole L. A bump is kept where its whole 16 um pad on M9 lies inside
the outline, which gives 36 VDD and 36 VSS bumps. The grid is fed at 324
points on each rail, spread over the M9 straps under the pads. The bump plan
is described in the Bremen-NHR top floorplan, section 8.

The grids of the two levels are given in the following table. The pitch is
that of one rail, and the other rail's strap stands half a pitch away.

=========  =======  ==========  ==========  ====================================================
Level      Layer    Width (um)  Pitch (um)  Use
=========  =======  ==========  ==========  ====================================================
partition  M1, M2   0.018       0.54        rails
partition  M5       0.216       5.4         straps, and short straps at rail ends by SRAM halos
partition  M6       0.288       2.7         straps, which are the partition's supply pins
top        M7       0.544       5.4         straps to the partitions' M6 pins
top        M8, M9   1.5         5           straps fed under the bump pads
=========  =======  ==========  ==========  ====================================================

The partition grid has this form from run r10 on. The first sign-off run of
the south partition had read 0.88% of drop on VDD (r08), with its peaks in
rows beside the SRAM halos whose rails ended far from the nearest strap. The
rail-end straps feed those rows, and the wider M5 straps give each via stack
more cuts. In the west partition a rail-end strap is left out where a
regular strap pair already crosses the rows. The M6 pins stand at half the
M5 pitch from run r39 on. No V5 rule of the kit spans an M6 strap wider than
0.288 um, so the pins got more metal by their pitch. The top's own cells also
have M1 and M2 rails and M5 and M6 straps, at 5.4 um.

The static drop must not exceed 3% per rail at 1.25 times the peak workload's
power. Static drop is proportional to current, so the limit is 2.4% at the
workload's own power. The drops of the two levels add, and the limit is shared
between them as the following table shows, at the workload's own power unless
stated.

+--------------------------------------+-------+-----------+-------------------------------------------+
| Path                                 | Share | At 0.63 V | Measured                                  |
+======================================+=======+===========+===========================================+
| bumps to partition supply pins (top) | 1.8%  | 11.3 mV   | 1.45% VDD, 1.32% VSS, sign-off ir check,  |
|                                      |       |           | r44                                       |
|                                      |       |           |                                           |
|                                      |       |           | 0.86% VDD, 0.75% VSS at the top's own     |
|                                      |       |           | cells, flat analysis, r44                 |
+--------------------------------------+-------+-----------+-------------------------------------------+
| partition supply pins to cells       | 0.6%  | 3.8 mV    | 0.24% VDD, 0.21% VSS, south, r44          |
|                                      |       |           |                                           |
|                                      |       |           | 0.21% VDD, 0.24% VSS, west, r44           |
+--------------------------------------+-------+-----------+-------------------------------------------+
| sum                                  | 2.4%  | 15.1 mV   | 1.69% VDD, 1.57% VSS, IR sum script, r44  |
|                                      |       |           |                                           |
|                                      |       |           | 0.94% VDD, 0.92% VSS at the partitions'   |
|                                      |       |           | cells, flat analysis, r44                 |
+--------------------------------------+-------+-----------+-------------------------------------------+
| sum at 1.25 times the power          | 3.0%  | 18.9 mV   | 2.11% VDD, 1.96% VSS, IR sum script, r44  |
|                                      |       |           |                                           |
|                                      |       |           | 1.17% VDD, 1.15% VSS, flat analysis, r44  |
+--------------------------------------+-------+-----------+-------------------------------------------+

The top takes the larger share because its grid carries the whole block's
current from the bumps, while a partition's grid carries only its own over
short distances from its M6 pins. Every measured figure comes from the whole
sign-off runs of r44 and the checks run after them, and each passes.
Sign-off's analysis of the top puts a partition's current at the midpoint
of each of the partition's M6 supply pin shapes, while in the partition's
own analysis the current of a pin enters through the via stacks along its
whole length. The top's worst node therefore lies at such a midpoint, and
the partitions' pins stand at a 2.7 um pitch so that each carries half the
current of a 5.4 um pitch (run r39).

The flat analysis of both levels joins the cells and supply wiring of the
top and of every partition, gives every cell the power of its own level's
sign-off run and feeds each rail at the bump feed points alone. The IR sum
script adds sign-off's top figure to each partition's own. The analyses
are compared in the Bremen-NHR top floorplan, section 9.3.

The peak workload is every pipe resolving back-to-back tunneled packets with
random keys, so every table, both next-hop banks included, is read in every
cycle. For the IR analysis each 256-word SRAM counts as 2.0 mW and the
128 x 64 SRAM as 1.2 mW in place of its Liberty power. That is 13.2 mW per
partition and 105.6 mW in the block, and every figure that rests on them is
an estimate. Sign-off reads views of the SRAMs with the kit's Liberty power
left out (``make sram-views``) and adds these figures, and so do the flat
analysis and the partitions' drop estimate. Up to r37 the Liberty power of
each SRAM, about 3.0 mW on the workload, was counted as well (run r38).
Sign-off puts the south partition at 28.6 mW and the west partition at
29.0 mW on this workload, 13.3 mW of it in the SRAMs with the switching of
their read data nets, and the block at 237.4 mW (r44). Every drop figure of
this section rests on these powers. At the typical corner's 0.70 V, which
the drop analyses use, the bumps carry 339.2 mA on each rail, or 9.4 mA for
each VDD bump on average. The bumps of the short arm's last row carry the
most, up to 17.6 mA on VDD and 16.2 mA on VSS (flat analysis, r44).

10 Test
=======

Every core register is a scan flop, and every clock gate has a test enable.
Each partition instance is its own test module in the sense of the modular
test approach in "Testing 3D Chips Containing Through-Silicon Vias",
section 4. Every partition port is registered inside the partition, so its
four balanced chains test it on its own, and the top's two chains cover the
elbow and the bus strips. The chains are stitched in the layout, and their
numbering is in the Bremen-NHR interface specification, section 2. Under
``scan_mode`` each SRAM's outputs are bypassed to its registered inputs, so
that no unknown value reaches a scan flop at capture. With ``scan_mode`` at
0 the BIST reads the arrays themselves, so a faulty memory cannot pass
through the bypass.

The chains are given in the following table.

===================  ======  ======================  ==========================
Chains               Count   Flops per chain         Source
===================  ======  ======================  ==========================
each partition       4       1,490 and 1,491         scan shift simulation, r44
top                  2       993                     scan shift simulation, r44
===================  ======  ======================  ==========================

One load of a partition chain takes about 15 us at the 100 MHz shift clock.
The scan shift simulation of r44 moved a pattern intact through all 34 chains
of the top with both partitions' final netlists, 49,690 scan flops in all, and
through the four chains of each partition on its own. The 221 registers of the
top on ``tck``, those of the test access port and the synchronizers and held
copies of the BIST status bits, stay out of the chains, and the test access
port is tested through its own pins.

An IEEE 1149.1 test access port at the elbow starts each partition's memory
BIST at the core clock and reads back done, fail and the failing memory for
each pipe, so a failing pipe is identified on its own. The BIST runs March C-
on the seven SRAMs in parallel. That is ten operations per word, and the
length of a run is given in the Bremen-NHR interface specification, section
10.2. Every run ends with the clear pass of section 7.2. A start counts only
when the synchronized start bit rises after it has been seen at 0 since the
last reset, so a start bit left at 1 cannot restart BIST over live traffic
after a core reset. BIST is run with traffic stopped. The instructions and
register maps are in the Bremen-NHR interface specification, section 10.

On the final netlist, BIST must pass clean memories and flag a faulty one in
each instance. The testbench's bist_fault run faults one SRAM in each of the
eight pipes, a different table in each of the first seven. It passes on the
synthesized and final netlists of both partitions and of the top in sign-off's
gate-level simulation check, as does the run with clean memories (r27). Its
BIST_STATUS read is 0x9eef37ace3, which has done and fail set in every pipe
and names the faulted table in each.

11 Sizing
=========

11.1 Partition count
--------------------

The number of partitions is the parameter ``PIPES`` in a package of the top.
It is 8 in this design, and the Bremen-NHR interface specification is written
for 8. It was to be set after the first synthesis to 8, 7 or 6, whichever
brings the total nearest 206,000 cells, with the rate scaling with it. The
options are given in the following table, with the estimates and the counts
of the first synthesis (r01).

+-----------+-----------+----------+-----------------+---------------------+--------------------+
| ``PIPES`` | South arm | West arm | Estimated cells | Cells at synthesis  | Lookups per second |
+===========+===========+==========+=================+=====================+====================+
| 8         | 5         | 3        | 206,000         | about 126,500       | 8.48 G             |
+-----------+-----------+----------+-----------------+---------------------+--------------------+
| 7         | 4         | 3        | 182,000         | about 111,100       | 7.42 G             |
+-----------+-----------+----------+-----------------+---------------------+--------------------+
| 6         | 4         | 2        | 158,000         | about 95,600        | 6.36 G             |
+-----------+-----------+----------+-----------------+---------------------+--------------------+
| Chosen    | 8, the count nearest 206,000 at first synthesis (r01)                             |
+-----------+-----------------------------------------------------------------------------------+

The synthesized count is 8 x 15,421 cells of the partitions and 3,119 of
the top. All three options lie below 206,000, and 8 is the nearest, so
``PIPES`` stays at 8. No logic was added to reach the estimate.

11.2 RTL freeze
---------------

The RTL was frozen at the commit that added the reference model and the
testbench (df7baab), and runs r05 to r41 were made on that RTL. It has
changed once since, in commit ec59ccb, which mends five defects of release
1.2 in the design itself, not as an ECO, and every level was rebuilt from
it (r42, r44). The outlines and limits fixed at the freeze were kept. In
the sign-off runs of r30 and r33 the
top-level testbench covers 100% of lines and 99.2% of branches of each
partition, and the two mutant draws catch 30 of 30 and 16 of 20 mutants in
the south partition and 30 of 30 and 15 of 20 in the west one. Each
partition also has a bench of its own, which checks its configuration
response in every cycle and, through the SRAM models, that an idle pipe
enables no SRAM and that each SRAM is enabled exactly once for each slot
with a lookup or a command (Bremen-NHR interface specification, sections
7.4 and 11). With it the draws catch 30 of 30 and 19 of 20 in the south
partition and 30 of 30 and 18 of 20 in the west one (r31, and again in
r33 with the count run added). The count run alone catches an RTL copy
that enables every SRAM whenever any table is selected for a command,
which the top-level testbench passes (r32). Sign-off counts such an extra
bench only outside the release bars. At the top, whose RTL holds every
module, the testbench covers 99.3% of lines and 92.5% of branches, and the
two draws catch 30 of 30 and 19 of 20 (r30, r33). With the RTL of ec59ccb
and the testbench of cca4f37 the top-level testbench covers 99.7% of lines
and 95.2% of branches at the top, and the draws catch 30 of 30 and 20 of
20 there (r45). The control mutants left in r33 were 97 in both partitions
and 108 at the top, which only add a capture of the configuration read
register while tables 6 to 8 are read, and 95 in the west partition, which
holds ``pipe_zero`` at 0 as the top ties it there. No port or stated
behaviour shows them (r24, r31). Mutant 108 is caught since ec59ccb, and
97 and 95 still survive (r44, r45).

A change asked for as an ECO leaves the frozen RTL and scripts as they
are, so that make still rebuilds the frozen database, and the ECO is a
script on that database. Any RTL or test change of an ECO goes as a patch
under ``eco/``, which make applies to a copy, and the ECO has its own
sign-off configuration with the same limits, a ``[frozen]`` table and its
own targets. No ECO has been made.

12 Targets
==========

The targets are given in the following table. The design values are derived
in the sections above, and the measured values come from the runs named.

===========================  =================================  ========================  ==============================================
Target                       Limit                              Design value              Measured
===========================  =================================  ========================  ==============================================
Setup, slow corner, 5% OCV   no violation in any mode           measured at sign-off      south +30.4 ps, west +23.5 ps, top +61.6 ps,
                                                                                          flat +28.2 ps (r44)
Hold, slow and fast corners  no violation in any mode           measured at sign-off      south +8.2 ps, west +6.5 ps, top +4.4 ps,
                                                                                          flat +8.6 ps (r44)
Rate                         one descriptor per cycle per pipe  one, no stall             1.000, final netlists (r27 to r44)
Latency                      at most 16 cycles                  14 cycles                 14 cycles, final netlists (r27 to r44)
Static IR drop per rail      3% at 1.25 times peak power        1.8% top, 0.6% partition  top 1.45% VDD, 1.32% VSS, sign-off; sum over
                                                                                          both levels 2.11% at 1.25 x, IR sum script;
                                                                                          1.17% at 1.25 x, flat (r44), section 9
SLVT cells                   at most 32%                        no SLVT in the cell set   0% at every level, check passed (r44)
Partition utilization        53% at RTL freeze                  53% placed                53.4% south, 53.6% west placed,
                                                                                          check passed (r44)
Channels between partitions  at most 12 um                      12 um                     widest 11.988 um, check passed (r44)
Input delay at the top       470 ps                             445 ps left inside        not measured on its own
Output delay at the top      377 ps                             538 ps left inside        not measured on its own
Test pins                    at the elbow                       TAP, controls and top     not met: the 64 scan ports of the pipes'
                                                                chains at the elbow       chains stand in the channels (r43)
===========================  =================================  ========================  ==============================================

Both partitions ended a whole sign-off run with SIGNOFF PASS in r27 and
again in r30, r33, r35 and r36 on the layouts of r15 (south) and r17
(west), in r40 on the layouts with their M6 pins at a 2.7 um pitch, and
in r44 on the layouts of the mended RTL, each time built from an empty
build folder. The top's figures come from its layout of r44, with its M8
and M9 straps on the bump plan, one set of hold delay cells a pin and M2
and M3 bands along the partitions' edge rails (runs r34 to r36), and with
the partitions' pins of r39 and r42. Its whole sign-off run of r44 ended
with SIGNOFF PASS, so every level is signed off, with every figure that
rests on the SRAMs as an estimate. The test pins are not all at the elbow,
as section 8.2 states. The DRC
check found no marker beyond the rule classes that stock blocks break too,
in the 611 of 3,055 windows that the deck ran. The markers of earlier runs
(54,125 of the rule M5.AUX.3 and one of V5.M5.EN.1 in r22, the one of
V5.M5.EN.1 again in r24) came from the GDS merge and from a 24 nm M5 sliver
of the top's grid, and both were mended (the sliver in r26). The pair of
V2.S.2 in r35 came from a top via next to a partition's edge rail, and
the routing bands of r36 mended it. Flat timing
across the levels was run on the final netlists and extraction of all three
levels (r27 to r44). The testbench reports the rate as lookups per pipe per
cycle from the sustained workload and the latency from every run.
Sign-off's gate-level simulation check read both on the top's final
netlist, and ``make final-sim-nhr_top`` read them again with the final
netlists of all three levels together (r27 to r44).
