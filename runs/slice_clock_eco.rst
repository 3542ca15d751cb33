Slice: late clock leaves swapped to SLVT
========================================

The slice's first full sign-off run (``runs/slice_route_second.rst``) left
one check open: the extracted tree clocks 36 bypass-data registers of the
banks late::

    fail port_skew/func/SS/clk: 0.06888 ns (at most 0.0588),
         u_banks.byp_data[53]$_SDFF_PN0_/CLK at 0.2863, mean 0.2174

The placed estimate of the tree shows no such spread (latest register 16.4
ps after the mean), so the cause is in the routed clock wires of a few
leaves, and a new tree would need another route. The slice's fill stage now
swaps, on the routed database, the clock buffers above every register more
than 45 ps after the mean to their SLVT twins, up to three levels up in
three rounds. The twins have the same footprint and pins, so no wire moves.
The buffers are found on extracted parasitics in a session of its own,
because extraction drops the router's patch wires from the database. A
first try that saved the database after extracting it lost three M2
patches, which LVS caught::

    fail gds/wires: 3 wires, vias or pins of the database are missing from
         the GDS: on M2 at 56.994 33.093 um, ...

Rounds on extracted parasitics at SS::

    Round 1: registers 199.1 to 308.6 ps at SS, mean 236.3, latest 72.4 ps after it
    Round 1: 6 clock buffers swapped to SLVT
    Round 2: ... latest 61.0 ps after it, 1 swapped
    Round 3: ... latest 56.3 ps after it, 1 swapped
    After the swaps: registers 199.1 to 284.8 ps at SS, mean 235.9, latest 48.9 ps after it

Eight of 20,333 cells are now SLVT (0.04%). Setup and hold after
extraction are unchanged (+19.3 ps at SS, +4.8 ps at FF).
