Miramichi-DPD specification
===========================

Miramichi-DPD is the Class-G digital predistorter of one transmit chain. It
takes one complex sample per ``clk`` cycle from crest-factor reduction (CFR),
chooses one of four supply rails for every sample from a 24-slot look-ahead,
predistorts each sample with a memory polynomial held in SRAM tables, corrects
the samples that follow a rail switch, and sends the samples to the DAC with a
rail command to the supply modulator. A capture unit records transmitted and
feedback samples for firmware, which computes new tables and loads them over
AXI4-Lite. A 256-bit CFR bus passes through the block in two register stages.

The block is implemented flat in ASAP7 as the module ``dpd``. The sign-off
levels are ``dpd`` (the frozen design), ``dpd_eco`` (the transient change of
the ECO) and ``dpd_metal`` (the early mark of the transmit capture, made in
metal on the spare cells of the base). Ports, registers and the outcome of
every access are given in ``doc/interface.rst``.

Parameters
----------

=============  =======  ============================================
parameter      value    meaning
=============  =======  ============================================
``NUM_TAPS``   5        memory taps, 3 to 5; each tap has 4 macros
=============  =======  ============================================

Throughput is one sample per cycle for every value of ``NUM_TAPS``. The
planned size is about 49,000 cells. The first synthesis gave 29,610, 34,194
and 38,440 cells at three, four and five taps, so ``NUM_TAPS`` is 5, the count
nearest the planned size. The block then holds 24 macros.

Slots and samples
-----------------

A slot is one ``clk`` cycle. A slot with ``cfr_valid`` high carries a sample,
and a slot with ``cfr_valid`` low is empty. The block accepts a sample in every
slot and never stalls. At the chain's rate of 983.04 MSps, 8,192 of every 9,375
slots carry a sample.

Cycle numbers in this document count from the CFR input register, which holds
the sample of slot n at cycle 0. The sample leaves in the DAC port register at
cycle 44. The latency is 44 cycles between the edge that captures a sample at
the CFR port and the edge that launches it on the DAC port, and 45 cycles
counted from port to port. It is the same for every sample, whatever the
valid pattern, and the limit is 46.

An empty slot leaves as an empty slot: ``dac_valid`` is low and ``dac_i`` and
``dac_q`` are zero.

Envelope
--------

The power of a sample is p = I² + Q², an unsigned 32-bit value (at most 2^31,
for I = Q = -32768). The envelope bin is an 8-bit companded form of p:

* p < 16: bin = p;
* otherwise, with e the position of the leading one of p (4 to 31) and m the
  three bits below it, bin = 8·(e - 2) + m.

The bin is monotonic in p, and its largest value is 232. The bin of an empty
slot is 0.

Look-ahead and rail decision
----------------------------

The window of slot n covers the bins of slots n to n+23, which is 24 samples
at the full rate. At the chain's rate it holds about 21 samples. A window of 24
valid samples would have no fixed latency, because the number of empty slots
between samples is unbounded, and at the chain's rate it would put the DAC
port at cycle 48.

There are four rails, 0 (lowest supply) to 3 (highest). Rail r has an up
threshold UP[r] for r = 0 to 2 and a down threshold DN[r] for r = 1 to 3,
held in the ``RAIL_UP`` and ``RAIL_DOWN`` registers. Let w be the window
maximum of slot n and c the current rail. The target rail t is the smallest r
for which r = 3 or w <= UP[r]. The rail of slot n is:

* if the slot is empty, c (the rail holds through empty slots);
* otherwise, if t > c, then t (a step up is taken at once, by any number of
  rails);
* otherwise, if c > 0, w < DN[c] and the dwell count is at least
  ``MIN_DWELL``, then c - 1 (a step down is one rail at a time);
* otherwise c.

The dwell count is the number of slots since the last rail change, counting
empty slots, and saturates at 255. It is 0 in the slot after a change and in
the slot of sample 0 after core reset. The current rail is 3 at the end of core reset.

The thresholds need not be ordered. The rules above give the rail for any
values.

The decision loop is kept to one cycle. The window is split into six groups
of four slots, and the maximum of each group is compared with all six
thresholds one stage ahead of the loop. A bin above a threshold in any group
puts the window maximum above it, so the full maximum is never formed and the
loop only selects by the current rail and counts the dwell.

Rail command
------------

``rail_cmd`` carries the rail of the sample that reaches the DAC port register
``LEAD`` cycles later. It leaves the rail register at cycle 44 - ``LEAD`` of
that sample, so the earliest is cycle 32, two registers after the decision.
``LEAD`` is 4 to 12. A register value outside that range is clamped to 4 or 12.
A change of ``LEAD`` takes effect at once, so at that moment ``rail_cmd``
repeats or skips as many slots as ``LEAD`` changed by. During core reset and until the first rail
decision reaches the port, ``rail_cmd`` is 3.

