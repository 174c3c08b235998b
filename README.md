# PAUA-TDN

PAUA-TDN is the time-of-flight temporal depth denoiser of an industrial
depth camera processor. It takes one 224x172 pixel per clock from the
sensor interface, forms I/Q and amplitude from four taps, smooths I and Q
with a guided filter, takes the phase, blends it with per-pixel history
held in ten SRAM banks, unwraps the two modulation frequencies into depth
and streams 32-bit depth words out with a fixed latency. Registers sit on
the chip's 8-bit register ring. The block is one flat level, `paua_tdn`,
on IHP SG13G2 with 16 SRAM macros, in two speed grades: 87.5 MHz
(release 1.7) and 100 MHz (release 2.5).

![layout](doc/images/spares.png)

*Release 1.7 base without its standard cells and wires: history banks on
the north and south edges, raw-row macros under the north lane, the
column-statistics pairs at the west end of the channel, and the
88 spare groups (yellow), each with a spare flop, on their lattice
over the channel and the bank lanes, with the 36 corridor buffers at the
east end of the south bank row. `doc/images/routed.png` shows the
standard cells as well.*

**Status: releases 1.7 (87.5 MHz) and 2.5 (100 MHz) are signed off, each
as a base and a south-pin revision.** They have the RTL, constraints and
sign-off configurations of releases 1.6 and 2.4. The routed-database
stages hold the `pix_clk` trunk nets, minimum-area patches included, as
special shapes while they route (`flow/held_nets.tcl`). Each base places an antenna diode beside every SRAM input and every
gate that an SRAM output drives (`flow/macro_diodes.tcl`), because the
macros' own wire and gates are not seen by the router's antenna check. The
project's strict antenna check (`tests/antenna_strict.py`) runs the kit's
deck on every final GDS with the metal inside the macros, counting a diode
only from the metal that joins it. Each grade is a base with its spare
groups placed before the clock tree, and a south-pin revision made on the
routed base in metal only, with 0 cells changed. `make signoff` builds and
signs off all four revisions, and `make views views-eco views-100
views-eco-100` writes their hand-off views.

The flows of releases 1.1 to 1.3 (the functional ECO `eco/timer_fix.tcl`,
the spare stage on a routed base `eco/spare_cells.tcl`, the metal-only
timer change `eco/timer_metal.tcl`, the south-pin ECO `eco/south_pins.tcl`
and the patch `eco/frame_timing.patch`) are not needed by the new layout.
They stay in `eco/` with their sign-off configurations, outside the build
and CI, and run at commit 59d51c2, whose `make signoff-1.3` and `make
signoff` build releases 1.3 and 2.0.

## Targets and results

Figures come from the release run (`runs/release25.rst`): `signoff run
--record` on each revision in clean clones at commits c82460e (87.5 MHz)
and a8ad87d (100 MHz), on databases built from the flow inputs of
c82460e, and the project's own checks on the same databases. Timing is at the
slow corner (1.08 V, 125 C) with maximum RC, 5% OCV and 0.35 ns of setup
uncertainty, in both modes; hold is at the fast corner with minimum RC.
Earlier releases are in `doc/release.rst`.

