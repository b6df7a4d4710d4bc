Own checks, sign-off and hand-off
=================================

The sign-off command judges every level on function, logic,
timing, layout and the decks. It does not trace the scan chains, simulate the RTL in four
states, count threshold voltages or bound the clock trees against each other,
so five short scripts in ``checks/`` do that. Each prints its figures, ends
with a ``PASS`` or ``FAIL`` line, and exits with 0 when it passes, 1 when a
bound is missed and 2 when it cannot run. A missing file, an unparsed line, a
crash or a time-out is never a pass.

The checks read the routed layout (``build/flow/9_route.*``) unless the make
variables below name another, such as the placed one
(``build/flow/7_place_detail.*``) or the database after the clock tree
(``build/flow/8_clock.odb``). Reports are written under ``build/checks``.

========================  ==============================================
variable                  default
========================  ==============================================
``CHECK_NETLIST``         ``build/flow/9_route.v``
``CHECK_DEF``             ``build/flow/9_route.def``
``CHECK_TREE_ODB``        ``build/flow/9_route.odb``
``CHECK_TREE_SPEF``       none (a ``%`` in the name stands for the corner)
``CHECK_TREE_CORNERS``    ``SS FF``
``CHECK_TREE_SDC``        ``constraints/dpd_func.sdc``
========================  ==============================================

Scan shift
----------

``checks/scan_shift.py`` traces every chain in the netlist from
``scan_in[k]`` to ``scan_out[k]``. Buffers and inverters are crossed, and a
scan flop is any cell with ``SI`` and ``SE`` and a flip-flop group in its
Liberty view. The trace gives the length of each chain, its clock port and
whether it inverts. ASAP7's ``SDFH`` flops have ``QN`` only, so each flop
inverts and a chain of odd length inverts as a whole.

The netlist is then simulated with cell models written at run time from the
kit's SS Liberty files, with the SRAM models from ``sim/`` and a model of the
clock gate, which has no function in Liberty. ``scan_en`` is held at 1 and
both clock ports carry the same 100 MHz shift clock. Every register starts
at X. A random pattern of the longest chain's length plus 512 cycles is
shifted into all 16 chains at once.

The check passes when every chain is traced, every scan flop lies on a chain,
and each ``scan_out[k]`` repeats its pattern, inverted where the trace says
so, after exactly the traced number of cycles, with no X from then on. A
chain that fails is reported with the delay that its output does show, if
any.

::

    make check-scan-shift

Reset in four states
--------------------

``checks/reset_x.py`` runs ``checks/reset_x_tb.sv`` on the RTL in the
four-state simulator, with every register and memory starting at X. Both
resets are held low for 16 ``clk`` cycles and released together. The bench
then sends samples with some empty slots, feedback samples, and a short
series of AXI accesses: a read of ``ID``, a write and a read of
``RAIL_CFG``, a capture start and a read of ``CAPTURE``, and a read of an
unmapped address.

These outputs must never be X, from the edge that releases the resets to the
end of 400 ``clk`` cycles:

=====================  =======================
group                  ports
=====================  =======================
samples                ``dac_valid``
rail command           ``rail_cmd``
AXI4-Lite              ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bresp``,
                       ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rdata``,
                       ``s_axi_rresp``, ``s_axi_rvalid``
scan                   ``scan_out``
=====================  =======================

An AXI access that is never answered ends the run at the watchdog, which
fails the check.

::

    make check-reset-x

SLVT share
----------

``checks/slvt_share.py`` counts the standard cells of the final netlist by
threshold voltage. Macros, taps and fill cells are not counted. SLVT must be
at most 28% of the cells, because of the radio unit's thermal budget. The
bound is the make variable ``SLVT_MAX_PCT``, which synthesis holds too.

::

    make check-slvt-share

Utilization
-----------

``checks/utilization.py`` adds the areas of the placed cells, taps and macros
of a DEF, from the kit's LEF sizes, and divides by the core, which is the box
of the rows. Fill and decap cells are left out. Every instance must be placed,
and the share must not exceed ``placed_utilization_max`` in
``flow/settings.tcl`` (65%), the ceiling that the layout is planned to.

::

    make check-utilization

Clock trees
-----------

``checks/clock_tree.tcl`` runs in the router's timer on a database after the
clock tree. It reads the Liberty files of one corner, the functional
constraints and the parasitics, and takes each register's clock arrival
midway between its early and late arrival. For ``clk`` and ``axi_clk`` it
prints the count, mean, least, greatest and spread of the arrivals at the
flops, and the same for the macros' clock pins apart.

The port registers are the registers reached from an input port and those
that reach an output port in the functional mode. Each must lie within 5% of
its clock's period or 30 ps of the mean arrival at that clock's flops,
whichever is wider. The specification builds the two trees to the same mean
insertion delay, and the means of ``clk`` and ``axi_clk`` are held to the
bound of the faster clock. A clock port that drives more than one register
clock pin directly has no tree and fails.

