DRC draws on the 1.2 ECO layout (run drc-eco-draws-1.2)
=======================================================

The 1.2 ECO layout (run eco-record-1.2) is the version that the top owner will integrate, so the
twelve seeds that judged the earlier layouts (1 to 6, 14, 15, 21, 22, 27 and 28) run on it, each as
``signoff run signoff/kgen_eco.toml --only drc --seed N`` in a folder of its own, three or four jobs
each, beside the record runs. ``scripts/drc_windows.py`` finds each judged window from the layout
that the check cuts out for it and counts the windows that the draws judged together, and
``scripts/drc_window_classes.py`` sorts them by the SRAMs of the ECO's DEF. The frozen 1.2 layout is
judged by its sign-off draw alone (run record-1.2: no marker in 279 windows).

All twelve seeds ran. Seeds 1 to 6 ran beside the record runs; seeds 14, 15, 21, 22, 27 and 28 ran
in pairs, three jobs each, beside run release-1.2. A first start of seeds 14 and 15, with four jobs
each, had been stopped by hand after about 80 of their 279 windows; it gave no verdict and is not
counted. Seeds 14 and 15 were then run again from the start.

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
seed 14                        0        279             27                         186,434
seed 15                        0        279             29                         183,369
seed 21                        0        279             22                         187,600
seed 22                        0        279             31                         184,525
seed 27                        0        279             38                         183,402
seed 28                        0        279             19                         185,464
=============================  =======  ==============  =========================  ==============

Together the thirteen draws judged 818 of the 1,394 windows, 58.7% of the die, and found no marker.
By what the windows hold: 129 of the 321 wholly over an SRAM (40.2%), 217 of the 376 partly over one
(57.7%), 470 of the 688 without one (68.3%), and 2 of the keep-out's 9. The stock markers are those
of the 14 rules that stock blocks break too, which the check does not judge. Each draw took 78 to 97
minutes. No violation class was found, so none needed a fix. The release 1.1 ECO layout's thirteen
draws judged 820 windows (run drc-eco-draws). On the 1.2 ECO layout 576 windows (41.3%) are judged
by none of the draws, 192 of them wholly over an SRAM and 7 of them in the keep-out.
