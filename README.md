# PAUA-TDN

PAUA-TDN is the time-of-flight temporal depth denoiser of an industrial
depth camera processor. It takes one 224x172 pixel per clock from the
sensor interface, forms I/Q and amplitude from four taps, smooths I and Q
with a guided filter, takes the phase, blends it with per-pixel history
held in ten SRAM banks, unwraps the two modulation frequencies into depth
and streams 32-bit depth words out with a fixed latency. Registers sit on
the chip's 8-bit register ring. The block is one flat level, `paua_tdn`,
on IHP SG13G2 with 16 SRAM macros, in two speed grades: 87.5 MHz
(release 1.4) and 100 MHz (release 2.1).

![layout](doc/images/spares.png)

*Release 1.4 base without its standard cells and wires: history banks on
the north and south edges, raw-row macros under the north lane, the
column-statistics pairs at the west end of the channel, and the
91 spare groups (yellow), each with a spare flop, on their lattice
over the channel and the bank lanes, with the 36 corridor buffers at the
east end of the south bank row. `doc/images/routed.png` shows the
standard cells as well.*

**Status: releases 1.5 and 2.2 are not yet signed off.** They carry the
RTL of releases 1.4 and 2.1 with two more faults mended, a history write
lost when timer lines request reads on consecutive clocks and a row-buffer
word read and written on one clock (`runs/conflict_mend.rst`). Both grades
are rebuilt from synthesis. The first release run of the new RTL (commit
e803d01) failed sign-off on both bases: two pins over the slew limit on
the 87.5 MHz base, and recovery (-0.426 ns) and setup (-0.092 ns) on the
100 MHz base. A second repair at sign-off's slow-corner RC was added to
both flows (`flow/route_repair_slow_rc.tcl`), and the release run was
started again from the routed databases. Until it ends, the figures below
are those of releases 1.4 and 2.1 (commit 87b93be), whose layouts the
Makefile no longer builds.

The flows of releases 1.1 to 1.3 (the functional ECO `eco/timer_fix.tcl`,
the spare stage on a routed base `eco/spare_cells.tcl`, the metal-only
timer change `eco/timer_metal.tcl`, the south-pin ECO `eco/south_pins.tcl`
and the patch `eco/frame_timing.patch`) are not needed by the new layout.
They stay in `eco/` with their sign-off configurations, outside the build
and CI, and run at commit 59d51c2, whose `make signoff-1.3` and `make
signoff` build releases 1.3 and 2.0.

## Targets and results

Figures of releases 1.4 and 2.1 come from the release run of commit ac5f8b4, whose flow inputs
are those of 918a785 (`runs/release21.rst`): `signoff run --record` on each revision and the project's own checks on
the same databases. Timing is at the slow corner (1.08 V, 125 C) with
maximum RC, 5% OCV and 0.35 ns of setup uncertainty, in both modes; hold
is at the fast corner with minimum RC. Earlier releases are in
`doc/release.rst`.

