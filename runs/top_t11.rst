Top run t11: sample pins where rows are, and a hold session in the test modes
=============================================================================

Run t9 was signed off open on three counts: SS setup on the sample inputs of
``u_ch0`` and ``u_ch1`` (-50.1 ps), hold on one scan path at FF (-10.7 ps) and
on ``s_axi_araddr`` in the test modes at SS (-10.3 ps), and one pin over the
slew limit. Run t11 takes each of them at its cause, from the floorplan on,
with the partition views of run c7.

Trial t10 read again
--------------------

Trial t10 had mirrored ``u_ch0`` and ``u_ch1`` (MX) so that their sample pins
came to the south edge, and stopped in global routing on 464 overflows. The
congestion report puts all 122 of its entries in the band from y = 0 to 10 um,
at x = 90 to 130 um and 220 to 250 um, that is under the mirrored partitions'
sample pins, with sample nets as their sources::

    violation type: Horizontal congestion
        srcs: net:smp0_data[94] net:smp0_data[85] net:smp0_data[84] net:net177 net:net188
        comment: capacity:3 usage:5 overflow:2
        bbox = (124.8300, 0.5700) - (125.4000, 1.1400) on Layer -

The partition macro grid is defined for R0 instances only, so the mirrored
partitions got none (``Inserting grid: partition`` names only ``u_ch2`` and
``u_ch3`` in the floorplan log). The trial was not taken further: the
requirements ask for the same orientation for all four partitions.

Cause of the sample misses in t9
--------------------------------

The sign-off path of ``smp1_data[58]`` in t9::

    0.4000    0.9121 v input external delay
    0.0415    0.9536 v smp1_data[58] (in)
    0.0292    0.9828 v wire12879/Y (BUFx6f_ASAP7_75t_SL)
    0.0186    1.0015 v wire12878/Y (BUFx6f_ASAP7_75t_SL)
    0.0466    1.0480 v input245/Y (BUFx12f_ASAP7_75t_SL)
    0.0658    1.1138 v u_ch1/smp_data[58] (psr_channel)
   -0.1336    1.0637   library setup time
   -0.0501   slack (VIOLATED)

The port sat at x = 241 um over ``u_ch1``, its input buffer ``input245`` at
(223.9, 4.3) in the channel, as placed by ``flow/psr_top/place_repair.tcl``,
and ``wire12879`` and ``wire12878`` at (224, 65): the global route from the
port to its buffer, 17 um apart, ran 65 um north along the partition and back,
since the horizontal layers over the south edge of the partition were full
with 97 such nets. The repair on global routes then buffered the detour
(the two ``wire`` buffers first appear in ``5_1_grt.odb``; ``4_cts.odb`` has
only ``input245``). The partition pin then saw 200 ps of slew.

Fix
---

* ``flow/psr_top/floorplan.tcl``: channel 0's sample pins stand in the west
  band just west of ``u_ch0`` (x = 86.7 to 99.0 um, every second M7 track),
  channel 1's in the channel between ``u_ch0`` and ``u_ch1`` (x = 219.0 to
  225.1 um, every M7 track). Each input buffer stands at its pin, and the net
  runs in the band or channel, where repeaters can stand. The westmost pin
  takes the eastmost partition pin.
* ``flow/psr_top/hold.tcl`` and ``flow/psr_top/hold_test.sdc``: a session at
  both corners in the test modes (``test_mode`` at 1, ``scan_en`` free), after
  the fast session on global routes. The functional views cannot see the AXI
  flops clocked on ``clk`` through the open gate.
* ``PSR_HOLD_MARGIN_VIEW`` from 8 to 16 ps, for the drift from global to
  detailed routes seen on the scan path out of ``u_clock_reset.core_stage_n``.
* ``repair_design -slew_margin`` on global routes from 20% to 30%.

The trial of the test session on t9's global-route database (before its own
sessions) found 2,506 endpoints with hold misses in the test view at FF
(-39.5 ps) and left +16.1 ps at SS and +13.4 ps at FF.

Placement and global route
--------------------------

