..
   ===========================================================================
   r43_scan_pins_at_elbow.rst : pipe scan ports at the elbow, four layouts
   ===========================================================================

=========================================
r43 Pipe scan ports at the elbow
=========================================

The specification puts the test pins at the elbow. Since r09 the four
chains of each pipe (``scan_in`` and ``scan_out`` 0 to 31, 64 of the 70
scan ports) have ended on the outer edge in the channel beside their
partition, because with them at the elbow the worst placed paths ran from
pipe 7's scan ports, 400 um away (+30.2 ps then). This run built the top
four times with those ports back at the elbow, on the partitions of r42
and the flow of commit eec2114, each from the floorplan through the change
stage. None met the flow's targets, so the ports stay in the channels and
the requirement is listed as not met (``signoff/pending``, commit 0b39a6c).
The patch of the fourth layout is kept beside this record
(``r43_scan_pins_at_elbow.patch``); it is not part of the build.

1 Layouts
=========

The four layouts differ as follows.

1. The ports of the long arm's pipes on the elbow's south edge and those
   of the short arm's pipes on its west edge, anywhere along them, with
   the constraints of r40.
2. As 1, with the setup paths from ``scan_in`` false in ``func`` and
   ``mbist``. In those modes every scan flop takes D, and the final netlist
   is proved equal to the RTL with ``scan_en`` at 0, where ``scan_in``
   drives nothing. Hold stays checked, and shift mode times them in full.
3. As 2, with each elbow edge split at 100 um: clock, reset, scan controls
   and the top's own chains (south) and the test access port (west) in the
   outer part, the pipes' ports in the inner part toward the arm. In 2 the
   pin placer had put ``clk`` at 168.7 um, beside the 40 scan ports at the
   arm's end.
4. As 3, with the setup paths to ``scan_out`` false in ``func`` and
   ``mbist`` too, so that the repair would not size the 64 scan wires for
   the 377 ps output budget. A variant 4b gave header outputs that missed
   hold delay cells in front of their port buffers.

2 Results
=========

The flow's figures are given in the following table, setup at the slow
corner and hold at the fast one, in ps. The last row is the same flow with
the ports in the channels (the constraints of commit 0b39a6c), on the same
partitions.

+-----------+---------------+--------------+----------------+--------------------------------------+
| Layout    | Placement     | Clock tree   | Route          | Change stage                         |
+===========+===============+==============+================+======================================+
| 1         | -75.5         | -137.6       | -77.7, -17.9   | not reached, see 3.1                 |
+-----------+---------------+--------------+----------------+--------------------------------------+
| 2         | +55.4         | +29.3        | +57.8, -27.0   | 4,122 delay cells, 4 gcell edges     |
|           |               |              |                | with no free track                   |
+-----------+---------------+--------------+----------------+--------------------------------------+
| 3         | +63.1         | +0.2         | -107.4, +2.5   | -107.4, +4.2                         |
+-----------+---------------+--------------+----------------+--------------------------------------+
| 4         | +57.8         | +47.0        | +39.1, +7.6    | stopped, hold -11.6 at an output     |
+-----------+---------------+--------------+----------------+--------------------------------------+
| 4b        | as 4          | as 4         | as 4           | -25.7, +3.0, 1,649 delay cells       |
+-----------+---------------+--------------+----------------+--------------------------------------+
| channels  | +75.5         | +54.0        | +43.3, +5.5    | +43.3, +5.5, no delay cell           |
+-----------+---------------+--------------+----------------+--------------------------------------+

3 Diagnosis
===========

3.1 Scan paths in the functional modes
--------------------------------------

In layout 1 the scan inputs of pipes 3 and 4 missed setup in ``func``::

   Startpoint: scan_in[18] (input port clocked by clk)
   Endpoint: g_south[4].u_part (rising edge-triggered flip-flop clocked by clk)
   -77.66   slack (VIOLATED)

From the 470 ps input budget, the wire of about 450 um to pipe 4 and the
partition's own path to its first scan flop take more than the period.
These paths carry no data in ``func`` and ``mbist``, so layouts 2 to 4
made their setup false there. The change stage of layout 1 was not read
further.

3.2 Strips and the command bus
------------------------------

The strips are the only rows and the only horizontal tracks along an arm,
since the top crosses the partitions on M7 alone. The scan wires of the
long arm's pipes took 103 repeaters on ``scan_in`` alone after placement
in layout 3, 72 of them in the south strip, where the command bus's
repeaters and register stages stand. In layout 3 the repair on global
routes started at -118 ps on the command bus to pipe 4 and was taken back
(``RSZ-9930``, -243 ps when timed in full), which left chains of BUFx2
with slews of 100 ps::

   Startpoint: u_cfg_decoder.cmd_data[34]$_DFF_P_
   Endpoint: g_south[4].u_part (rising edge-triggered flip-flop clocked by clk)
   -107.38   slack (VIOLATED)

3.3 Port hold windows
---------------------

At the fast corner a partition's descriptor inputs hold only when its
registers clock early enough against the top's registers, and its header
outputs only when they clock late enough, so each partition's clock pin is
set in a window of 30 to 40 ps (flow script ``partition_clock.tcl``). The
arrivals at the partition clock pins after the clock tree, at the slow
corner with placement parasitics, were these:

+----------------------------------------+-------------------+-----------------+
| Figure (ps)                            | Layout 4          | Channels        |
+========================================+===================+=================+
| Mean of the top's 1,994 registers      | 634.9             | 674.9           |
+----------------------------------------+-------------------+-----------------+
| South partitions' clock pins           | 363.7 to 374.7    | 424.1 to 449.5  |
+----------------------------------------+-------------------+-----------------+
| West partitions' clock pins            | 316.6 to 337.3    | 363.2 to 383.2  |
+----------------------------------------+-------------------+-----------------+

With the ports at the elbow the south partitions' pins stood 25 ps
earlier against the top's mean than with them in the channels, after the
pin script had moved them up one to three tree levels to hold their
descriptor inputs. After extraction their header outputs fell under hold
(layout 4: -11.6 ps at ``hdr_data[1932]``), and delay cells in front of
the 1,488 header port buffers under the 3 ps margin (layout 4b) filled the
inner margin and strips, so that the descriptor inputs of pipes 0 to 4
missed setup by up to 25.7 ps after rerouting. In layout 2, with the clock
port at the arm's end, flat timing asked for 4,122 delay cells on the
descriptor inputs of pipes 3 to 7, and the change stage's global route
then left 4 gcell edges with no free track.

4 Conclusion
============

Each layout traded one miss for another in the strips or in the partitions'
port hold windows, which the 64 scan wires and their repeaters disturb. A
layout that meets every target with the ports at the elbow would need the
top's clock distribution and strip plan to be designed again around them,
which this run did not try. The ports stay in the channels, and the
README, the block specification (section 8.2) and ``signoff/pending`` list
the requirement as not met.

5 Not run
=========

No sign-off run was made on any of the four layouts. The cause in section
3.3 rests on the flow's own timing and on the arrivals in its table; the
clock tree of layout 4 was not compared with that of the channel layout
buffer by buffer.
