..
   ===========================================================================
   r28_top_release.rst : the top's release run on the build of r27
   ===========================================================================

=====================================
r28 Release run of the top
=====================================

The top's whole run with the release bars (``signoff run
signoff/nhr_top.toml -j 14 --release``, own ``--out``) ran on the build of
r27 at commit 8063687, which removed the pending row ``nhr_top:drc`` and
changed nothing that the build reads. It ran from 14:02 to 16:07 and ended
as follows::

   PASS  drc          3 of 3 items passed, 6837 s
   FAIL  ir           0 of 2 items passed, 7009 s
           fail drop/VDD: 3.4856 % (at most 1.8), 24.4 mV at g_west[7].u_part (96.51, 420.009) [open: tool: ...]
           fail drop/VSS: 2.9687 % (at most 1.8), 20.8 mV at g_west[7].u_part (96.51, 419.625) [open: tool: ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL nhr_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The DRC check passed with the row removed, on 611 windows as in r27. The record check found every figure equal to the one that r27 wrote
in ``runs/signoff.csv``. At the release bars nothing may be open, so the
drop check's tool row counts as a failure, and the top stays open with it.
Its figures are those of r27. The partitions' release runs passed in r27.

The following table gives the top's verdicts on this layout.

======  ==================  ============  ===============================================
Run     Bars                Checks        Verdict
======  ==================  ============  ===============================================
r27     whole run           27 passed     FAIL, DRC on an emptied pending row, ir open
r28     release             29 passed     FAIL, ir (the tool row) at the release bars
======  ==================  ============  ===============================================

No whole run without the release bars followed on this commit, so no
SIGNOFF OPEN line has been shown for the top. With the DRC row gone, the
tool row is the only item under which r28 failed.