=============  ===========  ==============================  ==============================
clock          period (ps)  port register bound (ps)        at ``dpd_1g25`` (800 ps)
=============  ===========  ==============================  ==============================
``clk``        888.9        44.4                            40.0
``axi_clk``    1,777.8      88.9                            80.0
tree means                  44.4                            40.0
=============  ===========  ==============================  ==============================

The first and last flop of each scan chain count as port registers, because
``scan_in`` and ``scan_out`` have budgets in both modes
(``runs/clock_tree_ports.rst``).

The check runs once for each corner in ``CHECK_TREE_CORNERS``, in a session
with that corner alone. On the placed database it fails, because the clocks
have no tree yet. The parasitics are read from ``CHECK_TREE_SPEF`` where it is
given, extracted where the database is routed, and estimated from placement
otherwise.

::

    make check-clock-tree

Known faults
------------

Each check is seen to fail once on a planted fault, from the files in
``tests/cases/NAME``. The bad case of a check is run by its target with
``-bad`` added (``make check-scan-shift-bad``), which passes only when the
check exits with 1 and prints every line of the case's ``expected.txt``.

===============  ================================================  ==========================
case             fault                                             expected
===============  ================================================  ==========================
``scan_shift``   ``SE`` of the first flop of chain 3 tied low      chain 3 fails
                 (``plant_fault.py`` on a copy of the netlist)
``reset_x``      the reset of ``s_axi_bvalid`` removed             ``s_axi_bvalid`` is X
                 (``unreset_bvalid.patch`` on a copy of the RTL)
``slvt_share``   every third LVT or RVT cell made SLVT             SLVT over 28%
                 (``plant_slvt.py``)
``utilization``  10 rows holding 44 flops and taps                 69.2% over 65%
                 (``make_bad.py``)
``clock_tree``   the clock pin of the ``dac_valid`` register       a ``clk`` port register
                 behind eight buffers (``plant_skew.tcl``)         too far from the mean
===============  ================================================  ==========================

The clock tree case plants its skew in the database after the clock tree
(``build/flow/8_clock.odb``, or ``CHECK_TREE_BAD_BASE``), where the new
buffers need no routing. It first runs the check on that database and fails
at once when it does not pass, since a planted fault then proves nothing.

``make checks`` runs every check and ``make checks-bad`` every bad case. Both
run all their targets and fail if any fails.

Tap read skip of the speed grade
--------------------------------

The bench cannot reach the cases in which the grade's skip of a repeated tap
read would matter (a core reset or a swap between two reads of one bin), so
``checks/tap_reads_tb.sv`` tests one tap of the grade (``INDEX`` 1) with its
wrappers and macro models in the simulator. It drives the tap's inputs at the
cycles of the pipeline, writes the shadow bank by the firmware port, keeps a
reference copy of the four macros, and checks every product at 35 against the
word that a fresh read would give and every macro enable against the skip
rule. The directed cases are a core reset between two reads, a swap onto the
bin and MSB of the last read, a swap back to a bank rewritten at the last
read's address, runs of empty slots, rail changes with equal bins and 4,000
random slots with swaps, firmware writes and core resets. It fails when no
read is skipped.

::

    make grade-tap-reads
    make grade-tap-reads-bad

The bad target applies each patch of ``tests/cases/tap_reads`` to a copy of
the grade's RTL (the skip without its valid bit, and without its bank) and
passes only when the testbench fails with the lines of ``expected.txt``.
Note that the bank compare in the skip is redundant with the bank decode of
each macro's enable, so a fault in that compare alone changes nothing.

Sign-off
--------

``make signoff`` rebuilds synthesis, the layout through GDS (``flow-final``),
the hand-off views, the ECO level (``eco-flow``), the metal level
(``metal-flow``), the speed grade (``grade-flow``), the three-tap and
four-tap derivatives (``tap3-flow``, ``tap4-flow``), the metal change of
the four-tap derivative (``tap4m-flow``), the views of each and the
project's equivalence run on the routed netlist of each level
(``route-equiv``, ``eco-equiv``, ``metal-equiv``, ``grade-equiv``,
``tap3-equiv``, ``tap4-equiv``, ``tap4m-equiv``), and stops at the first
build step that fails. It then runs ``signoff run --release`` on every
configuration in ``signoff/`` in turn (``dpd``, ``dpd_1g25``, ``dpd_3tap``,
``dpd_4tap``, ``dpd_4tap_metal``, ``dpd_eco`` and ``dpd_metal``), the own
checks and the floorplan check on the
routed layout of ``dpd`` (with the SS parasitics of the views for the clock
trees), and the same on the layouts of ``dpd_eco``
(``build/eco/flow/10_eco.*``), ``dpd_metal`` (``build/metal/flow/11_metal.*``)
and ``dpd_1g25`` (``build/grade/flow/9_route.*``, with its own constraints
for the clock trees, its placed layout for the floorplan check, and the tap
read test), ``dpd_3tap`` (``build/tap3/flow/9_route.*``) and ``dpd_4tap``
(``build/tap4/flow/9_route.*``), each derivative with its placed layout for
the floorplan check against the bus of the routed ``dpd_metal`` and that
check's planted faults, the check of its supply sources against its place in
the bus row and that check's planted fault (``tapN-power-check``,
``tapN-power-bad``), and the register run on a copy with the tap decode
aliased (``tapN-alias-bad``), and ``dpd_4tap_metal``
(``build/tap4m/flow/11_metal.*``) with the floorplan record of ``dpd_4tap``,
the check of its supply sources and the metal stage's planted faults in its
settings (``tap4m-settings-bad``), each level with its patched RTL for the
reset check. All of these run, and the target
fails if any fails. A whole sign-off run takes up to 36 GB, so the levels
never run side by side.

