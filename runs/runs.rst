Runs
====

Each row is one run of the layout flow on the netlist named. Timing is at SS
in ``func`` on estimated wires with ideal clocks, hold included. Overflow is
that of global placement. Area is the placed cell and macro area.

==========  ===========  ==========  ========  ========  =========  ========  ==========  ============  ========================
NUM_TAPS    netlist      stage       WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC count   area (um²)    record
            flops
==========  ===========  ==========  ========  ========  =========  ========  ==========  ============  ========================
4           7,455        placement   -68.4     -1,038.6  -6.1       0.100     not run     25,650        ``place_start.rst``
4           7,455        placement   -1.1      -1.1      -5.9       0.099     not run     25,677        ``place_start.rst``
4           7,653        placement   -54.5     -270.6    -11.9      0.099     not run     25,743        ``place_start.rst``
3           6,794        placement   -66.1     -243.2    -8.6       0.100     not run     22,108        none
5           8,584        placement   -58.2     -195.0    -7.6       0.099     not run     29,336        ``place_start.rst``
==========  ===========  ==========  ========  ========  =========  ========  ==========  ============  ========================

The three- and five-tap rows come from the netlists of the synthesis sweep,
run with the settings of the last four-tap row. The five-tap netlist is the
one now synthesized by default.
