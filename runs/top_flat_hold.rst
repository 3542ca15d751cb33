Top: flat hold at FF against the top's own sign-off
====================================================

On the build of ``904e9d4`` the top's sign-off passed hold at +2.7 ps at
FF, while ``make check-flat-timing`` failed hold at FF by 4.8 ps (TNS
-8.9 ps) in both modes on three paths. We read the three paths in two
``sta`` sessions on the same netlists and parasitics
(``build/checks/views``, extracted from the final databases), one flat
with both levels' netlists and one with the top alone and the slice as its
FF timing view, as the top's sign-off reads it. Both read the functional
SDC at FF. The two disagree for two separate reasons.

Port paths
----------

The port delays count from the register nearest the mean clock arrival
(``at_mean_arrival clk`` in the SDC). The top alone counts its own
registers and SRAM clock pins. Flat timing counts the slices' registers
and SRAMs as well, and at FF these arrive earlier than the top's own, so
its mean is earlier and it picks a register in a slice::

    top alone   reference pin: u_raster_in.fence_data_q[2][77]$_SDFFE_PN0P_/CLK
                mean arrival: 304.7
                282.7 ^ u_raster_in.fence_data_q[2][77]$_SDFFE_PN0P_/CLK
    flat        reference pin: u_slice2/u_banks.g_bank[5].u_bank.u_ram/rclk
                mean arrival: 287.9
                268.1 ^ u_slice2/u_banks.g_bank[5].u_bank.u_ram/rclk

The input delay of ``raster_data`` is 0 ps from that pin's early arrival,
so the data reach ``u_raster_in.head_config_q[3]`` 14.6 ps sooner in flat
timing. The data path and the capture clock (329.6 ps) are the same in
both sessions::

    top alone   353.8   data arrival time    9.8   slack (MET)
    flat        339.2   data arrival time   -4.8   slack (VIOLATED)

``raster_data[13]`` into ``head_config_q[0]`` moves by the same 14.6 ps,
from +13.1 to -1.5 ps.

Paths from a slice
------------------

The slice's FF view is written from the slice's SDC, derates included, so
its clock-to-output arcs hold the slice's late derate (1.05). The top then
applies its early derate (0.95) to the arc, and reads the slice's
clock-to-output at about its nominal value where flat timing reads the
early one. On slice 2's ``cfg_out_data[11]`` into the top's
``cfg_in_data[95]``, with the same capture clock (328.2 ps) and hold
(333.8 ps required) in both::

    top alone   148.7 ^ u_slice2/clk (rop_slice)
                178.8  327.5 v u_slice2/cfg_out_data[11] (rop_slice)
                340.4   data arrival time    6.5   slack (MET)
    flat        147.2 at the slice's clock pin, 319.3 at its output buffer
                332.4   data arrival time   -1.4   slack (VIOLATED)

The view reads the slice's part 7.9 ps longer than flat timing. The
view's table agrees (``cell_fall`` 188.3 ps at the smallest load, times
0.95). The clock tree and the top's wires are the same in both sessions.

Fix
---

Both are margins the ECO's hold plan must keep at the top, where only the
top alone is timed (``flow/top/eco_plan.tcl``):

=======================  ===========  ===========
paths                    limit before limit now
=======================  ===========  ===========
from input ports         20 ps        35 ps
from a slice's outputs   5 ps         15 ps
others                   5 ps         5 ps
=======================  ===========  ===========

An endpoint below its limit gets chains up to that limit, or up to the
20 ps margin where that is higher. The views themselves are unchanged: a
view written without the slice's derates would also drop them from its
setup and hold checks at the slice's inputs, where flat timing found no
miss. The top is built again with these limits from its global route on.

Not checked here: paths into the slices were not read in the two
sessions, since flat timing had no failing path there.

The two sessions are ``scripts/hold_compare.tcl``, for example::

    FLAT=1 THROUGH="raster_data[110] u_slice2/cfg_out_data[11]" sta -no_init -exit scripts/hold_compare.tcl
    FLAT=0 THROUGH="raster_data[110] u_slice2/cfg_out_data[11]" sta -no_init -exit scripts/hold_compare.tcl
