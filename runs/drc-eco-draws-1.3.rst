DRC draws on the 1.3 ECO layout (run drc-eco-draws-1.3)
=======================================================

The 1.3 ECO layout (run eco-record-1.3) is the version to integrate, and its cells and wires are
new, so the earlier layouts' draws say nothing of it. Seeds 1, 2 and 3 ran on it after the record
run, each as ``signoff run signoff/kgen_eco.toml --only drc --seed N`` in a folder of its own, three
jobs each, side by side. ``scripts/drc_windows.py`` counted the windows that the draws judged
together and ``scripts/drc_window_classes.py`` sorted them by the SRAMs of the ECO's DEF.

=============================  =======  ==============  =========================  ==============
Draw                           Markers  Windows judged  Not judged by earlier      Stock markers
=============================  =======  ==============  =========================  ==============
sign-off draw (eco-record-1.3) 0        279             279                        186,437
seed 1                         0        279             130                        187,775
seed 2                         0        279             80                         189,026
seed 3                         0        279             57                         186,319
=============================  =======  ==============  =========================  ==============

Together the four draws judged 546 of the 1,394 windows, 39.2% of the die, and found no marker. By
what the windows hold: 41 of the 321 wholly over an SRAM (12.8%), 133 of the 376 partly over one
(35.4%), 372 of the 688 without one (54.1%), and none of the keep-out's 9. The stock markers are those
of the 14 rules that stock blocks break too, which the check does not judge. Each seed took about 53
minutes. The other nine seeds that judged the 1.2 ECO layout (4 to 6, 14, 15, 21, 22, 27 and 28) did
not run on this one, and the 1.3 frozen layout is judged by its sign-off draw alone (run record-1.3).
