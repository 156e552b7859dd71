First synthesis and the lane count
==================================

The first synthesis of the complete RTL was run at the slow corner (ASAP7 SS, 0.63 V, 100 C)
against ``constraints/func.sdc``, once with the RTL default of three lanes and once with
``LANES = 6`` given in the synthesis call alone. Both runs read LVT, RVT and SLVT cells with LVT
first, kept every register under its RTL name and polarity, and barred DFFHQx4 (no scan twin)
along with the platform's x1p and xp sizes. ``make synth`` writes the netlist to
``build/syn/kgen.v``, and the six-lane study went to ``build/syn/lanes6`` (see ``tools/``). The
RTL was the working tree on commit 20a06fa, before its first commit. Its sources hash to
b3a802f1b7ae (the SHA-256 of ``sha256sum rtl/*.sv``).

Results
-------

Cell area excludes the 21 SRAM macros (54,463 um2 by their Liberty, 55,279 um2 by their outlines). Slack is given twice because
synthesis reports two figures. The estimate of the layout buffers the high-fanout nets and builds a
clock tree, while the plain timing takes ideal clocks and wires by fanout alone and leaves those
nets unbuffered.

======  =======  ======  =========  =============  ===============  ===========  ======
Lanes   Cells    Flops   Cell area  Slack,         Worst slack,     TNS, ideal   SLVT
                         (um2)      estimate (ps)  ideal (ps)       (ps)
======  =======  ======  =========  =============  ===============  ===========  ======
3       120,407  24,287  16,444     +7             -85.2            -818         0.5%
6       158,571  29,234  20,813     +8             -139.8           -1,403       0.3%
======  =======  ======  =========  =============  ===============  ===========  ======

The plan takes the lane count that comes nearer 48,000 cells, so LANES stays at 3. Neither count
is near 48,000, since three lanes give 2.5 times the planned size. The design is neither padded nor
cut to reach the figure. The specification's ceiling for the synthesized netlist (1.5 times
96,000 cells, buffers and ties aside) holds with three lanes (120,062) and would break with six
(158,225).

The flop count agrees with the plan (about 25,500 for three channels). The rest does not, because
the flops we can use (DFFHQN, whose scan twin is SDFH) have only a QN output and no enable pin.
Each register therefore takes an inverter to keep its polarity (about 26,000 INVx1 cells), and a
multiplexer in front of it wherever the RTL holds its value. The per-bit estimate of the plan did
not count either. Per channel, counted in a run with the hierarchy kept, the product slice takes
about 18,800 cells (4,174 flops), the lane 12,800 and the mask unit 6,400.

From ``build/syn/results.rpt`` (three lanes, area with the SRAMs)::

    cells 120407
    registers 24287
    area 70907.444
    worst slack -85.1842
    total negative slack -817.7942

The synthesis log's own lines for both runs are kept in ``tools/logs/synthesis.txt``.

We keep the xp sizes barred. On the first draft of the RTL, allowing them saved 11,500 cells
(109,398) but lost 26 ps in the estimate, which then missed the clock by 19 ps.

Long paths
----------

With ideal clocks, 19 endpoints are negative with three lanes. The worst counter path, from
``build/syn/paths.rpt``::

    Endpoint u_sequencer.elim_cycles[30]$_DFFE_PP_/D, slack -83.4
    Startpoint u_sequencer.elim_cycles[0]$_DFFE_PP_/CLK, rising edge of core_clk
             1217.1   arrival at u_sequencer.elim_cycles[30]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_L)
             1133.8   required

The negative endpoints fall into four groups:

====================================  ====================================  ==========  =========
End point                             Start point                           Slack (ps)  Endpoints
====================================  ====================================  ==========  =========
``u_evaluator.support_address[*]``    ``u_evaluator.index[*]``              -85.2       4
``u_sequencer.elim_cycles[*]``        ``u_sequencer.elim_cycles[*]``        -83.4       4
``u_sequencer.candidates[*]``         ``u_sequencer.candidates[*]``         -59.3       5
``u_sequencer.product_cycles[*]``     ``u_sequencer.product_cycles[*]``     -34.5       6
====================================  ====================================  ==========  =========

The support address is formed from the column index through a chain of 14 full adders. The 32-bit
cycle and candidate counters are built as one carry chain of about 30 cells. On earlier drafts of
the RTL the loader's ``coefficient`` and ``pending`` registers (from ``u_loader.count``) and the
column bus (``bus_data`` from ``u_sequencer.identity_count``) missed as well, by up to 60 ps.

The estimate names other latest paths. With three lanes it is the pivot prefix in the mask unit
(``gen_channel[2].u_mask_unit.pivot[3]`` to ``group_first[80]``, 7 ps to spare), where the pivot
register drives 40 loads. With six lanes the same path is the worst by ideal clocks (-139.8 ps, 11
endpoints), and the estimate's latest path is the output stream. There ``u_staging.out_full``
gates all 64 ``m_axis_tdata`` bits after its register (fanout 67), which leaves 16 ps with three
lanes and 8 ps with six against the 590 ps budget.

Checks
------

``signoff run --early`` on the three-lane netlist passed the sdc, constrained
and exceptions checks in both modes (func and shift), with a scratch configuration that adds the
scan budgets. Synthesis warns of three reads past the end of an array (``kgen_mask_unit.sv``
line 80 and ``kgen_lane.sv`` line 179), where the netlist may give any value while simulation
gives x.

Not yet run: equivalence with the RTL, gate-level simulation, and any timing with placed wires.
The slack figures above are estimates and say nothing of hold.

Second synthesis, after the lane rework
---------------------------------------

The lane now picks the two bits that the mask can select (w[p] and w[q]) with 256:1 selects in
place of the AND and 256-input XOR tree, one mask unit searches for q for all three channels, and
the identity columns travel over the column bus. Cell areas below are the synthesis total less the
SRAMs' Liberty area. Both lane counts were synthesized again from
commit 9abbede with ``make synth`` and ``make synth LANES=6 SYN_DIR=build/syn/lanes6``:

======  =======  ======  =========  ===============  ===========
Lanes   Cells    Flops   Cell area  Worst slack,     TNS, ideal
                         (um2)      ideal (ps)       (ps)
======  =======  ======  =========  ===============  ===========
3       91,571   23,551  14,071     -250.0           -20,073
6       120,167  28,498  17,676     -134.0           -11,373
======  =======  ======  =========  ===============  ===========

Three lanes stay nearer the planned 48,000 cells, so LANES remains 3. The ideal-clock slack of
the three-lane netlist is worse than before because synthesis leaves the high-fanout select and
pivot nets unbuffered; placement with repair closes it (``runs/placement.rst``). The count is
still 1.9 times the planned figure for the reasons given above, and the design is neither padded
nor cut to reach it.