Every sample port of channels 0 and 1 now drives its BUFx12f at the pin, and
the buffer drives the partition pin (``5_1_grt.odb``)::

    smp1_data[58] port (221.312,0.0) -> input245:BUFx12f_ASAP7_75t_L@(220.752,5.13) -> u_ch1
    smp0_data[29] port (95.104,0.0) -> input116:BUFx12f_ASAP7_75t_L@(92.772,2.97) -> u_ch0

Global route had no overflow (M2 19.9%, M3 26.0%, M6 5.4%, M7 1.3%). The
stage and its sessions::

    [INFO FLW-0871] global route, slow: setup WNS -87.5 ps TNS -8826.9 ps, hold WNS -71.0 ps TNS -4052.8 ps
    [INFO FLW-0871] after repair on global routes, slow: setup WNS -12.1 ps TNS -55.1 ps, hold WNS -70.9 ps TNS -4204.5 ps
    [INFO FLW-0877] after, fast in the hold view: setup WNS -278.6 ps TNS -18793.2 ps, hold WNS -0.6 ps TNS -0.6 ps
    [INFO FLW-0877] after, slow alone: setup WNS 0.2 ps TNS 0.0 ps, hold WNS 21.6 ps TNS 0.0 ps
    [INFO FLW-0877] after, fast alone: setup WNS 236.4 ps TNS 0.0 ps, hold WNS 10.4 ps TNS 0.0 ps
    [INFO FLW-0877] after, fast in the test view: setup WNS 467.3 ps TNS 0.0 ps, hold WNS 16.0 ps TNS 0.0 ps
    [INFO FLW-0877] after, slow alone: setup WNS 0.2 ps TNS 0.0 ps, hold WNS 21.6 ps TNS 0.0 ps

On the same stage t9 had read -249.9 ps at SS before its repair and -30.8 ps
after its last session.

Partition trial: the sample inputs' hold padding
------------------------------------------------

Read on run c7 alone, on sign-off's FF parasitics, the partition's 97 sample
inputs keep 19.0 to 53.2 ps of hold slack at FF (median 33.4 ps) against a
repair margin of 12 ps, behind about ten BUFx2 each. A scratch trial (not in
the flow, and not adopted) ran the partition's ECO stage on c6's route, as c7
did, with every hold buffer on the sample inputs taken out first (959 of
them). Its hold repair put 293 buffers back, mostly HB4xp67, and the result on
the ECO's own extraction was::

    [INFO FLW-9031] after the ECO, ss: setup WNS 6.7 ps TNS 0.0 ps, hold WNS 14.7 ps TNS 0.0 ps
    [INFO FLW-9031] after the ECO, ff: setup WNS 201.1 ps TNS 0.0 ps, hold WNS 4.3 ps TNS 0.0 ps

The sample inputs then kept 29.6 to 51.2 ps at FF (median 33.8 ps), and their
SS setup slack fell: ``smp_data[65]`` +38.8 ps on the trial's extraction, against
c7's +60.1 ps on sign-off's, since an
HB4xp67 takes 40 ps at FF and 110 to 120 ps at SS. A first version of the
trial called ``remove_buffers`` with a list that it did not read, and it then
took out every buffer of the partition (6,461); the flow's version must pass
the names one by one and skip an empty list.

The padding follows from the budget and the tree, not from the repair. The
ingress registers are clocked 43 ps after the register that the budget refers
to (behind three delay buffers at FF), and the budget lets a sample arrive
45 ps before that register's clock, so a sample input needs about 100 ps of
delay at FF whatever cells give it. Clocking the ingress registers with the
reference, or a hold budget that counts the top's own input buffer and wire
(each sample net now runs 100 um or more from a BUFx12f at its pin), are the
fixes left; both need the partition closed again and the top run on its views.

Detailed route
--------------

The detailed route took 1 h 30 min at 8 threads (peak 31.6 GB) and ended with
no violation (16,660 after the first iteration, then 1,818, 1,027 and down to
0), 15 minutes longer than t9's.

Swaps on the routed top
-----------------------

A timing session on the routed database with the flow's own extraction
(``5_route.odb``, one corner and mode at a time) read::

    func SS   setup -5.1 ps (1 endpoint, u_access.response_data[27]), hold +7.8 ps
    func FF   hold +1.2 ps
    max slew  wire12422/A 335.01 ps against 320 ps

