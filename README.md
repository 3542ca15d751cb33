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

![rop_top routed (flow at 904e9d4), routing layers M2 to M7 from its GDS: four mirrored slices with their SRAM columns around the cross-shaped spine](runs/rop_top.png)

The placed top, coloured by unit (flow at b3ebd81), is in `runs/rop_top_placed.png`.

## Status

Both levels are routed to GDS and **signed off** by their full `signoff
run` in both modes, recorded in `runs/signoff.csv`; the project's own flat
timing still fails hold at FF by 4.8 ps, and the H-tree's layers differ
from the plan (see Closed and open). The RTL was frozen at commit 6d70395;
one change followed, with its reason from the flat timing report: the five
reset registers of the clock control are kept apart in synthesis
(436557a, `runs/rtl_freeze.rst`).

The machine was replaced before the last session, so both levels were
built again from a clean checkout with `make`:

- The slice, `rop_slice` (flow unchanged since 34c2e9f): SIGNOFF PASS with
  27 checks, setup +15.8 ps at SS and hold +6.4 ps at FF, the same
  recorded figures as before.
- The top, `rop_top` (flow and RTL at 904e9d4): SIGNOFF PASS with 29
  checks, setup +1.7 ps at SS, hold +2.7 ps at FF, IR drop VDD 1.98%
  against its 2.0% share (`runs/top_signoff_third.rst`). Flat across both
  levels, insertion is 516.6 ps and skew 84.0 ps at SS (limits 595 and
  100), flat setup +1.7 ps at SS, but flat hold -4.8 ps at FF on three
  paths. Idle power 6.1%, SLVT 4.01%, hold buffers 3.07%, scan flush of all
  16 chains and the four-state check pass.

Each figure below names the run and the commit that gave it.

