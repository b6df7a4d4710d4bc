Synthesis cell count by tap count
=================================

The complete RTL was synthesized once for each tap count that the
architecture accepts, to set ``NUM_TAPS`` to the count that comes nearest the
planned size of 49,000 cells. Every run used the same settings: slow corner
(SS), functional constraints, LVT base with RVT and SLVT allowed, registers
kept as written. The runs were made with::

    make synth-sweep

which runs ``make synth NUM_TAPS=N SYNTH_DIR=build/synth/num_taps_N`` for N of
3, 4 and 5. Each netlist was then proved equal to the RTL at its outputs and
macro pins with
``make equiv NUM_TAPS=N SYNTH_DIR=build/synth/num_taps_N
EQUIV_DIR=build/eq/num_taps_N``.

Results
-------

Cell counts leave out the SRAM macros. The slack is the synthesis tool's own
estimate of the layout against the 888.889 ps clock.

========  ======  ======  =========  =======  =====  ==========  ======  ==========  =========  ===========
NUM_TAPS  cells   flops   inverters  buffers  SLVT   cell area   macros  macro area  slack      equivalent
                                                     (um²)               (um²)       (ps)
========  ======  ======  =========  =======  =====  ==========  ======  ==========  =========  ===========
3         29,610  6,794   7,234      17       14.8%  4,479       16      16,339      +5         yes
4         34,194  7,653   8,099      17       18.0%  5,171       20      19,091      +9         yes
5         38,440  8,584   8,944      17       15.8%  5,831       24      21,843      +5         yes
========  ======  ======  =========  =======  =====  ==========  ======  ==========  =========  ===========

From the synthesis log at five taps::

    Note: [FLOW-040] 38464 cells, 8584 of them registers, area 27674.5; the clock of 889 ps
    is met with 5 ps to spare, by an estimate of the layout

Each tap adds about 4,400 cells, 900 flops and 2,750 um² of macros. Every
flop maps to DFFHQN, whose only output is inverted, so about one inverter per
flop is part of every count. The SLVT share stays far below the limit of 28%.

The RTL changed while these runs were made, and the same sweep was run on
three successive versions of it. The counts moved by under 5% and the order
stayed the same:

========  =======  ========  ======
NUM_TAPS  first    second    last
========  =======  ========  ======
3         28,470   29,836    29,610
4         33,119   33,440    34,194
5         37,753   38,298    38,440
========  =======  ========  ======

Choice
------

Five taps come nearest 49,000, at 38,440 cells (22% short). Three and four
taps are 40% and 30% short. No tap count in the accepted range reaches the
planned size, so ``NUM_TAPS = 5`` is recommended. The locked cell ceiling of
98,000 is not approached by any of them. With five taps the floorplan holds
24 macros and its side grows to about 241 um, as the architecture derives.

Not checked
-----------

The counts rest on the RTL as it stood at these runs and will move as the
RTL changes. Buffers added in layout (clock trees, hold buffers at the macro
inputs, repair) are not in them, and no layout was run. The constraints were
checked by an early sign-off run on the four-tap netlist only, which passed
its lock, sdc, constrained and exceptions checks in both modes.
