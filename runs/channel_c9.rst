=====================================================
Partition run c9: clock entries in the SRAM channel
=====================================================

Run c8 signed off, but our own clock report read 101.6 ps of register skew at
SS against 100 ps (``u_accum/step_next[1]`` at 236.1 ps to
``u_ring/hold[221]`` at 337.8 ps). Run c9 is c8 from the tree stage on, with
the tree stage changed (commit 57e7382). Synthesis, floorplan and placement
are c8's.

Cause
-----

The late registers are those of ``u_ring``'s hold register behind its clock
gate ``u_ring/_1257_`` (an ICGx1). The gate stands at (67.3, 33.5) um, just west
of ``u_ring/u_high`` (x 70.4 to 87.1 um, y 16.5 to 100.5 um). Of its 256
registers, 119 stand in the 12 um channel between the two SRAMs, next to the
pins of ``u_ring/u_low``, and 137 west and south of ``u_high``. The builder
put the gated branch's root buffer at (89.3, 34.0), in the channel, and its two
level-1 buffers there too, each driving leaves on both sides (43 and 47 um
nets).

The partition routes on M2 to M5. The SRAM blocks M1 to M4, and M5 runs north
to south, so no wire crosses an SRAM from west to east: it goes round one of
its ends. The gate's 22.5 um net was routed 59.1 um (37.0 um on M5, 21.5 um on
M4), and the level-1 nets went round again to the west leaves. The estimates
before routing do not see this. On c8's final database (its extraction, SS, with
OCV) the path to ``u_ring/hold[221]`` reads::

     1    8.6  135.3   73.8  212.1 ^ u_ring/_1257_/GCLK (ICGx1_ASAP7_75t_R)
     2    3.9   19.6   56.7  268.8 ^ clkbuf_0_u_ring/_0755_/Y (BUFx12_ASAP7_75t_L)
     7   23.5   33.0   35.2  304.0 ^ clkbuf_1_1__f_u_ring/_0755_/Y (BUFx12_ASAP7_75t_L)
    20   14.5   26.3   62.1  366.1 ^ clkbuf_leaf_2_u_ring/_0755_/Y (BUFx12_ASAP7_75t_L)

The branch's registers came at 286 to 295 ps on placement parasitics, 358 to
389 ps on global routes and 310 to 338 ps in the final database. Four other
gates and ``clk`` itself also had registers in the channel: 23 of
``u_normalize``'s third gate, 10 of ``u_record``, 5 of ``u_accum`` and 13 on
``clk`` (``u_normalize/g_divider[3].remainder``, at 284 to 306 ps in c8).

Fix
---

Before the tree is built, ``flow/psr_channel/pre_cts.tcl`` gives every gate
with registers both in the channel and outside it a copy of itself among the
channel's registers (``clock_gate_channel_0`` to ``_3``), and the channel's
registers on ``clk`` a BUFx12 of their own (``clock_buffer_channel``). Each
side then has a short tree of its own, and one wire goes round the SRAM, on the
copy's clock input. The tree stage also does what the ECO did for the clock:
registers hung on an upper tree net move to a leaf (1 in c9), and registers
more than 20 um from their leaf get a buffer beside them (19 in c9, as in c8's
ECO), so that the tree stage's hold repair sees those clocks with parasitics.

Trials
------

The tree stage ran on c8's placed database in a scratch folder. Skew is our
own measure at SS: on placement parasitics, and on a global route of the
tree stage's result without that stage's repair.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 12 14

   * - Tree
     - Skew, placement
     - Skew, global routes
     - Delay buffers
     - Mean arrival
   * - c8
     - 83.1 ps
     - 155.1 ps
     - 10
     - 299.0 ps
   * - gate copies in the channel
     - 66.2 ps
     - 97.4 ps
     - 17
     - 308.5 ps
   * - one buffer in the channel feeding the copies and the ``clk`` registers
     - stopped
     -
     - 47
     - SRAM input registers at 412 ps
   * - gate copies, a buffer for the ``clk`` registers, mixed and far sinks (c9)
     - 63.3 ps
     - 67.5 ps
     - 18
     - 306.9 ps

