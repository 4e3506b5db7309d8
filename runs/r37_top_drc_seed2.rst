..
   ===========================================================================
   r37_top_drc_seed2.rst : the top's DRC on a second sample of windows
   ===========================================================================

===============================================
r37 The top's DRC on a second sample of windows
===============================================

Sign-off's DRC check runs the deck on 611 of the top's 3,055 windows, drawn
by a seed. Every whole run so far drew the same sample. This run drew
another one on the layout of r36, with the DRC check alone on its own
``--out``::

   signoff run signoff/nhr_top.toml --only drc --seed 2 -j 14 --out build/signoff_drc_seed2

It took 42 minutes 46 seconds on the build of r36 and passed::

   PASS  drc          3 of 3 items passed, 2564 s
           note: the deck ran on 611 of the die's 3055 windows; --seed draws others
           note: 638462 markers lie in 17 rules that stock blocks break too, and are not judged

No marker lies in a rule class beyond a stock block's in either sample. The
two samples may share windows, which the run does not list, so at most
1,222 of the 3,055 windows have been checked. The rest of the die has not
been run through the deck.