| target | limit | measured | run |
|---|---|---|---|
| sustained raster quads a cycle | at least 3.2 | 3.434 | bench `+test=workload` at RTL 6d70395 |
| sustained retire quads a cycle | at least 3.2 | 3.417 | bench `+test=workload` at RTL 6d70395 |
| non-colliding retire to `grant_valid` | 8 edges | 7 edges | bench `+test=latency` at 6d70395 |
| bench runs | all pass | 12 of 12 | `signoff run signoff/rop_top.toml --only lock,design,bench,mutants` at f189c45 |
| mutants caught at the top, all / control | 85% / 70% | 27 of 30 / 19 of 20 | same run |
| mutants caught at the slice, all / control | 85% / 70% | 26 of 30 / 19 of 20 | `signoff run signoff/rop_slice.toml` at f189c45 |
| coverage, lines and branches | 90% | 99.85% and 99.51% | `--only coverage` at 6d70395 |
| Murphi models | no error, each under 5 min | 5 of 5 configurations pass | `model/murphi/run.sh` at 100719f |
| no control output unknown after reset | none | none; ready 133 cycles after release | `make check-four-state` at bc74c0f |
| slice cells at first synthesis | about 20,000 | 13,159 / 14,517 / 16,015 at HOLD_DEPTH 16 / 32 / 48, so 48; 16,811 now | `make slice-synth` |
| top's own cells at synthesis | at most 42,000 (1.5 times 28,000) | 39,230 | `make top-synth` at 6d70395, size check 39,221 |
| slice placed setup WNS at SS | about -60 ps or better | -2.9 ps, TNS -7.6 ps | `make slice-detail` at 9c2f4ca |
| top placed setup WNS at SS | about -60 ps or better | -2.6 ps, TNS -2.8 ps (43.20 um spine, 41.2% of the spine rows) | `make top-detail` at 02be451 |
| top setup after the tree and its repair | 0 | WNS -38.1 ps, TNS -1.0 ns at SS (placement parasitics) | tree stage at 02be451, not met |
| top setup after the new tree and its repair | 0 | WNS -53.9 ps, TNS -2.9 ns at SS (placement parasitics) | tree stage at ddd0013, not met |
| top setup after the SLVT tree and its repair | 0 | WNS -31.0 ps, TNS -1.2 ns at SS (placement parasitics) | tree stage at b0e8d72, not met |
| top registers before routing, SLVT tree | insertion 595 ps, skew 100 ps (flat) | latest 504.1 ps, earliest 428.2 ps, skew 75.9 ps at SS; 320.9 ps and 41.2 ps at FF (top only, placement parasitics) | tree stage at b0e8d72, estimate |
| slice utilization | 54% | 54.2% placed, 58% routed (outline 98.328 um square) | `scripts/check_floorplan.tcl`, final report |
| scan chains | about 8 at the top, each under 2,000 flops | 8 top chains of 1,004 to 1,005, 8 slice chains of 1,853 and 1,852 | `make top-detail` at a002494 |
| slice scan flush | every chain | 2 of 2 chains flush | `make check-scan-flush-slice` on the routed slice at 40fa7b1 |
| slice setup and hold, extracted | 0 | +19.3 ps at SS, +4.8 ps at FF | `signoff run signoff/rop_slice.toml` at 40fa7b1 |
| slice port skew | 58.8 ps | passes, after eight clock buffers were swapped to SLVT (68.9 ps before) | same run |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | same run, recorded |
| slice sign-off, rebuilt | SIGNOFF PASS | SIGNOFF PASS, 28 checks, the same figures | `signoff run signoff/rop_slice.toml` on a clean rebuild at b0e8d72 |
| slice sign-off, pins 84 nm from the straps | SIGNOFF PASS | SIGNOFF PASS, 27 checks and the record written; setup +15.8 ps at SS (5 SLVT swaps; -5.6 ps without), hold +6.4 ps at FF | `signoff run signoff/rop_slice.toml --record` after `make slice-final slice-abstract` at 34c2e9f (GDS remade at e20f0d9), recorded |
| top global route | no overflow | no overflow; setup WNS -69.1 ps at SS, hold WNS +3.8 ps at SS and -14.1 ps at FF after hold chains (estimated parasitics) | `make build/rop_top/5_1_grt.odb` at aebb872, timing not met |
| top global route, new flow | no overflow | no overflow; setup WNS -86.5 ps, TNS -18.9 ns at SS, hold WNS +1.4 ps at SS and 0.0 ps at FF (estimated parasitics) | `make build/rop_top/5_1_grt.odb` at b3ebd81, setup not met |
| top global route, SLVT tree | no overflow | no overflow; setup WNS -85.3 ps, TNS -11.4 ns at SS, hold WNS +7.7 ps at SS and 0.0 ps at FF (estimated parasitics) | `make top-final` at b0e8d72, setup not met |
| top setup after the tree's repair, new slice | 0 | WNS -11.5 ps, TNS -0.09 ns at SS; top registers 437.2 to 501.5 ps, skew 64.4 ps (placement parasitics) | tree stages at eabfb9d, not met |
| top global route, new slice | no overflow | no overflow; setup WNS -46.6 ps, TNS -5.7 ns at SS, hold WNS +9.1 ps at SS and 0.0 ps at FF (estimated parasitics) | `make build/rop_top/5_1_grt.odb` at eabfb9d, setup not met |
| top detailed route | no violation | 2,724 router violations after three passes (M2 and M3) | `make top-final` at 094c211, not met |
| top detailed route, SLVT tree | no violation | 69 after seven passes (56 M5 at slice pins, 12 M2 at flop pins, 1 M3); stopped for memory in the eighth | `make top-final` at b0e8d72, not met |
| top detailed route, new slice | no violation | 5 after seven passes (M2 at flop pins), 4,367 s on 14 threads | `make top-final` at eabfb9d |
| top ECO route, every net again | no violation | 12 router markers after seven passes, all leaf clock nets' double spacing; sign-off routing counts 0 | `make top-final` at 67a0b35 |
| top sign-off at 67a0b35 | SIGNOFF PASS | FAIL, 22 passed: setup -3.0 ps at SS, hold -13.8 ps at FF, one slew of 326.1 ps; routing, DRC, LVS, IR (VDD 1.981%) passed | `signoff run signoff/rop_top.toml --record` at 67a0b35, superseded |
| top tree, SRAM clock level taken out | insertion 595 ps, skew 100 ps (flat) | top registers 438.2 to 510.9 ps, skew 72.6 ps at SS; SRAM clock pins 479.9 to 500.6 ps (about 510 before); tap spread 4.6 ps | tree stage at 904e9d4, placement parasitics, estimate |
| top global route, kept reset registers | no overflow | no overflow; setup WNS -58.5 ps, TNS -4.3 ns at SS; hold +1.8 ps at SS, 0.0 ps at FF (estimated parasitics) | `make top-final` at 904e9d4 |
| top detailed route and ECO route | no violation | 10 after the route's seven passes (4,798 s); 0 after the ECO's seven passes (395 SLVT swaps, 520 hold buffers) | `make top-final` at 904e9d4 |
| top setup and hold at sign-off | 0 | setup +1.7 ps at SS; hold +14.7 ps at SS, +7.8 ps at TT, +2.7 ps at FF, both modes | `signoff run signoff/rop_top.toml --record` at 904e9d4 |
| top slew, capacitance, clocks, routing, DRC, LVS at sign-off | pass | all pass | same run |
| top static IR drop | 2.0% share | VDD 1.98%, VSS 1.94% | same run |
| top flat timing, both levels extracted | 0 | setup +1.7 ps at SS (-51.8 ps at 67a0b35), hold +14.7 ps at SS; hold -4.8 ps at FF, TNS -8.9 ps, both modes (three paths) | `make check-flat-timing` at 904e9d4, hold not met |
| flat insertion, skew, tap spread at SS / FF | 595, 100, 15 ps | 516.6 / 344.2 ps; 84.0 / 66.7 ps; 8.3 / 7.0 ps | `make check-clock` at 904e9d4 (105.8 ps skew at 67a0b35) |
| top idle power | 15% of full load | 6.1% (1.826 of 30.091 mW) | `make check-idle-power` at 904e9d4 |
| top SLVT share, hold-buffer area | 25%, 10% | 4.01% (1,884 of 46,948 cells), 3.07% | `make check-cell-mix-top` at 904e9d4 |
| top scan flush | every chain | 16 of 16 chains flush | `make check-scan-flush-top` at 904e9d4 |
| top clock slew at TT, tree estimate | 60 ps | 33.3 ps worst of 8,041 register clock pins (placement parasitics) | `scripts/tree_clock_slew.tcl` on the tree at ddd0013, estimate |
| SLVT share, hold-buffer area | 25%, 10% | slice 0.04% (8 cells) and 3.86% | `make check-cell-mix-slice` on the routed slice at 40fa7b1 |
| slice IR drop | 0.5% | passes | `signoff run signoff/rop_slice.toml` |
| full sign-off of both levels | SIGNOFF PASS | slice PASS, 27 checks; top PASS, 29 checks | both runs recorded in `runs/signoff.csv`, slice rebuilt at 904e9d4 on its unchanged flow, top at 904e9d4 |