Memory polynomial
-----------------

Each tap k (0 to ``NUM_TAPS`` - 1) multiplies the sample x[n-k] by the complex
gain G_k(bin[n-k], rail[n]). Taps count samples, not slots: x[n-k] is the k-th
sample before sample n, and the tap delay line advances only on valid slots.
At the end of core reset the line holds zero samples with bin 0.

Sample and gain formats:

==========  =================================  ==========================
quantity    format                             bits
==========  =================================  ==========================
sample      signed 16-bit integer I and Q      I 15:0, Q 31:16 of a word
gain        signed Q2.14 I and Q               I 15:0, Q 31:16
offset      signed 16-bit, in sample LSBs      I 15:0, Q 31:16
==========  =================================  ==========================

The product of tap k is exact:

* P_I = x_I·G_I - x_Q·G_Q
* P_Q = x_I·G_Q + x_Q·G_I

Its unit is 2^-14 of a sample LSB. The tap sum S = Σ P over all taps is exact,
in 36 bits with guard bits, and is not saturated.

Transient correction
--------------------

A rail switch is a sample whose rail differs from the rail of the sample
before it. The rail before the first sample after core reset is 3. The
correction covers 16 samples: the switch sample (index 0) and the 15 samples
after it. The index counts samples, not slots. A new switch inside the window
starts a new window at index 0, with the rail pair of the new switch.

For a sample in a window, the transient table word at address
{from rail, to rail, index} (8 bits, from rail in 7:6, to rail in 5:4, index in
3:0) holds a complex gain g (bits 31:0) and a complex offset o (bits 63:32).
For a sample outside every window, g = 1 (0x4000) and o = 0. The 64 words
whose from and to rails are equal are never read.

The output is computed once, after the multiply-add:

* A = S·g + o·2^28, exact, for I and Q (complex multiply as for the taps);
* y = (A + 2^27) >> 28, arithmetic shift (round half up);
* y is saturated to -32768 to 32767.

The tap sum is neither rounded nor saturated before the transient stage. A
full-scale sample with a gain above one or a positive offset therefore
saturates and never wraps.

The transient stage is the last in the pipeline, and the unit keeps its own
history of the rail stream from the decision loop. When the table address of
a sample is formed (from registers loaded at cycle 37), the rails of the
seven slots after it are known. A later change that starts the
correction one sample early therefore needs no new port, macro or pipeline
stage outside the unit, for gaps of up to six empty slots before a switch.
With a longer gap the earlier sample is out of reach, and such a change would
have to start at the switch sample itself.

Transient correction in ``dpd_eco``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO level starts the correction one sample early, because the PA's
transient starts one sample before the rail changes. The correction covers
17 samples: the sample before the switch sample (the early sample), the switch
sample (index 0) and the 15 samples after it. The rest of this section holds
as above, except that some of the words whose from and to rails are equal are
now read.

