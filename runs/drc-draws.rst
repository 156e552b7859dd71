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
=========================  =========  =================  ==========================  ==============

Together the nine draws judged 673 of the 1,394 windows, 48.3% of the die, and found no marker in
any rule that stock blocks keep. The markers of the 14 rules that stock blocks also break are
counted by the command and not judged. The draws overlap far more than independent fifths would
(nine of those would cover 87%): each new draw added fewer windows, about 30 in the last ones. None
of the nine windows inside the keep-out, which holds no shape below M6, was drawn.

Open: twelve or more draws are planned before hand-off. Eight further seeds ran here; seeds 4 and
28 were stopped unfinished to free the machine, and 721 windows have not been judged. At the
rate seen, each further draw adds only a few dozen windows.
