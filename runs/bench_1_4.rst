Testbench of release 1.4
========================

Release 1.4 adds the three-tap derivative ``dpd_3tap``. The testbench takes
its tap count from the model, so the register run (``+test=regs +seed=8``)
now checks the regions of the absent taps, and the register and reset runs no
longer address tap 3. The mutant survivors of the release run of 1.3 were
worked through at every level. No sequence at the ports that the
specification allows shows any of them, so no run was added for them, and the
equivalence checker gave no answer on the two that it was run on.

Register run at three taps
--------------------------

At three taps the regions of taps 3 and 4 (0x13000 to 0x14FFF) are unmapped
and take DECERR with read data 0, as every unmapped address does. The bench
checked the first and last word of the tap 3 region only, so a decode that
aliased the tap 4 region onto a live tap would have passed. The register run
now writes known words into the first and last word of every live tap, then
writes and reads the first and last word of each absent tap region from
``NUM_TAPS`` to 4, each expecting DECERR and read data 0, and then reads the
live words back. At five taps the absent-region part is empty and the
read-back remains.

Before the change the bench did not pass at ``dpd_3tap``. The register run
presented a table write together with a read on taps 0 to 3, and the reset
run wrote a table word of tap 3 in the first cycle after the AXI reset, both
at an address that is unmapped at three taps::

    ERROR cycle 15013 slot 14987: write presented with a read: response 11, expected 00
    ERROR cycle 26487 slot 26461: write in the first cycle after the axi reset: response 11, expected 00

The first now takes its tap modulo ``NUM_TAPS`` and the second tap
``NUM_TAPS`` - 2, which at five taps are the taps used before.

A copy of the ``dpd_3tap`` tree whose AXI decode compares only bits 13:12 of
the tap index, so that tap 4 aliases onto tap 0, fails the register run in the
simulator with 8 errors::

    ERROR cycle 15769 slot 15743: write to absent tap 4 at 14000: response 00, expected 11
    ERROR cycle 15841 slot 15815: table word 10000 reads a5ff0040, expected 5a000000 (shadow bank 1, byte mask ffffffff)

Both bench patches were regenerated with ``diff -u`` for the moved context,
and every run passes at every level. The runs of a level take 8.5 s
(``dpd_3tap``) to 21.3 s (``dpd_eco``) together in Verilator, against 40 s.

Mutants
-------

The final bench was run with ``--only lock,design,bench,mutants,coverage`` at
each level, each into its own folder. Every check passed at every level.

=============  ========================  ===========  ===========  ==========
level          run folder                all          control      coverage
=============  ========================  ===========  ===========  ==========
``dpd``        ``build/signoff/          29 of 30     19 of 20     99.76% /
               bench-dpd``                                         99.65%
``dpd_eco``    ``build/signoff/          29 of 30     19 of 20     99.76% /
               bench-eco``                                         99.65%
``dpd_metal``  ``build/signoff/          29 of 30     19 of 20     99.76% /
               bench-metal``                                       99.65%
``dpd_1g25``   ``build/signoff/          29 of 30     18 of 20     99.77% /
               bench-1g25``                                        99.67%
``dpd_3tap``   ``build/signoff/          29 of 30     19 of 20     99.76% /
               bench-3tap``                                        99.65%
=============  ========================  ===========  ===========  ==========

Coverage is given as lines and branches. The survivors are these:

=============  ======  =======  ===================================  =====================
level          mutant  draw     place                                change
=============  ======  =======  ===================================  =====================
``dpd``        1       all      ``dpd_tap.sv:123``, tap 2            no reset of
                                                                     ``tables_31``
``dpd``        108     control  ``dpd_transient.sv:317``             ``fw_bank`` loads
                                                                     without an access
``dpd_eco``    1       all      ``dpd_tap.sv:123``, tap 2            as at ``dpd``
``dpd_eco``    108     control  ``dpd_transient.sv:337``             as at ``dpd``
``dpd_metal``  1       all      ``dpd_tap.sv:123``, tap 2            as at ``dpd``
``dpd_metal``  108     control  ``dpd_transient.sv:341``             as at ``dpd``
``dpd_1g25``   6       all      ``dpd_predistorter.sv:81``           ``bin_history[3]``
                                                                     shifts in reset
``dpd_1g25``   90      control  ``dpd_predistorter.sv:99``           ``sample_history[4]``
                                                                     shifts in reset
``dpd_1g25``   110     control  ``dpd_transient.sv:409``             as 108 at ``dpd``
``dpd_3tap``   1       all      ``dpd_tap.sv:123``, tap 2            as at ``dpd``
``dpd_3tap``   109     control  ``dpd_transient.sv:341``             as 108 at ``dpd``
=============  ======  =======  ===================================  =====================

Mutant 1 was set aside by the sign-off command at ``dpd_1g25``, as in the
release run of 1.3, and survives at the other four levels, ``dpd`` included.
The command decides such a mutant by a proof of about a minute, and its
verdict on mutant 1 has varied between runs of the same RTL and bench.

Mutant 108 (110 and 109)
~~~~~~~~~~~~~~~~~~~~~~~~

