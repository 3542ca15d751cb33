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

![rop_top after detailed placement (flow at b3ebd81): four mirrored slices (grey) around the cross-shaped spine, the five spine SRAMs (gold) and the spine cells coloured by unit](runs/rop_top_placed.png)

## Status

The design is **not signed off** as a whole. The RTL is frozen at commit
6d70395. The slice, `rop_slice`, is routed to GDS and **signed off**: on the
flow of 34c2e9f, built by `make`, its full `signoff run` ends SIGNOFF PASS
with 27 checks passed in both modes and the record written (setup +15.8 ps
at SS, hold +6.4 ps at FF; `runs/signoff.csv`).

The top, `rop_top`, built on that slice (flow at eabfb9d to its detailed
route, 67a0b35 for the ECO and the final files), is routed to GDS, and its
full sign-off run in both modes, recorded in `runs/signoff.csv`, ends
**SIGNOFF FAIL** with 22 checks passed (`runs/top_signoff_second.rst`).
Routing, DRC, LVS, static IR drop (VDD 1.98% against 2.0%) and clock slew
(33.1 ps at TT) now pass; they failed only on their pending rows, which are
removed. What fails is setup by 3.0 ps at SS on 4 endpoints, hold by
13.8 ps at FF on 107 raster and scan input paths (the flow read 2.3 ps:
the sign-off picks each corner's reference register for port delays
alone), and one slew of 326 ps against 320 at SS. Flat across both levels,
insertion is 527.4 ps (595) but skew 105.8 ps (100) at SS, and flat setup
misses by 51.8 ps on the merged reset register's path into a slice's clock
gate. Idle power (6.0%), cell mix, scan flush of all 16 chains and the
four-state check pass on this build.

The ECO was then changed to answer the timing and slew misses (cfd30ad). A
scratch run of it on the same route ended with setup +0.2 ps at SS, hold
met at all three corners and no slew over the limit in the flow's own final
report, and 6 router markers; it has no GDS or sign-off run yet
(`runs/top_rebuild.rst`).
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
| top routing, DRC, LVS at sign-off | pass | 0 rule violations, 0 shorts, 0 opens; 258 deck rules with no marker | `signoff run signoff/rop_top.toml --record` at 67a0b35 |
| top static IR drop | 2.0% share | VDD 1.981%, VSS 1.937% | same run |
| top setup and hold at sign-off | 0 | setup -3.0 ps at SS (4 endpoints); hold -13.8 ps at FF (107), -6.6 ps at SS, -6.3 ps at TT | same run, not met |
| top slew and capacitance | 320 ps | 326.1 ps at SS at one pin; capacitance passes | same run, not met |
| top clock slew at TT, port registers | 60 ps, 58.8 ps | 33.1 ps; 27.2 ps at SS (958 port registers) | same run |
| top flat timing, both levels extracted | 0 | setup -51.8 ps at SS (reset register into a slice clock gate); hold -27.2 ps at SS and -29.9 ps at FF | `make check-flat-timing` at 67a0b35, not met |
| flat insertion, skew, tap spread at SS / FF | 595, 100, 15 ps | 527.4 / 355.5 ps; 105.8 / 83.2 ps; 3.9 / 2.1 ps | `make check-clock` at 67a0b35, skew not met at SS |
| top idle power | 15% of full load | 6.0% (1.802 of 30.051 mW) | `make check-idle-power` at 67a0b35 |
| top SLVT share, hold-buffer area | 25%, 10% | 3.40% (1,595 of 46,873 cells), 1.79% | `make check-cell-mix-top` at 67a0b35 |
| top scan flush | every chain | 16 of 16 chains flush | `make check-scan-flush-top` at 67a0b35 |
| top ECO of cfd30ad, scratch | 0 | setup +0.2 ps at SS, hold +3.2 ps at FF, no slew over the limit, 6 router markers (flow's final report) | scratch fill and final stages at cfd30ad, no sign-off yet |
| top clock slew at TT, tree estimate | 60 ps | 33.3 ps worst of 8,041 register clock pins (placement parasitics) | `scripts/tree_clock_slew.tcl` on the tree at ddd0013, estimate |
| SLVT share, hold-buffer area | 25%, 10% | slice 0.04% (8 cells) and 3.86% | `make check-cell-mix-slice` on the routed slice at 40fa7b1 |
| slice IR drop | 0.5% | passes | `signoff run signoff/rop_slice.toml` |
| full sign-off of both levels | SIGNOFF PASS | slice PASS; top FAIL (22 passed; failed slack, electrical, and routing, IR, DRC, LVS and clocks only on their removed pending rows) | both runs recorded in `runs/signoff.csv`, top at 67a0b35 |

Figures on the slice's SRAMs rest on their typical-only timing view and are
estimates; the sign-off runs say so in their notes.

## Closed and open

Closed: the specification and interface, the review tables
(`doc/design_review.rst`), the reference model and the Murphi models, the RTL
of every unit at full size, frozen at 6d70395, the self-checking bench with
twelve runs, mutants and coverage above their bars at both levels, constraints
for both modes at both levels, the sixteen scan chains, the slice through
routing, GDS and a passing sign-off run, and the top through routing, GDS,
a full sign-off run in both modes (failing on timing and one slew), flat
timing and the flat clock report with both levels' extracted parasitics,
idle power, scan flush and cell mix. The top's routing, DRC, LVS, IR drop
and clock slew pass its sign-off (67a0b35).

Open (each stands in `signoff/pending`, with the figure of the last run
that measured it):

- The top's timing at sign-off (67a0b35): setup -3.0 ps at SS on 4
  endpoints in the overlap queue, hold -13.8 ps at FF, -6.6 ps at SS and
  -6.3 ps at TT on raster and scan inputs. The ECO of cfd30ad plans for 5 ps
  of setup and for 20 ps of hold on port paths; its scratch run read +0.2 ps
  and +3.2 ps in the flow's final session, not yet signed off.
- One slew of 326.1 ps at SS (320) at an RVT inverter driving a
  configuration bit to all four slices; the ECO of cfd30ad swaps such
  drivers to SLVT.
- Flat register skew at SS: 105.8 ps (100), from a slice register at
  421.6 ps to a spine SRAM's clock pin at 527.4 ps (FF 83.2 ps passes).
- Flat setup -51.8 ps at SS from the spine's reset register into a slice's
  clock gate enable, which the top meets by 6.5 ps on the slice's timing
  view; synthesis merged the four slice reset registers into the spine's.
  Flat hold -27.2 ps at SS and -29.9 ps at FF on raster and scan inputs.
- The H-tree routes on M2 to M7: holding the clock nets to M6 and M7 left the
  global route overflowing.
- The top's own logic is about three times the plan's estimate, so the spine
  is 43.20 um wide and the die 250.56 um square instead of the planned 20 to
  25 um and 230 um.
- The top's detailed route takes about 75 minutes alone on fourteen threads,
  and the ECO routes the whole die again (another 75): a route of the top
  must run alone on this machine.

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
| `make views` | hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make signoff` | everything above from a clean checkout, both sign-off runs and the own checks (hours) |
| `make checks`, `make check-cases` | the own checks, and each one failing on its damaged input |
| `make model` | the Murphi models |

Run records and the table of runs are in `runs/`, and the sign-off record in
`runs/signoff.csv`.
