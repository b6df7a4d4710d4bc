Placement start and the pass-through bus
========================================

The first placements of the four-tap netlist left the tap multipliers far
from their tables. The multipliers of tap 2 stood in the west strip, 130 um
from their macros and the word registers beside them, and those of tap 0 sat
near the capture columns. The 512 pass-through flops gathered in the north
band, and the arithmetic spread through the south band. All runs below use
``make flow-timing`` with the settings of the time, one netlist per table,
and the placed timing at SS in ``func``.

Cause
-----

Global placement began from its own wire-only estimate, which knows nothing
of the columns, and the density spreading that follows never brought the
units back. The pass-through stages have no preference along the bus, so the
placer parked them wherever there was room, and their vertical wires from
the pins crossed the logic of the strips.

Fix
---

The first pass-through stage of each bit is placed in the west strip in the
row of its ``thru_in`` pin and the second in the east strip in the same row,
and both are held there through global placement. Every other unit starts at
its home in the floorplan (a tap in its pair's channel, the transient and tap
sum in the east strip, and so on), and global placement skips its own first
estimate. Homes alone made the result worse. With the bus held straight they
gave the best result:

Netlist with 7,455 flops (an intermediate synthesis), padding of two sites:

========================================  ========  ==========  ===========
start of global placement                 WNS (ps)  TNS (ps)    HPWL (um)
========================================  ========  ==========  ===========
wire-only estimate                        -68.4     -1,038.6    443,710
unit homes                                -99.8     -2,471.1    451,261
pass-through stages at their pins         -23.8     -91.4       437,437
both                                      -1.1      -1.1        439,948
========================================  ========  ==========  ===========

The padding of the transient unit's cells keeps room for the later change to
that unit. On the four-tap netlist of the synthesis sweep (7,653 flops), with
both starts:

==================  ========  ==========  ===========
padding per side    WNS (ps)  TNS (ps)    HPWL (um)
==================  ========  ==========  ===========
none                -104.7    -516.0      427,506
one site            -59.9     -425.2      428,303
two sites           -54.5     -270.6      432,719
==================  ========  ==========  ===========

Two sites are kept. A run on an earlier netlist ranked one site first, so the
difference between one and two sites lies within the spread that a small
change of netlist brings. The reason for two is the room for the change.

What limits the placed timing
-----------------------------

With two sites, the worst registers as the router's breakdown gives them
(``build/flow/reports/failing_paths_place.tsv``, in ps and um)::

    register                                 slack  logic  buffer  wire   best_wire  gates  distance  length
    u_regs.rsp_rdata                         -54.5  336.7  203.4   291.7  51.0       8      159.74    333.92
    u_predistorter.g_tap[0].u_tap.product_q  -31.3  711.7  0.0     89.8   5.0        28     15.35     64.40
    u_predistorter.pair_q[0]                 -5.4   698.8  0.0     77.1   9.1        24     27.37     65.16
    u_regs.tbl_wdata                         -3.9   253.1  309.4   215.0  59.6       6      186.24    311.97

Two kinds of path remain. The firmware read-back path runs from a tap's
``fw_bank`` register through the tap's unregistered read multiplexer to
``u_regs.rsp_rdata`` in the north band, 160 um away, and the table write data
fans out from ``u_regs`` to all 18 256x64 macros. Both are wire paths that
span the block in one cycle, and a register at each tap's read output and at
each pair's write data would remove them. The multiplier and pair-sum stages
take 700 to 770 ps of logic (24 to 28 gates, ripple carry) of the 864 ps
left after the uncertainty, which leaves too little for any wire. These want
shorter stages in synthesis or the RTL, not a different placement.

At five taps (8,584 flops) the same settings give -58.2 ps and -195.0 ps::

    register                               slack  logic  buffer  wire   best_wire  gates  distance  length
    u_regs.tbl_tap_sel                     -58.2  290.5  265.1   225.5  78.3       7      243.93    335.44
    u_transient.iq_part[0]                 -24.0  515.3  181.9   82.5   10.5       15     32.49     73.74
    u_predistorter.g_tap[4].u_tap.qi_low   -23.2  540.8  223.9   34.2   8.0        16     23.84     56.74
    u_predistorter.g_tap[4].u_tap.qq_high  -18.8  531.6  223.9   37.6   16.3       17     48.93     81.52
    u_predistorter.ps_i                    -7.4   673.3  0.0     99.8   23.0       21     70.96     84.12

The firmware table access and the arithmetic stages appear again, and the
tap sum joins them. ``tbl_tap_sel`` decodes the firmware address in
``u_regs`` and reaches the fifth tap, 244 um away, in one cycle. In tap 4 a
sample register drives every partial product of two multipliers, and the
buffers for that fanout take 224 ps before the adders begin. ``ps_i`` adds
the three pair sums, whose registers stand beside their pairs up to 71 um from
the adder. A register on the table-access signals at each pair, a copy of the
sample register for each multiplier, and a register stage for the pair sums
on their way east would each remove one kind.

Not checked
-----------

The seed of global placement was not varied. Every figure comes from
estimated wires before the clock tree. Global routing of the four-tap and
five-tap placements found no overflow (32 and 20 gcell edges above the
adjusted capacity, all with free tracks), but no detailed routing was run.
