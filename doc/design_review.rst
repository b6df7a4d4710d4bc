Design review
=============

The plan was reviewed before design work by three passes that had only the
requirements and the plan. Each pass worked concrete cases through the plan
and reported faults that it could show. A second review of the plan added
five cases on resets, swaps and clock ports (S1 to S5). The table keeps each
finding, its severity, the fix or the reason for none, and the test or run
that covers it. A bench run is named by its plusargs. Every bench run named
here passes on the RTL and on the synthesized and final netlists in the
sign-off run of ``runs/signoff_pass.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - One bank select flips the tap tables and the transient tables on the
       same edge, while the transient read is nine cycles later, so the last
       samples before a boundary get the new transient table on the old gains.
     - high
     - The bank bit travels with each slot and each table group flips on the
       bit at its own read stage. Table accesses wait through the flips.
     - bench ``test=swap``
   * - R2
     - A window of 24 slots holds only about 21 samples at the chain's rate,
       and a window of 24 samples would put the DAC port at cycle 48.
     - medium
     - Kept at 24 slots, with the reason in the specification.
     - bench ``test=workload``, ``test=chain``, ``test=rails``
   * - R3
     - The locked cell limit is twice the planned size.
     - medium
     - No change. The limit is a ceiling against a runaway netlist. The first
       synthesis sets ``NUM_TAPS`` to the count nearest 49,000.
     - run: ``runs/synthesis_cell_count.rst`` (38,440 cells at five taps)
   * - R4
     - Requests between ``axi_clk`` and ``clk`` without a phase are missed or
       taken twice.
     - high
     - Requests and responses cross as toggles with held payloads.
     - bench ``test=regs``, ``test=swap``
   * - R5
     - ``rst_n`` falling between ``axi_clk`` edges lets a handshake complete
       after the core is in reset, and a short pulse is never seen by the AXI
       side.
     - high
     - The AXI side closes the port first, the core reset asserts one
       ``axi_clk`` cycle later, accepted transfers get SLVERR, and the
       minimum pulse is stated.
     - bench ``test=resets``
   * - R6
     - Macro power is charged to every macro, active or not, and the views
       add clock-pin energy.
     - medium
     - Kept: either bank can be active, so one static run covers both.
       Figures are estimates.
     - run: ``runs/signoff_pass.rst`` (129.4 mW, 99.6 mW of it macros, 0.80%
       drop, estimates)
   * - R7
     - With the transient read early in the pipeline, a one-early correction
       after empty slots cannot see the next sample's rail.
     - medium
     - The transient stage is last, with rails seven slots ahead, and the
       specification states the limit of six empty slots.
     - bench ``test=rails``
   * - R8
     - Saturating the tap sum before the transient multiply-add wraps a
       full-scale sample.
     - medium
     - Guard bits through the transient and one rounding and saturation at
       the end.
     - bench ``test=saturation``
   * - R9
     - Tap stacks and two bands need 224 um against a 223-um side.
     - high
     - Side from the 52% rule, checked against stacks and halos, with the
       arithmetic in the specification.
     - run: ``runs/floorplan_review.rst``
   * - R10
     - Tap logic in 20-um channels sits at 52 to 74% density while the bands
       are nearly empty.
     - high
     - Channels sized for at most 50% at synthesis, a narrow capture channel,
       and tap logic allowed into the bands.
     - run: ``runs/floorplan_review.rst``, ``runs/place_density.png``
   * - R11
     - A 4-bit index in the capture word cannot hold the positions of a
       17-sample correction.
     - low
     - The word holds rail and switch flag, and firmware counts the index.
     - bench ``test=capture``
   * - S1
     - After an odd number of requests both toggles are 1. Resetting one
       domain alone clears its copy, and the other side sees a request or a
       response that nobody made.
     - high
     - Each side sees the other's reset. Pending requests and responses are
       cancelled and each receiver loads the incoming toggle, so no reset
       raises a request or response.
     - bench ``test=resets``
   * - S2
     - A table read-modify-write that starts one cycle before the first flip
       writes the shadow macro after it has become active.
     - high
     - The wait starts when the boundary sample enters the pipeline, one
       read-modify-write ahead of the flip.
     - bench ``test=swap``
   * - S3
     - A core reset makes bank A active while it is half written, or
       undefined after power-up, and the samples go to the PA predistorted
       by it.
     - high
     - Tables are not in use from core reset to the first swap: tap 0 has
       gain 1, other taps 0, no transient correction.
     - bench ``test=resets``
   * - S4
     - A core reset released through an ``axi_clk`` register loses three or
       four samples, depending on the phase, and moves every frame boundary.
     - medium
     - Only the assertion waits for the AXI side. The core leaves reset at
       the first ``clk`` edge with ``rst_n`` high and takes that sample as
       sample 0.
     - bench ``test=resets``
   * - S5
     - Skew between the ``clk`` and ``axi_clk`` ports is not allowed for, so
       30 ps of port skew breaks hold on paths between the clocks.
     - medium
     - The integration notes limit port skew to 20 ps, and the constraints
       add it to the uncertainty between the clocks.
     - run: ``runs/signoff_pass.rst`` (setup and hold pass with the 20 ps
       between the clocks)

Configuration writes in traffic
-------------------------------

The bench run ``test=traffic`` writes the rail, frame and swap registers with
a sample in every slot, and checks every sample and ``rail_cmd`` against the
model. Its findings are kept here with those of the reviews.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - T1
     - A ``SWAP`` write performed after a swap but before the end of its
       table-access wait was taken by the reference model as a new arm, so
       the model swapped again at the next frame while the design did not.
     - medium
     - The model was wrong. ``SWAP`` bit 0 reads 1 through cycle 37 of
       the swap sample, and a write until then has no further effect; from
       cycle 38 a write arms a new swap. The model now follows that. The
       RTL is unchanged.
     - bench ``test=traffic``
   * - T2
     - A ``FRAME_LEN`` write performed in the empty slots after a frame's
       last sample had no defined frame. The model took the length at the
       last sample and the design at the first sample of the next frame.
     - low
     - The specification now gives each frame the value in effect at its
       first sample, as the design does, and the model was changed to match.
     - bench ``test=traffic`` (with a sample in every slot, so the gap
       between frames is not exercised)
   * - T3
     - The bench accepts a window of cycles for the slot of a
       configuration write, which crosses from ``axi_clk``, though the
       interface gives the edge that performs it, so a design that takes
       thresholds one slot late still passes.
     - low
     - No change. The bench accepts only a whole old or whole new set in
       each decision, within that window.
     - bench ``test=traffic``

