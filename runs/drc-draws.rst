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
=========================  =========  =================  ==========================  ==============

Together the eleven draws judged 720 of the 1,394 windows, 51.6% of the die, and found no marker in
any rule that stock blocks keep. The markers of the 14 rules that stock blocks also break are
counted by the command and not judged. The draws overlap far more than independent fifths would
(eleven of those would cover 91%): each new draw added fewer windows, 21 to 31 in the last ones.

The draws favour windows with logic. With ``--list``, ``scripts/drc_windows.py`` writes the judged
windows, and ``scripts/drc_window_classes.py`` sorts the die's windows by what they hold:

===========================================  =======  ======  ==============
Windows                                      Total    Judged  Share judged
===========================================  =======  ======  ==============
wholly over an SRAM                          321      90      28.0%
partly over an SRAM                          376      190     50.5%
without an SRAM (logic and channels)         688      439     63.8%
wholly inside the keep-out                   9        1       11.1%
===========================================  =======  ======  ==============

So of the 674 windows not judged, 249 hold only logic, 186 hold logic beside an SRAM edge, 231 lie
wholly over an SRAM (where the deck sees the SRAM as its LEF pins and the wiring above it), and 8
lie in the keep-out.

Seeds 4 and 28 ran in this session, each with ``-j 3`` (93 and 96 minutes); the counts above are
from ``$PYTHON_EXE scripts/drc_windows.py --list FILE`` on the eleven folders, in the order of the
table. ``scripts/drc_window_classes.py`` places each listed window against the SRAM outlines of
the frozen DEF (their LEF sizes) and the 36 x 36 um keep-out, and gives the second table; it stops
on a line of the list that it cannot read.

Open: 674 windows, 48.4% of the die, have not been judged by the deck.
