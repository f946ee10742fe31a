=====================================================
Partition run c12: c11 with hold pads in its ECO
=====================================================

Run c12 is run c11 (c10's placement, each gate's registers grouped by side
of the SRAMs, `channel_c10`_) from its detailed route on, with the ECO stage
of commit 4554cf2. It closes c11's sign-off miss and keeps c11's tree.

The cause of c11's miss
-----------------------

c11's sign-off failed by 1.6 ps of FF hold on ``scan_in[0]`` to
``u_link/sum_valid``'s scan input, and both ECO rounds had left that endpoint
under their 12 ps hold margin with "Unable to repair all hold checks within
margin". A session on c11's routed database with the ECO's extraction read
the path at 71.6 ps of SS setup and -0.43 ps of FF hold, so setup left room.
With ``-allow_setup_violations`` the repair fixed the endpoint with one cell::

    52.30  197.47 v hold6999/Y (HB4xp67_ASAP7_75t_R)
           57.10   slack (MET)                         (hold, FF)
    u_link/sum_valid$_SDFF_PN0_/SI  1221.93 1286.76  -64.84 (VIOLATED)   (setup, SS)

The repair inserts only its one hold buffer, the slowest for its area, and
inserts nothing where that buffer alone would break setup; the endpoint needed
12.4 ps at FF.

The fix
-------

``pad_hold_misses`` (``flow/common/eco.tcl``), called after the hold repair
in the partition's ECO: each endpoint still under the hold margin at FF gets a
``BUFx2_ASAP7_75t_R`` in front of it, one at a time, up to four, while the SS
setup slack through the new buffer stays at or above 10 ps; a buffer that
would leave less is taken out again and logged (FLW-9061). On c11's ECO'd
database it added 20 pads and left no endpoint under 12 ps (session reading:
FF hold +12.0 ps, SS setup 6.2 ps; the 10 ps floor was added after that
trial).

The run
-------

``make channel-abstract`` in the build folder that held c11's databases, the
routed database restored from ``5_route_pre_eco.odb`` by hand (the ECO rule
copies ``5_route.odb`` over it before it starts, so a rerun of the ECO alone
would start from the last ECO's result). The ECO's rounds::

    [INFO FLW-9031] before the ECO, ss: setup WNS 18.0 ps TNS 0.0 ps, hold WNS 23.3 ps TNS 0.0 ps
    [INFO FLW-9031] before the ECO, ff: setup WNS 138.4 ps TNS 0.0 ps, hold WNS 1.0 ps TNS 0.0 ps
    [INFO RSZ-0032] Inserted 309 hold buffers.
    [INFO FLW-9062] 12 hold pads (BUFx2_ASAP7_75t_R) added; 6 endpoints left under the 12 ps margin: ...
    [INFO FLW-9031] after the ECO, ss: setup WNS 5.5 ps TNS 0.0 ps, hold WNS 23.5 ps TNS 0.0 ps
    [INFO FLW-9031] after the ECO, ff: setup WNS 130.1 ps TNS 0.0 ps, hold WNS 6.8 ps TNS 0.0 ps
    (second round)
    [INFO RSZ-0032] Inserted 63 hold buffers.
    [INFO FLW-9062] 0 hold pads (BUFx2_ASAP7_75t_R) added; 8 endpoints left under the 12 ps margin: {marker_in[3]$_DFF_P_/D 6.6} ...
    [INFO FLW-9031] after the ECO, ss: setup WNS 4.3 ps TNS 0.0 ps, hold WNS 22.2 ps TNS 0.0 ps
    [INFO FLW-9031] after the ECO, ff: setup WNS 129.2 ps TNS 0.0 ps, hold WNS 7.6 ps TNS 0.0 ps

The endpoints left under the margin are link inputs (``mark_in``,
``cfg_wdata``) whose pads would have left less than 10 ps of SS setup; all
hold at +6.6 ps or more. The abstract's LEF is byte for byte c10's; the
port-register insertion at SS is 260.2 ps (c10 263.7 ps).

Sign-off
--------

``make signoff-channel`` (sign-off 1.6d, ``-j 6``), at commit 35ce214::

    SIGNOFF PASS psr_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS   0.003753 ns (at least 0), scan_in[2] to u_config/address[0]$_DFF_P_/SI
    hold/func/FF    0.007322 ns (at least 0), mark_in[3] to marker_in[3]$_DFF_P_/D
    drop/VDD        0.30471 % (at most 1), 2.13 mV at psr_sram_clock_1 (96.768, 100.17)
    drop/VSS        0.292 % (at most 1), 2.04 mV at psr_sram_clock_1 (96.768, 99.9)

The worst setup path is a scan input: the pads sit on the scan paths, which
the functional mode times through the scan input at the 720 ps link budget.

Own scripts
-----------

``make -k -j2 measure-clocks-psr_channel measure-hold-area-psr_channel
measure-vt-share-psr_channel``, ``make scan-shift SCAN_LEVEL=psr_channel``,
``make fourstate`` with c12's netlist and the floorplan check, on c12's final
database:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - c10
     - c12
     - Limit
   * - register skew, SS
     - 114.3 ps
     - **72.6 ps**
     - 100 ps
   * - insertion, SS (registers)
     - 240.6 to 354.9 ps
     - 243.5 to 316.0 ps
     - 600 ps
   * - setup / hold at sign-off
     - +12.7 / +1.4 ps
     - +3.8 / +7.3 ps
     - 0
   * - hold buffer area
     - 9.45%
     - 8.74%
     - 10%
   * - SLVT share
     - 22.0%
     - 22.0%
     - 25%
   * - utilization
     - 55.4%
     - 55.1%
     - 52 to 56%
   * - IR drop VDD / VSS
     - 0.32 / 0.33%
     - 0.30 / 0.29%
     - 1%
   * - power (TT, workload)
     - 19.59 mW
     - 19.61 mW
     -
   * - scan shift (Icarus)
     - pass
     - pass, 4 chains, 2,380 shift cycles
     -
   * - four-state, RTL and with the netlist
     - not run on c10
     - pass, pass (1,236 cycles)
     -
   * - floorplan check
     - pass
     - pass
     -

c12 is the partition of record from this run on.

.. _channel_c10: channel_c10.rst