Review of the ECO change
------------------------

The change to the transient correction of ``dpd_eco`` (17 samples, starting
one sample early) was reviewed in the same way, by a pass that had only the
requirements, the specification and the change's plan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - E1
     - The plan put the early word of a switch to rail 3 at an index that its
       own list of unread words included, so a switch from rail 0, 1 or 2 to
       rail 3 had two readings.
     - high
     - The early word is {f, f, 2'b00, t}, with its byte address in the
       interface. The unread words are those with index 4 to 15 or equal to
       the rail.
     - bench ``test=early``: distinct values in all 256 words, each early
       sample checked against its word for every pair that can occur (nine),
       and ``test=early_swap``
   * - E2
     - Firmware that fills only the 192 words of ``dpd`` leaves the early
       words at their power-up contents, and every early sample is then
       corrupted after the swap.
     - high
     - Firmware for ``dpd_eco`` must write the twelve early words before it
       swaps. An early word of gain 0x4000 and offset 0 gives the result of
       ``dpd`` for an early sample outside any window, but not inside a
       running window, where ``dpd`` used that window's word. No enable bit
       and no new ``ID``, because the change is confined to the transient
       unit. Until the first swap the tables are not in use, which covers
       power-up contents.
     - bench ``test=early`` (neutral early words give the ``dpd`` output
       outside a window, and sample 0 as an early sample before the first
       swap leaves unchanged), ``test=resets``
   * - E3
     - With seven or more empty slots before a switch the early sample is out
       of reach, and the correction has 16 samples, not 17.
     - medium
     - The reach is fixed at six empty slots by the rail history. The supply
       moves exactly ``LEAD`` cycles before the switch sample reaches the DAC,
       so a sample 7.1 ns or more ahead of it sees the settled rail and needs
       no correction. The reason stands in the specification.
     - bench ``test=early``: every pair after 0 to 8 empty slots, and
       ``test=early_swap``: switches across a bank flip after 0 to 8
   * - E4
     - The transmit capture stores samples, not slots, so firmware cannot tell
       whether the sample before a switch flag took the early word, and the
       last entry of a capture may be the early sample of a switch beyond it.
     - medium
     - No flag is added at ``dpd_eco``, because the capture lies outside the
       transient unit, and the specification tells firmware which samples to
       leave out of a fit. Fixed at ``dpd_metal``: bit 35 of the transmit word
       is the early mark, made in metal on spare cells (row E4 of the metal
       change below).
     - ``dpd_eco``: none (firmware rule); ``test=capture`` and
       ``test=chain`` check that the flag stays on the switch sample.
       ``dpd_metal``: the mark of every entry read is compared with the model
   * - E5
     - A reach of six empty slots needs the rail of the slot seven behind in
       the same cycle, which only the loop's own rail register holds.
     - medium
     - The address logic reads the rail register and its valid bit, which
       already feed the unit's rail line, so the loop gains one load. The ECO
       timing record lists the loop path and the new address path.
     - bench ``test=early`` (gaps 5, 6 and 7), ``runs/eco_layout.rst``
   * - E6
     - A change of ``LEAD`` in traffic skips or repeats as many slots of
       ``rail_cmd`` as ``LEAD`` changed by, where the specification said one.
       This holds for ``dpd`` as well.
     - medium
     - The specification now states the count. The RTL is unchanged.
     - bench ``test=traffic``

Review of the metal change
--------------------------

The early mark of the transmit capture at ``dpd_metal`` was reviewed in the
same way, by a pass that had only the requirements, the specification and the
change's plan. The bench cases named below are parts of the capture run
(``test=capture``), which at ``dpd_metal`` ends with the mark cases, and each
is printed in its log with the number of entries read and marked.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - M1
     - The change is planned as metal-only on spare cells, but the
       specification of ``dpd`` and ``dpd_eco`` names none. Adding them to
       the base re-places the frozen level and voids the ``dpd_eco``
       database that the change starts from.
     - high
     - Spare cells are placed in the base layout of ``dpd``, and the metal
       change is made on that base. The layout record lists the spare
       instances used, and the frozen comparison shows that no instance is
       added, removed, moved or resized.
     - ``runs/spares.rst`` (spares in the base), ``runs/metal_eco.rst``
       (spares used) and the ``frozen`` check of ``dpd_metal`` with
       ``base_layers`` kept
   * - M2
     - The plan said that the first switch after core reset has no early
       sample. That holds only for a switch at sample 0. A first switch at
       sample 500 after two empty slots has sample 499 as its early sample.
     - medium
     - The specification now says that only a switch at sample 0 has no
       early sample.
     - bench ``test=capture``: first switch at sample 500 after two empty
       slots (entry 499 marked), and a switch at sample 0 with
       ``MIN_DWELL`` 0 (entry 0 flagged and not marked)
   * - M3
     - The plan let firmware fit early words from every marked entry, the
       last one included, whose switch lies beyond the capture and whose
       word is therefore unknown.
     - medium
     - A marked last entry is left out of the fit unless its rail is 3,
       from which the only step is down to 2.
     - bench ``test=capture``: captures ending on an early sample whose
       switch is in the first slot after it, after six and after seven
       empty slots (entry 2047 marked, marked, not marked)
   * - M4
     - A marked entry can lie inside a window (index 9 of a running
       window, or the first of two switches on consecutive samples), and
       firmware that counts indices from the flag fits it into a window
       word although it took an early word.
     - medium
     - A marked entry is used only in the fit of its early word and is left
       out of every window fit.
     - bench ``test=capture``: switches 1 to 2 to 3 on consecutive samples
       and an early sample at index 9, with the tables in use, the marks
       read and the corrected samples compared with the model at the DAC
       port
   * - M5
     - ``SWAP`` bit 2 read at the end of a capture does not tell whether a
       swap took place during it, so entries before the first swap are
       taken as corrected.
     - medium
     - Firmware starts a capture only while ``SWAP`` bit 0 reads 0 and arms
       no swap until the capture is done. A bank flip does not change the
       mark.
     - bench ``test=capture``: the first swap inside a running capture,
       with the early sample the last of the old frame and its switch
       sample the first of the new one
   * - M6
     - The planned register after the switch bit at cycle 37 adds a path
       through the rail compare that the ECO had just closed, and a path
       from a register on ``clk`` to data pin 35 of the gated capture macro
       with no hold budget.
     - medium
     - No register is added. The memory takes a word one edge after the
       write register loads it, when the seven slots after its sample are
       in the capture copy (cycle 44) and the slot registers of cycles 43 to
       38. The mark is formed from those registers alone, as a chain of
       seven gates, and drives data pin 35 directly. The rail compare gains
       no load.
     - ``runs/metal_eco.rst``: the mark's path to data pin 35 meets setup
       by 152.1 ps at SS and hold by 14.4 ps at FF after two spare buffers,
       on extracted wires; sign-off timing of ``dpd_metal`` in
       ``runs/signoff_release_1_1.rst``
   * - M7
     - The seventh slot of the planned chain was the switch bit at cycle
       37, not qualified by its valid bit.
     - low
     - With no register the seventh slot is the capture copy, whose flag is
       registered from a valid slot only. Each step of the chain passes an
       empty slot by its valid bit.
     - bench ``test=capture``: steps 1 to 3 and 3 to 2 after 0 to 8 empty
       slots before the first swap, and after six and seven with the
       tables in use; ``test=early``: a capture over gaps 4 to 7 whose
       marks are compared with the samples that took an early word
   * - M8
     - The planned register had no stated reset, scan chain or edge.
     - low
     - No register is added. The mark is formed from registers that core
       reset clears, and the memory takes it at the edge after the write
       register loads the word.
     - bench ``test=capture``: core reset in mid-capture, then a capture
       armed in the first access after the reset
   * - M9
     - The ``ID`` change alters read bits 8 and 9, and the interface did
       not define the fields of ``ID``.
     - low
     - ``ID`` is 0x445002NN at ``dpd_metal``, with 0x4450 in bits 31:16,
       the level in 15:8 and ``NUM_TAPS`` in 7:0. The gates of the change
       are counted in the spare budget of M1.
     - bench ``test=regs`` (reset value, a write changes nothing),
       ``test=resets`` (after each reset), ``test=capture`` (read in the
       first access after a core reset: 0x44500205)
   * - M10
     - The plan did not say whether the read path carries memory bit 35 to
       read bit 3 of the upper half.
     - low
     - The read path returns bits 38:32 of the macro word in bits 6:0 of
       the upper half, so the mark reaches bit 3 with no change there. The
       interface gives the layout of the upper half.
     - bench ``test=capture``: both halves of all 2,048 entries read after
       a capture that contains marks, and bit 3 of the upper feedback half
       read as 0
   * - M11
     - The plan named no sign-off configuration for ``dpd_metal``.
     - low
     - ``signoff/dpd_metal.toml`` with the specification's limits. Its
       ``frozen`` table and power sources follow the metal layout.
     - the release run of 1.1 (``runs/signoff_release_1_1.rst``):
       SIGNOFF PASS at ``dpd_metal`` with the release bars
   * - M12
     - Cases whose expected mark is 0 cannot fail on ``dpd_eco``, which
       writes 0.
     - low
     - Each case is held against a planted fault of the mark as well as
       against ``dpd_eco``. The results are in the table below.
     - planted faults, table below
   * - E4
     - (at ``dpd_metal``) Firmware could not tell whether the sample before
       a flag took the early word.
     - medium
     - Bit 35 of the transmit word carries the early mark. Firmware reads
       ``ID`` bits 15:8 first and, at 2, fits early words from the marked
       entries as the specification states.
     - bench ``test=capture``, ``test=chain`` and ``test=early`` compare
       the mark of every entry read with the model

Planted faults
~~~~~~~~~~~~~~

The bench of ``dpd_metal`` was also run on the RTL of ``dpd_eco`` itself: a
copy of ``build/metal/src`` with the RTL files of ``build/eco/src``, so that
the patched bench and model meet the unpatched design. ``test=capture``,
``test=early``, ``test=chain`` and ``test=regs`` all fail on it, the first
three on marks that read 0 where 1 is expected (``TX entry 38 (slot 19504):
early mark 0, expected 1``) and ``test=regs`` on ``ID`` (``reads 44500105,
expected 44500205``).

Each fault was planted in a copy of the ``dpd_metal`` RTL, and the capture,
chain, early, regs and resets runs were repeated. The mark cases were also run
alone after the tables were loaded, with no limit on the error count, to see
which of them fail. Every fault fails at least one run, and the faulty
``dpd_eco`` behaviour fails every run that reads a capture or ``ID``. A case
whose expected mark is 0 is held by the faults that set a mark there: a gap of
seven empty slots by the extended reach, and the first entries of the starts
around an early sample by the slipped and late marks.

.. list-table::
   :header-rows: 1
   :widths: 22 14 34 10 10 10

   * - planted fault
     - ``test=capture``, captures of the frozen bench
     - mark cases of ``test=capture`` that fail (errors)
     - ``test=chain``
     - ``test=early``
     - ``test=regs``, ``test=resets``
   * - ``dpd_eco``: bit 35 tied to 0 and ``ID`` level 1
     - fail
     - core reset and gaps (8), swap in a capture (9), starts around an
       early sample (23, at offsets -1 to 3), ends on an early sample (gaps
       0 and 6), switch at sample 0 (1, the ``ID`` read)
     - fail
     - fail
     - fail (``ID`` reads 0x44500105)
   * - reach extended one slot (switch bit at cycle 37 added)
     - pass
     - core reset and gaps (3), swap in a capture (3), ends on an early
       sample (gap 7)
     - pass
     - fail
     - pass
   * - reach cut by one (cycle 38 dropped)
     - pass
     - core reset and gaps (3), swap in a capture (3), ends on an early
       sample (gap 6)
     - pass
     - fail
     - pass
   * - valid ignored (flags of the seven slots ORed)
     - fail
     - all five (89 in all)
     - fail
     - fail
     - pass
   * - mark gated by the tables-in-use bit
     - pass
     - core reset and gaps (7), swap in a capture (7)
     - pass
     - pass
     - pass
   * - mark of the following sample (slots s+2 to s+8)
     - fail
     - all but the switch at sample 0 (54 in all)
     - fail
     - fail
     - pass
   * - mark one write late (entry e takes the mark of entry e-1)
     - fail
     - all but the switch at sample 0 (71 in all)
     - fail
     - fail
     - pass
   * - mark one cycle late (a register on ``clk``, so each entry takes its
       own flag)
     - fail
     - all five (86 in all)
     - fail
     - fail
     - pass

Review of the power change
--------------------------

Release 1.2 clocks only the macro reads that a slot uses (a tap reads at edge
31 the one macro of its rail MSB, and the transient unit reads its active
table only for a correction). The plan was reviewed by a pass that had only
the requirements, the specification and the change's plan, before the RTL
was changed. The pass worked slot by slot a bank flip at a frame boundary,
rail switches across the MSB on consecutive samples, empty slots, the first
slot after core reset, firmware at the flip and on the active bank, scan
shift and the capture cycle after it, the early sample of ``dpd_eco`` after 1
to 7 empty slots, the early mark of ``dpd_metal``, and the new timing
budgets. Findings P1 and P2 were known before the pass. The bench is locked
in this release, so each row names the bench runs that exercise the case, or
the check that stands in for one.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - P1
     - At ``dpd_eco`` the early sample is the last sample before the
       switch, up to six empty slots before it. With slot m valid on rail
       1, m+1 and m+2 empty and m+3 valid on rail 2, a transient gate by
       slot position is high for empty slot m+2, slot m is not read at edge
       39 and leaves the DAC with a stale correction (and at ``dpd_metal``
       is marked as having taken the early word).
     - high
     - The transient enable is the registered correction bit of the read
       stage (``correct_38``), which the ECO patch already extends to the
       early sample.
     - bench ``test=early``, ``test=early_swap`` and both ``test=rails``
       runs at ``dpd_eco`` and ``dpd_metal`` (gaps of 0 to 8 empty slots)
   * - P2
     - An enable for the edge-31 read taken from the rail copy registered
       at 31 is a slot late. With slot n-1 on rail 1 and slot n on rail 2,
       it clocks the MSB-0 macro for slot n, and the select at 32 takes the
       MSB-1 macro's old word.
     - medium
     - The enable is formed in cycle 30 from the decision loop's own rail
       register. Only the select at 32 uses the copy registered at 31.
     - both ``test=rails`` runs (switches across the MSB on consecutive
       samples) at every level, and the placed timing of the enable paths
       in ``runs/power_recovery.rst``
   * - P3
     - The plan also gated the transient output registers, loading them
       only after a datapath read. Those registers give the firmware word of
       the transient tables, so a read-modify-write of one half of a shadow
       word while the tables are not in use would merge a stale other half.
     - high
     - That part of the plan was not built. The transient output registers
       load in every cycle as in release 1.1, so the firmware word path of
       the transient unit is unchanged (it saved about 0.3 mW).
     - bench ``test=swap`` (transient words written half by half and read
       back) and ``test=regs`` (random table accesses)
   * - P4
     - Three sentences of the specification became false (every macro
       output registered before logic, the datapath not gated, the flip at
       29), and the operands of an empty or tables-off slot were not
       specified.
     - low
     - The specification states the new read, select and gating (Tables and
       banks, Pipeline, Frames and swaps, Modes and test).
     - the specification
   * - P5
     - The rail select now lies between the tap macros and the operand
       registers. In the scan capture cycle the 320 operand registers take
       the macro outputs, which are unknown after a shift with chip enable
       low, and about 640 select cells can no longer be set from a scan
       flop.
     - low
     - No coverage target is set for scan. The cells are named here so that
       a test program can reach them by a macro write and a read through
       the select.
     - none, listed as open

The pass found that the other cases hold. At the bank flip the datapath
enable, the address select and the write enable all use the bank of the slot
at 30, and a firmware access that waited for cycle 39 clocks the old bank
ten edges after its last datapath read. Across an MSB switch each select at
32 finds the word of the macro read at 31, because the other macro is not
clocked. An empty slot reads nothing, and its product is discarded. After
core reset the tables are not in use, so the gain of one masks the outputs of
macros never clocked. The early mark of ``dpd_metal`` is formed from the
capture copy and slot registers and does not depend on the change. Latency
stays 45 and throughput 1.0. The pass estimated about 280 ps of slack on the
macro-to-operand paths and about 390 ps on the enable paths, the second with
one more load on the loop's rail register.

Review of the power window
--------------------------

A review of a later plan, a faster grade whose power budget starts from the
figure of release 1.2, checked that figure against the bench and the power
record. The finding below is taken up in release 1.2.1, which changes no RTL,
layout or limit other than the window over which power is taken.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - G1
     - The power goal was held over the whole workload run, three quarters
       of which load the shadow bank with the tables not in use before the
       swap. The block therefore read 96.7 mW where steady operation draws
       about 108 mW (estimate), and a faster grade budgeted from 96.7 mW
       would exceed 115 mW in steady operation.
     - high
     - Power is taken over the steady window of the workload at every
       level (from ``steady_from_ns`` to ``steady_to_ns``: the tables in use
       and a sample in every slot), which the bench prints and the limits
       name. The goal stays at most 115 mW.
     - the sign-off power runs of release 1.2.1 over the window at
       ``dpd``, ``dpd_eco`` and ``dpd_metal``
       (``runs/signoff_release_1_2_1.rst``, ``runs/power_recovery.rst``)

Review of the steady power change
---------------------------------

Over the steady window the layouts of release 1.2 drew 115.62 mW at ``dpd``
and 115.64 mW at ``dpd_eco`` and ``dpd_metal``, over the goal of 115 mW. The
steady table shows three register groups that load in every cycle while no
function reads them: the firmware read register of each tap (320 flops, 0.61
mW), which follows a macro of the active bank once the tables are in use, the
register unit's table word (64 flops, 0.10 mW) behind it, and the transient
output registers (192 flops, 0.28 mW) of row P3. The plan put each group
behind a clock gate: the tap register loads at the edge after a firmware
access of its tap, the table word at the edge before the access finishes, and
each transient table's registers at the edge after that macro was clocked.
The plan was reviewed by a pass that had only the requirements, the
specification, the interface description and the plan, before the RTL was
changed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - Q1
     - The specification said that the registers of the datapath are not
       gated, and the transient output registers at cycle 40 are datapath
       registers. A corrected sample with ``ping_ce`` high from 38 to 39
       loads them through a gate at 40.
     - medium
     - The specification (Modes and test) lists the three gated groups and
       when each loads.
     - the specification
   * - Q2
     - The plan claimed that the transient registers hold the same value as
       in release 1.2 in every cycle. A core reset at the edge that clocks
       the macro clears the load enable, so the register keeps the older
       word where 1.2 loads the new one, and after scan shift the registers
       hold chain data until the next read. Neither reaches a port, because
       every reader follows its own macro read.
     - low
     - The specification states that each reader uses the registers at the
       edge after a load that follows its macro's read, and that their
       contents at other times are not specified. No sequential
       equivalence with 1.2 is claimed.
     - bench ``test=regs``, ``test=swap`` and ``test=resets`` at every
       level, and the equivalence of each routed netlist with its RTL
   * - Q3
     - The plan called the 63.0 mW macro figure the specification's, and
       the specification gave no power method, so the 115 mW figure could
       not be repeated from it.
     - low
     - The specification (Workload and figures) states the corner, the
       activity, the parasitics and the fixed macro figure of the limits.
     - the specification
   * - Q4
     - The plan expected the whole-run figure to drop as much as the steady
       one. Before the swap the firmware register's macro is clocked only
       by firmware, so the gated groups cost only clock power there.
     - low
     - The whole-run figure is reported as measured, not estimated.
     - ``runs/power_recovery.rst``
   * - Q5
     - The plan treated the ECO levels as rebased patches. The change
       rebuilds the base, so the metal change must be made again on the
       new spare cells and the frozen figures of both ECO levels measured
       again.
     - low
     - ``make signoff`` rebuilds ``dpd``, redoes the ECO and the metal
       change on it, and signs off all three levels, the power goal
       included.
     - the release run of 1.2.1 (``runs/signoff_release_1_2_1.rst``)

The pass found that the other cases hold. Back-to-back read-modify-writes
of a tap word and of a transient word, half by half, load each group at e2
and the table word at e3, and the merge at e4 takes a freshly read other
half. An access that waits for the swap window goes to the new shadow bank,
so firmware and the datapath never clock one macro. A core reset during an
access clears the three enables and the access is answered as before; an
AXI reset lets a started access complete. After power-up the gates stay
closed until the first load. The early sample of ``dpd_eco`` is an ordinary
correction read with its own bank bit. In scan shift ``scan_en`` opens every
new gate. Each enable is a register output, or two register outputs and a
2-bit compare, launched a full cycle before the edge it gates. The pass
recomputed the saving at about 0.68 mW for the tap registers and the table
word, net of about 0.03 mW for eight gates and seven flops, plus about 0.1
mW of clock power from the transient registers, so about 114.6 to 114.8 mW,
a margin that only the new layouts can confirm.

The layout rebuilt with the three gated groups read 115.10 mW at ``dpd`` and
115.13 mW at ``dpd_eco`` and ``dpd_metal``: the registers fell from 17.32 to
16.47 mW, but the new placement carried about 0.3 mW more repeaters and logic
(the pass-through unit alone went from 3.58 to 3.92 mW). The second part of
the plan takes out the largest register group of the steady table, the
look-ahead's 28-stage sample line (896 flops, 2.10 mW, nearly all clock
power), which only delays the sample by 28 edges. It becomes a ring of 27
words, each behind its own clock gate and written once in 27 edges, with an
output register that reads the oldest word before it is overwritten. A second
pass with only the requirements, the specification and this part of the plan
reviewed it before the RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - The specification listed every clock gate of the core and gave
       ``u_lookahead`` a sample delay line, so 27 gates on datapath words
       would not be expected by a scan or power check written from it.
     - medium
     - The specification (Modes and test, Hierarchy) lists the ring, its
       gates with ``scan_en`` as test enable, and states that ``la_i`` and
       ``la_q`` show the input sample exactly 28 edges later while the ring
       words are not specified.
     - the specification
   * - R2
     - A 5-bit binary pointer can hold 27 to 31 after a scan load or at
       power-up. At the capture edge after a shift that leaves 27, no word
       loads and the output register reads ``ring[27]``, unknown in the RTL
       and some word in the netlist.
     - low
     - The select is one-hot (27 flops, word 0 at core reset) and the read
       is an AND-OR over the words, so the RTL and the netlist agree in
       every state.
     - the equivalence of each routed netlist with its RTL
   * - R3
     - The plan's own figures support only 0.15 mW of its 0.5 to 0.7 mW
       overhead. A binary pointer toggles its low bit at every edge into
       about 420 select pins of the read multiplexer, and that term decides
       the saving.
     - low
     - The one-hot select of R2 changes two select lines an edge and gives
       each gate its enable straight from a flop. The saving is measured on
       the rebuilt layouts, not estimated.
     - the sign-off power runs of release 1.2.1 over the steady window

