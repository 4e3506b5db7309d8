..
   ===========================================================================
   integration.rst : placing and connecting Bremen-NHR in the chip
   ===========================================================================

============================
Bremen-NHR integration notes
============================

1 Design
========

Bremen-NHR is the overlay next-hop resolver of the leaf switch, delivered as
one hard macro, ``nhr_top``, on an L-shaped outline around the packet
editor. Its eight partitions are hardened inside it, five of
``nhr_part_south`` (pipes 0 to 4) in the long arm and three of
``nhr_part_west`` (pipes 5 to 7) in the short arm. It is built in ASAP7 for
a 943 ps clock at the slow corner, with the ports and timing of the
Bremen-NHR interface specification.

Every level is signed off. The layouts are those of run r44, built from
an empty build folder at commit 0b39a6c, and the whole sign-off run of each
level ended with SIGNOFF PASS, as did each level's release run on the same
build. One requirement is not met: the scan ports of the pipes' chains stand
in the channels beside their partitions, not at the elbow (section 2.2). The DRC check found no marker beyond the rule classes that stock
blocks break too, in the 611 of 3,055 windows that the deck ran. Section 10
lists what stays unchecked.

The corners named in these notes are given in the following table.

=========  =================  ========  ===========
Corner     Cell library       Supply    Temperature
=========  =================  ========  ===========
slow       SS                 0.63 V    100 C
fast       FF                 0.77 V    0 C
typical    TT                 0.70 V    25 C
=========  =================  ========  ===========

2 Outline and pins
==================

2.1 Outline
-----------

The outline is an L with the long arm along the south edge and the short
arm along the west edge. In the final layout of r27 its vertices,
counterclockwise from the outer corner of the elbow, are (0, 0),
(649.084, 0), (649.084, 185.02), (185.02, 185.02), (185.02, 465.502) and
(0, 465.502) um, with 171,988 um2 inside. The notch is not part of the
die. The layout script derives the outline from the partition abstracts,
as the Bremen-NHR top floorplan, section 1, describes, so it moves when a
partition outline changes. The block routes signals on M2 to M7 and its
supply grid on M8 and M9, so no chip wire may cross it.

2.2 Pin windows
---------------

Each pipe's descriptor pins sit on the outer edge of its arm straight in
front of its partition, its header pins on the inner edge of the same arm,
and its four scan chains on the outer edge in the channel on the elbow
side of its partition, not at the elbow as the specification asks. Layouts
with them at the elbow missed timing (run r43), so chip integration must
route these 64 scan signals to the eight channels. The long arm's pins are
on M5 and the short arm's on M4. The windows are given in the following table as the range of pin centres
along the edge, in um from the die origin, read from the final DEF of r44.

====  ==============  ===================  =================================  ==================
Pipe  Outer edge      Descriptors (337)    Headers (545), inner edge          Scan pins (8)
====  ==============  ===================  =================================  ==================
0     south, M5       209.292 to 264.780   y = 185.02, 207.132 to 266.988     196.236 to 196.908
1     south, M5       301.308 to 356.796   y = 185.02, 299.148 to 359.004     288.300 to 288.972
2     south, M5       393.324 to 448.812   y = 185.02, 391.164 to 451.020     380.268 to 380.940
3     south, M5       485.340 to 540.828   y = 185.02, 483.180 to 543.036     472.332 to 473.004
4     south, M5       577.356 to 632.844   y = 185.02, 575.196 to 635.052     564.300 to 564.972
5     west, M4        213.276 to 261.660   x = 185.02, 211.452 to 263.676     196.236 to 196.908
6     west, M4        305.436 to 353.820   x = 185.02, 303.612 to 355.836     288.396 to 289.068
7     west, M4        397.596 to 445.980   x = 185.02, 395.772 to 447.996     380.556 to 381.228
====  ==============  ===================  =================================  ==================

The pins shared by all pipes sit at the elbow, as the following table
gives from the same DEF.

