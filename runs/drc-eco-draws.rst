DRC draws on the release 1.1 ECO layout (run drc-eco-draws)
=============================================================

The drc check judges 279 of the die's 1,394 windows of about 10 um, as the command draws them, and
``--seed`` draws others. The release 1.1 ECO layout (run eco-1.1) is the version that the top owner
integrates, so the twelve seeds that judged the frozen layout (1 to 6, 14, 15, 21, 22, 27 and 28) ran
on it too, each as ``signoff run signoff/kgen_eco.toml --only drc --seed N`` in a folder of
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
seed 5                         0        279             34                         186,143
seed 6                         0        279             27                         187,559
seed 14                        0        279             26                         187,320
seed 15                        0        279             30                         183,957
seed 21                        0        279             22                         188,679
seed 22                        0        279             31                         185,285
seed 27                        0        279             34                         183,596
seed 28                        0        279             19                         186,441
=============================  =======  ==============  =========================  ==============

Together the thirteen draws judged 820 of the 1,394 windows, 58.8% of the die, and found no marker
in any rule that stock blocks keep, so no violation class needed a fix. The markers of the 14 rules
that stock blocks also break are counted by the command and not judged. Seeds 1 and 2 ran with three
jobs each beside the sign-off run, in 103 and 104 minutes, and seeds 3 and 4 with five jobs each, in
53 minutes. Seeds 5 to 28 ran with three jobs each, at most three at a time, during and after
the release run release-1.1, in 94 to 104 minutes. The ECO DEF that they judged (run eco-1.1) is byte-identical to
the one that release-1.1 built.

===========================================  =======  ======  ==============
Windows                                      Total    Judged  Share judged
===========================================  =======  ======  ==============
wholly over an SRAM                          321      128     39.9%
partly over an SRAM                          376      218     58.0%
without an SRAM (logic and channels)         688      472     68.6%
wholly inside the keep-out                   9        2       22.2%
===========================================  =======  ======  ==============

So 574 windows of the ECO layout, 41% of the die, are not judged by the deck, among them seven of the
keep-out's nine and 193 of the 321 windows wholly over an SRAM. Each further seed adds fewer windows
(19 to 34 for the last eight), and the draws favour logic, as on the frozen layout.
