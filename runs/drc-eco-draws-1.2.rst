DRC draws on the 1.2 ECO layout (run drc-eco-draws-1.2)
=======================================================

The 1.2 ECO layout (run eco-record-1.2) is the version that the top owner will integrate, so the
twelve seeds that judged the earlier layouts (1 to 6, 14, 15, 21, 22, 27 and 28) run on it, each as
``signoff run signoff/kgen_eco.toml --only drc --seed N`` in a folder of its own, three or four jobs
each, beside the record runs. ``scripts/drc_windows.py`` finds each judged window from the layout
that the check cuts out for it and counts the windows that the draws judged together, and
``scripts/drc_window_classes.py`` sorts them by the SRAMs of the ECO's DEF. The frozen 1.2 layout is
judged by its sign-off draw alone (run record-1.2: no marker in 279 windows).

The sign-off draw and seeds 1 to 6 ran; seeds 14, 15, 21, 22, 27 and 28 have not judged this layout
yet. Seeds 14 and 15 were started with four jobs each and stopped by hand after about 80 of their
279 windows, before the work landed; they gave no verdict and are not counted below.

=============================  =======  ==============  =========================  ==============
Draw                           Markers  Windows judged  Not judged by earlier      Stock markers
=============================  =======  ==============  =========================  ==============
sign-off draw (eco-record-1.2) 0        279             279                        182,063
seed 1                         0        279             130                        186,568
seed 2                         0        279             76                         187,473
seed 3                         0        279             60                         183,641
seed 4                         0        279             47                         187,491
seed 5                         0        279             32                         185,411
seed 6                         0        279             28                         187,484
=============================  =======  ==============  =========================  ==============

Together the seven draws judged 652 of the 1,394 windows, 46.8% of the die, and found no marker. By
what the windows hold: 76 of the 321 wholly over an SRAM (23.7%), 168 of the 376 partly over one
(44.7%), 406 of the 688 without one (59.0%), and 2 of the keep-out's 9. The stock markers are those
of the 14 rules that stock blocks break too, which the check does not judge. Each draw took 86 to 97
minutes. No violation class was found, so none needed a fix.
