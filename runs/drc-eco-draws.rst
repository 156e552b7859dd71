DRC draws on the release 1.1 ECO layout (run drc-eco-draws)
=============================================================

The drc check judges 279 of the die's 1,394 windows of about 10 um, as the command draws them, and
``--seed`` draws others. The release 1.1 ECO layout (run eco-1.1) is the version that the top owner
integrates, so the twelve seeds that judged the frozen layout (1 to 6, 14, 15, 21, 22, 27 and 28) are
to run on it too, each as ``signoff run signoff/kgen_eco.toml --only drc --seed N`` in a folder of
its own. ``scripts/drc_windows.py`` finds each judged window from the layout that the check cuts out
for it and counts the windows that the draws judged together, and ``scripts/drc_window_classes.py``
sorts them by the SRAMs of the ECO's DEF.

=============================  =======  ==============  =========================  ==============
Draw                           Markers  Windows judged  Not judged by earlier      Stock markers
=============================  =======  ==============  =========================  ==============
sign-off draw (eco-record-1.1) 0        279             279                        183,226
seed 1                         0        279             131                        186,177
seed 2                         0        279             78                         188,484
seed 3                         0        279             62                         183,461
seed 4                         0        279             47                         187,414
=============================  =======  ==============  =========================  ==============

Together the five draws judged 597 of the 1,394 windows, 42.8% of the die, and found no marker in
any rule that stock blocks keep. The markers of the 14 rules that stock blocks also break are counted
by the command and not judged. Seeds 1 and 2 ran with three jobs each beside the sign-off run, in
103 and 104 minutes, and seeds 3 and 4 with five jobs each, in 53 minutes.

===========================================  =======  ======  ==============
Windows                                      Total    Judged  Share judged
===========================================  =======  ======  ==============
wholly over an SRAM                          321      56      17.4%
partly over an SRAM                          376      149     39.6%
without an SRAM (logic and channels)         688      391     56.8%
wholly inside the keep-out                   9        1       11.1%
===========================================  =======  ======  ==============

Not run yet: seeds 5, 6, 14, 15, 21, 22, 27 and 28 on this layout. So 797 windows of the ECO layout,
57% of the die, are not judged by the deck, among them eight of the keep-out's nine. As on the frozen
layout, each further seed adds fewer windows (131, 78, 62 and 47 here), and the draws favour logic.