The slew pin is the input of a repeater at (95.7, 1.9) um in the west band,
driven by ``place9283``, a BUFx3 at (223.0, 4.3) um in the channel beside
``u_ch1``, over 127 um along the south edge under ``u_ch0``: the net carries
``u_ch1``'s ``sum_valid`` to the merge unit. Repair on global routes aims at
224 ps there (its 30% slew margin) on global-route parasitics, so the detailed
route took this net well past its global route's estimate.

A repair that moves or adds cells after the detailed route needs every signal
net routed again, which cost t9e 63 ps of setup. A new stage
(``flow/psr_top/eco_swap.tcl``, ``make top-swap``) only swaps cells for their
SLVT twins, which have the same outline and pins, so the route stays as it is.
The resizer's own swap (``repair_timing -sequence vt_swap``) stopped with a
segmentation fault on this database, so the script swaps the slowest cell of
the worst path itself, hold buffers aside, until every path has 5 ps, and
gives the driver of every standard-cell input within 5% of the slew limit its
SLVT twin::

    [INFO FLW-9050] -5.1 ps to u_access.response_data[27]$_DFFE_PP_/D: _48677_ AO32x1_ASAP7_75t_R to SLVT
    [INFO FLW-9050] 2.9 ps to u_access.response_data[30]$_DFFE_PP_/D: _48562_ AO32x1_ASAP7_75t_R to SLVT
    [INFO FLW-9050] 4.1 ps to u_access.response_data[26]$_DFFE_PP_/D: _48708_ AO32x1_ASAP7_75t_R to SLVT
    [INFO FLW-9051] wire12422/A 335.0 ps: driver place9283 BUFx3_ASAP7_75t_L to SLVT
    [INFO FLW-9031] after the swaps, slow: setup WNS 13.4 ps TNS 0.0 ps, hold WNS 7.8 ps TNS 0.0 ps

The slew pin came down to 323.3 ps, still 3.3 ps over: a BUFx3 has no stronger
twin of its outline. A first version of the script also swapped the drivers
of partition input pins whose slew exceeds 320 ps; sign-off judges those pins
by the partition's own limits, so the script now skips them.

On the final database, with the flow's extraction and each mode's constraints
(one corner at a time in ``func``, since the generated ``axi_clk`` mixes
corners), before sign-off:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - FF hold
   * - func
     - +13.4
     - +7.8
     - +1.2
   * - shift
     - met (10 ns)
     - +35.6
     - +14.6
   * - capture
     - met (10 ns)
     - +24.4
     - +7.3

Sign-off of run t11
-------------------

Run t11 was built by the flow of commit c5c540c. The whole sign-off run on it
(``make signoff-top``, sign-off 1.6d, with the row of open slack taken out of
``signoff/pending``) failed. Setup is met at every corner and mode, and the
other failures are these::

    FAIL  slack        49 of 54 items passed
            fail hold/func/FF: -0.000588 ns (at least 0), s_axi_araddr[5] to u_axi_slave.read_addr[5]$_DFFE_PP_/D; 2 of 23792 endpoints miss
            fail hold/shift/SS: -0.02101 ns (at least 0), s_axi_araddr[5] to u_axi_slave.read_addr[5]$_DFFE_PP_/D; 4 of 23792 endpoints miss
            fail hold/shift/TT: -0.00419 ns (at least 0), s_axi_araddr[5] to u_axi_slave.read_addr[5]$_DFFE_PP_/D; 2 of 23792 endpoints miss
            (capture as shift)
    OPEN  electrical   16 of 19 items passed
            fail slew/func/SS: 1 pins over; worst wire12422/A 0.3233 ns (at most 0.32)
    FAIL  equiv        5 of 6 items passed
            fail registers: 5 of 10954 registers' next states differ from the synthesised netlist:
            u_merge.earlier[1], u_merge.earlier[2], u_merge.earlier[3], u_merge.old_head[0], u_merge.out_ts[30]
    FAIL  gatesim      12 of 24 items passed
            fail final/test=workload: %Error: psr_link.sv:46: Assertion failed in psr_tb.dut.u_u_ch0.u_link
            (and the other eleven tests on the final netlist)
    ERROR power, ir    the workload test=workload fails on the final netlist
    FAIL  lvs          6 of 7 items passed
            fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS:
            on M2 at 84.936 16.857 um, on M2 at 70.674 60.597 um, ...
    FAIL  routing      5 of 19 items passed
            fail rules/Min_Area/M2: 25229 ...
            fail rules/Corner_Spacing/M3: 3062 ...
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  drc          2 of 7 items passed
            fail rule/V1.M2.EN.2: 36421 of 'enclosure of V1 by M2 on one side : 5nm' ...
            fail rule/M3.S.6: 2584 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    SIGNOFF FAIL psr_top (not signed off): 19 passed; failed: gatesim, equiv, rtl, routing, power, ir, drc, lvs, slack; open: electrical

