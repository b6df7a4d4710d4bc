Floorplan against review findings R9 and R10
============================================

R9 asked whether the tap stacks and the two bands fit the outline that the
52% rule gives. R10 asked whether the tap logic fits the channels between
the macro columns. Both were settled on the five-tap layout of commit
27281d6 by the floorplan stage (``build/flow/reports/floorplan.txt``), the
floorplan check (``make flow-check``) and global routing.

Outline and stacks (R9)
-----------------------

::

    cell area at synthesis          6007.2 um2
    macro area (24 macros)         22223.2 um2
    core side sqrt(28230.4 / 0.52) = 233.00, on a 2.16-um grid 233.28 um
    NUM_TAPS 5, stack height 168.29 um, south band 31.32 um, north band 33.67 um

The four macros of a tap stack (4 x 42.0 um with three gaps of 0.096 um)
leave 31.32 um for the south band and 33.67 um for the north band inside the
233.28-um core. The floorplan check passes with every macro inside the core,
on the grid and clear of every other macro's halo::

    PASS utilization: 51.9% at synthesis, 54.4% placed
    PASS keepouts: no cell or row in the halos of 24 macros
    PASS macro_orientation: 8 columns in order, each facing its channel

Channels (R10)
--------------

Each channel is sized from the measured cell area of the units it holds, at
50% density over the stack height, plus the pin-side halos:

============  =============  ==========  ============
channel       width (um)     area (um²)  density
============  =============  ==========  ============
taps 0 and 1  21.654         1,310       49.9%
capture       8.208          97          26.7%
taps 2 and 3  21.600         1,307       49.9%
tap 4         11.880         654         50.0%
============  =============  ==========  ============

The placed density map (``place_density.png``) shows the tap logic spilling
into the south band as allowed, and global routing of the placed design ends
with no overflow. Detailed routing ends with no violations after the stacks
were given 0.096 um gaps (``route_stack_gap.rst``).

Not checked here: the three- and four-tap floorplans beyond the arithmetic,
which ``doc/layout.rst`` gives.
