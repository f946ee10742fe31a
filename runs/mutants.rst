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

The channel's survivor, ``rtl/psr_edge.sv:57: '!below_low[lane]' stuck at 1``
(the hysteresis never falls once high within the word's lane chain), has no
better test yet and is listed as a miss.

Coverage of the top's 12 runs: 99.7% of lines and 99.6% of branches. The
workload run prints ``FIGURE lanes 4``, ``FIGURE gsps_per_channel 4`` and
``FIGURE summaries_lost 0``; the first version of the figure read 3.997,
because its window ended in the middle of a word, and now spans a whole
number of clocks on every channel.