================================  ==========  =====  ==========================
Ports                             Edge        Layer  Centres (um)
================================  ==========  =====  ==========================
``scan_en``, ``scan_mode``        south       M5     22.956, 23.052
``clk``                           south       M5     45.708
``rst_n``                         south       M5     172.812
``scan_in[32]``, ``scan_in[33]``  south       M5     2.028, 2.124
``scan_out[32]``, ``[33]``        south       M5     172.524, 172.620
``trst_n``, ``tdi``, ``tms``      west        M4     28.332, 28.812, 29.004
``tdo``, ``tck``                  west        M4     30.156, 81.420
``VDD``, ``VSS``                  whole L     M9     straps at a 5 um pitch
================================  ==========  =====  ==========================

Descriptor and header pins are 0.024 x 0.24 um stubs. The header pins stand
0.096 um inside the inner edges, because the router takes the notch as an
obstruction. Every other signal pin is 0.024 x 0.084 um at the edge. The
Bremen-NHR top floorplan, sections 3 and 4, gives the windows' depth into
the strips and the buffers behind each pin.

2.3 Partition abstracts
-----------------------

The partition abstracts are committed in ``views/``. They are the views
that the top was built from, with only their first line changed to name
their generator. Their content is given in the following
table.

=====================  ==========================  ==========================
Item                   ``nhr_part_south``          ``nhr_part_west``
=====================  ==========================  ==========================
Size                   80.028 x 169.02 um          169.02 x 80.19 um
Descriptor pins (337)  south edge, M5              west edge, M4
Header pins (545)      north edge, M5              east edge, M4
Side pins (561)        west edge, M4               south edge, M5
Supply pins            M6 straps of both rails     M6 straps of both rails
Obstructions           M1 to M6 over the outline   M1 to M6 over the outline
GDS bounding box       80.028 x 169.066 um         169.020 x 80.236 um
=====================  ==========================  ==========================

The top crosses a partition on M7 only. The obstructions are cut back to
the outline, so that the pins on the edges stay reachable. The GDS of each
partition reaches 0.023 um beyond two opposite edges, the half width of
its edge rails, which the abstract leaves out. The GDS figures come from
the GDS check of ``make handoff`` on the top's GDS of r27, which holds
the partitions' layouts of r15 and r17.

The rails on the bottom and top edges and the V2 arrays on them stand
9 nm past the outline, and a top V2 routed 21 nm from one of those arrays
broke the rule V2.S.2 (run r35). The top therefore keeps its M2 and M3
out of a band 36 nm deep along each partition's bottom and top edges
(run r36). A design that places these partitions must keep the same band.

3 Supply and bumps
==================

The block has one supply domain with the nets ``VDD`` and ``VSS``. It
takes the package's checkerboard of bumps at a 50 um pitch over the whole
outline, the first bump centre 25 um in from the lower-left corner, with
VDD where the column and row numbers add up to an even number. Each bump
lands on a 16 um square pad on M9. A bump is kept where its whole pad lies
inside the L. The array is given in the following table.

============================  ==========================================
Item                          Value
============================  ==========================================
Bump centres, x               25 to 625 um, 13 columns
Bump centres, y               25 to 425 um, 9 rows
Rows in the long arm          4 (y = 25, 75, 125, 175 um)
Columns in the short arm      4 (x = 25, 75, 125, 175 um)
Bumps kept                    36 VDD and 36 VSS
Feed points of the grid       324 on each rail, 3 M9 straps x 3 points
                              under each pad
============================  ==========================================

The M9 straps are 1.5 um wide at a 5 um pitch, VDD a quarter pitch before
the bump centres and VSS a quarter pitch after them, so every pad covers
three straps of its own rail. Each of these straps is fed at the pad's
centre row and 5.33 um above and below it. The floorplan step writes the
bump list and the feed points with ``scripts/bump_plan.tcl``, and
``make bumps-nhr_top`` copies the feed points to
``signoff/nhr_top.bumps.toml``, which sign-off reads as its supply
sources. Another bump pitch or pad size needs new values in the top's
floorplan settings and a new floorplan.

The static drop from the bumps to the partition pins, and what has been
measured of it, is covered by the Bremen-NHR top floorplan, section 9.

4 Clocks
========

4.1 Clocks and modes
--------------------

