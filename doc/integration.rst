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
``nhr_part_south`` in the long arm and three of ``nhr_part_west`` in the
short arm. It is built in ASAP7 for a 943 ps clock at the slow corner
(0.63 V, 100 C), with the ports and timing of the Bremen-NHR interface
specification.

2 Hand-off views
================

Every view is written by make under ``build/LEVEL/``, where LEVEL is
``nhr_top``, ``nhr_part_south`` or ``nhr_part_west``. The views and the
targets that write them are given in the following table.

===================  ============================================  =======================
View                 File                                          Target
===================  ============================================  =======================
netlist, DEF, SPEF   ``build/LEVEL/final.v``, ``.def``, ``.spef``  ``make eco-LEVEL``
GDS                  ``build/LEVEL/final.gds``                     ``make final-LEVEL``
abstract LEF         ``build/LEVEL/views/LEVEL.lef``               ``make abstract-LEVEL``
Liberty by corner    ``build/LEVEL/views/LEVEL_CORNER.lib``        ``make abstract-LEVEL``
constraints by mode  ``sdc/nhr_top_MODE.sdc``                      in the repository
===================  ============================================  =======================

The Liberty corners are ``slow``, ``fast`` and ``typical``, each written
with its own extracted parasitics and without port drivers or loads. The
top's GDS takes the partitions' GDS into their instances. The SRAMs have no
layout in the kit, so they are empty cells in every GDS and must be filled
with the memories' own layouts at chip level. Their timing view is typical
only and derated by 10%, so every timing figure that rests on them is an
estimate. The top is not routed yet, so its netlist, SPEF and GDS do not
exist, and its settings name no constraints for timing views, so
``make abstract-nhr_top`` cannot write its LEF and Liberty yet.

3 Outline and pins
==================

The outline is an L with the long arm along the south edge and the short arm
along the west edge. The layout script derives it from the partition
abstracts, as the Bremen-NHR top floorplan, section 1, describes, so it
moves when a partition outline changes. In the last placement its vertices,
counterclockwise from the outer corner of the elbow, are (0, 0),
(649.084, 0), (649.084, 185.02), (185.02, 185.02), (185.02, 465.502) and
(0, 465.502) um, with 171,988 um2 inside. Run r09 placed it one 48 nm grid
step larger, in a 649.132 x 465.55 um box. The block routes signals on M2 to
M7 and its supply grid on M8 and M9, so no chip wire crosses it.

The pin sides are given in the following table, with each arm's pipes in
order from the elbow. The Bremen-NHR top floorplan, section 4, gives the
exact positions.

================================================================  =====================================  =====
Ports                                                             Edge                                   Layer
================================================================  =====================================  =====
``desc_*`` of pipes 0 to 4                                        south edge, below the partition        M5
``desc_*`` of pipes 5 to 7                                        west edge, west of the partition       M4
``hdr_*`` of pipes 0 to 4                                         inner edge of the long arm             M5
``hdr_*`` of pipes 5 to 7                                         inner edge of the short arm            M4
scan chains of pipes 0 to 4                                       south edge, channel on the elbow side  M5
scan chains of pipes 5 to 7                                       west edge, channel on the elbow side   M4
``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, chains 32 and 33  elbow, south edge                      M5
``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``                    elbow, west edge                       M4
``VDD``, ``VSS``                                                  bump pads over the whole outline       M9
================================================================  =====================================  =====

4 Supply
========

The block has one supply domain with the nets ``VDD`` and ``VSS``. It is fed
from the package's checkerboard of bumps at a 50 um pitch, the first bump
centre at (25, 25) um, with VDD where the column and row numbers add up to an
even number. A bump is kept where its whole 16 um pad on M9 lies inside the
L, which gives 36 VDD and 36 VSS bumps.

The top's floorplan step runs ``scripts/bump_plan.tcl`` on the outline,
which writes the bump list (``build/nhr_top/bumps.csv``) and the grid's feed
points, three on each M9 strap of the bump's rail under its pad and 324 on
each rail. ``make bumps-nhr_top`` copies the feed points to the generated
file ``signoff/nhr_top.bumps.toml``, which sign-off reads as its supply
sources. Another bump pitch or pad size needs new values in the top's
floorplan settings and a new floorplan.

Inside the block, M8 and M9 straps 1.5 um wide at a 5 um pitch spread the
bump current, and M7 straps reach each partition's M6 supply pins. Of the
static drop limit, 1.8% falls to the top and 0.6% to a partition. The
router estimates the top at 1.04% on VDD and 1.07% on VSS (r09), on an
estimated 355 mW for the block, and sign-off puts the south partition at
0.275% and 0.298% at 49.2 mW (r14).

5 Clocks, modes and constraints
===============================

The modes are given in the following table. ``tck`` is a 40 ns clock in every
mode, asynchronous to ``clk``. Every mode has 28 ps of setup and 8 ps of hold
uncertainty and 5% derates. The files ``sdc/nhr_top_flow.sdc`` and
``sdc/nhr_part_*.sdc`` serve synthesis, layout and the partition views only.

