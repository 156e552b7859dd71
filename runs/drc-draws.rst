Further DRC draws on the frozen layout (run drc-draws)
======================================================

The drc check runs the kit's deck on a sample of the die: 279 of its 1,394 windows (41 x 34 windows
of about 9.8 um), a fifth, as the command draws them. Each further draw is
``signoff run signoff/kgen.toml --only drc --seed N`` in a folder of its own, on the frozen routed
layout of run signoff-3 (byte-identical to signoff-4's). The reports name no window, so
``scripts/drc_windows.py`` finds each window from the layout that the check cuts out for it (the
clipped wiring of V2 and above spans the window), and counts the windows that the draws judged
together. It stops if two layouts of one draw map to one window.

Each draw takes 90 to 130 minutes on three cores, since each window runs the whole deck (about
75 s a window on one core), so the draws ran four at a time beside other work, at low priority.

=========================  =========  =================  ==========================  ==============
Draw                       Markers    Windows judged     Not judged by earlier       Stock markers
=========================  =========  =================  ==========================  ==============
signoff-3 and signoff-4    0          279                279                         182,509
seed 1                     0          279                123                         184,710
seed 2                     0          279                66                          185,596
seed 3                     0          279                53                          182,181
seed 14                    0          279                38                          185,969
seed 15                    0          279                32                          181,694
seed 21                    0          279                22                          186,786
seed 22                    0          279                29                          184,389
seed 27                    0          279                31                          182,854
seed 4                     0          279                26                          184,990
seed 28                    0          279                21                          184,495
seed 5                     0          279                19                          184,317
seed 6                     0          279                15                          186,692
=========================  =========  =================  ==========================  ==============

Together the thirteen draws judged 754 of the 1,394 windows, 54.1% of the die, and found no marker in
any rule that stock blocks keep. The markers of the 14 rules that stock blocks also break are
counted by the command and not judged. The draws overlap far more than independent fifths would
(thirteen of those would cover 95%): each new draw added fewer windows, 15 to 31 in the last ones.

The draws favour windows with logic. With ``--list``, ``scripts/drc_windows.py`` writes the judged
windows, and ``scripts/drc_window_classes.py`` sorts the die's windows by what they hold:

===========================================  =======  ======  ==============
Windows                                      Total    Judged  Share judged
===========================================  =======  ======  ==============
wholly over an SRAM                          321      102     31.8%
partly over an SRAM                          376      203     54.0%
without an SRAM (logic and channels)         688      447     65.0%
wholly inside the keep-out                   9        2       22.2%
===========================================  =======  ======  ==============

So of the 640 windows not judged, 241 hold only logic, 173 hold logic beside an SRAM edge, 219 lie
wholly over an SRAM (where the deck sees the SRAM as its LEF pins and the wiring above it), and 7
lie in the keep-out. The first nine draws had taken none of the keep-out's windows (the same two
scripts on those nine folders); the last four took two.

Seeds 4 and 28 ran with ``-j 3`` (93 and 96 minutes), and seeds 5 and 6 with ``-j 2`` beside the
release run (134 and 135 minutes). The counts above are from ``$PYTHON_EXE scripts/drc_windows.py
--list FILE`` on the thirteen folders, in the order of the table. ``scripts/drc_window_classes.py`` places each listed window against the SRAM outlines of
the frozen DEF (their LEF sizes) and the 36 x 36 um keep-out, and gives the second table; it stops
on a line of the list that it cannot read.

Twelve further seeds have now run, as planned before hand-off, and none found a marker. Open: 640
windows, 45.9% of the die, have not been judged by the deck, and further seeds add fewer than 20
windows each.
