Further DRC draws on the frozen layout (run drc-draws)
======================================================

The drc check runs the kit's deck on a sample of the die: 279 of its 1,394 windows (41 x 34 windows
of about 9.8 um), a fifth, as the command draws them. Each further draw is
``signoff run signoff/kgen.toml --only drc --seed N`` in a folder of its own, on the frozen routed
layout of run signoff-3 (byte-identical to signoff-4's). The reports name no window, so
``scripts/drc_windows.py`` finds each window from the layout that the check cuts out for it (the
clipped wiring of V2 and above spans the window), and counts the windows that the draws judged
together. It stops if two layouts of one draw map to one window.

Each draw takes about 95 minutes on three or four cores, since each window runs the whole deck
(about 75 s a window on one core).

=========================  =========  =================  ==========================
Draw                       Markers    Windows judged     Not judged by earlier draws
=========================  =========  =================  ==========================
signoff-3 and signoff-4    0          279                279
seed 1                     0          279                123
=========================  =========  =================  ==========================

Together the draws judged 402 of the 1,394 windows, 28.8% of the die, and found no marker in a rule
that stock blocks keep. The markers of the 14 rules that stock blocks also break (184,710 in seed 1)
are counted by the command and not judged.

Open: twelve or more draws are planned before hand-off. Seeds 2 onwards were still running when
this record was written, and the rest of the die has not been judged.
