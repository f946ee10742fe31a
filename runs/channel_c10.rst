=======================================================================
Partition runs c10 and c11: budgets from t15, gated trees on one side
=======================================================================

Run t15's budget table broke three of the partition's port budgets in
``func`` at SS while sign-off and flat timing were met (`top_t15`_): the top
used 693.7 ps of a 640 ps link input (``u_ch1/cfg_wdata[0]``), 659.5 ps of a
scan input (``u_ch3/scan_in[3]``) and 617.7 ps of a 600 ps scan output
(``u_ch3/scan_out[2]``), and the samples' 620 ps to within 0.05 ps. Run c10
closes the partition again on budgets written from those figures; run c11 is
c10 from the tree stage on, with the tree changed where c10's own clock report
missed.

Budgets and the flow's view of them
-----------------------------------

``constraints/psr_channel_common.tcl`` and ``signoff/psr_channel.toml``
(commit da2e8ca), with the reasons in the SDC:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group, max
     - c8, c9
     - t15 used
     - c10
   * - link and scan inputs
     - 640 ps
     - 693.7 ps
     - 720 ps
   * - samples
     - 620 ps
     - 620.0 ps
     - 650 ps
   * - scan outputs (a group of their own)
     - 600 ps
     - 617.7 ps
     - 650 ps
   * - link outputs
     - 600 ps
     - 273.7 ps
     - 600 ps

The min budgets stay (-10 ps in, -60 ps out). The top's flow times the
boundary paths through the partition's view and stops at zero slack, so it
used whatever room the partition had inside: c9 has 53.9 ps of room against
its 640 ps on ``cfg_wdata[0]``'s falling edge, and t15 (c8) used 53.7 ps over
the budget there. The view session now writes, beside the plain view, a
budget view at SS (``abstract/budget/psr_channel_ss.lib``) whose setup and
clock-to-output arcs also take the partition's setup slack against its own
budgets at each edge when positive (commit a40aa43); the top's flow reads it
(``flow/psr_top/sources.mk``), and sign-off, flat timing and the hand-off keep
the plain view. On c9's final database: all 666 edges have room, up to
204.2 ps (``sum_data[114]`` falling, a link output against 600 ps); the setup
arcs of ``cfg_wdata[0]`` go from -0.27 / 20.79 ps to 74.68 / 74.68 ps (rise /
fall). The session stops on an unparsed slack line (seen with an edited file:
FLW-9053), a missing file, no slack, or a slack that met no arc.

Run c10
-------

From synthesis, ``make channel-abstract`` at 6 threads in a second checkout,
started at commit da2e8ca (its view sessions ran with the scripts of a40aa43,
committed before that stage began), then the whole sign-off::

    SIGNOFF PASS psr_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(the lock is compared in the project's own checkout; run there with
``--only lock`` it passes). The ECO's own reading after its second round was
-1.8 ps of FF hold on ``marker_in[14]``; sign-off read +1.4 ps.

Own scripts on c10's final database: register skew **114.3 ps** at SS
(miss; ``u_product/curr_square[55]`` at 240.6 ps to ``u_ring/hold[250]`` at
354.9 ps), hold buffers 9.45%, SLVT 22.0%, scan shift of the 4 chains passes
(Icarus, 2,380 cycles, 151 s).

Cause of the skew: the placer put ``u_ring``'s clock gate (``u_ring/_1257_``)
at (58.8, 21.3) um, west of the SRAMs; the gate's 144 registers outside the
SRAM channel lie west of the SRAMs and under them (x 59.6 to 98.9 um), so the
builder's H centre for them fell over ``u_ring/u_high`` and its buffers, and
the gate with them, were legalised at x = 89.3 um in the channel. All 16
leaves stood there, 23 to 37 um from their registers, and the tree stage gave
114 of those registers a buffer of their own (about 50 ps each). In c9, whose
registers lay on one side, 19 registers had one. A first change (commit
31dff85: a gate that stands in the channel moves to the registers that stay
with it) moved ``u_normalize``'s gate only, and left 128 such buffers, since
``u_ring``'s gate stood outside the channel until the builder moved it; that
run was stopped at the global route.

Run c11
-------

The tree stage groups each gate's registers by side of the SRAMs (west,
east, south, north); the largest group stays with the gate, which moves among
them if it stands elsewhere, and each other group gets a copy of the gate at
its centroid (commit 8bfc0fc, ``flow/psr_channel/pre_cts.tcl``). On c10's
placement it made seven copies (``u_ring``'s 16 registers under the SRAMs,
``u_record``'s 48 under and 18 above them, and four gates' groups north of
the SRAMs), and 11 registers got a buffer of their own, against 128.

``make channel-abstract`` from the tree stage at 6 threads, beside run t17.
Its own clock report on the final database: register skew **73.0 ps** at SS
(``u_align/data_pipe[664]`` to ``u_normalize/g_divider[3].remainder[17]`` at
316.3 ps; c10 114.3 ps, c9 62.1 ps). The budget view took room on all 666
edges, up to 207.3 ps. Sign-off (``-j 5``)::

    fail hold/func/FF: -0.001573 ns (at least 0), scan_in[0] to u_link/sum_valid$_SDFF_PN0_/SI; 1 of 9544 endpoints miss, by 0.001573 ns in all

the same in ``shift`` and ``capture``: ``SIGNOFF FAIL psr_channel: 26
passed; failed: slack``. The ECO's own
reading after its second round was -0.6 ps there; its hold repair reports
"Unable to repair all hold checks within margin" on that endpoint, whose
register is clocked 30 ps after the mean at FF, behind two hold buffers from
the input. A third ECO round, run by hand, left -0.4 ps by its own reading;
it was not signed off. The cause of the repair's refusal is not read yet.

So c10 stays the partition of record (SIGNOFF PASS, register skew 114.3 ps,
a listed miss), and the top's run t17 is built and signed off on its views;
c11's databases are kept outside the build folder for the next run.

.. _top_t15: top_t15.rst
