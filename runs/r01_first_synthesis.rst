..
   ===========================================================================
   r01_first_synthesis.rst : first synthesis and the partition count
   ===========================================================================

======================================
r01 First synthesis and PIPES
======================================

The full-size RTL of commit 347a2a5 was synthesized at the slow corner with
a 943 ps clock, every register kept with its name. The counts are given in
the following table.

==================  ======  =========  ================================
Level               Cells   Registers  Area (um2)
==================  ======  =========  ================================
``nhr_part_south``  15,421  6,019      6,444 (2,548 cells, 3,896 SRAM)
``nhr_part_west``   15,421  6,019      6,444
``nhr_top`` own     3,119   1,952      696
==================  ======  =========  ================================

The block then holds about 8 x 15,421 + 3,119 = 126,500 cells at 8 pipes,
111,100 at 7 and 95,600 at 6. All three lie below the planned 206,000, and 8
is nearest, so ``PIPES`` stays at 8. The partition is about a third smaller
than the 24,000 cells estimated, while its register count matches the
plan's 5,500 closely. The top's own logic is far below the 14,000
estimated, because the decoder, templates and test access port need few
gates. No logic was added to reach either estimate.

The synthesis estimate of the layout put the worst path at -51.6 ps (TNS
-217.9 ps), from the flow hash register through the ECMP carry-save tree
and final adder into the member SRAM's address (916.6 ps against 865 ps
required). Placement met it with margin (r02), so the RTL was kept.