The pass found that the other cases hold. The delay depends only on the
modulus of 27, so it is exact across the wrap, and a word that is read and
written at one edge gives its old value to the output register. A core reset
at any select value restarts the ring at word 0. The slots inside the first
28 edges after a reset are not valid, so the stale words that they carry are
discarded, as with the stale line before. In scan shift every ring gate
opens. Each gate enable is a flop output launched a full cycle before the
edge it gates, hold from the CFR input register is the single hop that the
line's first stage had, and the read path of five multiplexer levels fits
the period. No other unit reads an inner stage of the line.

Review of the speed grade
-------------------------

The grade ``dpd_1g25`` lays the function of ``dpd_metal`` out afresh at
800 ps. Row G2 is a fault of the grade's budgets in the plan. Rows S1 to S6
come from a pass that had only the requirements, the specification and the
plan, and reviewed the grade's section of the specification, with its gated
transient multiply-add and its later tap sample line, before the grade's
RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - G2
     - The plan gave the port times of the grade without the 25 ps of setup
       uncertainty (rail command 310 ps and DAC 350 ps, which are 285 and
       325 ps), said that the AXI ports lose 88.9 ps (they lose 177.8 ps,
       from 952.8 to 775 ps), and left unsaid that the reset and scan
       budgets, being shares of the period, shrink (reset 444.4 to 400 ps,
       scan 355.6 to 320 ps).
     - low
     - The specification's grade section gives the net time of every port
       group at both periods and why the reset and scan budgets stay shares
       of the period.
     - the port paths of ``dpd_1g25`` in its placed and routed timing,
       listed by port group in ``runs/speed_grade.rst``
   * - S1
     - The listed changes cannot reach 115 mW. From 118.8 mW at 1.25 GHz
       the gated multiply-add gives at most about 1.5 mW and the tap sample
       line about 0.8 mW. The window clocks 5.15 macros in a cycle, so no
       macro is clocked for no function, and the clock tree and repeaters
       grow with the grade.
     - high
     - The macro candidate is dropped. The grade's own steady breakdown is
       measured on its first routed layout before the change, and further
       savings are taken from that table. A miss is listed in
       ``signoff/pending`` with its figure.
     - the grade's power over the steady window before and after its patch
       set (``runs/power_recovery.rst``)
   * - S2
     - The pipeline table puts the multiply-add at 41 to 43 and the rounding
       into the DAC register at 44, while the section put the rounding at
       43 and carried the correction bit only to 42. Built by the table, the
       select at 44 reads the bit of the next slot: the last sample of a
       window followed by an uncorrected one leaves uncorrected, or the
       uncorrected one takes the stale total.
     - medium
     - The section gives the grade's own stage table: bit registered at 38
       and carried to 42, gated groups at 40, 41 and 42 enabled by the bit
       of the stage before, bypass registers 40 to 42, the select into the
       register loaded at 43 from the bit at 42, saturation at 44.
     - the bench at ``dpd_1g25`` (rails, early and workload runs, window
       ends next to uncorrected samples)
   * - S3
     - The bypass width was not stated. Five taps at gain 0x7FFF and a
       full-scale sample give a bypass of 327,660, which carried in 19 bits
       wraps and saturates to -32768, and in 16 bits gives -20.
     - low
     - The bypass is saturated to 16 bits at 40 before it is carried, which
       also needs fewer registers than 21 bits.
     - the bench's saturation run at ``dpd_1g25``
   * - S4
     - The ``rst_n`` row was 20 ps too high for ``dpd_axi``, which takes
       ``rst_n`` on ``axi_clk``, so that path carries the 20 ps of skew
       between the clock ports (355 ps at 800 ps, 399.4 ps at 888.9 ps).
     - low
     - The table gives both registers of ``rst_n``.
     - the ``rst_n`` port paths of ``dpd_1g25``
   * - S5
     - The plan names two ``clk`` cycles as the least ``rst_n`` pulse, while
       the specification and the interface state eight. With two, the
       AXI unit closes the port for one ``axi_clk`` cycle and the core
       reset register may never be set.
     - low
     - The specification and the interface govern and are unchanged: eight
       cycles.
     - the bench's resets run
   * - S6
     - The specification still said that the other datapath registers are
       not gated and gave the power goal for three levels, and the
       interface did not say that the grade reads level 0x02 in ``ID``.
     - low
     - Modes and test, the power goal and the ``ID`` text name the grade.
     - the specification and the interface

