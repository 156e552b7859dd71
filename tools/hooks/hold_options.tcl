# Hold repair options of laypnr
# By default hold repair also pads ends that meet the margin narrowly (RSZ-9495), and on release
# 1.1's layouts that padding, stage after stage, gave most of the unneeded hold buffers.
# -hold_missed_only repairs only the ends that miss the margin.
set ::hold_options {-hold_missed_only}