| target | specification | 1.4 base (87.5 MHz) | 1.4 south-pin | 2.1 base (100 MHz) | 2.1 south-pin |
|---|---|---|---|---|---|
| pixel clock | 87.5 MHz (11.428 ns); 2.x: 100 MHz (10.0 ns) | setup WNS +0.276 ns | setup WNS +0.276 ns | setup WNS +0.002 ns | setup WNS +0.002 ns |
| hold | no violation, slow and fast corners | WNS +0.032 ns (fast) | WNS +0.032 ns (fast) | WNS +0.057 ns (fast) | WNS +0.057 ns (fast) |
| port budgets | taps 4.0 / 5.1 ns, depth 4.6 / 6.2 ns, ring 16 ns | in the SDC; `sdc`, `constrained` pass; port-register skew 0.115 ns | taps 5.1 ns, depth 6.2 ns (depth slack +2.65 ns); `sdc`, `constrained` pass | in the SDC; `sdc`, `constrained` pass; port-register skew 0.185 ns | taps 5.1 ns, depth 6.2 ns (depth slack +1.46 ns); `sdc`, `constrained` pass |
| clock insertion delay | at most 3.0 ns | 2.813 ns (`make clock-14`, extracted) | 2.813 ns | 2.940 ns (`make clock-100`) | 2.940 ns |
| clock skew | at most 0.6 ns | 0.549 ns | 0.549 ns | 0.553 ns | 0.553 ns |
| clock slew | 150 ps at typical | 106.1 ps | 106.1 ps | 135.5 ps | 135.5 ps |
| slew, capacitance, fanout | Liberty limits, fanout 8 | met | met | met | met |
| throughput, latency | 1 pixel per clock; h line periods + 40 clocks | 1.0; 10 clocks of margin (bench) | the same | 1.0; 10 clocks of margin (bench at 10 ns) | the same |
| power | 95 mW at 87.5 MHz; 108.5 mW at 100 MHz; typical, workload | 92.28 mW | 92.33 mW | 108.06 mW | 108.12 mW |
| clock network power | 20 mW; 22.8 mW at 100 MHz | 18.19 mW | 18.19 mW | 18.75 mW | 18.75 mW |
| static IR drop | within 3% per rail | 0.131% worst rail | 0.131% | 0.101% | 0.101% |
| outline, pin edges | about 3:2 at 54%; taps west, depth east (ECO: east half of south edge), ring north | as fixed at RTL freeze, 56.8% final | depth pins on the south edge | the same outline, 57.8% final | depth pins on the south edge |
| routing, antennas, DRC, LVS | clean, no waiver | 0, 0, main deck 0 markers, LVS passes | the same | the same | the same |
| spare cells | 1% to 3% of the standard cells; each kind within about 250 um | 1,952 with 369 ties, **3.03% (open)**; every kind within 244.1 um | 36 corridor buffers used | 1,931 with 365 ties, 2.45%; every kind within 243.1 um | 36 corridor buffers used |
| ECO size, clock tree | at most 400 cells; clock tree kept | - | 0 cells changed (`frozen` with `base_layers`, `clock_tree`, `outline`; 77 nets rerouted) | - | 0 cells changed (77 nets rerouted) |
| equivalence | to the RTL and its fresh synthesis | `rtl`, `equiv` pass | the same | `rtl`, `equiv` pass | the same |
| size | 64,000 logic cells; 96,000 synthesized | 45,333 logic cells; 90,312 synthesized | the same | 45,474 logic cells; 90,585 synthesized | the same |
| mutants | 85% of 30, 70% of 20 in control | 90%, 90% (three benches); locked bench alone 86.7%, 70% | the same | 86.7%, 90% (three benches); locked bench alone 86.7%, 75% | the same |
| coverage | 90% of lines and branches | 100%, 99.1% | the same | 100%, 99.1% | the same |
| verdict | SIGNOFF PASS | PASS (29), `--release` PASS (30) | PASS (30) | PASS (29), `--release` PASS (30) | PASS (30) |

