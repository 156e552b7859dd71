Frozen outline as settings (run outline-frozen)
===============================================

The floorplan script used to solve for the die from the netlist that it read, so a resynthesis with
another tool version or a stray RTL edit would have moved the outline of a frozen design. It now
takes the die of RTL freeze (401.112 x 334.26 um) and the 2.16 um core margin as settings, and only
reports the outline that the netlist it reads would give. The derivation stays in the
specification (Outline), and the floorplan check still holds the netlist to the 53% starting
utilization at that outline.

Check
-----

The layout was rebuilt with ``make all`` at commit 1b7b2ed, which made the change, reusing the
unchanged synthesis, and compared with the routed layout of run signoff-3 (commit 4c644fa)::

    floorplan: frozen die 401.112 x 334.26 um, core 130918 um2, utilization 0.5297, channel 42.998 um

    DIEAREA ( 0 0 ) ( 401112 334260 ) ;           both layouts
    ROW statements                                4060 in each, same text
    SRAM placements (21 instances)                same text
    PINS section                                  same text
    kgen.def  9f5ebbde...                          byte-identical to signoff-3's
    kgen.v    5a05577c...                          byte-identical to signoff-3's

The final DEF and netlist are byte-identical, so the outline, rows, macro places and every routed
shape are those that sign-off passed in run signoff-3. The floorplan plan file also matches the one
of that run line for line, apart from its header comments.
