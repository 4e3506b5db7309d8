..
   ===========================================================================
   r04_top_first_placement.rst : first placement of the top
   ===========================================================================

===================================
r04 First placement of the top
===================================

The top of commit 347a2a5 was placed on its L outline with stand-in
partition abstracts of the plan's 84 x 169 um outline, its grid fed from 36
VDD and 36 VSS bumps.

The worst path missed by -82.9 ps (TNS -714 ps). It ran from pipe 4's
``cfg_rsp_data`` at the far end of the long arm, about 480 um from the
elbow, through the OR of all eight pipes' read data into the one gather
register at the elbow. The plan gathers read data in the strip, so the RTL
was changed in commit 539b7b1: each arm has its own gather register at edge
t+11, and the two are joined in the reply register at t+12. The reply path
keeps its three stages and the latency stays at 14.

A trial clock tree on the same run gave -12.3 ps setup and -42.8 ps hold,
and global routing ended with no overflow. The static drop estimate was
2.17% on VDD against the top's 1.8% share, with the power of the stand-ins.
These figures rest on stand-ins and are superseded by the runs on real
abstracts.