| target | specification | 1.7 base (87.5 MHz) | 1.7 south-pin | 2.5 base (100 MHz) | 2.5 south-pin |
|---|---|---|---|---|---|
| pixel clock | 87.5 MHz (11.428 ns); 2.x: 100 MHz (10.0 ns) | setup WNS +0.728 ns | +0.728 ns | setup WNS +0.071 ns | +0.071 ns |
| hold | no violation, slow and fast corners | WNS +0.047 ns (fast) | +0.047 ns | WNS +0.049 ns (fast) | +0.049 ns |
| port budgets | taps 4.0 / 5.1 ns, depth 4.6 / 6.2 ns, ring 16 ns | in the SDC; `sdc`, `constrained` pass; port-register skew 0.091 ns | taps 5.1 ns, depth 6.2 ns | in the SDC; `sdc`, `constrained` pass; port-register skew 0.155 ns | taps 5.1 ns, depth 6.2 ns |
| clock insertion delay | at most 3.0 ns | 2.763 ns (`make clock-14`, extracted) | 2.763 ns | 2.884 ns (`make clock-100`) | 2.884 ns |
| clock skew | at most 0.6 ns | 0.553 ns | 0.553 ns | 0.554 ns | 0.554 ns |
| clock slew | 150 ps at typical | 113.5 ps | 113.5 ps | 123.2 ps | 123.2 ps |
| slew, capacitance, fanout | Liberty limits, fanout 8 | met | met | met | met |
| throughput, latency | 1 pixel per clock; h line periods + 40 clocks | 1.0; 10 clocks of margin (bench) | the same | 1.0; 10 clocks of margin (bench at 10 ns) | the same |
| power | 95 mW at 87.5 MHz; 108.5 mW at 100 MHz; typical, workload | 92.04 mW | 92.09 mW | 107.81 mW | 107.87 mW |
| clock network power | 20 mW; 22.8 mW at 100 MHz | 16.29 mW (tree, delay stages and gates, `flow/power_groups.py`) | - | 18.41 mW | - |
| static IR drop | within 3% per rail | 0.098% worst rail | 0.098% | 0.111% | 0.111% |
| outline, pin edges | about 3:2 at 54%; taps west, depth east (ECO: east half of south edge), ring north | as fixed at RTL freeze, 57.4% final | depth pins on the south edge | the same outline, 57.9% final | depth pins on the south edge |
| routing, DRC, LVS | clean, no waiver | 0, main deck 0 markers, LVS passes | the same | 0, main deck 0 markers, LVS passes | the same |
| antennas | the technology LEF's ratios | `antenna` passes; strict check 0 markers (`tests/antenna_strict.py`) | the same | the same | the same |
| spare cells | 1% to 3% of the standard cells; each kind within about 250 um | 1,889 with 357 ties, 2.71%; every kind within 245.2 um | 36 corridor buffers used | 1,868 with 353 ties, 2.41%; every kind within 242.1 um | 36 corridor buffers used |
| ECO size, clock tree | at most 400 cells; clock tree kept | - | 0 cells changed (`frozen` with `base_layers`, `clock_tree`, `outline`; 77 nets rerouted) | - | 0 cells changed (77 nets rerouted) |
| equivalence | to the RTL and its fresh synthesis | `rtl`, `equiv` pass | the same | `rtl`, `equiv` pass | the same |
| size | 64,000 logic cells; 96,000 synthesized | 45,381 logic cells; 90,409 synthesized | the same | 45,304 logic cells; 90,246 synthesized | the same |
| mutants | 85% of 30, 70% of 20 in control | 90%, 90% (three benches); 86.7%, 70% (locked bench, `--release`) | the same | 86.7%, 90% (three benches); 86.7%, 75% (locked bench, `--release`) | the same |
| coverage | 90% of lines and branches | 100%, 99.1% | the same | 100%, 99.1% | the same |
| verdict | SIGNOFF PASS | PASS (30); `--release` PASS (31) | PASS (31); `--release` PASS (32) | PASS (30); `--release` PASS (31) | PASS (31); `--release` PASS (32) |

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
- the five RTL faults of releases 1.3 and 2.0 and the two of releases 1.4
  and 2.1 (the history write lost behind reads on consecutive clocks, and
  the row-buffer word read and written on one clock), each with a test at
  the window size where it shows that fails on the RTL before the mend
  (`make window-bench window-bench-100`, `runs/rtl_mend.rst`,
  `runs/conflict_mend.rst`);
- the subframe-order run `cut_single_line`, which catches the subframe
  mark lost on a timer line that makes output row 0, a fault that passed
  every earlier test; it is a planted fault of every sign-off run and of
  CI (`make subframe-start-mutant`, `doc/verification.rst`);
- the flow to GDS for both grades: scripted floorplan, scan insertion,
  power grid, repeaters on long nets, spare groups with their flops and
  the corridor buffers before the clock tree, the scripted `pix_clk`
  trunk, leaf trees sized to their loads, scan chains ordered by clock
  leaf, power recovery before hold repair, global and detailed routing
  with layer jumpers for the antenna rule, a two-pass clock trim, a
  repair on the routed database from its own extraction and a second one
  at sign-off's slow-corner RC, antenna diodes beside every SRAM pin and
  every gate that an SRAM output drives, fill and GDS; at 100 MHz also the
  removal of the placement repair's rebuffer runs, the move of tree roots
  left out of the spares' reach, and a last stage that takes single-load
  buffers out of the paths that still fail (`doc/floorplan.rst`);
- the south-pin revision of each grade in metal only on its routed base,
  with 0 cells changed and the clock tree kept (`eco/south_pins_metal.tcl`,
  `eco/metal_only.tcl`);
- the `pix_clk` trunk nets held with their minimum-area patches while the
  routed-database stages route (`flow/held_nets.tcl`);
- the strict antenna check of every final GDS (`tests/antenna_strict.py`,
  in `make checks-14 checks-100`), with its self-test in CI: 0 markers on
  all four revisions;
- releases 1.7 and 2.5 on all four revisions: SIGNOFF PASS with
  `signoff run --record` (30, 31, 30 and 31 checks) and `signoff run
  --release` PASS (31, 32, 31 and 32) on the release run's databases and
  record;
