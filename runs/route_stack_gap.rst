First detailed route and the gap between stacked macros
=======================================================

The first routing of the five-tap netlist (8,584 flops) ran global routing
with no overflow and met setup and hold on the global routes, but detailed
routing stopped with 22 violations on M4 that twelve rounds did not remove:
16 spacing violations spread over all five taps and the transient macros,
and 6 shorts at the pin edge of tap 1 (x = 48.82 um, y = 74.45, 116.45 and
158.45 um). The router's own
lines are kept in ``tools/logs/route_stack_gap.txt``.

Cause
-----

Every violation lay on the lowest pin (``rd_out[0]``) of a macro that stood
on another one: ``u_ram_a1``, ``u_ram_b0`` and ``u_ram_b1`` of each tap, and
one of the transient macros. The floorplan stacked the macros edge to edge. The
pin lies 0.048 um above its macro's edge, and the obstruction of the macro
below covers the whole of M4 up to that edge. M4 keeps 0.072 um from metal
wider than 0.024 um, and the obstruction counts as such metal, so the pin
itself stands too close to its neighbour (the 16 spacing markers, which the
router reports but does not count). Where the router extended the wire into
the pin of an ``R0`` macro, it also met the macro's own VSS strap at its
lower edge (the 6 shorts on tap 1).

Fix
---

Stacked macros now stand 0.096 um apart, two M4 tracks, which keeps the pins
on the track grid and leaves 0.144 um to the obstruction below. A stack of
four grows from 168.0 to 168.29 um, and the north band loses 0.29 um.
The floorplan check holds the stacks to this gap instead of to abutment.

======================================  ==============  ==============
8,584 flops                             edge to edge    0.096 um apart
======================================  ==============  ==============
global routing overflow                 0               0
router violations after detailed route  22              0
setup WNS at SS (ps)                    21.1 (global)   20.6 (extracted)
hold WNS at FF (ps)                     10.0 (global)   4.5 (extracted)
======================================  ==============  ==============

The run with abutted stacks stopped at the fill stage for an unrelated fault
of the script (fill cells were named for one threshold voltage only), so its
timing is that of the global routes.

The same settings on the 9,594-flop netlist routed clean as well, and
sign-off's layout checks passed on that routed DEF
(``--only placement,macros,grid,routing,antenna``):

==========  ======  =========================================================
check       result  figures
==========  ======  =========================================================
placement   pass    legal, every cell within 12.4 um of a tap (30 allowed)
macros      pass    24 macros inside the die, on the grid, apart, joined to supply
grid        pass    VDD and VSS connected and fed
routing     pass    0 rule violations, 0 opens in 52,541 nets, 0 shorts,
                    nothing above M7, 526,608 um of wire
antenna     n/a     the kit has no antenna rules
==========  ======  =========================================================

Not checked
-----------

The macros have no layout in the platform, so the spacing between a pin and
the obstruction of the next macro is seen only by the router's check, not by
the DRC deck. The DRC and LVS decks were not run on the GDS.