The netlist is wrong and the routed database was damaged after routing, so t11
is not a run of record.

Cause of the wrong netlist. The same check on copies of the stage databases
(nets renamed as the final hook does, since Yosys stops on a net named like a
cell) passed on ``3_place.odb`` and ``4_1_htree.odb`` and failed from
``4_1_cts.odb`` on, that is in the post-tree hook. The fan-in of
``u_merge.earlier[1]`` in the two databases differs in one place::

    4_1_htree:  wire9821 BUFx16f_ASAP7_75t_R A=_00533_ Y=scan_out[16]
    4_1_cts:    wire9821 BUFx16f_ASAP7_75t_R A=_11036_ Y=scan_out[16]

``wire9821`` is a repeater that repair in placement put after
``u_merge.slot_entry[0][30]`` (``_00533_``), the last flop of chain 16 at the
time, and it drove both the ``scan_out[16]`` port and functional loads in the
merge unit. Stitching the chains again by clock leaf took any buffer on the
port's net for a port buffer and moved its input to the new last flop
(``u_clock_reset.axi_stage_n``, ``_11036_``), so the merge logic got that
flop's output. ``connect_output_port`` in ``scripts/psr_top_scan.tcl`` now
reuses a buffer only when the port is its single load, and otherwise moves the
port alone. Run t9's placement had no such repeater, and its equivalence
passed.

That first fix was not enough. Run t12, started with it, failed the same
check on its ``4_1_cts.odb``, although the fan-in of ``u_merge.earlier[1]`` was
now the same as before the restitch (``wire9821`` still took ``_00533_``). The
net that the port left kept the name ``scan_out[16]``, and in the written
netlist a net of the port's name is the port's own wire, so the merge logic and
the chain's new last flop were joined again. The same check on a copy of
t12's database with that net renamed passed::

    PASS  equiv        6 of 6 items passed, 37 s

``connect_output_port`` now renames the net that the port leaves
(``scan_out_16_logic``), and run t12 was started again from the floorplan at
commit e58e06a. Its new ``4_1_cts.odb``, renamed the same way, passed::

    PASS  equiv        6 of 6 items passed, 36 s

The routing and DRC markers come from the swap stage: it extracted parasitics on the
routed database and then wrote it, and extraction takes the routed wires'
patches out. The stage now chooses its swaps in a session that extracts and
writes only the list of swaps, and makes them in a session that reads the
routed database afresh. The wires missing from the GDS are short M2 pieces
that the conversion of the DEF joins (KLayout's reader warns "Joining path ...
because of short-edged begin or end segments" at 84789,16857 and at the
others). Run t9's GDS had none, and they are probably what the extraction left
of the patched wires; that was not checked.

The hold misses on ``s_axi_araddr[5]`` in shift and capture at SS (-21.0 ps)
are the test-view session's doing: it held both corners, and the AXI ports'
budgets, which refer to the mean register arrival, then took one corner's
arrival at both. The flow's own timing of the final database with both
corners loaded read +35.6 ps there, and the session +23.9 ps. The test
sessions now time one corner each (``test_fast``, ``test_slow``). The FF miss
in ``func`` (-0.6 ps, the same input) is drift from global to detailed routes
on a path that the FF session left at +10.4 ps, and the FF margin
(``HOLD_SLACK_MARGIN``) goes from 10 to 14 ps.