The pass found that the other cases hold. With g = 1 and o = 0 the total is
S·2^14 + 2^27, so (S + 2^13) >> 14 is the rounded output exactly, with its
sign, and with the tables not in use the output is the sample. Empty slots
take bit 0 and leave with zeros. A new switch inside a window, consecutive
switches and the early sample of the transient change set the bit at 38, the
same bit that enables the table read. After a core reset the tables are not
in use until the first swap, so no gated register is read before its first
load. Each gated stage is read only at the edge after the same sample loaded
it. The enables come from plain registers a full cycle ahead of the gate.
The tap sample line, worked edge by edge, holds in entry k the k-th valid
sample before slot n during cycle 31, as the old line did at 28, across
empty slots, core reset and the first samples after it, for 3 to 5 taps.

A further pass with the same documents reviewed the grade's skip of repeated
tap reads before its RTL was written (rows T1 to T5). It found no case that
gives a wrong sample.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - T1
     - The bench's workload swaps once and leaves the tables not in use
       with the valid bit clear, so neither the valid term nor the bank
       term of the skip ever decides anything there: a skip without the
       valid term (core reset, firmware rewrites the last-read word, swap,
       first sample on that bin and rail) or without the bank term (the
       first sample after a swap on the bin and MSB of the old bank's last
       read) would pass the bench, and a tap that never skips changes
       nothing at the ports.
     - medium
     - The bench is locked for this release. An own unit testbench of the
       grade's tap drives those cases, an A to B to A swap with a rewrite,
       runs of empty slots, rail changes and random traffic, checks every
       operand gain against a reference copy of the macros and counts the
       skipped reads. Mutants of the skip that the bench cannot kill are
       listed with this reason.
     - ``make grade-tap-reads``, seen to fail on planted faults without
       the valid term and without the bank term
   * - T2
     - After scan shift without a core reset the last-read registers hold
       shifted data, and a matching first read would be skipped while the
       macro output is undefined.
     - low
     - The specification states that functional operation after scan
       shift starts with a core reset, which clears the valid bit.
     - the specification
   * - T3
     - Loading the last read's rail MSB from the loop register at 31 adds
       five loads to the one-cycle loop's net, and the enable formula given
       had no firmware term.
     - low
     - The rail of the last read is the rail copy at 31, which equals it at
       every read because the rail holds through empty slots and every
       sample reads while the tables are in use. The enable is the rail MSB
       decode gated by register terms, ORed with the firmware access.
     - the placed and routed timing of the loop rail into the gate
       enables; ``make grade-tap-reads``
   * - T4
     - The specification said that a tap reads one macro for every sample
       and clocks one in every cycle of the window, and argued the skip by
       "no swap lies between" two reads of one bank, which an A to B to A
       sequence breaks.
     - low
     - Both sentences name the grade's exception, and the argument is that
       the first sample of every frame reads the newly active bank afresh.
     - the specification; the A to B to A case of ``make grade-tap-reads``
   * - T5
     - The saving, about 6 mW, rests on the workload's bin statistics. A
       signal whose bin changes at every sample gets none of it, and the
       grade then draws about what its layout without the skip draws.
     - medium
     - The specification gives the share and its cause (13 bins in use),
       and the power record gives the grade's figure without the skip
       beside the one with it, so the goal is stated as met on this
       workload.
     - the grade's power runs with and without the skip
       (``runs/power_recovery.rst``)