Power is taken from the bench's sustained workload run
(``+test=workload +seed=1``) on the final netlist, over its steady window
from ``steady_from_ns`` to ``steady_to_ns``, which the run prints (the
specification's Workload and figures). The macros' power for the
drop analysis is fixed in the locked limits (2.5 mW for every 256x64 macro
and 4 mW for every 2048x39 macro). The supplies are fed only where the SoC's
M8 stripes cross the block's M7 straps (242 points a net on the outline of
``dpd``), which ``make power-sources`` computes from the routed DEF and
writes into each configuration. A derivative is fed where the stripes cross
it in its place in the SoC's bus row beside a ``dpd_metal`` (171 of each net
at ``dpd_3tap``, 220 on VDD and 210 on VSS at ``dpd_4tap`` and
``dpd_4tap_metal``), which ``make tap3-power-sources``,
``make tap4-power-sources`` and ``make tap4m-power-sources`` compute from the
routed DEFs of the level and of ``dpd_metal``. The grid that the SoC must give is in ``doc/integration.rst``.

``make power-breakdown`` splits the power of one sign-off run (``IR_RUN``,
default ``build/signoff/dpd``) by unit and by kind of cell, and traces the
hold buffers and rebuffers to the endpoints they feed. It reads the run's
``power/instances.tsv`` and the routed DEF (``POWER_DEF``), adds the
specification's fixed macro figure, and fails when its total differs from
the run's ``power_mw`` by more than 0.1 mW, when more than 2% of the power
stays without a unit, or when a line or a component cannot be read. It was
seen to fail on a report with another ``power_mw`` and on a cut-off table.
``flow/power_compare.py`` sets such tables side by side
(``runs/power_recovery.rst``). With ``--slvt`` it also gives the SLVT cells,
their leakage and power by unit, so that the SLVT share is reported beside
the power.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/views``
from ``build/flow/9_route.odb`` (``VIEWS_ODB``), ``make eco-views`` those
of ``dpd_eco`` into ``build/eco/views`` from ``build/eco/flow/10_eco.odb``,
and ``make metal-views`` those of ``dpd_metal`` into ``build/metal/views``
from ``build/metal/flow/11_metal.odb``. Each view is written by
``flow/views.tcl`` in a router session of its own, with one step name, so
that no session holds more than one corner. ``flow/views.mk`` holds the
rules.

=====================  ==========================================  =============
file                   content                                     session
=====================  ==========================================  =============
``dpd.gds``            layout, a copy of ``build/flow/dpd.gds``    none
``dpd.v``              final netlist, without taps, fill and       ``netlist``
                       decap cells
``dpd.lef``            abstract of the block                       ``netlist``
``dpd_func.sdc``       functional constraints as the timer holds   ``func``
                       them after the tree
``dpd_shift.sdc``      shift constraints, likewise                 ``shift``
``dpd_SS.lib``         timing model at SS (0.63 V, 100 C)          ``SS``
``dpd_TT.lib``         timing model at TT                          ``TT``
``dpd_FF.lib``         timing model at FF                          ``FF``
``dpd_CORNER.spef``    parasitics extracted in that session        each corner
=====================  ==========================================  =============

A timing model is written with its corner alone, because with several corners
loaded every model takes the slow clock-to-output, which hides hold misses at
the top. It is also timed from a copy of the constraints without
``set_driving_cell``, because the model would otherwise count the input
driver into every arc, and the top adds its own driver again. The copies are
kept in ``build/views/sdc``. ASAP7 has one set of extraction rules, so the
three SPEF files hold the same parasitics.

Every figure in the timing models that rests on an SRAM is an estimate,
because the SRAM views are typical only and carry a 10% derate at every
corner.

Documents
---------

``make docs`` builds every reStructuredText document of the repository with
docutils, taking a warning as an error, and ``make docs-bad`` sees the same
build fail on ``tests/cases/docs/bad.rst`` (a short title underline and a
malformed table). Both run in CI.