Figures on the slice's SRAMs rest on their typical-only timing view and are
estimates; the sign-off runs say so in their notes.

## Closed and open

Closed: the specification and interface, the review tables
(`doc/design_review.rst`), the reference model and the Murphi models, the RTL
of every unit at full size (frozen at 6d70395, one change since with its
reason), the self-checking bench with twelve runs, mutants and coverage above
their bars at both levels, constraints for both modes at both levels, the
sixteen scan chains, and both levels through routing, GDS and a passing
full sign-off run in both modes (slice and top at 904e9d4, recorded). Flat
insertion, skew and tap spread at SS and FF, flat setup, idle power, scan
flush, cell mix and the four-state check pass on the signed-off build.

Open (each stands in `signoff/pending`, with the figure of the last run
that measured it):

- Flat hold at FF: -4.8 ps, TNS -8.9 ps, in both modes, on three paths
  into late top registers (two raster inputs into
  `u_raster_in.head_config_q`, one slice 2 configuration output into
  `cfg_in_data[95]`), which the top's sign-off on the slice's timing view
  does not see. They need hold buffers in a further ECO.
- The H-tree routes on M2 to M7: holding the clock nets to M6 and M7 left the
  global route overflowing.
- The top's own logic is about three times the plan's estimate, so the spine
  is 43.20 um wide and the die 250.56 um square instead of the planned 20 to
  25 um and 230 um.
- The top's detailed route takes about 80 minutes alone on fourteen
  threads, and the ECO routes the whole die again (another 65): a route of
  the top must run alone on this machine.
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
| `make top-final` | the top's H-tree and tree, routing, fill, final files and GDS |
| `make runs/rop_top.png` | the picture of the routed top from its GDS |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make signoff` | everything above from a clean checkout, both sign-off runs and the own checks (hours) |
| `make checks`, `make check-cases` | the own checks, and each one failing on its damaged input |
| `make model` | the Murphi models |

Run records and the table of runs are in `runs/`, and the sign-off record in
`runs/signoff.csv`.