The early sample of a switch from rail f to rail t is the last sample before
the switch sample, provided that at most six empty slots lie between the two.
Its word is at address {f, f, 2'b00, t}, so the twelve early words have index
0 to 3 and never index f. The words {r, r, index} with index 4 to 15 or equal
to r stay unread.

A sample takes the word of the newest window that covers it. An early sample
inside a running window therefore ends that window one sample before the new
switch, and a switch sample that is also the early sample of the next switch
(two switches on consecutive samples) takes the early word of the second
switch. When the switch sample is the first sample after core reset there is
no early sample, and the window starts at the switch sample with 16 samples,
as in ``dpd``.

The reach of six empty slots is set by the pipeline. The table address of a
sample is registered at its cycle 38 from the rail history: the rail register
of the decision loop, which holds the rail of the slot seven slots behind at
cycle 30, and the unit's own line of rails at cycles 31 to 36. With seven or
more empty slots before a switch the early sample is out of reach, and the
window starts at the switch sample with 16 samples. The rail command changes
exactly ``LEAD`` cycles before the switch sample reaches the DAC, whatever the
gap, so such a sample left the DAC at least 7.1 ns before the supply began to
move, and it is not corrected.

The switch flag of the transmit capture still marks the switch sample. At
``dpd_eco`` the capture stores samples, not slots, so it cannot show whether
the sample before a flag was within reach. Firmware that fits early words
there must either know the valid pattern or leave out the sample before a flag
when a run of seven empty slots may precede the switch, and it must leave out
the last entry of a capture, whose switch sample may lie beyond it.
``dpd_metal`` marks the early samples in the capture (see Capture).

Each sample reads the table of its own bank, so an early sample before a frame
boundary with a swap takes the early word from the old bank and its switch
sample takes its word from the new one. While the tables are not in use no
sample is corrected, early samples included. Firmware for ``dpd_eco`` must
write the twelve early words of the shadow bank before it swaps. An early word
with gain 0x4000 and offset 0 gives the result of ``dpd`` for an early sample
outside any window. Inside a running window ``dpd`` used the window's word,
which no early word can reproduce, because the early word depends on the rail
pair alone. A step down is always one rail, so only nine of the twelve pairs
occur, and the early words of 2 to 0, 3 to 0 and 3 to 1 are never read. The
latency and every other cycle of the pipeline stay as in ``dpd``.

Tables and banks
----------------

================  =========================  ===================================
memory            macros                     organisation
================  =========================  ===================================
tap k, bank A     2 x fakeram_256x64         address bin; macro by rail bit 1;
                                             word bits 31:0 rail bit 0 = 0,
                                             bits 63:32 rail bit 0 = 1
tap k, bank B     2 x fakeram_256x64         as bank A
transient A, B    2 x fakeram_256x64         address {from, to, index};
                                             gain 31:0, offset 63:32
TX capture        fakeram7_2048x39           one word a sample
feedback capture  fakeram7_2048x39           one word a sample
================  =========================  ===================================

With five taps there are 20 + 2 + 2 = 24 macros. The arrays are tiled onto
the macros by depth and width as described in the reference document on SRAM
mapping ("SRAM mapping", sections on width and depth tiling): a tap bank of
256 bins x 4 rails x 32 bits is two macros wide in rails and one deep in bins.

One bank of every table is active and the other is the shadow. A tap reads
one macro of its active bank in each slot that carries a sample while the
tables are in use, the macro that the rail MSB of the slot selects, with the
bin as the macro address. At ``dpd_1g25`` a read that repeats the tap's last
read is left out (section on the speed grade). The transient unit reads its active table only for
a sample that takes a correction, with the transient address as the macro
address. Every other macro keeps its clock gated and holds its last output
word. An empty slot, or a slot while the tables are not in use, reads no tap
macro. Its tap operands then take a stale word or the gain of one, and the
result is discarded (empty slot) or computed with the gains of the tables not
in use. Firmware reads and writes only the shadow bank, so no firmware access
ever meets a datapath access on one macro.

Tables in use
~~~~~~~~~~~~~

From the end of core reset until the first bank swap, the tables are not in
use: tap 0 has gain 1 (0x4000), the other taps gain 0, and there is no
transient correction. Samples then leave unchanged, at the same latency. The
first swap puts the tables in use. This keeps a bank that was half written at
a core reset, or that holds undefined data after power-up, out of the
transmit path until firmware has filled the shadow bank and swapped.

Frames and swaps
~~~~~~~~~~~~~~~~

A frame is ``FRAME_LEN`` samples, counted at the CFR input register from the
first sample after core reset (sample 0). Each frame takes the value of
``FRAME_LEN`` in effect in the slot of its first sample, so a change takes
effect when the current frame ends, and a change in the empty slots between
two frames applies to the next. A value of 0 means 2^24.

Firmware arms a swap by writing ``SWAP``. The swap takes place at the first
sample that starts a frame and that the CFR input register loads at the edge
that performs the arming write or later. The bank bit and the tables-in-use
bit are assigned to each slot at the input and travel down the pipeline with
it. Each table group is switched by the bits of the slot at its own read
stage, so the taps flip at cycle 30 and the transient tables at cycle 38 of
the first sample of the frame. Every sample is computed from one bank.
``SWAP`` bits 1 and 2 take their new values at cycle 1 of that sample.

Firmware table accesses that have not started by cycle 1 of that first
sample wait until its cycle 39, when the last flip is done. A
read-modify-write takes five cycles, so one that started earlier has
finished long before the flip at 30, and one that waited goes to the new
shadow bank. ``SWAP`` bit 0 reads 1 from the arming write through cycle 37
of that sample. From cycle 38, when the held accesses are released to start
at cycle 39, it reads 0, and a write to ``SWAP`` arms a new swap.

Pipeline
--------

============================================================  ========
step                                                          cycle
============================================================  ========
sample in the CFR input register                              0
squares (two stages), sum                                     3
envelope bin                                                  4
bin of slot n+23 enters the window                            27
maxima of six groups of four slots                            28
six threshold compares on the group maxima                    29
rail[n] from the one-cycle loop                               30
tap table address registered                                  29
tap table address registered again, bank bit applied          30
tap macro read (the macro of the rail MSB)                    31
rail select into the operand registers                        32
complex multiply (three stages)                               35
tap sum with guard bits (two stages)                          37
transient address registered, bank bit applied                38
transient macro read                                          39
transient macro data captured                                 40
transient multiply-add (three stages)                         43
rounding and saturation into the DAC port register            44
earliest ``rail_cmd`` (``LEAD`` = 12)                         32
============================================================  ========

The SRAM clock-to-output is 218 ps typical, about 240 ps derated. The
transient and capture macro outputs are registered before any logic. A tap
macro output passes the rail select (a macro of the bank by the rail MSB and
a half by the rail LSB, both from the rail copy registered at 31) and the
select of the gain of one into the operand registers at 32. The clock gate of
the read at 31 takes the rail MSB from the decision loop's own rail register,
which holds the rail of the slot during cycle 30. Every 16 x 16 product has at
least two stages, and so has the window compare.

Capture
-------

A write of ``CAPTURE`` bit 0 starts a capture. The transmit capture stores the
next 2,048 samples that leave on the DAC port, starting with the first valid
sample that the DAC port register loads at the edge after the one that
performs the write, or later. The feedback capture starts
``FB_DELAY`` slots after the transmit capture's first slot and stores the next
2,048 valid feedback samples. Both count samples, not slots. The delay counts
register loads: a feedback sample is stored once the clock edge that loads it
into the feedback input register is at least ``FB_DELAY`` edges after the edge
that loads the first stored sample into the DAC port register. At the ports,
the first stored feedback sample is therefore presented at least
``FB_DELAY`` - 1 cycles after the first stored DAC sample appears. A capture
ends only when both sides have stored 2,048 samples, or at core reset.

==========  ===========================================================
word        bits
==========  ===========================================================
transmit    I 15:0, Q 31:16, rail 33:32, switch flag 34, early mark 35,
            zero 38:36
feedback    I 15:0, Q 31:16, zero 38:32
==========  ===========================================================

The switch flag marks the first sample on a new rail, as defined under
transient correction, whether or not the tables are in use. Firmware finds the
transient index of a sample by counting samples from the flag. The capture
memories can be read only while no capture runs.

Firmware starts a capture only while ``SWAP`` bit 0 reads 0, and arms no swap
until ``CAPTURE`` reads done. ``SWAP`` bits 1 and 2, read when the capture is
done, then hold for every entry, and no entry straddles a bank flip.

Early mark
~~~~~~~~~~

The early mark exists at ``dpd_metal`` and reads 0 at ``dpd`` and
``dpd_eco``, where ``ID`` bits 15:8 tell the levels apart (see
``doc/interface.rst``). The mark of a stored sample is 1 when the sample is the
early sample of a switch within reach, that is, when the next sample follows
it after at most six empty slots and is a switch sample. These are exactly the
samples that read an early word while the tables are in use. Like the switch
flag, the mark is set whether or not the tables are in use.

The memory takes a transmit word at the edge after the one that loads it into
the write register, so a sample loaded at its cycle 45 is written at cycle 46.
In the cycle between, the seven slots after the sample are in the transient
unit's capture copy registers (cycle 44) and its slot registers (cycles 43 to
38). The mark is the switch flag of the nearest valid one of these seven
slots, or 0 if none is valid. It is formed from registers alone and drives
bit 35 of the memory's write data, so the change adds no register.