The pass found that the other cases hold. At a swap the flip at 30 and the
read at 31 of the other bank never skip. Firmware reads and read-modify-writes
before and after a swap reach only the shadow bank, whose next datapath read
comes after a swap back, and the first sample then reads it. Long runs of
empty slots let nothing reach the active macro. With the tables not in use
there are no reads and the valid bit stays clear. A core reset clears the
valid bit with the bank select, and an AXI reset reaches only the shadow
bank. An MSB change and back reads again, and an LSB change on the same MSB
skips correctly because the word holds both rails. The rail select at 32
uses the copies at 31 that match the enable.

Review of the three-tap derivative
----------------------------------

The derivative ``dpd_3tap`` lays the function of ``dpd_metal`` out with
three taps on its own outline. One pass that had only the requirements and
the plan looked for faults in ordinary operation, at limits and mode changes,
and against the derivative's budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - D1
     - The outline goal was fixed before the first synthesis, and the 52%
       rule moves the core side in 2.16-um steps. Only 4,379 to 4,831 um²
       of cells give the 205.20-um die of the goal. At 4,850 um² the rule
       gives 207.36 um, which fails the goal, while holding 205.20 um would
       break the rule.
     - medium
     - The estimate was taken from the measured synthesis of ``dpd`` less
       two taps (about 4,540 um²), inside the band. A synthesis above the
       band would have been listed as a limit that misstates the rule, with
       the rule left standing.
     - the derivative's first synthesis and its floorplan arithmetic
       (``runs/derivative_3tap.rst``): 4,483.2 um² of cells, a 203.04-um
       core and a 205.20-um die
   * - D2
     - The derivative places its bus pins by rule on a die 30 um shorter.
       Next to a ``dpd_metal`` in one bus row, ``thru_out[k]`` of one block
       could not meet ``thru_in[k]`` of the other unless pitch, layer and
       order match.
     - low
     - The bus pins keep the layer, order and 0.64-um pitch of
       ``dpd_metal``, so one vertical shift lines up every bit. The
       integration notes give the shift, and the floorplan check holds the
       offsets from ``thru_in[0]`` to those of the routed ``dpd_metal``. The
       check found that the derivative's bus centre fell halfway between two
       M6 tracks, so a third of the bits were placed 0.064 um off the pitch.
       The pin stage now puts the first bit on its nearest track and steps
       from there, which leaves the pins of ``dpd`` where they were.
     - the floorplan check on the derivative's placed layout against the
       routed DEF of ``dpd_metal`` (``make tap3-check``), and its planted
       faults (``make tap3-bus-bad``)
   * - D3
     - At three taps the regions of taps 3 and 4 are unmapped, and the
       register run checked the start and end of the tap 3 region only, so
       a decode that aliased the tap 4 region onto a live tap would pass.
       The RTL decodes a 3-bit tap index against the count, so it does not
       alias.
     - low
     - The register run also writes and reads the start and end words of
       every absent tap's region, expects the unmapped response, and then
       reads taps 0 to 2 back unchanged.
     - bench ``test=regs`` at ``dpd_3tap`` and ``dpd_4tap``; a copy whose
       decode aliases tap 4 onto tap 0 fails it, with 8 errors at three
       taps and 14 at four (``runs/bench_1_4.rst``,
       ``runs/derivative_4tap.rst``; ``make tap3-alias-bad`` and
       ``make tap4-alias-bad``)