With one buffer feeding the copies, the copies' branches were a level deeper,
and the builder delayed every other branch to match them.

The run
-------

``make channel-final`` from the tree stage at 6 threads, then
``make signoff-channel`` (new views, then the whole sign-off run)::

    SIGNOFF PASS psr_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Figure
     - c8
     - c9
   * - register skew, SS, tree stage (placement parasitics)
     - 83.1 ps
     - 63.3 ps
   * - register skew, SS, global route database
     - 157.8 ps
     - 66.4 ps
   * - setup / hold at global route (flow)
     - +12.0 / +12.0 ps
     - +17.0 / +12.0 ps
   * - SS setup / FF hold before the ECO
     - +73.3 / +5.3 ps
     - +19.2 / +3.3 ps
   * - SS setup (sign-off)
     - +72.0 ps
     - +29.4 ps
   * - FF hold (sign-off)
     - +9.4 ps
     - +11.0 ps
   * - worst clock-pin slew at TT (sign-off, limit 60 ps)
     - 26.2 ps
     - 27.2 ps
   * - **register skew, SS (own, at most 100 ps)**
     - **101.6 ps (miss)**
     - **62.1 ps**
   * - register skew, FF (own script on the final database)
     - not measured
     - 45.4 ps
   * - insertion, SS (at most 600 ps)
     - 337.8 ps
     - 307.2 ps
   * - port register insertion in the views, SS / FF / TT
     - 240.4 / 151.9 / 183.6 ps
     - 271.2 / 167.9 / 205.0 ps
   * - hold buffers (at most 10% of cell area)
     - 8.4%
     - 8.5%
   * - SLVT share (at most 25%)
     - 22.0%
     - 22.0%
   * - cell area, utilization
     - 4,349.6 um2, 54.8%
     - 4,369.8 um2, 54.9%
   * - IR drop VDD / VSS (sign-off)
     - 0.27% / 0.29%
     - 0.32% / 0.31%
   * - scan shift, 4 chains (Icarus)
     - pass
     - pass (2,380 shift cycles, 249 s)
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The skew now runs from ``u_align/data_pipe[518]`` at 245.1 ps to
``u_accum/part_next_volt[23]`` at 307.2 ps, a register 20.1 um from its leaf
that has a buffer of its own. The hold branch of ``u_ring`` reads 260.1 to
295.7 ps west of the SRAM and 283.7 to 286.4 ps in the channel. The ECO found
no clock pin to buffer. Its first round repaired slew on the test enable of
``clock_gate_channel_2`` (329.4 ps at SS against 320 ps), whose ``scan_en``
wire goes round the SRAM, and added 382 hold buffers.

Open and weak points
--------------------

* SS setup fell from +72.0 to +29.4 ps. The worst path is a sample input,
  ``smp_data[46]`` to ``u_ingress/data_q[46]``, through nine hold buffers (FF
  hold there is now +44.9 ps). That register's leaf is at the far end of an
  86 um level-2 net of the free tree, whose wire delay does not shrink at FF,
  so it is clocked 36 ps after the FF mean (195.8 against 159.5 ps), and hold
  repair padded the input for it.
* The free tree's level-2 nets are still 62 to 130 um long, and its far leaves
  (the time stamp south of the SRAMs, the sample registers at the north-west)
  are the latest registers at FF. ``CTS_ARGS`` was left as it is.
* The partition's views changed: port register insertion is 31 ps later at SS,
  and the clock-to-output arcs of ``mark_out`` and ``sum_valid`` are up to
  115 ps longer at SS (hold cells on those outputs). The port budgets are the
  same and sign-off meets them, but no top has been built or timed flat on
  c9's views.
* The clock buffer of ``u_ring/u_low`` hangs on ``clk_regs``, the free tree's
  trunk, which makes that net 110 um long, and one leaf of the gates' tree
  stands in the channel and drives ``u_accum``'s first gate west of the SRAMs.
