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

Both levels are routed to GDS and signed off by their full `signoff run` in
both modes, recorded in `runs/signoff.csv`: the slice (flow unchanged since
34c2e9f) by its run at 9166e93, and the top built with the flow of 5ec85fe
by its run at 6ef8843 (`runs/top_signoff_fourth.rst`). The H-tree now
routes on M6 and M7. The project's own flat timing still misses hold at FF
by 1.7 ps on one path (see Closed and open). The RTL was frozen at 6d70395,
with one change since (436557a, `runs/rtl_freeze.rst`).

Top figures below are from the build of 5ec85fe and its checks, and each
row names its run.

| target | limit | measured | run |
|---|---|---|---|
| clock, setup at SS, both modes | 1,176 ps | slice +15.8 ps; top +5.3 ps; flat +5.3 ps | `signoff run --record` of each level at 9166e93 (slice) and 6ef8843 (top); `make check-flat-timing` |
| hold at SS and FF, both modes | 0 | slice +6.4 ps at FF; top +19.1 ps at SS, +3.4 ps at FF; flat +19.1 ps at SS, **-1.7 ps at FF** | same runs; flat hold not met |
| insertion, skew, tap spread at SS / FF | 595, 100, 15 ps | 502.8 / 324.9 ps; 88.9 / 65.4 ps; 7.3 / 3.1 ps | `make check-clock` |
| H-tree on M6 and M7 | M6 and M7 | 285.5 um on M6, 292.3 um on M7, other layers (16.5 um) only within 1.5 um of pins | `make check-floorplan-top` (`htree_layers`) |
| slice budget in all four places | holds | flat timing passes setup in both modes and hold at SS; hold at FF as above | `make check-flat-timing` |
| SLVT share | at most 25% | top 3.91%, slice 0.02% | `make check-cell-mix` |
| hold-buffer area | under 10% | top 3.08%, slice 3.28% | `make check-cell-mix` |
| idle power | at most 15% of full load | 6.1% (1.819 of 30.061 mW) | `make check-idle-power` |
| static IR drop per rail | 2.5% (top 2.0%, slice 0.5%) | top VDD 1.98%, VSS 1.94%; slice passes | sign-off runs |
| sustained raster and retire quads a cycle | at least 3.2 | 3.434 and 3.417 | bench `+test=workload` |
| non-colliding retire to grant | 8 cycles | 7 edges; n + 8 with a head check in its issue cycle | bench `+test=latency` |
| cells, whole design | about 94,000 (estimate) | 127,057 standard cells (slice 20,023 each, top 46,965), 99,552 of them RTL logic | `make cell-table` on the build of 5ec85fe (per unit in `runs/cell_table.rst`, at 904e9d4) |
| slice outline at 54% | 9,668.4 um2 at most | 9,668.4 um2 (98.328 um square) | slice sign-off, goal `die_area_um2` |
| scan flush | every chain | 16 of 16 chains | `make check-scan-flush` |
| four-state reset check | no unknown control output | none, ready 133 cycles after release | `make check-four-state` |
| bench, mutants, coverage | all pass; 85% / 70%; 90% | 15 of 15; slice 27 of 30 / 20 of 20, top 27 of 30 / 19 of 20; 99.85% / 99.51% | `signoff run --only bench,mutants,coverage` at 2a6123a (`runs/bench_bounds.rst`) |
| sign-off | SIGNOFF PASS | slice PASS, 28 checks; top PASS, 29 checks | recorded in `runs/signoff.csv` |

Figures on paths through the SRAMs rest on their typical-only timing view
and are estimates. The history of earlier runs is in `runs/history.rst`,
the run table in `runs/runs.csv` and the records in `runs/`.

## Closed and open

Closed: the specification and interface, the review tables, the reference
model and the Murphi models, the RTL at full size, the bench with bounds on
the two timings that the specification left free (the clock gates close
at edge max(V + 18, T + 16) after the last grant, and a retire that meets a
head check is granted by n + 8), constraints of both modes, sixteen scan
chains, both levels through GDS and full sign-off, the H-tree on M6 and M7,
and the own checks of clock, cell mix, scan flush and the four-state reset.

Open:

- Flat hold at FF: -1.7 ps on `raster_data[109]` into
  `u_raster_in.head_config_q[3]`, in both modes (`signoff/pending`). The
  ECO gives each endpoint one chain on its worst path, and the other input
  bits' paths into that register kept less than the 35 ps that port paths
  need. A second hold round in the ECO is the fix. A flavour swap tried in
  its place read nonsense timing and was taken out
  (`runs/top_signoff_fourth.rst`).
- The ECO's route is not faster when it keeps the untouched wires: the
  router's first pass routes every tile again (63 minutes either way).
- Top survivor mutant 108 (`rel_takes_bank` stuck at 1 in one slice's
  retire credit test) shows only with a single grant credit left, and no
  test aims at it yet.
- The top's own logic is about three times the plan's estimate, so the
  spine is 43.20 um wide and the die 250.56 um square, not the planned 20
  to 25 um and 230 um.
- Release 1.0 (a clean rebuild with `make signoff` and both `--release`
  runs) has not been made.
- Paths through the SRAMs rest on their typical-only timing view, so their
  figures are estimates.

## Tools

The project needs the machine's `signoff` command (the project's sign-off,
version 1.6d), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, `jq`, and `rumur` (Debian package) for the Murphi
models. The ASAP7 platform is read where OpenROAD-flow-scripts installs it.

## Building and testing

The test command is `bash .ci/run`. It installs its packages, runs
`signoff run signoff/rop_top.toml --only lock,design,bench,mutants` and
`--only coverage`, the four-state reset check, the slice flow through
detailed placement, the early sign-off checks of both levels, and the
floorplan and scan rules with their failing cases, and ends with a
`N passed, M failed` line.

| target | does |
|---|---|
| `make slice-detail` | synthesis, scan, floorplan, power grid, placement of `rop_slice` |
| `make slice-final` | the slice's tree, global and detailed route, fill, final files and GDS |
| `make slice-abstract` | LEF and per-corner Liberty of the routed slice for the top |
| `make top-detail` | the same placement stages for `rop_top` with the slices as blocks |
| `make top-final` | the top's H-tree and tree, routing, ECO, fill, final files and GDS |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make signoff` | everything above from a clean checkout, both sign-off runs and the own checks (hours) |
| `make checks`, `make check-cases` | the own checks, and each one failing on its damaged input |
| `make check-floorplan`, `make check-floorplan-top` | floorplan rules of the slice and of the routed top |
| `make cell-table` | cells and area by unit of both levels |
| `make runs/rop_top.png`, `make runs/rop_slice.png` | the layout pictures |
| `make model` | the Murphi models |