One finding was not taken up. The early transient word is missed after seven
or more empty slots before a switch. That reach is inherited from
``dpd_eco``, the specification states the reach of six empty slots and what
happens beyond it, and the bench's rails runs cover gaps of 0 to 8 slots.

The pass found no fault in the macro count and area, the 52% arithmetic and
its 2.16-um step, the stacks against the bands and the columns against the
core width, the pins on each edge against the track pitch, the port budgets,
the latency with fewer tap-sum terms and the guard bits for three terms, the
fixed macro power, the static drop, the SLVT share, the cell ceiling, the
scan chain split, the bank-swap flip stages and the reset sequence.

Review of the compact outline plan
----------------------------------

A first plan for release 1.5 kept five taps on a 220.32-um outline, reached
by channels denser than the 52% rule, narrower pin keep-outs and logic moved
into the bands. One pass that had only the requirements and the plan looked
for faults against the budgets, in ordinary operation and at the limits.
Finding C1 withdrew that plan. Release 1.5 builds instead the four-tap
derivative ``dpd_4tap``, whose outline the 52% rule gives at four taps, so
findings C2 to C5 have no plan left to apply to.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - C1
     - The five-tap netlist (5,775.3 um² of cells and 22,223 um² of macros)
       gives a 233.28-um core and a 235.44-um die by the 52% rule, so a
       220.32-um die starts at 58.8% and relaxes the specification's
       starting utilization of 52%. The 218.16-um core comes from the rule
       only at four taps (about 5,129 um² of cells and 19,414 um² of
       macros).
     - high
     - Plan withdrawn. The four-tap derivative ``dpd_4tap``, the planned
       four taps and 20 macros, takes its outline from the 52% rule on its
       own first synthesis. Cell areas from 4,847 to 5,334 um² keep the
       218.16-um core; outside that band the rule would stand and the
       outline goal would be listed as a limit that misstates it.
     - the four-tap first synthesis and its floorplan arithmetic, recorded
       before the layout (``runs/derivative_4tap.rst``): 5,124.6 um² of
       cells, 19,414.3 um² of macros, a 218.16-um core and a 220.32-um die
   * - C2
     - At 60% at synthesis and the measured growth of 1.29 to the routed
       layout, a pair channel would hold about 1,600 um² in 2,058 um² of
       rows (78%), over the 65% placed ceiling that the plan checked only
       over the whole core.
     - medium
     - Not taken up: the compact plan was withdrawn. A later compaction
       states and checks a placed ceiling for each channel.
     - none
   * - C3
     - The tap sum's roughly 400 nets moved into a band grow by about 97 um
       each (about 8.9 pF, about 1 mW), against about 0.1 mW saved on the
       shorter bus, which takes the compact level from 113.55 mW to about
       114.5 mW, and past 115 mW with the 0.8 mW that placement moves.
     - medium
     - Not taken up: the compact plan was withdrawn. A later compaction
       estimates power at placement before it moves data-flow logic.
     - none
   * - C4
     - The firmware read registers and macro input drivers are tied to the
       macro pins, so placing the firmware paths in the bands adds an 85-um
       branch to each of the 1,280 macro output nets.
     - medium
     - Not taken up: the compact plan was withdrawn. Only the register
       decode and the read-modify-write merge can leave the pins.
     - none
   * - C5
     - Channels at 60% give back 6.1 um on the measured areas, not about
       7 um, so the width budget closed by 1.0 um only with every keep-out
       at 2.16 um.
     - low
     - Not taken up: the compact plan was withdrawn.
     - none