``fw_bank`` selects the ping or pong output registers for a firmware read of
the transient table, and the register unit takes that word at the fourth edge
after the access starts. ``tbl_bank`` is loaded with the shadow bank only when
a table access starts, and by core reset, which clears ``fw_bank`` as well.
No access starts while one runs, a swap only changes the bank that the next
access loads, and an access that waits for the swap window loads the bank
when it starts. The design loads ``fw_bank`` at the edge that ends the cycle
of ``tbl_ce``, and the mutant at every edge that ends a cycle without it, so
both hold the same ``tbl_bank`` in the cycle in which the word is taken.
Swaps, firmware accesses and core resets at those edges therefore give the
same reads, writes and responses. The load condition of
``u_transient.fw_bank`` serves no function.

Mutant 1
~~~~~~~~

Without its reset, ``tables_31`` of tap 2 takes ``tables_30`` at the first
edge of a core reset, so the gain register of the next edge may take the
table word where the design takes the gain of the tables not in use. That
slot's valid bit was cleared by the first edge, and the DAC port and the
capture copy take zero for the data of an empty slot. From the second edge of
the reset on, ``tables_30`` is 0 in both. A core reset lasts
at least four edges when ``rst_n`` is low for the 8 cycles that the
specification asks, and even a core reset of one edge shows nothing. The reset
of ``tables_31`` serves no function.

Mutants 6 and 90 of ``dpd_1g25``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutated netlist of the sign-off run shows that these do not start a reset
loop at index 0. Each sets the enable of one shift of a tap delay line during
core reset (``bin_history[3]`` for 6, ``sample_history[4]`` for 90), so that
element takes its predecessor instead of zero at a reset edge. The
predecessor is zero from the first reset edge, so after a core reset of two
edges or more both lines hold what the design holds. Under a core reset of
one edge, mutant 6 leaves a stale bin with a zero sample in tap 3 and changes
no product. Mutant 90 leaves a stale sample in tap 4, which shows in the
first four samples when a swap puts the tables in use at sample 0 and the
tap 4 word of bin 0 is not zero. That needs ``rst_n`` low for fewer than 8
cycles, which the specification rules out. No proof was run on these two,
and they stay listed.

Equivalence checks
------------------

``tools/mutant_equiv.sh`` checks the design's RTL against a synthesized copy
with the mutant. Mutant 108 was checked at ``dpd`` on the whole top, and with
every unit but ``dpd_regs`` and ``dpd_transient`` cut out, in some runs the
multipliers too. Mutant 1 was checked with every unit but the predistorter
and the transient unit cut out, the mutant on tap 2 alone. The job keys
varied as the table gives, and none of the runs ended with a proof:

=======  =========================  ========  ===========================  =========  =========
mutant   units kept                 mode      other keys                   budget     exit
=======  =========================  ========  ===========================  =========  =========
108      all                        reset                                  2,400 s    2
108      regs, transient            reset                                  1,800 s    stopped
108      regs, transient            reset     unset registers coupled      1,800 s    stopped
108      regs, transient            reset     unset registers chosen       1,800 s    2
                                              after reset
108      regs, transient, without   reset     unset registers chosen       1,800 s    2
         multipliers                          after reset
108      regs, transient, without   replace   ``scan_en`` held at 0        1,800 s    2
         multipliers
108      regs, transient, without   replace   the job of the script        1,200 s    2
         multipliers
1        predistorter, transient    reset                                  1,800 s    2
1        predistorter, transient    replace   ``scan_en`` held at 0        1,800 s    2
=======  =========================  ========  ===========================  =========  =========

The two runs marked stopped were ended after about 1,000 s and 900 s to free
the cores for the others.

Each run of exit 2 reports that no relation between the registers was found.
The relation needed holds only in some cycles of an access or of a reset
(``fw_bank`` equal to ``tbl_bank`` from the third edge of a transient access,
the tap data equal wherever the slot is valid), and the search did not find
it within these budgets. The last run of mutant 108, from the script's own
job, leaves one point that differs with the registers paired, the data input
of ``u_transient.fw_bank``, and reports that no run was found in which the
two designs part::

    diagnosis: points that differ, with registers paired by name or behaviour (1): _897_[0]:data
    diagnosis: no trace: no run was found that reaches a case in which the designs part
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 957 s

The same job with ``fw_bank`` loading the inverted bank, a change that
firmware reads do show, ends as not equivalent in 12 s, with the first
difference on the write data of a table read-modify-write::

    Found difference for PO: $box.module:dpd_predistorter__8012f6deac17bdfa.tbl_wdata[60] (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)

Mutants 1 and 108 (110, 109) stay listed as survivors with the argument
above. The two pieces of logic named there stand as findings, argued from the
RTL and not proved. The bars hold at every level with the survivors.

Not checked
-----------

The proofs were not run at ``dpd_eco``, ``dpd_metal``, ``dpd_1g25`` or
``dpd_3tap``, where the same lines survive with the same surroundings, nor on
mutants 6 and 90. The gate-level runs of the bench (``gatesim``) were not
repeated here.
