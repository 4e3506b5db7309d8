..
   ===========================================================================
   r29_top_drop_retry.rst : the top's drop check tried again
   ===========================================================================

=====================================
r29 Drop check at the top, again
=====================================

The drop check was run alone again on the top's layout of r27 (``signoff run
signoff/nhr_top.toml --only ir``, own ``--out``, command version 1.6d as
in r27, commit ac77920, 22 minutes) to see whether the partition current
model of the tool row ``nhr_top:ir`` still holds. It printed the
following lines::

   OPEN  ir           0 of 2 items passed, 1333 s
           fail drop/VDD: 3.4856 % (at most 1.8), 24.4 mV at g_west[7].u_part (96.51, 420.009) [open: tool: ...]
           fail drop/VSS: 2.9687 % (at most 1.8), 20.8 mV at g_west[7].u_part (96.51, 419.625) [open: tool: ...]
           note: static, with ideal supplies: VDD at the 324 points of power.sources; VSS at the 324 points of power.sources

The figures and the worst nodes equal those of r27 to four digits. The
command's own current file (``ir/VDD.current.csv``) still feeds each M6
VDD strap of pipe 7 at its midpoint, x = 96.51 um, through one M6 segment
from the nearest M7 via at x = 98.20 um. The following lines are the
segments of pipe 7 between y = 400 and 440 um::

   M6,96.5100,403.8090,M6,98.2000,403.8090,3.081e-03
   M6,96.5100,409.2090,M6,98.2000,409.2090,2.967e-03
   M6,96.5100,414.6090,M6,98.2000,414.6090,2.916e-03
   M6,96.5100,420.0090,M6,98.2000,420.0090,2.899e-03
   M6,96.5100,425.4090,M6,98.2000,425.4090,2.893e-03
   M6,96.5100,430.8090,M6,98.2000,430.8090,2.876e-03
   M6,96.5100,436.2090,M6,98.2000,436.2090,2.852e-03

About 2.9 mA of each strap's partition current thus enters at one node,
as in r23, where the partition's own analysis spreads it over 35 vias
along the strap. The tool row stays, with this retry added to its reason.
The IR sum row follows it, because the sum adds the command's top figure,
and its reason now starts with 'tool:' to say so.

The following table gives the top's drop on this layout.

======  ====================  ==========  ==========
Run     Checks run            VDD         VSS
======  ====================  ==========  ==========
r27     whole run             3.4856%     2.9687%
r29     ir alone              3.4856%     2.9687%
======  ====================  ==========  ==========

Nothing else was run on this layout in r29.
