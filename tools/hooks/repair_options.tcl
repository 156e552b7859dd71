# Timing repair options of laypnr
# By default the repair goes by the worst end and stops early once that end is out of reach.
# -close_reachable 1 has it close every other end that can still meet.
set_opt_config -close_reachable 1
