# Clock tree options of laypnr
# -latency_as_skew builds the latency set on a clock pin as skew and then removes it, which is how
# the SRAM clock pins are clocked ahead of their registers.
lappend ::cts_options -latency_as_skew