The four-tap plan keeps one rule of the withdrawn plan. A derivative's
sign-off analyses the M8 crossings of its place in the SoC's bus row, where
its bus lines up with that of a ``dpd_metal``: either with a bus shift of
zero, or with power sources written for the shift. ``dpd_3tap`` of release
1.4 was signed off at an origin 9.2 um below a VDD stripe while the
integration notes shift it by 15.168 um; its sign-off configuration now takes
the crossings of that placement, with its layout unchanged. Both
derivatives take their sources from ``make tap3-power-sources`` and
``make tap4-power-sources``, which read the shift from the routed DEFs, and
the sign-off's own checks fail when a configuration holds other sources.

The pass found no fault in the 220.32-um arithmetic (48,540.9 um²), the
bands of about 23.9 um and the capture and transient stacks, the bus span of
163.2 um inside the core and the other pins on each edge (west 289, east
291, north 122, south 66), the M8 crossings (about 200 against 242), the
port budgets at 888.9 ps, the tap clock-gate enable path, the SLVT share,
the cell ceiling, the latency and the 16 scan chains.

Review of the metal change of the four-tap derivative
-----------------------------------------------------

Release 1.6 adds the level ``dpd_4tap_metal``, which gives ``dpd_4tap`` the
sticky full-scale flag ``CLIP`` in ``CAPTURE`` bit 2 and the ``ID`` level 3,
made on spare cells of its routed layout. It is the first metal change that
uses a spare flop. One pass that had only the requirements, the plan and the
documents of the released design looked for faults in ordinary operation, at
limits and mode changes, and against the level's budgets. The plan was fixed
as the table states.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - F1
     - The metal stage finds changed endpoints by 2,048 weighted random
       patterns, and the ``ID`` read select of ``dpd_metal`` showed a
       difference in only 2 of them. A read of ``CAPTURE`` (0x18) with the
       flag at 1 needs about ten input bits at 0 and five at 1, about 0.02
       expected hits. Read data bit 2 would then most likely keep its old
       logic, and ``CLIP`` would read 0 at all times without stopping the
       stage. Bit 8 of ``ID`` is missed about one time in seven.
     - high
     - The level's metal settings
       (``derivative/tap4_metal/metal_settings.tcl``) name the changed
       endpoints (the flag's next state and read data bits 2 and 8), and
       the stage takes them as changed whatever the patterns show. The list
       is empty for ``dpd_metal``, which rebuilds bit for bit.
     - the equivalence run of the routed netlist against the patched RTL
       (``make tap4m-equiv``); the bench's flag monitor and the ``CLIP``
       cases of ``test=regs``, also on the routed netlist (sign-off
       ``gatesim``)
   * - F2
     - The planned 40 to 50 gates undercount the change. The full-scale
       compare reduces 33 register outputs, and a spare group offers only a
       few cells that reduce. With the read and clear decodes, the ``ID``
       bit, repeaters and hold buffers the change takes about 60 to 80
       cells over eight to ten groups, against the seven groups within
       reach of the DAC port registers. Those registers lie about 200 um of
       route from the read data registers, whose margin the single ``ID``
       select of ``dpd_metal`` nearly used up.
     - medium
     - The spare budget is derived on the group's functions, by group and
       distance, from the synthesized difference before the metal stage
       runs, and it decides the form of the compare and the flop chosen.
       The set, DAC port, clear and read paths are each timed at SS and FF,
       the read path against the base's margin on the read data registers,
       with spare buffers for hold and repeaters where a leg needs them.
     - the spare budget and the metal stage's timing in
       ``runs/metal_4tap.rst``
   * - F3
     - ``CLIP`` cannot screen a capture. A write of 0x5 or 0x4 while a
       capture runs is ignored as a start but clears the flag, so a
       full-scale entry already stored is lost to it. Samples before the
       first entry and after the last also set it.
     - medium
     - The specification states that ``CLIP`` covers the time since the
       last clear and serves the gain check between captures, and that
       firmware screens a capture by its stored samples, which are the DAC
       values. The interface's table of meeting requests gains a clear
       while a capture runs.
     - the specification (Full-scale flag of ``dpd_4tap_metal``); the
       ``CLIP`` cases of ``test=regs``: a clear while a capture runs
   * - F4
     - The specification's firmware rule for the early mark names levels 1
       and 2 only, so firmware written to it has no rule for the level
       field 3 of ``dpd_4tap_metal``, which keeps the mark.
     - low
     - Level 3 is level 2 with ``CLIP``, and the rule applies at level 2
       and above.
     - the specification's rule (Capture, Early mark); ``test=regs``:
       ``ID`` read at the level (0x44500304)

The pass reported these four faults and no others. It did not list what it
found sound, so the resets, scan shift and the frozen table rest on the bench
and the level's sign-off rather than on this review.