``clk`` carries the core clock and the scan shift clock, and ``tck`` runs
only the test access port, asynchronous to ``clk``. The modes are given in
the following table. Every mode has 28 ps of setup and 8 ps of hold
uncertainty and 5% derates on cells and nets, early and late.

=====  ==============  ===========  =============  ===========
Mode   ``clk`` period  ``scan_en``  ``scan_mode``  ``tck``
=====  ==============  ===========  =============  ===========
func   943 ps          0            0              40 ns
shift  10 ns           1            1              40 ns
mbist  943 ps          0            0              40 ns
=====  ==============  ===========  =============  ===========

The only paths between ``clk`` and ``tck`` run through synchronizers at the
elbow and are bounded to one core period, 943 ps, with no hold check. The
BIST status bits of each pipe cross together, and the test access port takes
a new value only once two successive samples agree, as the Bremen-NHR block
specification, section 7.1, describes.

4.2 Latency at the partition clock pins
---------------------------------------

The top's tree carries ``clk`` from its port to the ``clk`` pin of each
partition. The pins are deliberately not balanced. Each is set between the
hold limits of its partition's descriptor inputs and header outputs, as
the Bremen-NHR top floorplan, section 6, describes. The arrival of the
rising edge at each pin is given in the following table, as the mean of
the early and late arrival with the derates, in ps from the ``clk`` port.
It was read by ``make handoff`` on the final netlist and extraction of r44
with the partitions' Liberty views (``build/handoff/nhr_top/clock_pins.rpt``).

=====================  ======  ======  =======
Pin                    slow    fast    typical
=====================  ======  ======  =======
``g_south[0].u_part``  402.6   238.4   297.5
``g_south[1].u_part``  346.8   213.5   261.2
``g_south[2].u_part``  354.4   221.2   268.9
``g_south[3].u_part``  358.8   219.6   269.5
``g_south[4].u_part``  396.8   244.6   299.4
``g_west[5].u_part``   301.2   189.8   229.9
``g_west[6].u_part``   317.1   191.9   236.7
``g_west[7].u_part``   317.5   192.4   237.2
spread                 101.3   54.8    69.5
=====================  ======  ======  =======

4.3 Latency and skew at the registers
-------------------------------------

