# Jyvaskyla-ROP

Jyvaskyla-ROP is the raster-ordered blend interlock of one GPU render backend.
Fragment quads come back from the shader cores in any order. For
raster-ordered draws, the unit holds back each quad's blend grant until every
earlier quad on its pixels has been granted, and lets all other quads through
at once. It is built in ASAP7 at 850 MHz (1.176 ns) as one hierarchical block,
`rop_top`, with four hardened copies of one scoreboard slice, `rop_slice`, and
37 SRAM macros. The specification is in `doc/plan.rst`, what is seen at the
ports in `doc/interface.rst`, and what chip integration needs in
`doc/integration.rst`.

<img src="runs/rop_top.png" width="600" alt="rop_top routed: four slices around the cross-shaped spine, the spine's units by colour, its five SRAMs, and the H-tree from the clock pin to its five taps">

The routed slice is in `runs/rop_slice.png`.

## Results

Main is ahead of release 1.0 and its top is not signed off. Since the
release, each tile's overlap queue is kept in raster order across slices,
`rst_n` gates the ready and grant valid outputs directly under a 200 ps
outside budget, and the bench checks both and the grant bound of early
retires (`runs/rtl_freeze.rst`, Changes after the freeze). The slice, whose
RTL did not change, was laid out again and signed off on this machine. The
top of cce86e0 was laid out through its ECO to GDS and views
(`runs/top_layout_cce86e0.rst`), and its sign-off failed on two counts:
its synthesized netlist holds 42,284 cells besides buffers and ties,
against 42,000, and the SDC's false path through the reset synchronizer
matches no path. Main since drops that false path (664327d; on the same
layout the sign-off's exception checks then pass) and the order
records' bits that never leave zero (15b7e1c), which brings the netlist to
41,750 such cells. That top (4142c0e) reached global route with no
overflow, setup -79.7 ps and `rst_n` to `retire1_ready` -4.7 ps before the
ECO, and a detailed route (17 markers left), on which the H-tree rule
failed on four nets, three of them because their global route guides
already ran on M4 and M5. Main's flow rewrites such guides before the
detailed route (d5f3bab); the route of the same global route with it left
18 markers and one H-tree net with a 0.15 um M5 jog, which the fill stage
now takes up again with guides on M6 and M7 alone (a78def4, e51105e). That
fill stage's ECO route stopped three times at a pin without access point,
each time in its third pass, and its fourth and last attempt was running
when this was written (`runs/top_layout_4142c0e.rst`), so the top of main is not signed
off. What was measured:

| target | limit | main | run |
|---|---|---|---|
| non-colliding retire to grant | 8 cycles | missed for a retire 1 to 5 edges after its raster transfer: n + 13 to n + 9 (first quad after a reset n + 14 to n + 10, and n + 9 at 6 edges); n + 8 from 6 edges (7 after a reset); listed in `signoff/pending` | bench, `+test=latency`, measured at 73eac92, its per-distance check passing at 2032067 |
| overlap queue order across slices | raster order | E granted 14 edges after its retire with L in its beat and O_L held, as with E alone (324 edges on release 1.0) | bench, `+test=directed +scenario=order`, measured at 73eac92, passing at 2032067 |
| sustained raster and retire quads a cycle | at least 3.2 | 3.405 and 3.388 | bench at 2032067, `+test=workload` |
| `rst_n` to ready and grant valid outputs | period less 200 ps and the output's outside delay | +40.7 ps at SS (`retire1_ready`, the tightest) | top sign-off of the layout of cce86e0 |
| outputs low whenever `rst_n` is low | proved | 9 of 9 outputs | `make check-reset-gating` at 2032067 and at 15b7e1c |
| four-state reset check | no unknown control output | none, ready 133 cycles after release | `make check-four-state` at 2032067 and at 15b7e1c |
| bench, mutants, coverage | all pass; 85% / 70%; 90% | bench 15 of 15; mutants 27 of 30 and control 19 of 20 at the top (survivors 16, 19, 22 and 90; 22 and 90 change the order records only while their entries are free or in reset, and cannot reach a port); lines 99.86%, branches 99.52% | top `--only bench`, `mutants` and `coverage` on the RTL of 2032067 and the bench of c26fa40; the same counts and survivors in the top's sign-off of cce86e0 (bench of 72adea2) and in `--only bench,mutants` at 15b7e1c |
| top's synthesized cells, buffers and ties aside | at most 42,000 (1.5 times the planned 28,000) | 42,284 at cce86e0, missed; 41,750 at 15b7e1c, not laid out | top sign-off (`size`) of the layout of cce86e0; `stat` of the synthesis of 15b7e1c |
| top's timing, clock and cells on its layout | as in the release table below | setup +1.1 ps at SS, hold +3.2 ps at FF (sign-off and flat, both modes); insertion 489.8 / 323.5 ps, skew 77.5 / 65.5 ps, tap spread 11.4 / 7.0 ps (SS / FF); clock slew 38.2 ps at TT; IR drop 1.98% (VDD) and 1.94% (VSS); SLVT 5.09%, hold buffers 2.18%; scan flush 16 of 16 chains; idle power 6.1% (1.993 of 32.503 mW, an estimate) | top sign-off of the layout of cce86e0 (flow of 459aac7); `make check-flat-timing check-clock check-cell-mix check-scan-flush check-idle-power` on it |
| H-tree on M6 and M7, top of cce86e0 | M6 and M7 | missed: one branch (`clknet_htree_slice2_middle`) runs 3.72 um on M4 and 0.36 um on M5 away from its pins; 274.6 um on M6, 302.4 um on M7 | `make check-floorplan-top` on the layout of cce86e0 |
| H-tree on M6 and M7, detailed route of 4142c0e | M6 and M7 | missed on four nets: `clknet_htree_root` 34.68 um on M5, `clknet_htree_slice0_drive` 35.00 um on M4 and 13.27 um on M5, `clknet_htree_slice1_drive` 28.81 um on M4 and 4.44 um on M5, `clknet_htree_slice2_drive` 0.15 um on M5; 211.7 um on M6, 284.1 um on M7 | `scripts/check_floorplan.tcl` on that route's database (flow of e92151a), `runs/top_layout_4142c0e.rst` |
| H-tree on M6 and M7, detailed route of 4142c0e with the guides rewritten | M6 and M7 | missed on one net: `clknet_htree_slice2_drive` 0.15 um on M5 and two vias; 278.0 um on M6, 317.6 um on M7 | `scripts/check_floorplan.tcl` on that route's database (flow of d5f3bab), `runs/top_layout_4142c0e.rst` |
| sign-off | SIGNOFF PASS | slice PASS (28 checks) at 23ddf1e, again with the bench of c26fa40, again at bbe2d45 with the bench of 72adea2, and again at e51105e (setup +15.8 ps, hold +6.4 ps at FF, the same figures); top of cce86e0 FAIL, 26 checks passed, `size` and `exceptions` failed (and `levels`, because the checkout's RTL was edited during the run; it passed alone afterwards) | slice: `runs/signoff.csv`; top: `runs/top_layout_cce86e0.rst` |

Release 1.0 is commit f8bf0aa, tagged `v1.0`: a clean checkout built from
an empty build folder on one machine (`make -j 2 signoff
SIGNOFF_FLAGS=--record`, then the release runs of `make release`),
`runs/release_1_0.rst`. Both levels are signed off: the slice SIGNOFF PASS
with 28 checks and with 29 under the release bars, the top SIGNOFF PASS
with 29 checks and with 30 under the release bars. Every own check passed
on the same build. The figures below are from that build and its runs, and
are not figures of main.

| target | limit | release 1.0 (f8bf0aa) | run |
|---|---|---|---|
| clock, setup at SS, both modes | 1,176 ps | slice +15.8 ps; top +4.4 ps; flat +4.4 ps | sign-off runs; `make check-flat-timing` |
| hold at SS and FF, both modes | 0 | slice +22.0 ps at SS, +6.4 ps at FF; top +18.4 ps at SS, +3.3 ps at FF; flat +18.4 ps at SS, +3.3 ps at FF | sign-off runs; `make check-flat-timing` |
| insertion, skew, tap spread at SS / FF | 595, 100, 15 ps | 503.0 / 325.1 ps; 88.8 / 65.4 ps; 7.2 / 3.1 ps | `make check-clock` |
| clock slew at registers, TT | 60 ps | slice 23.7 ps; top 53.8 ps (`u_clock_ctrl.slice_rst_q[1]`), 0 of 8,045 clock pins over | sign-off runs (`clocks`) |
| H-tree on M6 and M7 | M6 and M7 | 286.1 um on M6, 292.6 um on M7, other layers (15.7 um) only within 1.5 um of pins | `make check-floorplan-top` (`htree_layers`) |
| slice budget in all four places | holds | flat timing meets setup and hold at SS and FF in both modes | `make check-flat-timing` |
| SLVT share | at most 25% | top 3.91%, slice 0.02% | `make check-cell-mix` |
| hold-buffer area | under 10% | top 3.11%, slice 3.28% | `make check-cell-mix` |
| idle power | at most 15% of full load | 6.1% (1.823 of 30.065 mW) | `make check-idle-power` |
| static IR drop per rail | 2.5% (top 2.0%, slice 0.5%) | top VDD 1.98%, VSS 1.94%; slice 0.32% (2.2 mV) | sign-off runs |
| sustained raster and retire quads a cycle | at least 3.2 | 3.434 and 3.417 | sign-off bench, `+test=workload` |
| non-colliding retire to grant | 8 cycles | missed for a retire 1 to 5 edges after its raster transfer, as on main: n + 13 to n + 9 (first quad after a reset n + 14 to n + 10, and n + 9 at 6 edges); n + 8 from 6 edges (7 after a reset); with a head check in its issue cycle, n + 8, or n + 9 when the check releases a quad | sign-off bench, `+test=latency`; the per-distance figures from the bench of 7203e4c on the RTL of f8bf0aa |
| cells, whole design | about 94,000 (estimate) | 127,074 standard cells (slice 20,023 each, top 46,982), 99,553 of them RTL logic | `make plan-cell-table` (the plan, Sizes and margins, Cells as built) |
| slice outline at 54% | 9,668.4 um2 at most | 9,668.4 um2 (98.328 um square); placed cells and SRAMs 57.4% of the core | slice sign-off, goal `die_area_um2` |
| scan flush | every chain | 16 of 16 chains at the top, 2 of 2 in the slice | `make check-scan-flush` |
| four-state reset check | no unknown control output | none, ready 133 cycles after release | `make check-four-state` |
| bench, mutants, coverage | all pass; 85% / 70%; 90% | 15 of 15 at both levels; mutants 27 of 30 and control 20 of 20 at both; lines 99.51% / 99.85%, branches 99.08% / 99.51% (slice / top) | sign-off runs |
| sign-off | SIGNOFF PASS with `--release` | slice PASS (28 checks), PASS with `--release` (29); top PASS (29 checks), PASS with `--release` (30) | recorded in `runs/signoff.csv` |

Figures on paths through the SRAMs (the top's worst hold among them) and
the power figures rest on the SRAMs' typical-only timing view and are
estimates. The history of earlier runs is in `runs/history.rst`, the run
table in `runs/runs.csv` and the records in `runs/`.

## Closed and open

Closed: the specification and interface, the review tables, the reference
model and the Murphi models, the RTL at full size, the bench with bounds on
the two timings that the specification left free (the clock gates close
at edge max(V + 18, T + 16) after the last grant, or T + 16 after a
map-path grant that waited in its port FIFO, and a retire that meets a head
check is granted by n + 8, or n + 9 when the check releases a quad) and a
check on the last grant credit,
constraints of both modes, sixteen scan chains, both levels through GDS
and the hand-off views, flat timing at SS and FF in both modes, the
H-tree on M6 and M7, the clock slew at TT (third attempt, a buffer half way
along the always-on branch, `runs/top_clock_slew.rst`), and release 1.0:
both levels signed off with and without the release bars and every own
check passing on one clean build of f8bf0aa. On main: the overlap queues in
raster order across slices and its review (the Jyvaskyla-ROP design review,
Review of the append order across slices), the ready and grant valid
outputs gated by `rst_n` itself with their SDC budget and a proof that
`rst_n` alone holds them low, each output with a last gate of
its own and no loadless gate in the netlist since cce86e0, a bench test of
the grant ports' coupling through a held older quad of a tile
(`+scenario=port_coupling`, 72adea2), an order model of the appends across
two slices (afc7e64), and the slice signed off again.

Open:

- The top's layout of main and its sign-off. The layout of cce86e0 (flow
  of 459aac7) is routed, filled and written out, and meets setup, hold,
  clock, IR drop and the own checks run on it, but its sign-off failed
  `size` (42,284 synthesized cells besides buffers and ties, at most
  42,000) and `exceptions` (a false path that matched no path)
  (`runs/top_layout_cce86e0.rst`). Main carries the mends of both (15b7e1c,
  664327d), and its top has to be laid out and signed off again. On this
  machine that takes about seven and a half hours from synthesis to
  sign-off (detailed route 8,593 s, the fill stage with its ECO 10,268 s,
  sign-off about 50 minutes), more than a session holds before landing.
  The H-tree rule failed on both layouts since the release: on cce86e0 the
  detailed route took one branch 3.72 um onto M4 where a leaf clock net
  and a signal net held its M6 track, and on 4142c0e the global route
  itself stepped three nets over M4 and M5 (`runs/top_layout_4142c0e.rst`,
  Detailed route). Main's flow gives the H-tree alone the router's clock
  priority (e92151a), rewrites off-layer H-tree guides (d5f3bab), and
  in the fill stage routes again, on M6 and M7 guides, any H-tree net left
  off those layers or without a wire (a78def4, e51105e). The route with
  the first two left one 0.15 um M5 jog; the fill stage with the third had
  not finished when this was written, after three stops of its ECO route. The global router's
  iterations that remove overflow are what take the H-tree off M6 and M7
  (a trial without them kept it there), and the global route stage does
  not check its H-tree guides' layers. The ECO route stops at times at a
  pin without access point (DRT-1231) on a net that the ECO did not touch,
  and each such stop costs a new route of about 2.5 hours: on 4142c0e
  five stops so far, all at scan flops' data or scan inputs, each in the
  route's third pass, and why there was not found. Until the
  top signs off, release 1.0 is the signed-off layout, and it has neither
  the append order nor the direct `rst_n` gating.
- Requirement 7 is missed for a non-colliding retire that comes 1 to 5
  edges after its raster transfer: the fence holds it until its quad
  settles and sends it on the slice path, so it is granted at n + 13 to
  n + 9 (the interface specification, Latency; `signoff/pending`). Meeting
  the bound would need the retire to follow its quad inside the slice.
- The order across slices is model-checked at two slices and four live
  quads only (the plan, Protocol models, Order model). Five quads, which
  the port coupling needs, and three slices at four quads were clean past
  the script's time limit; three slices with two fence entries, and two
  slots, are undecided.
- The order records' valid flag (`older_known_q`) can never change an
  output, since a report only reads the record of an entry that has been
  written at least two cycles earlier. It is redundant logic, and mutants
  of it survive.
- The ECO's route is not faster when it keeps the untouched wires. One
  router pass over the slice's finished, unchanged route, in a session of
  its own, took 94% of the time of the first pass that routed it from
  nothing, and read 262 spacing markers that the route stage's last pass
  had not (`runs/eco_route_reload.rst`): each pass checks the whole die,
  so the ECO's time follows its passes, not the nets it routes again. On
  release 1.0 the top's fill stage took 3,805 s against 3,509 s for its
  detailed route. Hold repair ahead of the detailed route with the margin
  that extraction takes, so that the ECO has little or nothing to route,
  is the way left; it was not built. A repair of the last route markers
  on the filled database stopped at a pin without access point and was
  taken out (da09fb5, a99794e).
- The top's own logic is about three times the plan's estimate, so the
  spine is 43.20 um wide and the die 250.56 um square, not the planned 20
  to 25 um and 230 um.
- Paths through the SRAMs rest on their typical-only timing view, so their
  figures are estimates.
- `signoff lock` reads the locked limits from outside the checkout; where
  they are absent (CI's clean clone) it reports `lock` as not applicable.

## Tools

The project needs the machine's `signoff` command (the project's sign-off,
version 1.6d), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, `jq`, and `rumur` (Debian package) for the Murphi
models. The ASAP7 platform is read where OpenROAD-flow-scripts installs it.

## Building and testing

The test command is `bash .ci/run`. It installs its packages, runs
`signoff run signoff/rop_top.toml --only lock,design,bench,mutants` and
`--only coverage`, the four-state reset check, the reset gating proof,
the slice flow through
detailed placement, the early sign-off checks of both levels, and the
floorplan and scan rules with their failing cases, and ends with a
`N passed, M failed` line.

| target | does |
|---|---|
| `make slice-detail` | synthesis, scan, floorplan, power grid, placement of `rop_slice` |
| `make slice-final` | the slice's tree, global and detailed route, fill, final files and GDS |
| `make slice-abstract` | LEF and per-corner Liberty of the routed slice for the top |
| `make top-detail` | the same placement stages for `rop_top` with the slices as blocks |
| `make top-final` | the top's H-tree and tree, routing, hold and clock slew ECO, fill, final files and GDS |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make -j 2 signoff` | everything above from a clean checkout, both sign-off runs (the slice's beside the top's flow) and the own checks (hours); `SIGNOFF_FLAGS=--record` writes the record |
| `make release` | the release bars of both levels on that build and record |
| `make checks`, `make check-cases` | the own checks, and each one failing on its damaged input |
| `make check-floorplan`, `make check-floorplan-top` | floorplan rules of the slice and of the routed top |
| `make cell-table`, `make plan-cell-table` | cells and area by unit of both levels, and the same tables written into the plan |
| `make runs/rop_top.png`, `make runs/rop_slice.png` | the layout pictures |
| `make model` | the Murphi models |
