# Timing repair options of laypnr for the ECO on the routed database
# By default setup repair sizes every cell of the design together and moves cells off sagging rails
# and along late paths, and hold repair pads every end that meets hold narrowly (RSZ-9495). On the
# frozen layout that would touch cells far from the change. -few_cells keeps setup repair to a few
# cells of failing paths, -skip_cell_moves leaves placed cells where they are, and
# -hold_missed_only pads only the ends that miss the hold margin.
set ::eco_setup_options {-few_cells -skip_cell_moves}
set ::eco_hold_options {-skip_cell_moves -hold_missed_only}