Sign-off's slack figures on t11, in ps (setup at SS, hold at each corner):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT hold
     - FF hold
   * - func
     - +13.4
     - +5.7
     - +4.5
     - -0.6
   * - shift
     - +438.1
     - -21.0
     - -4.2
     - +1.7
   * - capture
     - +438.1
     - -21.0
     - -4.2
     - +1.7

Since t11 is not a run of record, its figures were not kept in
``runs/signoff.csv``, which still holds t9's.

Measurements on t11 with c7
---------------------------

``make -k measure`` on t11's final database with sign-off's parasitics (the
function of the merge unit is wrong in this netlist, so these are figures of
the layout, not of a design that works):

.. list-table::
   :header-rows: 1

   * - Figure
     - t9
     - t11
   * - Tap spread, SS / FF (ps)
     - 7.0 / 4.9
     - 2.0 / 1.5
   * - Register skew over both levels, SS / FF (ps)
     - 97.5 / not measured
     - 76.5 / 59.7
   * - Top's own register skew, SS (ps)
     - -
     - 48.7
   * - Insertion, ``clk`` / ``axi_clk``, SS (ps)
     - 566.4 / 483.9
     - 547.4 / 484.1
   * - Boundary flops against port flops, SS / FF (ps)
     - 11.9 / 16.0
     - 4.7 / 9.8
   * - Hold buffers, top (% of cell area)
     - 3.4
     - 4.1
   * - SLVT share, top (%)
     - 4.5
     - 4.5
   * - Flat func SS setup (ps)
     - -122.9
     - -26.3 (10 endpoints)
   * - Flat func FF hold (ps)
     - -10.7
     - -0.6
   * - Flat shift and capture hold, FF (ps)
     - -5.9 / -10.7
     - +2.7 / +2.7

The IR sum could not be measured: sign-off's IR check did not run on t11.
The top's scan shift simulation flushed all 20 chains on t11's netlist
(5,556 shift cycles, 167 s), since the wrong connection sits on a functional
path and not on the chain.

The flat SS misses are all at ``u_ch1/u_ingress/data_q``, 96.6 ps better than
t9's. The top's sample paths no longer appear among sign-off's reported setup
paths at the partition pins; the path from the pin to the ingress register,
with its hold padding, was not read on t11.

Run t12 to global route
-----------------------

Run t12 (commit e58e06a, from the floorplan) reached the end of the global
route stage with no overflow. Its sessions, the test modes now one corner
each::

    [INFO FLW-0871] global route, slow: setup WNS -229.2 ps TNS -10491.8 ps, hold WNS -71.4 ps TNS -2776.9 ps
    [INFO FLW-0877] after, fast in the hold view: setup WNS -278.9 ps TNS -18793.2 ps, hold WNS -0.4 ps TNS -0.4 ps
    [INFO FLW-0877] after, slow alone: setup WNS 0.6 ps TNS 0.0 ps, hold WNS 19.1 ps TNS 0.0 ps
    [INFO FLW-0877] after, fast alone: setup WNS 234.8 ps TNS 0.0 ps, hold WNS 14.2 ps TNS 0.0 ps
    [INFO FLW-0877] after, fast in the test view: setup WNS 467.3 ps TNS 0.0 ps, hold WNS 15.1 ps TNS 0.0 ps
    [INFO FLW-0877] after, slow in the test view: setup WNS 434.2 ps TNS 0.0 ps, hold WNS 22.0 ps TNS 0.0 ps
    [INFO FLW-0877] after, slow alone: setup WNS 0.6 ps TNS 0.0 ps, hold WNS 19.1 ps TNS 0.0 ps

The detailed route, the swaps, the final stage and sign-off of t12 were not
run in this session.

Next
----

Run the top again from the floorplan with the fixes (scan restitch and the
rename of the net that the port leaves, swap stage in two sessions, test-mode
hold sessions of one corner each, FF margin 14 ps), then sign it off. For flat timing, close the partition again with
its ingress registers clocked with the budget's reference register or with a
sample hold budget that counts the top's input buffers.
