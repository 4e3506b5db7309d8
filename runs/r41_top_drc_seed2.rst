..
   ===========================================================================
   r41_top_drc_seed2.rst : second DRC sample of the top's layout of r40
   ===========================================================================

==========================================
r41 Second DRC sample of the top of r40
==========================================

Sign-off runs the DRC deck on 611 of the top's 3,055 windows, drawn by its
seed. The whole run of r40 and the release run drew the same windows. The
deck ran once more alone on the top's layout of r40 with another draw
(``signoff run signoff/nhr_top.toml --only drc --seed 2``, own ``--out``,
54 minutes at 14 jobs)::

   PASS  drc          3 of 3 items passed, 3226 s
           note: the deck ran on 611 of the die's 3055 windows; --seed draws others
           note: 666803 markers lie in 17 rules that stock blocks break too, and are not judged

Up to 1,222 of the 3,055 windows of this layout have now been checked,
less any window that both draws share, with no marker outside the classes
that stock blocks break too. The other windows were not run.