The following cases follow from the definition:

* With switches on two consecutive samples, the first switch sample carries
  both the flag and the mark, because it is the early sample of the second.
* When the switch sample is sample 0, no sample precedes it and nothing is
  marked. A later first switch after core reset has its early sample marked
  like any other.
* A bank flip does not change the mark.
* A capture that starts at a switch sample has no entry for its early sample.
  A capture whose last entry is an early sample marks it, while the switch
  sample lies beyond the capture.

Firmware reads ``ID`` bits 15:8 before it fits early words. At 1 (``dpd`` and
``dpd_eco``) the rule of the section on ``dpd_eco`` applies. At level 2 and
above (``dpd_metal``, the levels that share its function, and
``dpd_4tap_metal`` at 3) a marked entry took the early word {f, f, 2'b00, t}
of its bank if the tables were in use, where f is its own rail and t the rail
of the next entry. A marked entry is used only in the fit of that early word
and is left out of every window fit, although index counting from the flag is
unchanged for the other entries. A marked last entry is left out, because the
rail of its switch is unknown, unless its rail is 3, from which the only step
is down to 2. An entry before a flag that has no mark was out of reach and
was not corrected early.

Pass-through bus
----------------

``thru_in`` passes to ``thru_out`` through two register stages with no reset,
so its latency is 2 cycles. The registers are placed and timed inside the
outline, and ``thru_in[k]`` and ``thru_out[k]`` lie at the same height on
opposite edges.

Clocks and resets
-----------------

``clk`` (888.889 ps) and ``axi_clk`` (1,777.778 ps) enter on their own ports.
The SoC divides ``axi_clk`` 2:1 from the source of ``clk`` with aligned rising
edges, and the two port edges must lie within 20 ps of each other. The
constraints make ``axi_clk`` a clock generated from ``clk`` divided by 2, and
add the 20 ps to the setup and hold uncertainty between the two clocks in
both directions. Only ``dpd_axi`` runs on ``axi_clk``. Paths between the two
clocks are ordinary synchronous paths, and there is no asynchronous clock
and no synchronizer. The two clock trees are built to the same mean insertion
delay.

The ``clk`` side cannot tell which of its edges meets an ``axi_clk`` edge. A
request from ``dpd_axi`` to ``dpd_regs`` is therefore a toggle with its payload
held until it is answered, and the response is a toggle with its payload held
until the next one. Each request is taken exactly once and each response is
sampled before it changes.

Both resets are synchronous and active low. The effects of each reset alone
are given in ``doc/interface.rst``.

* ``rst_n`` resets the core: pipelines, rail state, configuration, bank select
  (bank A active, tables not in use), frame count and capture state. Memory
  contents survive.
* ``dpd_axi`` registers ``rst_n`` on ``axi_clk`` and closes the AXI port. The
  core reset asserts only after that register has been low for one
  ``axi_clk`` cycle, so no transfer is accepted while the logic behind the
  port is in reset. If A is the first ``axi_clk`` edge that samples
  ``rst_n`` low, the core reset register is set at the third ``clk`` edge
  after A, and the core's registers, the DAC port and ``rail_cmd`` among
  them, take their reset values at the fourth. Samples up to then leave as
  usual. The release is not delayed: the core leaves reset at the
  first ``clk`` edge at which ``rst_n`` is high, and the sample presented at
  that edge is sample 0. The frame count therefore never depends on the
  phase of ``axi_clk``.
* ``rst_n`` must be low for at least 8 ``clk`` cycles.
* ``axi_rst_n`` resets ``dpd_axi`` alone and the core keeps running. It must be
  low for at least one ``axi_clk`` edge.
* While either reset is active, pending requests and responses between the two
  domains are cancelled, and each receiver loads its copy of the incoming
  toggle. No request or response is raised by a reset.

Modes and test
--------------

In ``func`` mode ``scan_en`` is 0. In ``shift`` mode both clock ports carry the
100 MHz shift clock, ``axi_clk`` is generated from ``clk`` divided by 1, and
``scan_en`` is 1. Every flop is a scan flop, and every reset is synchronous,
because ASAP7 scan flops have no asynchronous reset. There are 16 chains.
Chains 0 to 14 hold ``clk`` flops and chain 15 holds ``axi_clk`` flops, so no
chain mixes clocks. The SRAM wrappers hold chip enable low while ``scan_en``
is high, and every clock gate takes ``scan_en`` as its test enable. Clock gates
sit on the configuration registers, the capture write path, the firmware
table-access path, every table macro and every word of the look-ahead's
sample ring, and at ``dpd_1g25`` on the stages of the transient
multiply-add. The sample ring delays the sample from the CFR input register
to the taps: it holds 27 words, a one-hot select writes one word at each edge,
and an output register takes the oldest word before it is overwritten, so
``la_i`` and ``la_q`` show the input sample exactly 28 edges later, as a line
of 28 stages would. The contents of the ring words themselves are not
specified. The tap macros are clocked for the
reads of the datapath and of firmware only, and the transient tables for a
correction or a firmware access. The firmware read register of each tap
loads only at the edge after a firmware access of that tap, and the register
unit's table word only at the edge before the access finishes. The output
registers of each transient table (the four gain copies and the offset, at
cycle 40) load only at the edge after their macro was clocked. Each reader
uses these registers at the edge after such a load, and their contents at
other times are not specified. The other registers of the datapath are not
gated, but for those of the speed grade's own groups (see below).

Workload and figures
--------------------

The bench's sustained workload (``+test=workload +seed=1``) powers the block
up and loads the shadow bank of every table by AXI while samples pass with
the tables not in use. It then arms a swap and drives a sample in every slot
until the end of its traffic; the swap, at the next frame boundary, puts the
new tables in use, and just under 5,000 samples follow it. The run prints four
figures:

``samples_per_cycle``
  output samples over cycles, between the first and the last measured
  output (at least 1.0).
``latency_cycles``
  cycles from the first measured input to the first measured output (45).
``steady_from_ns``
  the simulation time at which the swap's sample, the first on the new
  tables, leaves at the DAC port. From then on every pipeline stage holds a
  sample that is processed on the tables in use.
``steady_to_ns``
  the simulation time of the cycle in which the last sample of the sustained
  traffic enters, one measured latency before the last measured output. Up
  to then every slot holds a sample.

The steady window runs from ``steady_from_ns`` to ``steady_to_ns``: the
tables are in use, each tap reads one macro for every sample (at
``dpd_1g25`` only where the word differs from its last read) and a sample is
in every slot and every stage. Both times come from the swap's sample and the
measured outputs, and the run fails when the swap's sample is not measured
before the last entry. Power is taken over this window, and its goal is at
most 115 mW at ``dpd``, ``dpd_eco``, ``dpd_metal`` and ``dpd_1g25``. It is computed at TT
and 0.7 V from the activity of the workload run on the final netlist, without
cell delays, with the extracted parasitics. Each macro counts with the fixed
figure of the limits (2.5 mW a 256x64 macro and 4.0 mW a 2048x39 macro, 63.0
mW in all) on top of its Liberty clock-pin and leakage power, so the figure
is an estimate. At the signed-off
period the window is about 4,900 cycles, a quarter of the run; the three
quarters before it, with the shadow bank loaded and the tables not in use,
do not count.

Speed grade ``dpd_1g25``
------------------------

The level ``dpd_1g25`` is a 1.25 GHz speed grade of the block. It has the
function of ``dpd_metal``: the same RTL with the transient change and the
capture mark applied, the same ID register, bench and model, latency and
port cycles. Its own patch set (``grade/``) changes only how registers and
macros are clocked and where a delay is taken, never what is seen at a port.
It is synthesized, scanned, placed and routed afresh, on the outline,
columns, macro and pin placement, power grid, spare plan and scan plan of
``dpd``, so it drops into the place of ``dpd_metal`` with the same pins and
pin order.

==================  ==================  ==================
item                ``dpd_metal``       ``dpd_1g25``
==================  ==================  ==================
``clk``             888.889 ps          800 ps
``axi_clk``         1777.778 ps         1600 ps
scan shift          10 ns               10 ns
constraints         ``dpd_func.sdc``    ``dpd_1g25.sdc``
==================  ==================  ==================

The grade's constraints set the period and then read the functional
constraints of the other levels, so each budget is written once. The data
port budgets stay in picoseconds, because they are the delays of the
neighbours and of the wire to the chip edge, which do not shorten with this
block's clock. The reset and scan budgets stay shares of the period, because
they come from the SoC's own registers on the same clock. Net of the 25 ps of
setup uncertainty, and counted from the mean clock arrival at the port
register, the ports keep:

===================================  ============  ============  ============
port group                           budget        at 888.9 ps   at 800 ps
===================================  ============  ============  ============
CFR samples in                       350 ps        513.9 ps      425 ps
feedback and pass-through in         400 ps        463.9 ps      375 ps
pass-through out                     400 ps        463.9 ps      375 ps
DAC samples out                      450 ps        413.9 ps      325 ps
rail command out (10 fF)             490 ps        373.9 ps      285 ps
AXI in and out (``axi_clk``)         800 ps        952.8 ps      775 ps
``rst_n`` to the core reset          50%           419.4 ps      375 ps
``rst_n`` to ``dpd_axi``             50%           399.4 ps      355 ps
``axi_rst_n``                        50%           863.9 ps      775 ps
scan ports of chains 0 to 14         40%           508.3 ps      455 ps
scan ports of chain 15               40%           1041.7 ps     935 ps
===================================  ============  ============  ============

``dpd_axi`` takes ``rst_n`` on ``axi_clk``, so that path carries the 20 ps of
skew between the clock ports on top of the common margin. The reset budget
shrinks from 444.4 to 400 ps and the scan budget from 355.6 to 320 ps. Every
port register therefore stays beside its pin.

Gated groups of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

In steady operation about one sample in seven takes a transient correction
(731 of the 4,925 samples of the workload's window), so the grade runs the
transient multiply-add only for such samples. The correction bit of the slot
is registered at 38 and carried in plain registers, reset with the core, to
42. The operand registers of the four products (the tap sum copies) load at
edge 40, the product and offset registers at 41 and the total registers at
42, each behind a clock gate whose enable is the correction bit of the slot
that the stage takes (registered at 39, 40 and 41). For every other sample
the rounded tap sum, (S + 2^13) >> 14 with an arithmetic shift, saturated to
16 bits, is registered at 40 and carried in plain registers to 42. The
rounding register loaded at edge 43 takes the total when the correction bit
at 42 is set and the bypass otherwise, and saturation into the DAC port
register at 44 is unchanged. Both give the same output for such a sample,
because with g = 1 and o = 0 the total is S·2^14 + 2^27. A gated register is
read only at the edge after it has taken the sample that is read, and its
contents at other times are not specified.

==========================================================  =====
step of the grade's transient stage                         cycle
==========================================================  =====
correction bit registered                                   38
operand copies of a corrected sample, bypass of the others  40
products and offset of a corrected sample                   41
totals of a corrected sample                                42
rounded total or bypass                                     43
saturation into the DAC port register                       44
==========================================================  =====

Each tap delayed its own copy of the sample from cycle 28 to 31 for the
operand registers at 32. In the grade the tap delay line carries the bin at
cycle 28 as before, and a second line carries the sample three cycles later:
it is fed from the sample delayed to cycle 31 and shifts on the valid bit of
the slot at 31, so each tap takes x[n-k] at 31 directly. The sample delay
registers of the taps go, and the operands at 32 are unchanged edge for edge.

A tap of the grade reads at edge 31 only when the word is not already at the
output of the macro. Each tap keeps the address and bank of its last datapath
read, with a valid bit that core reset clears, and loads them at every edge
at which it reads for a slot. The rail of that read is the rail copy at 31,
because the rail holds through empty slots and every sample reads while the
tables are in use. A slot whose read would take the same macro at the same
address as the tap's last read is not read. That macro has not been clocked
since. The datapath read no other word of it, firmware reaches only the
shadow bank, and the first sample of every frame reads the newly active bank
afresh, because the tap's last read was of the other bank. Its output
therefore still holds the word, and the rail select at 32 finds it there. The
skip is formed from registers alone, so each macro's enable stays the rail
MSB decode gated by register terms, ORed with its firmware access. Functional
operation after scan shift starts with a core reset, which clears the valid
bit.

In the workload's steady window 38% of the tap reads repeat the last read of
their tap: the workload's samples use 13 of the 256 bins, and consecutive
samples often fall into the same bin on the same rail. The share depends on
the signal. A signal whose bin changes at every sample gets no saving from
the skip, and the grade then draws what its layout without the skip draws
(``runs/power_recovery.rst``).

Derivatives ``dpd_3tap`` and ``dpd_4tap``
-----------------------------------------

The level ``dpd_3tap`` is a derivative for power amplifiers that need a
shorter memory, and ``dpd_4tap`` is the configuration that the requirements
plan, with four taps and 20 macros. Each has the function of ``dpd_metal``
with another ``NUM_TAPS``: 3, the smallest count that the design accepts, or
4. Each has a patch set of its own (``derivative/`` for three taps,
``derivative/tap4/`` for four) that sets the default of the top's
``NUM_TAPS`` and the tap count of the reference model, and changes nothing
else. Each is synthesized, scanned, placed and routed afresh at the base
clocks, with the floorplan, power grid, spare and scan rules of ``dpd``
applied to its own netlist.

=========================  ==================  ==================  ==================
item                       ``dpd_metal``       ``dpd_4tap``        ``dpd_3tap``
=========================  ==================  ==================  ==================
``NUM_TAPS``               5                   4                   3
macros                     24                  20                  16
``ID``                     0x4450_0205         0x4450_0204         0x4450_0203
tap 3 (0x13000 to          mapped              mapped              unmapped (DECERR)
0x13FFF)
tap 4 (0x14000 to          mapped              unmapped (DECERR)   unmapped (DECERR)
0x14FFF)
die                        235.44 um square    220.32 um square    205.20 um square
core                       233.28 um square    218.16 um square    203.04 um square
cell ceiling               98,000              98,000              85,000
outline goal               55,433 um²          48,541 um²          42,108 um²
=========================  ==================  ==================  ==================

The ports, the clocks (``clk`` 888.889 ps, ``axi_clk`` 1777.778 ps, scan
shift 10 ns), the latency of exactly 45 cycles, the rail command's lead, the
transient alignment and the port cycles are those of ``dpd_metal``. The tap
sum keeps its stages, with fewer terms, so the latency does not change. Every
other region of the address map stays where it is. An access to the region of
an absent tap is answered as every unmapped address is. Every limit other
than the cell ceiling and the outline goal is that of ``dpd_metal``.

The outline is square, and its core side comes from the 52% rule on the
derivative's first synthesis. The columns are those of the floorplan rules
for its tap count: at four taps pair A, the capture pair and pair B, then the
transient tables and the east strip, with three channels; at three taps tap 2
stands in the place of tap 4, a single column with its channel east of it.
Pins keep their edges and order, and ``thru_in[k]`` and ``thru_out[k]`` lie
at the same height. The pass-through pins keep the layer (M6), the order and
the 0.64-um pitch of ``dpd_metal``, so a derivative's bus lines up bit for
bit with that of a ``dpd_metal`` in the same bus row when the derivative is
placed higher by the shift that ``doc/integration.rst`` gives. The SoC's M8
stripes then cross the derivative where that placement puts them, and its
sign-off takes its supply at those crossings.

Full-scale flag of ``dpd_4tap_metal``
-------------------------------------

The level ``dpd_4tap_metal`` is ``dpd_4tap`` with a sticky full-scale flag,
``CLIP`` in ``CAPTURE`` bit 2. Firmware reads it to learn whether the output
has reached full scale since the flag was last cleared, and lowers the gain
when it has. The change is made in metal on spare cells of the routed
``dpd_4tap``, and the flag register is a spare flop. The ports, clocks,
latency, address map and other registers are those of ``dpd_4tap``, and so is
every limit.

A sample sets ``CLIP`` when it leaves the DAC port with ``dac_valid`` high and
``dac_i`` or ``dac_q`` at -32768 or 32767. A write to ``CAPTURE`` with byte 0
strobed and bit 2 at 1 clears the flag. The clear also acts while a capture
runs, and the start bit of such a write is then ignored as before. Bit 0 keeps
its meaning, so a write of 0x5 starts a capture and clears the flag. A set and
a clear in the same cycle leave the flag set, so that no full-scale sample is
lost. Core reset clears the flag at the edge at which the other core registers
take their reset values, and ``axi_rst_n`` alone leaves it as it is.

The core performs a register access at one ``clk`` edge, the second after
the ``axi_clk`` edge that accepts it when no other access is under way
(``doc/interface.rst``). A write takes effect at that edge, and a read loads
the value into the read data register (``rsp_rdata``), from which the
response is returned. When the DAC port
register loads a full-scale sample at edge E (the sample's cycle 44, from
which it is on the port), the flag register loads 1 at edge E+1. A read of
``CAPTURE`` performed at edge E+2 or later returns bit 2 at 1, and a read
performed at E+1 still returns the value from before the sample. A clearing
write performed at edge C makes the flag 0 from C, unless the DAC port
register loaded a full-scale sample at C-1. The set then wins and the flag is
1 after C.

The flag covers the time since the last clear, not a capture. Samples before
a capture's first entry and after its last set it as well, and a clear during
a capture drops what the capture had seen up to then. ``CLIP`` therefore
serves the gain check between captures. Firmware screens a capture by its
stored samples, which are the DAC values, so a full-scale entry holds I or Q
at -32768 or 32767.

``ID`` reads 0x44500304 (level field 0x03, tap count 4). Level 3 is level 2
with ``CLIP``, so the early mark and its firmware rule apply as at level 2
(see Capture). At the levels below 3, ``CAPTURE`` bit 2 reads 0 and a 1
written to it has no effect.

The change is a patch set of its own (``derivative/tap4_metal/``), applied to
a copy of the ``dpd_4tap`` tree after the tap patch. The metal stage maps the
synthesized difference onto spare cells of the routed ``dpd_4tap`` database.
No cell is added, removed, resized or moved, and the base layers, placement,
clock tree, pins and outline stay as they are. The spare flop keeps its place
in its scan chain, and its clock pin is already on ``clk``. Like every flop of
the design it has no reset pin, so the flag takes the synchronous core reset.
The level's metal settings name the endpoints that the patch changes (the
flag's next state and read data bits 2 and 8), and the stage takes them as
changed whatever its random patterns show, because a read of ``CAPTURE`` with
the flag at 1 is too rare for the patterns to find. The sign-off holds the
level to the routed ``dpd_4tap`` with no changed cell and a latency of 45
cycles.

Hierarchy
---------

==================  =======================================================
instance            unit
==================  =======================================================
``u_envelope``      ``dpd_envelope``: power and bin
``u_lookahead``     ``dpd_lookahead``: window, thresholds, rail loop,
                    ``rail_cmd``, sample ring, bin delay line
``u_predistorter``  ``dpd_predistorter``: tap delay line, taps
                    (``g_tap[k].u_tap`` of ``dpd_tap``), tap sum
``u_transient``     ``dpd_transient``: rail history, index, tables
                    (``u_ram_ping``, ``u_ram_pong``), multiply-add, rounding
``u_capture``       ``dpd_capture``: capture control and memories
                    (``u_ram_tx``, ``u_ram_fb``)
``u_axi``           ``dpd_axi``: AXI4-Lite slave on ``axi_clk``
``u_regs``          ``dpd_regs``: registers, table access, swap, core reset
``u_passthru``      ``dpd_passthru``: pass-through stages
==================  =======================================================

Each tap holds ``u_ram_a0``, ``u_ram_a1`` (bank A, rail bit 1 = 0 and 1) and
``u_ram_b0``, ``u_ram_b1`` (bank B). The macros sit behind the wrappers
``dpd_sram_256x64`` and ``dpd_sram_2048x39``, and clock gates behind
``dpd_clock_gate``.
