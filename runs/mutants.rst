========================
Bench, coverage, mutants
========================

The sign-off command's function checks on the RTL, each run at 3 or 4
threads under ``signoff run --only``.

The first mutant run on the top (10 bench runs, 459 s at 4 threads) passed
the bars but left three survivors::

    survivor 12 (all): rtl/psr_merge.sv:149: u_merge.g_order[3].head_age[44] inverted in 'head_age >= BOUND'
    survivor 16 (all): rtl/psr_timestamp.sv:8: u_ch0.u_timestamp.count[24] stuck at 0
    survivor 31 (all): rtl/psr_accum.sv:58: ... '{12{wins[lane]}} & value[lane]' bit 6 stuck at 0

The merge mutant emits one slot's head without waiting for the others.
Summaries reach the merge a fixed 49 clocks after their close, so they always
arrive in order, and the mutant changes only when a head leaves. The new run
``+test=order`` runs one channel at a time, so that every head waits for the
full 192-clock bound, and lands a ``HIST_CLEAR`` between the latest arrival
and the bound, which an early head does not survive. The peak mutant showed
that the peaks of the cases never set some bits in some lanes; ``+test=peaks``
puts spikes of random size in every lane of the opening and closing words.
The timestamp mutant is caught since the counter starts at -6, so its upper
bits toggle at once. A fourth survivor of a later draw, the holdoff counter's
top bit in channel 1, is caught by longer holdoffs on channels 1 and 2 in
``+test=gaps``.

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Mutants caught, all
     - Mutants caught, control
     - Survivors
   * - top, first draw
     - 10
     - passed the bar
     - passed the bar
     - 3
   * - top, after the new runs
     - 12
     - 30 of 30
     - 20 of 20
     - 0
   * - channel (through the top's bench)
     - 10
     - passed the bar
     - passed the bar
     - 1
   * - channel, after the new edges phase
     - 12
     - 30 of 30
     - 20 of 20
     - 0

The channel's survivor, ``rtl/psr_edge.sv:57: '!below_low[lane]' stuck at 1``,
keeps the detector high once it has risen in one lane (the draw hit lane 3).
No case ever dipped below ``th_lo`` in a single lane and rose again at once, so
a later lane always made the fall. ``+test=edges`` now has a 520-clock phase on
channel 0 with a square wave of 129 samples, 128 at +600 and one at -600
against thresholds of +400 and -400, so the dip walks one lane per cycle and
every lane gets it three or four times; each rise is a marker, 32 or 33 clocks
apart. The model, with the fall blocked in one lane, loses three or four of
channel 0's records for each lane, and a model test holds that. On the RTL the
mutant now fails ``test=edges`` with "channel 0 RECORDS: expected 181, got
177". Channel figures at 2 threads (``signoff run --only bench,mutants``):
bench 75 s, mutants 265 s. Only lane 3 was drawn on the RTL; lanes 0 to 2 are
covered by the model test only.

Coverage of the top's 12 runs: 99.7% of lines and 99.6% of branches. The
workload run prints ``FIGURE lanes 4``, ``FIGURE gsps_per_channel 4`` and
``FIGURE summaries_lost 0``; the first version of the figure read 3.997,
because its window ended in the middle of a word, and now spans a whole
number of clocks on every channel.

The draws at ``--seed 1``, ``2`` and ``3`` after release 1.0, the tests
that catch their survivors and the mutants shown equivalent are recorded in
`release_1_0_1`_.

.. _release_1_0_1: release_1_0_1.rst
