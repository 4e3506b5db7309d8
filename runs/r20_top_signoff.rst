..
   ===========================================================================
   r20_top_signoff.rst : first whole sign-off run of the top, stopped
   ===========================================================================

================================================
r20 First whole sign-off run of the top, stopped
================================================

The top of r19 (commit aaf2642, both partitions' signed-off views and GDS)
went into a whole sign-off run with three times the usual tool time. It
passed every check that it reached in 53 minutes and was stopped at the end
of the session, before the macros, routing, DRC, power, drop, clocks, SDC,
constraints, exceptions and levels checks. These lines are from its log::

   PASS  gatesim      22 of 22 items passed, 161 s
   PASS  mutants      2 of 2 items passed, 346 s
   PASS  crossings    8 of 8 items passed, 932 s
   PASS  lvs          7 of 7 items passed, 2873 s
   PASS  electrical   19 of 19 items passed, 2951 s
   PASS  slack        72 of 72 items passed, 2951 s
   PASS  grid         7 of 7 items passed, 3177 s

Its timing reports give setup +3.9 ps and hold +0.1 ps as the worst in
every mode, at the slow and the fast corner. The crossings check took the
BIST start and done bits through their synchronizers and the fail and code
bits qualified by the synchronized done, and read ``trst_n`` as listed with
its reason, not verified.

The project's own checks on the same layout gave the following results.

=======================  ============================================  ======
Check                    Result                                        State
=======================  ============================================  ======
Channel widths           8 channels, widest 11.988 um                  pass
SLVT share               0% at every level, 185,862 cells in all       pass
Partition utilization    53.6% and 53.8% placed                        pass
Flat timing              setup +18.7 ps; hold -7.0 ps (func, mbist,    fail
                         slow), -8.2 ps (shift, slow), -3.6 ps (fast)
IR sum                   not run, needs the top's drop from sign-off   open
=======================  ============================================  ======

The flat timing script names the test access port's reset pins as the place
of its worst hold, which the top's own run, with the same constraints,
times clean. Which paths miss, and whether the script reads the constraints
of the asynchronous test reset as sign-off does, was not examined in this
session. The partitions carry a 10 ps hold margin for the difference
between flat and hierarchical timing, and the top repairs only real misses,
so paths that cross the partition edge are the first to look at.