=====  ==============  ===========  =============  =========================
Mode   ``clk`` period  ``scan_en``  ``scan_mode``  Constraints
=====  ==============  ===========  =============  =========================
func   0.943 ns        0            0              ``sdc/nhr_top_func.sdc``
shift  10 ns           1            1              ``sdc/nhr_top_shift.sdc``
mbist  0.943 ns        0            0              ``sdc/nhr_top_mbist.sdc``
=====  ==============  ===========  =============  =========================

In mission mode ``scan_en`` and ``scan_mode`` must be held at 0. The only
paths between ``clk`` and ``tck`` run through synchronizers and are bounded
to one core period. The port budgets are given in the following table. Every
input is driven by ``BUFx4_ASAP7_75t_R``, and every output drives 5 fF with
at most 320 ps of transition.

==============================================================  =====  ===========  ==========  ===========
Ports                                                           Clock  Modes        Input (ps)  Output (ps)
==============================================================  =====  ===========  ==========  ===========
``desc_*``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``  clk    func, mbist  470
``hdr_*``, ``scan_out``                                         clk    func, mbist              377
all of the above                                                clk    shift        2,500       2,500
``tms``, ``tdi``, ``trst_n``, ``tdo``                           tck    every mode   16,000      16,000
==============================================================  =====  ===========  ==========  ===========

The budgets count from the mean clock arrival at the block's registers,
which the constraint files take from a procedure of the sign-off
installation (``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``). A chip timer
needs that procedure or delays set to the same reference. The partitions'
budgets are derived in the Bremen-NHR block specification, section 8.5.

6 Reset and readiness
=====================

``rst_n`` is synchronous to ``clk`` and active low, so ``clk`` must run while
it is low. With n the first edge at which it is sampled low, ``hdr_valid`` is
0 from edge n+3. With m the first edge at which it is sampled high again,
each pipe clears its tables and drops every descriptor until m+258, and
accepts the first descriptor at m+259. A BIST run ends with the same clear
pass, and the pipe is ready 256 cycles after its done bit is set. The
Bremen-NHR interface specification, sections 9 and 10.2, gives the exact
rules.

``trst_n`` resets the test access port and the BIST control register
asynchronously and touches no core register. Held low outside test, it keeps
the port in reset and every BIST start bit at 0.

7 Test access
=============

The test access port follows IEEE 1149.1 with a 4-bit instruction register,
and ``tdo`` is 0 outside the Shift-IR and Shift-DR states, since it has no
output enable. The instructions are given in the following table, and every
other code selects BYPASS. The Bremen-NHR interface specification, section
10, gives the register maps and the BIST run.

======  ===========  ======  =============================================
Code    Instruction  Length  Data register
======  ===========  ======  =============================================
0b1111  BYPASS       1       bypass
0b0010  BIST_CTRL    8       bit p starts BIST in pipe p
0b0011  BIST_STATUS  40      bits 5p+4 to 5p of pipe p, mem, fail and done
======  ===========  ======  =============================================

Scan chain 4p+c is chain c of pipe p on ``scan_in[4p+c]`` and
``scan_out[4p+c]``, and chains 32 and 33 belong to the top. The chains are
given in the following table.

=========  =====  ===============  ========================
Chains     Count  Flops per chain  Source
=========  =====  ===============  ========================
0 to 31    32     1,504 or 1,505   r12 and r13
32 and 33  2      993              top floorplan, section 5
=========  =====  ===============  ========================

The chains shift on ``clk`` at 10 ns with ``scan_en`` and ``scan_mode`` at 1,
and capture with ``scan_en`` at 0 and ``scan_mode`` still at 1, which
bypasses the SRAM outputs. The top's 77 registers on ``tck`` stay out of the
chains. A shift through the four chains of both routed partitions has been
simulated (r12, r13), and one through all 34 chains of the routed top, with
the partitions' final netlists in place (r21). No capture patterns exist
yet.

A BIST run tests a pipe's seven SRAMs with March C- and must be started with
traffic stopped. In sign-off's gate-level simulation of the south
partition's netlists, a run that faults one SRAM in each pipe read
BIST_STATUS 0x9eef37ace3, with done and fail set in every pipe and the
faulted table named in each, and the run with clean memories passed (r14).

8 Open items
============

The block is not signed off. Both partitions end their whole sign-off runs
with SIGNOFF PASS (r21), and the top's whole run (r22) misses its share of
the static drop and failed DRC. The open rows of ``signoff/pending`` are
given in the following table, and the README compares the targets with the
measured figures.

===============  =============================================================
Row              Open
===============  =============================================================
``nhr_top:ir``   drop 3.49% VDD and 2.97% VSS against 1.8% at 406 mW
``nhr_top:drc``  54,125 markers of M5.AUX.3 in r22, from via cells of the west
                 partition merged into the top's; the merge is mended and the
                 top's DRC not yet judged again
``ir_sum``       the sum over both levels at 1.25 times the power, 4.89%
                 against 3%
===============  =============================================================

The worst nodes are the west partitions' supply nodes, where sign-off
injects each partition's current, about 1.4% below the top's grid around
them, and that grid itself reads about 2.1% where the short arm ends, 40 um
beyond the last bump row. Both paths need strengthening. The drop figures
of both levels rest on SRAM powers that the specification gives, and are
estimates.
