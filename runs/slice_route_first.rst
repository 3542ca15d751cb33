Slice: first detailed route and sign-off
========================================

First pass of ``rop_slice`` through every stage (RTL ``c38c27f``,
``HOLD_DEPTH`` 48, 98.328 um outline, flow of ``9c2f4ca``), then
``signoff run signoff/rop_slice.toml``.

Router and extraction::

    [INFO DRT-0199]   Number of violations = 10686.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 2263.      (iteration 2)
    [INFO DRT-0199]   Number of violations = 0.         (iteration 32)
    5_2_route 7655 s
    slack ss: setup wns -34.4 tns -495.8, hold wns 18.0 tns 0.0
    slack tt: setup wns 190.5 tns 0.0, hold wns 11.4 tns 0.0
    slack ff: setup wns 309.5 tns 0.0, hold wns 5.8 tns 0.0

Sign-off::

    FAIL  routing   fail shorts: 24 shorts: VSS to scan_in[0] on M5 at 43.440 0.044 um, ...
    FAIL  lvs       fail shorts: 2 shorts: VSS to cfg_out_data[11] to cfg_out_data[22] to chk_data[26], ...
    ERROR rtl       final.v:75975: ERROR: Cannot add cell `\reset_tree_24328' because a signal
                    with the same name was already created
    FAIL  parasitics  57 of 20603 loaded nets have no or partial parasitics: reset_tree_34319, ...
    FAIL  electrical  slew/func/SS: 33 pins over; worst _22122_/A3 0.3363 ns (at most 0.32)
    FAIL  slack     setup/func/SS: -0.034408 ns, ras_rd_row[2]$_SDFFE_PN0P_/QN to
                    u_banks.g_bank[3].u_bank.u_ram/wdata_in[47]; 80 of 8644 endpoints miss
    ERROR bench     rtl/sram_64x64.sv:13:3: Cannot find file containing module: 'fakeregfile_64x64'

Diagnosis
---------

- The pin placer keeps pins off the M5 straps but not apart from them. A
  pair of straps leaves a 72 nm gap with a track in it, and 25 pins landed
  there or on the track beside a strap, touching it.
- ``insert_buffer`` numbers the buffer and the net that it is given alike,
  so the reset tree had an instance and a net of one name. Verilog readers
  refuse that, and the SPEF's nets did not map back.
- Extraction read the bank write paths 40 ps slower than the global-route
  estimate, and slews 5% higher. The worst path starts at ``ras_rd_row``,
  an SDFHx1 that drives 12.7 fF in 132 ps, because the flow barred every
  larger scan flop, and ends on a 43 fF net from the street to bank 3.
- The bench around the slice also instantiates the top's map SRAM, which
  the configuration did not name.
- Detailed routing took 2 h 8 min, most of it in the first three iterations,
  with the M2 end-of-line keep-outs (634) and M3 spacing (345) in the east
  half, where placement and repair packed the cells to 70 to 90% of a 5 um
  tile against 25 to 50% in the bank channels.

Fix
---

Pins are excluded from each strap pair and a track either side, and the pin
stage fails on a pin closer to a strap than the M5 spacing. The reset tree's
buffers and nets have different names. SDFHx2 to SDFHx4 are allowed from the
clock-tree repair on. Global-route repair aims 40 ps above zero for setup
and 20% inside the slew and capacitance limits. ``fakeregfile_64x64`` has
its ``[[macro]]`` entry. The density in the east half was left for a later
run.

============================  =========================
figure                        first route
============================  =========================
router violations, time       0, 7,655 s
setup WNS / TNS at SS         -34.4 ps / -495.8 ps
hold WNS at FF / TT / SS      +5.8 / +11.4 / +18.0 ps
slew misses at SS             33 pins, worst 336 ps
cells, area                   20,603 nets, 5,504 um2
============================  =========================
