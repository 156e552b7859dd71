Clock trees: SRAM clock lead, control clock and repair mode
===========================================================

These runs built the clock trees on the detailed placement of the real netlist (placed at 19:32
from ``build/flow/netlist/kgen.v``, commit e5f171f with the back-end scripts uncommitted) and
decided three things: how the SRAM clock pins are clocked early, how the control clock is brought
to the core clock's insertion delay, and under which constraints setup is repaired.

SRAM clock pins
---------------

Every SRAM input has a 50 ps hold time, so the plan clocks each SRAM about 60 ps ahead of the
registers that drive it. We first took the 21 SRAM clock pins off the net before the tree was
built and hung each one afterwards, through a buffer beside the pin, on the tree net that came
closest to the wanted arrival, timing up to 24 taps per SRAM. That did not converge. Taps early
enough to give 60 ps are upper-level nets, and every SRAM that joined one delayed all registers
below it, so the leads of the SRAMs fed earlier moved again. After three rounds the leads still
spread from -31 ps to +68 ps. A variant that put a second buffer at the tap, to keep the added
load small, gave -146 ps to +68 ps, because the long wire to the SRAM then sat behind a small
buffer::

    cts: u_band0_tile2.u_macro    lead -118.8 ps from clknet_leaf_1_core_clk
    cts: u_band1_tile5.u_macro    lead -145.7 ps from clknet_leaf_0_core_clk

The tree builder can build a latency set on a clock pin as skew and then remove it (its option is
named in ``tools/hooks/cts_options.tcl``). With ``set_clock_latency -60`` on the 21 SRAM clock
pins before the tree, every lead came out between 53 and 68 ps, measured against the mean clock
arrival of the registers in each SRAM's input cone (30 to 267 registers)::

    cts: u_band0_tile2.u_macro/clk    lead  53.3 ps over 267 registers
    cts: u_support_sram.u_macro/clk   lead  68.3 ps over 64 registers

``flow/6_cts.tcl`` now fails when any SRAM lead is more than 20 ps from 60 ps.

Control clock
-------------

The tree builder gave ``ctrl_clk`` (63 registers) 174 ps of insertion delay against 455 ps for
``core_clk``. It does not wait for the later tree by itself, so the script puts buffers after the
``ctrl_clk`` port until the mean arrival of the control registers is within 10 ps of the core
mean. Thirteen buffers gave 466.9 ps against 466.6 ps.

Repair mode
-----------

With scan_en timed at the core period (the flow constraints before commit e5f171f), setup repair
after the tree went by the scan_en paths to the clock gates, judged the target out of reach and
sized 44,652 cells, 20,790 of them down::

    final | 5308 | 44652 | 5181 | 0 | 0 | -0.9% | -144.466 | -483524.3 | 12835 | u_evaluator.u_clock_gate.u_cell/SE

The functional paths then missed by 80 ps at ``u_evaluator.support_address[9]`` (an adder chain of
about 1,180 ps). Sign-off holds scan_en low in functional mode, so setup is now repaired with
scan_en held low by case analysis in the flow session, and hold with it free, which covers the
shift paths as well. The flow constraints of commit e5f171f also bound scan_en by its shift budget.

Results
-------

============================  ===========  ============  ==============
Run                           Setup (ps)   Hold (ps)     Hold buffers
============================  ===========  ============  ==============
scan_en at the core period    -144.5       +10.0         2,418
functional-mode setup repair  +67.8        +10.0         2,707
============================  ===========  ============  ==============

Setup is the functional paths at the slow corner and hold the fast corner, both on placement
estimates. The tree has 1,443 buffers for ``core_clk`` (24,246 sinks, insertion 370 to 440 ps with
the SRAMs) and its slew at the register pins is at most 52.6 ps at the slow corner. The stage takes
about four minutes on four threads. Clock-pin slew at the typical corner and port-register skew
were not measured here; sign-off measures both on the routed layout.