- every own check of both grades (`make checks-14 checks-100`) on all four
  revisions;
- the hand-off views of all four revisions (`make views views-eco views-100
  views-eco-100`), written from the signed-off databases;
- design reviews R1 to R24 (`doc/design_review.rst`).

Open:
- the final 2.5 base keeps 32 cells in runs of single-fanout rebuffer
  cells (the longest of 13) that the repair at global routing strung
  after the placement repair's runs were removed; the last stage took out
  only the buffers of paths within 0.1 ns of failing, and these stay;
- the move of tree roots out of the spares' reach (`flow/post_cts_100.tcl`)
  moved one root on release 2.2's placement, in a session on a copy, and
  none in the 2.3 to 2.5 runs, so it has not acted in a release;
- the flow's stock final report reads a worst static IR drop of 3.24%
  (VDD) and 3.73% (VSS) on the 2.5 base and 3.08% and 2.80% on the 1.7
  base, with its own supply points and activity, against 0.111% and
  0.098% from sign-off's `grid` check with the feed points at the chip's
  TopMetal2 strap crossings; the difference was not analysed;
- the first route repair swaps pins without routing the swapped nets
  again (9 cells on the 2.5 base), so those wires still reach the pins
  that the swap gave up; LVS and `routing` pass on all four revisions;
- at a release only the locked bench counts for mutants: with it alone
  the 87.5 MHz RTL reaches 86.7% and 70% in control, the control figure at
  its bar, and the 100 MHz RTL 86.7% and 75% (`signoff run --release` on
  releases 1.7 and 2.5).
  The timer survivors 100, 101 and 107 are caught only by the
  subframe-order bench.
  Survivor 11 of the 100 MHz grade inverts a history bank's capture-gate
  enable, which a zero-delay simulation cannot tell apart
  (`doc/verification.rst`);
- the new cases catch the two latest faults by RTL assertions only; no
  compared word reads the lost history (`doc/verification.rst`);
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
  1.4 to 2.5. The kit's SRAM macros are black boxes to the deck. No
  sign-off run checks layer density, and the block has no density fill
  (`doc/integration.rst`);
- CI aims at 20 minutes; its last run passed in 2,037 s;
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
four-state check, the history assertion's mutant, the mutant of the
subframe mark and the window bench of release 2.5, the locked bench, the
four-state check, the window bench and the strict antenna check's
self-test of release 1.7, and beside them the 2.0 flow through detailed placement
(spare stage included), then the floorplan and scan checks, a scan shift
through every chain and the early sign-off on the placed 2.0 base. The
1.7 flow is left out, because the 2.0 flow runs the same floorplan,
placement and scan scripts. `.ci/run` pins the thread count at 8. Its
last run passed in 2,037 s, over the 20-minute aim.

| target | does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make gds` | release 1.7 flow stages, each redone only when the content of its inputs changes |
| `make synth-100`, `make place-100`, `make cts-100`, `make grt-100`, `make route-100`, `make gds-100` | the same for release 2.5 |
| `make clock-trim`, `make route-repair` | the clock trim and the first repair on the routed database, in the chain to GDS with the second repair at sign-off's slow-corner RC and, at 100 MHz, the removal of single-load buffers from the paths that still fail, then the antenna diodes at the SRAM pins (`flow/macro_diodes.tcl`) |
| `make eco`, `make eco-100` | the south-pin revision of each grade, in metal only on its routed base |
| `make signoff` | both bases to GDS side by side, their sign-off runs and strict antenna checks beside the south-pin stages, then the south-pin revisions' sign-off runs and strict antenna checks beside the other own checks (`make checks`) |
| `make checks-14`, `make checks-100` | the own checks on both revisions of a grade: spare report, spare pool, clock report, scan shift and the subframe-order bench on each gate netlist, four-state check, floorplan and ECO checks, window bench, strict antenna check of each final GDS (`make antenna-14` and the like) |
| `make bench`, `make bench-100`, `make bench-14` | the benches with coverage and mutants of each grade, and the short 1.5 function check of CI |
| `make order-bench`, `make order-bench-100`, `make order-bench-netlist` | the subframe-order bench on each grade's RTL, and on a final gate netlist (`ORDER_ODB`) |
| `make window-bench`, `make window-bench-100` | the cases of the RTL faults at 3x3, 5x5 and 7x7 (`tests/window_bench.sh`) |
| `make xcheck`, `make xcheck-100`, `make history-assertion`, `make subframe-start-mutant`, `make cases-check`, `make test-model` | four-state checks, the 2.0 read-spacing assertion on a mutant, the lost subframe mark on a mutant with both grades' files, the case sets' regeneration, the model's unit tests |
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