## What is closed and what is open

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`),
  floorplan and clocking (`doc/floorplan.rst`), integration notes
  (`doc/integration.rst`), release notes (`doc/release.rst`) and the
  design-review table (`doc/design_review.rst`);
- bit-exact reference model (`model/`) with its unit tests, RTL of all six
  units (`rtl/`, window size 3x3, and the 2.0 history capture in
  `rtl_100/`), the self-checking testbench (`tb/`), the subframe-order
  bench and the status bench;
- the five RTL faults of releases 1.3 and 2.0 (depth marks between lines,
  the pair assertion on a short line 170, `hist_valid` after dropped rows,
  the temporal stage's configuration at an early frame mark, the 2.0 read
  guard at 5x5), each with a test at the window size where it shows that
  fails on the RTL before the mend (`make window-bench window-bench-100`,
  `runs/rtl_mend.rst`);
- the flow to GDS for both grades: scripted floorplan, scan insertion,
  power grid, repeaters on long nets, spare groups with their flops and
  the corridor buffers before the clock tree, the scripted `pix_clk`
  trunk, leaf trees sized to their loads, scan chains ordered by clock
  leaf, power recovery before hold repair, global and detailed routing
  with layer jumpers for the antenna rule, a two-pass clock trim and a
  repair on the routed database from its own extraction, fill and GDS;
- the south-pin revision of each grade in metal only on its routed base,
  with 0 cells changed and the clock tree kept (`eco/south_pins_metal.tcl`,
  `eco/metal_only.tcl`);
- the project's own checks on all four revisions (`make checks`), apart
  from the 1.4 spare share (below);
- the hand-off views of all four revisions (`make views views-eco
  views-100 views-eco-100`), written from the release run's databases;
- design reviews R1 to R24 (`doc/design_review.rst`).

Open:
- the release 1.4 base's spare cells are 3.03% of its standard cells
  against the 1% to 3% goal, so the spare report fails on it and release
  1.4 is not signed off by the project's own definition, although both of
  its revisions gave SIGNOFF PASS (`signoff/pending`, `runs/release21.rst`).
  Its spare flops and every other kind reach within 244.1 um;
- release 2.1 closes setup with +0.002 ns at the slow corner and power
  with 0.44 mW to spare (108.06 of 108.5 mW), and its clock insertion is
  2.940 of 3.0 ns;
- at a release only the locked bench counts for mutants: release 1.4's
  control figure is 70% against a bar of 70%, and both grades catch 26 of
  30 over all modules (bar 26), so one more survivor would fail a release.
  The timer survivors 100, 101 and 107 are caught only by the
  subframe-order bench.
  Survivor 11 of release 2.1 inverts a history bank's capture-gate enable,
  which a zero-delay simulation cannot tell apart (`doc/verification.rst`);
- the window bench runs the RTL at 5x5 and 7x7; the gate netlists exist
  at 3x3 only;
- `late_line` checks only that no assertion fires: on that input the RTL
  and the model disagree on rows 170 and 171, whose words the
  specification does not give. `frame_mark_config` cuts the frame after
  line 99 rather than after a complete subframe. The 2.0 read guard's
  case at 5x5 runs on the subframe-order bench at 11.428 ns, because the
  locked bench rejects output lines that leave back to back, and a mutant
  that removed the guard would survive (assertions are off in mutant
  runs). A gap inside a line, which is forbidden input, fires the pair
  assertion (`doc/verification.rst`, known weaknesses);
- DRC: the sign-off configurations leave the kit's extra rules out
  (`extra_rules = false`), as the command's release bars do for a block
  of over 10,000 cells. They ran with no marker on the GDS of releases 1.3
  and 2.0 (`runs/drc_deck.rst`) and were not run on the GDS of releases
  1.4 and 2.1. The kit's SRAM macros are black boxes to the deck. No
  sign-off run checks layer density, and the block has no density fill
  (`doc/integration.rst`);
- `signoff run --release` ran on both bases (SIGNOFF PASS, 30 checks
  each) after a first attempt failed only on `record` against a stale
  `runs/signoff.csv` in the clone, and was not run on the south-pin
  revisions (`runs/release21.rst`);
- CI aims at 20 minutes; its last run took 1,221 s, and this release adds
  the window bench (about two minutes of simulation) to it;
- the design repair on the routed database estimates wires with
  wire-load models, since its routed mode stops on a net whose guides
  miss a pin (RSZ-0074); registers near their capacitance limit get a
  buffer of their own instead, and sign-off's `electrical` check covers
  the rest;
- registers of the column update still reach the multipliers around the
  macros, up to 4.8 times their span (`runs/column_lane.rst`); they meet
  timing;
- the cell count is 42% above the planned 32,000 (the arithmetic that the
  specification fixes needs 14 multipliers and a 12-step CORDIC,
  `doc/spec.rst`);
- the Metal5 straps over the channel that the plan asks for are left out
  (`doc/floorplan.rst`);
- the subframe-order bench keeps its fixed 11.428-ns period, so it runs
  the 2.0 RTL at the 87.5-MHz ring ratio only, and `gatesim` runs the
  locked bench only; the subframe-order bench ran on all four final gate
  netlists through `make checks`, from one start with Verilator's random
  initial values.

## Using the repository

`make ci` is the test command; `.ci/run` installs what it needs and calls
it. It runs the model's unit tests, the regeneration check of every case
set, `signoff run signoff/paua_tdn_100.toml --only
lock,design,bench,coverage,mutants` (the locked bench, the subframe-order
bench and the status bench on the 2.0 RTL), the subframe-order bench, the
four-state check, the history assertion's mutant and the window bench of
release 2.1, the locked bench, the four-state check and the window bench
of release 1.4, and beside them the 2.0 flow through detailed placement
(spare stage included), then the floorplan and scan checks, a scan shift
through every chain and the early sign-off on the placed 2.0 base. The
1.4 flow is left out, because the 2.0 flow runs the same floorplan,
placement and scan scripts. `.ci/run` pins the thread count at 8. Its last run before this release passed in 1,221 s, over the 20-minute aim, and this release adds about two minutes of window-bench simulation to it.

| target | does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make gds` | release 1.4 flow stages, each redone only when the content of its inputs changes |
| `make synth-100`, `make place-100`, `make cts-100`, `make grt-100`, `make route-100`, `make gds-100` | the same for release 2.1 |
| `make clock-trim`, `make route-repair` | the clock trim and the repair on the routed database, both in the chain to GDS |
| `make eco`, `make eco-100` | the south-pin revision of each grade, in metal only on its routed base |
| `make signoff` | both bases to GDS side by side, their sign-off runs beside the south-pin stages, then the south-pin revisions' sign-off runs beside the own checks (`make checks`) |
| `make checks-14`, `make checks-100` | the own checks on both revisions of a grade: spare report, spare pool, clock report, scan shift and the subframe-order bench on each gate netlist, four-state check, floorplan and ECO checks, window bench |
| `make bench`, `make bench-100`, `make bench-14` | the benches with coverage and mutants of each grade, and the short 1.4 function check of CI |
| `make order-bench`, `make order-bench-100`, `make order-bench-netlist` | the subframe-order bench on each grade's RTL, and on a final gate netlist (`ORDER_ODB`) |
| `make window-bench`, `make window-bench-100` | the cases of the RTL faults at 3x3, 5x5 and 7x7 (`tests/window_bench.sh`) |
| `make xcheck`, `make xcheck-100`, `make history-assertion`, `make cases-check`, `make test-model` | four-state checks, the 2.0 read-spacing assertion on a mutant, the case sets' regeneration, the model's unit tests |
| `make outline` | sizes the core from the synthesized area into `flow/outline.mk` |
| `make timing`, `make timing-groups-100`, `make clock-report`, `make census`, `make power-estimate`, `make scan-shift` | triage of the newest database |
| `make power-sources`, `make power-sources-100` | the IR-drop feed points at the chip's TopMetal2 strap crossings |
| `make image`, `make image-100` | the layout pictures |
| `make views`, `make views-eco`, `make views-100`, `make views-eco-100` | GDS, LEF, Liberty at each corner, netlist, SPEF, each mode's SDC and the pin plan of each revision |
| `tests/gds_same.py A B` | whether two GDS files are equal record for record, time stamps aside |

Tools that the project needs: the machine's `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
its built-in `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3
with numpy and pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` may
be a link to a cache folder; every result can be rebuilt from the
committed files with `make`.