Behind its ``clk`` pin each partition has a tree of its own. The latency
from the port of each level to its registers is given in the following
table, as the mean and the range over all registers of the clock, in ps.
All figures come from the whole sign-off runs of r44 (clock arrival of
every register in the timer's results of mode ``func``). Port skew is the
largest distance of a register on a port path from the mean at the worst
corner, which sign-off holds to 5% of the clock's period. Sign-off gives
one port skew for each level, the top's over both of its clocks.

==============  =========  =====================  =====================  =====================  =========
Level, clock    Registers  slow, mean (range)     fast, mean (range)     typical, mean (range)  Port skew
==============  =========  =====================  =====================  =====================  =========
south, ``clk``  5,963      213.2 (201.7 - 236.8)  131.7 (121.3 - 145.4)  161.0 (151.9 - 178.1)  21.5
west, ``clk``   5,963      260.4 (252.5 - 284.2)  160.7 (148.5 - 174.3)  196.5 (185.8 - 213.2)  17.7
top, ``clk``    1,994      569.0 (547.3 - 592.4)  352.5 (343.0 - 375.8)  431.0 (417.7 - 454.4)  21.5
top, ``tck``    221        359.8 (334.2 - 388.0)  223.6 (208.2 - 244.9)  272.5 (253.5 - 296.7)  21.5
==============  =========  =====================  =====================  =====================  =========

A partition register sees ``clk`` at the sum of its pin's arrival in
section 4.2 and its partition's own latency. With the pin arrivals of r44
and the partitions' mean latencies, the mean arrival at the registers of a
partition lies between 560 and 616 ps from the ``clk`` port at the slow
corner, 345 and 376 ps at the fast corner and 422 and 460 ps at the
typical one, and that of the top's ``clk`` registers is 569, 353 and
431 ps (r44).
These are the block's insertion delays for the chip's clock tree. The tree
of ``tck`` stays in the elbow.

5 Port budgets
==============

5.1 Ports of the top
--------------------

The port budgets of the top are given in the following table, as the input
and output delay outside the block. Every input is driven by
``BUFx4_ASAP7_75t_R``, and every output drives 5 fF with at most 320 ps of
transition. The minimum delays are 0.

==============================================================  =====  ===========  ==========  ===========
Ports                                                           Clock  Modes        Input (ps)  Output (ps)
==============================================================  =====  ===========  ==========  ===========
``desc_*``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``  clk    func, mbist  470
``hdr_*``, ``scan_out``                                         clk    func, mbist              377
all of the above                                                clk    shift        2,500       2,500
``tms``, ``tdi``, ``trst_n``, ``tdo``                           tck    every mode   16,000      16,000
==============================================================  =====  ===========  ==========  ===========

In mission mode ``scan_en`` and ``scan_mode`` must be held at 0. The
budgets count from the mean clock arrival at the top's registers, the
latency of section 4.3. In the hand-off constraints this reference is
written out as the clock pin of one register, chosen as the register
nearest the mean at the slow, fast and typical corners together, so a chip
timer needs no procedure of the sign-off installation.

5.2 Ports of a partition
------------------------

Each partition is timed alone against budgets derived from the top's, as
the Bremen-NHR block specification, section 8.5, derives them. They are
given in the following table, with the same driver and load as the top's
ports and minimum delays of 0.

==============================  ===========  ==========  ===========
Ports                           Modes        Input (ps)  Output (ps)
==============================  ===========  ==========  ===========
``desc_valid``, ``desc_data``   func, mbist  500
``hdr_valid``, ``hdr_data``     func, mbist              400
all others                      func, mbist  660         660
all                             shift        2,500       2,500
==============================  ===========  ==========  ===========

6 Resets
========

The block has two resets, which are given in the following table.

==========  =========================  ==================================================
Reset       Kind                       Effect
==========  =========================  ==================================================
``rst_n``   active low, synchronous    every core register with a reset, the template
            to ``clk``, three stages   valid bits, the counters and the BIST status,
                                       after which each pipe clears its seven tables
``trst_n``  active low, asynchronous   the test access port, its instruction register
                                       and the BIST control register, no core register
==========  =========================  ==================================================

``clk`` must run while ``rst_n`` is low. With n the first edge at which
``rst_n`` is sampled low and m the first at which it is sampled high again,
the core follows the sequence of the following table.

==================================================================  ======================
Event                                                               Edge
==================================================================  ======================
every core register takes its reset value, ``hdr_valid`` is 0       n+3
descriptors lost in flight                                          sampled at n-11 to n+2
every pipe writes zeros to its seven tables, one address per cycle  m+3 to m+258
descriptors dropped with no header word                             sampled up to m+258
first descriptor accepted                                           sampled at m+259
==================================================================  ======================

At power-up both resets are applied. The testbench, which every sign-off
run executes, holds ``trst_n`` low for one ``tck`` period while ``rst_n``
is sampled low at four edges of a running ``clk``, and sends its first
descriptor once the clear pass is over. Outside test ``trst_n`` may be held
low, which keeps the test access port in reset and every BIST start bit at
0. After scan test a ``rst_n`` restores normal operation, and its clear
pass rewrites the tables. The Bremen-NHR interface specification, section
9, gives the exact rules.

7 Test
======

7.1 Test modes
--------------

The test modes are given in the following table. Capture has no
constraints and no patterns yet.

=======  ===========  =============  ===========  ========================================
Mode     ``scan_en``  ``scan_mode``  ``clk``      Use
=======  ===========  =============  ===========  ========================================
shift    1            1              10 ns        load and unload the 34 chains
capture  0            1              not set      SRAM outputs bypassed, clock gates open
mbist    0            0              943 ps       memory BIST, started from the TAP
=======  ===========  =============  ===========  ========================================

7.2 Scan chains
---------------

Every core register on ``clk`` is a scan flop. Chain 4p+c is chain c of
pipe p on ``scan_in[4p+c]`` and ``scan_out[4p+c]``, and chains 32 and 33
belong to the top. The chains are given in the following table, from the
scan shift simulation of the top of r44 with both partitions' final
netlists, which moved a pattern intact through all 34 chains.

===================  =====  =====================  =========
Chains               Count  Flops per chain        Inverting
===================  =====  =====================  =========
4p, p = 0 to 7       8      1,490                  no
4p+1 to 4p+3         24     1,491                  yes
32 and 33            2      993                    yes
===================  =====  =====================  =========

The chains hold 49,690 scan flops. One load of a partition chain takes
about 15 us at the 10 ns shift clock. The 221 registers of the top on
``tck``, those of the test access port and the synchronizers and held
copies of the BIST status bits, stay out of the chains, and so do the
eight first stages of the BIST start synchronizer. The test access port is tested through its own pins.

7.3 Test access port
--------------------

The test access port follows IEEE 1149.1 with a 4-bit instruction register
that captures 0b0001 and holds BYPASS after a test reset. ``tdo`` is 0
outside the Shift-IR and Shift-DR states, since it has no output enable.
Data registers shift from ``tdi`` toward ``tdo``, least significant bit
first. The instructions are given in the following table, and every other
code selects BYPASS.

======  ===========  ======  =====================================================
Code    Instruction  Length  Data register
======  ===========  ======  =====================================================
0b1111  BYPASS       1       bypass
0b0010  BIST_CTRL    8       bit p starts BIST in pipe p, written at the falling
                             edge of ``tck`` in Update-DR
0b0011  BIST_STATUS  40      bits 5p+4 to 5p of pipe p: mem[2:0], fail, done,
                             captured at Capture-DR
======  ===========  ======  =====================================================

7.4 Memory BIST
---------------

A BIST run tests a pipe's seven SRAMs in parallel with March C-, ten
operations a word, and its length is given in the Bremen-NHR interface
specification, section 10.2. A run is made as follows.

1. Stop traffic on the pipes to be tested. Descriptors in flight when BIST
   starts give header words with undefined contents.
2. Shift 0 into BIST_CTRL unless ``trst_n`` has cleared it since the last
   ``rst_n``, because a start counts only when the synchronized bit rises
   after it was seen at 0.
3. Shift the mask of pipes into BIST_CTRL. Each pipe whose bit rises starts.
4. Read BIST_STATUS until the done bit of every started pipe is set. A
   pipe's fail and mem bits read 0 until its done bit is set.
5. Shift 0 into BIST_CTRL, so that the next run can start. Each pipe runs
   the clear pass and takes descriptors again 256 cycles after its done
   bit was set.

The expected outcomes are given in the following table, with the bits of
each pipe in BIST_STATUS. A failing pipe names the lowest table code among
its failing SRAMs in mem.

====================================  ====================  ================
Memories                              mem, fail, done       BIST_STATUS
====================================  ====================  ================
clean in every pipe                   0, 0, 1 in each pipe  0x0842108421
table p faulted in pipe p, p = 0 to   p, 1, 1 in pipe p,    0x9eef37ace3
6, and table 4 in pipe 7              4, 1, 1 in pipe 7
====================================  ====================  ================

Both were read in sign-off's gate-level simulation of r27, on the
synthesized and final netlists of the top and of both partitions, from
three random register states and from all ones, and every run passed. In
the second, done and fail are set in every pipe and the faulted table is
named in each.

8 Hand-off views
================

``make handoff`` writes the hand-off views under ``build/handoff/LEVEL/``
from the build results of each level, after the targets that make them.
With ``HANDOFF_NEEDS=`` set empty it takes ``build/`` as it stands. The
views are given in the following table.

============================  ===================================================  ==============  ==========================
File                          Holds                                                Corner          Run
============================  ===================================================  ==============  ==========================
``PART.lef``                  outline, signal pins, M6 supply pins, obstructions   none            r44
``PART_CORNER.lib``           timing model of the ports, extracted wires           each corner     r44
``PART.v``                    final netlist, scan chains stitched                  all             r44
``PART_CORNER.spef``          extraction that the corner's Liberty was made with   each corner     r44
``PART_MODE.sdc``             the mode's constraints, flattened                    all             r44
``nhr_top.gds``               the top with both partitions merged in               none            r44
``nhr_top.v``                 final netlist, partitions as instances               all             r44
``nhr_top_CORNER.spef``       extraction of the final layout                       each corner     r44
``nhr_top_MODE.sdc``          the mode's constraints, flattened                    all             r44
``clock_pins.rpt``            arrival at each partition's clock pin                each corner     r44
============================  ===================================================  ==============  ==========================

PART stands for ``nhr_part_south`` or ``nhr_part_west``, CORNER for
``slow``, ``fast`` or ``typical`` and MODE for ``func``, ``shift`` or
``mbist``. Every view was written by ``make handoff`` on the build of run
r44 at commit 0b39a6c (every SDC and GDS check passed). The
abstract and the three Liberty files of each partition are committed in
``views/`` (``make handoff-views`` copies them there), and those of r44 are
equal to them byte for byte, as the rebuilt check of both partitions' runs
found. Sign-off's rebuilt check holds the committed views equal to the copies
that ``make handoff`` takes from the current layout. ``make abstract-PART``
writes these copies too, so that a whole sign-off run finds them.

Each corner's Liberty view is written in a session that holds that
corner's libraries alone, because a fast view written with the slow
libraries loaded takes the slow clock-to-output times and hides hold
misses at the top. ``make abstract-PART`` fails unless every one of the
1,616 clock-to-output arcs is faster at the fast corner than at the
typical one, and faster there than at the slow one
(``scripts/check_views.py``). On the south partition the arcs span 176.9
to 291.5 ps fast and 304.3 to 503.6 ps slow (r32).

The Liberty views hold no port drivers or loads, which the level above
supplies. The SRAMs are empty cells in every GDS and must be filled with
the memories' own layouts at chip level. The top's GDS of r44 comes from
the mended GDS merge. In the top's whole sign-off run of r44 the DRC deck
found no marker on it beyond the rule classes that stock blocks break too,
in the 611 of its 3,055 windows that it ran.

ASAP7 has one set of extraction rules, so one extraction serves the slow,
fast and typical corners, as in sign-off's own timing. The SPEF files of
the corners are copies of that one extraction, and no corner RC is
claimed.

Each hand-off SDC is the project's constraint file of its mode, read in
order on the final netlist and its extraction at all three corners, with
every sourced file read in place and every variable replaced by what it
held (``scripts/handoff_sdc.tcl``). It sources nothing. Each is then read
alone at each corner with the hand-off netlist and Liberty
(``scripts/handoff_sdc_check.tcl``), and ``make handoff`` fails on a stop,
a warning or an object query that matches nothing. This check failed on a
copy with the port budget procedure left in (unknown command) and on one
with a misspelled port (two warnings). The reference register is chosen
once for all three corners, while sign-off chooses it in each corner's
session, so port slack read with the hand-off files can differ slightly
from sign-off's. ``make handoff`` also fails if the top's GDS lacks a
placed, non-empty cell of either partition, as it did when given a
partition's GDS in its place. The rebuilt check failed on a copy of the
south abstract with its width changed by one track.

9 Estimates
===========

The figures of these notes and of the views that rest on an estimate are
given in the following table, with the reason.

====================================  ============================================================
Figure                                Reason it is an estimate
====================================  ============================================================
all timing through an SRAM            the SRAMs have a typical view only, used at every corner and
                                      derated by 10%
power and static drop                 each SRAM counts with the power that the specification gives
                                      for the peak workload in place of its Liberty power, not a
                                      characterized figure
extracted wires at slow and fast      one extraction with the kit's only rules serves every corner
clock arrival at partition pins       read on the top's netlist with the partitions as Liberty
                                      views, not flat
top's timing and power                rests on the partitions' Liberty views and on their own
                                      runs' power
SRAM layout                           empty cells, no layout in the kit
====================================  ============================================================

10 Open items
=============

Every level passed its whole and its release sign-off run in r44.
``signoff/pending`` holds one row, ``test_pins_at_elbow``, which no
sign-off check reads: the scan ports of the pipes' chains stand in the
channels beside their partitions, not at the elbow (section 2.2, run r43).
The README compares the targets with the measured figures.

Only scan shift is simulated. No capture constraints or ATPG patterns
exist.
