# PAUA-TDN

PAUA-TDN is the time-of-flight temporal depth denoiser of an industrial
depth camera processor. It takes one 224x172 pixel per clock from the
sensor interface, forms I/Q and amplitude from four taps, smooths I and Q
with a guided filter, takes the phase, blends it with per-pixel history
held in ten SRAM banks, unwraps the two modulation frequencies into depth
and streams 32-bit depth words out with a fixed latency. Registers sit on
the chip's 8-bit register ring. The block is one flat level, `paua_tdn`,
on IHP SG13G2 with 16 SRAM macros, in two speed grades: 87.5 MHz
(release 1.3) and 100 MHz (release 2.0).

![layout](doc/images/spares_100.png)

*Release 2.0 base without its standard cells and wires: history banks on
the north and south edges, raw-row macros under the north lane, the
column-statistics pairs at the west end of the channel, and the 85 spare
groups (yellow), each with a spare flop, on their lattice over the channel
and the bank lanes, with the 36 corridor buffers at the east end of the
south bank row. `doc/images/routed_100.png` shows the standard cells as
well.*

**Status: release 1.3 and release 2.0 released.** Release 1.3 is the
tapeout database at 87.5 MHz, the grade of the specification. It has the
base layers of release 1.1 with 89 spare groups and the 36 corridor
buffers added. On them, the timer change of release 1.2 and the south-pin
revision are each made in metal only (`doc/release.rst`).
`make signoff-1.3` builds it. Its release run gave SIGNOFF PASS on the
spared base and both release 1.3 revisions, and `signoff run --release`
gave SIGNOFF PASS (30) on both revisions (`runs/release13.rst`).

Release 2.0 is the 100 MHz speed grade of the same block (`pix_clk`
10.0 ns), closed as a new base from synthesis with the function of
release 1.2. Its RTL captures each history bank's output on the second
edge after the read under a multicycle that assertions prove, and it
needs no added register stage (`runs/trial_100.rst`). Its spare groups,
each with a spare flop, go in before the clock tree, and its south-pin
revision is made on the routed 2.0 base in metal only, with 0 cells
changed. `make signoff` builds it. Its release run was one `make signoff`
from a clean clone beside the checkout (commit 006639d, fast-forwarded to
615cb98 before any sign-off run), in an empty build folder at 8 threads.
It took 3 h 13 min with a peak of 18.3 GB of summed resident memory, and
gave SIGNOFF PASS with `lock` judged on both 2.0 revisions, with every
own check passing (`runs/release20.rst`). `signoff run --release` then
gave SIGNOFF PASS on both 2.0 revisions (30 and 31 checks).

The kit's extra DRC rules ran to a verdict in all nine parts on the GDS
of both revisions of releases 1.3 and 2.0, with no marker (`runs/drc_deck.rst`).
The spare flops of release 1.3 reach only 1,048 um of the 250-um target,
which is listed in `signoff/pending` after three attempts. The 2.0 spare
stage puts a flop in every group and reaches 243.8 um.

## Targets and results

Release 1.3 figures come from the release run of commit 899d138
(`runs/release13.rst`, `runs/signoff.csv`), and release 2.0 figures from
the release run of commit 615cb98 (`runs/release20.rst`): `signoff run
--record` on each revision and the project's own checks on the same
databases. Timing is at the slow corner (1.08 V, 125 C) with maximum RC,
5% OCV and 0.35 ns of setup uncertainty, in both modes; hold is at the
fast corner with minimum RC. The spared base of release 1.3 and the
earlier releases are in `doc/release.rst`.

| target | specification | 1.3 base (87.5 MHz) | 1.3 south-pin | 2.0 base (100 MHz) | 2.0 south-pin |
|---|---|---|---|---|---|
| pixel clock | 87.5 MHz (11.428 ns); 2.0: 100 MHz (10.0 ns) | setup WNS +0.374 ns | setup WNS +0.374 ns | setup WNS +0.118 ns | setup WNS +0.118 ns |
| hold | no violation, slow and fast corners | WNS +0.031 ns (fast) | WNS +0.031 ns (fast) | WNS +0.048 ns (fast) | WNS +0.048 ns (fast) |
| port budgets | taps 4.0 / 5.1 ns, depth 4.6 / 6.2 ns, ring 16 ns | in the SDC; `sdc`, `constrained` pass | taps 5.1 ns, depth 6.2 ns; `sdc`, `constrained` pass | in the SDC; `sdc`, `constrained` pass; port-register skew 0.119 ns | taps 5.1 ns, depth 6.2 ns (depth slack +0.92 ns); `sdc`, `constrained` pass |
| clock insertion delay | at most 3.0 ns | 2.770 ns (`make clock-report`, extracted) | 2.770 ns | 2.915 ns | 2.915 ns |
| clock skew | at most 0.6 ns | 0.535 ns | 0.535 ns | 0.557 ns | 0.557 ns |
| clock slew | 150 ps at typical | 133.1 ps | 133.1 ps | 116.4 ps | 116.4 ps |
| slew, capacitance, fanout | Liberty limits, fanout 8 | met | met | met | met |
| throughput, latency | 1 pixel per clock; h line periods + 40 clocks | 1.0; 10 clocks of margin (bench) | the same | 1.0; 10 clocks of margin (bench at 10 ns) | the same |
| power | 95 mW at 87.5 MHz; 108.5 mW at 100 MHz; typical, workload | 90.69 mW | 90.74 mW | 106.57 mW | 106.62 mW |
| clock network power | 20 mW; 22.8 mW at 100 MHz | 15.98 mW | 15.98 mW | 19.26 mW | 19.26 mW |
| static IR drop | within 3% per rail | 0.075% worst rail | 0.075% | 0.090% | 0.090% |
| outline, pin edges | about 3:2 at 54%; taps west, depth east (ECO: east half of south edge), ring north | as in 1.1, 57.0% final | depth pins on the south edge | as in 1.1, 57.4% final | depth pins on the south edge (`--eco` check) |
| routing, antennas, DRC, LVS | clean, no waiver | 0, 0, main deck 0 markers, LVS passes; extra rules 0 | the same; extra rules 0 | 0, 0, main deck 0 markers, LVS passes; extra rules 0 | the same; extra rules 0 |
| spare cells | 1% to 3% of the standard cells; each kind within about 250 um | 1,861 (2.72%); logic kinds within 243 um, flops 1,048 um (open) | 36 corridor buffers used | 1,826 with 345 ties (2.44%); every kind, flops included, within 243.8 um | 36 corridor buffers used |
| ECO size, clock tree | 0 cells changed in metal only, clock tree kept | 0 (`frozen` with `base_layers`) | 0 | - | 0 (`frozen` with `base_layers`, `clock_tree`, `outline`; 77 nets rerouted) |
| equivalence | to the RTL and its fresh synthesis | `rtl`, `equiv` pass (patched RTL) | the same | `rtl`, `equiv` pass (2.0 RTL) | the same |
| size | 64,000 logic cells; 96,000 synthesized | 45,375 logic cells | the same | 45,456 logic cells; 90,524 synthesized | the same |
| mutants | 85% of 30, 70% of 20 in control | 86.7%, 80% (both benches) | the same | 86.7%, 85% (three benches); at a release, the locked bench alone, 86.7%, 75% | the same |
| coverage | 90% of lines and branches | 100%, 99.1% | the same | 100%, 99.1% | the same |
| verdict | SIGNOFF PASS | PASS (29), `--release` PASS (30) | PASS (29), `--release` PASS (30) | PASS (29), `--release` PASS (30) | PASS (30), `--release` PASS (31) |

## What is closed and what is open

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`),
  floorplan and clocking (`doc/floorplan.rst`), integration notes
  (`doc/integration.rst`), release notes (`doc/release.rst`) and the
  design-review table (`doc/design_review.rst`);
- bit-exact reference model (`model/`) with its unit tests, RTL of all six
  units (`rtl/`, window size 3x3) and the self-checking testbench (`tb/`);
- the flow to GDS: scripted floorplan with the column update held in the
  lane between the column-statistics macros, scan insertion, power grid,
  repeaters on long nets, the scripted `pix_clk` trunk, leaf trees sized
  to their loads from `sg13g2_buf_4` to `sg13g2_buf_16`, the balance of
  their subtrees, scan chains ordered by clock leaf after the tree, power
  recovery before hold repair, global and detailed routing with layer
  jumpers for the antenna rule, a two-pass clock trim and a repair on the
  routed database from its own extraction, fill and GDS;
- the power budget of release 1.1: 90.51 mW against 95 mW, clock network
  15.95 mW against 20 mW (`runs/clock_power.rst`);
- the clock targets, with the clock report and trim reading the same
  Liberty files as the flow and sign-off;
- the south-pin revision by ECO on the routed base (`make eco`), with the
  clock nets held as they are while the changed nets are routed;
- the timer change of release 1.2 (`doc/spec.rst`, early next
  subframe): specification, model, a patch to a copy of the frozen RTL
  (`eco/frame_timing.patch`), and a second bench written from the
  specification (`tb/subframe_order_tb.sv`, twelve boundary points) that
  fails 10 of 12 runs on the release 1.1 RTL and on the release 1.1 gate
  netlist and passes all on the patched RTL and on both fixed revisions'
  gate netlists (`runs/subframe_order_bench.rst`); the 90 locked case
  files regenerate unchanged and the locked bench passes unchanged;
- the functional ECO on the routed base (`make fix`, `eco/timer_fix.tcl`,
  12 gates and one register, `runs/timer_fix.rst`) and the south-pin
  revision made again on the fixed base (`make eco-fix`);
- the project's own checks on both fixed revisions: scan shift through
  all nine chains, the four-state check on the patched RTL, the ECO's
  macro places and pin sides, and clock insertion delay and skew (equal
  to release 1.1's: 2.769 and 0.538 ns, one sink more);
- the hand-off views of both fixed revisions of release 1.2 (`make
  views-fix views-eco-fix`);
- release 1.3, built and signed off by its release run (one clean-checkout
  `make signoff`, `runs/release13.rst`): the spare stage (`make spare`,
  `eco/spare_cells.tcl`, 89 groups on a staggered lattice,
  `doc/floorplan.rst`, spare cells), the timer change in metal only
  (`make metal`, `eco/timer_metal.tcl`, 17 spare gates and a spare flop)
  and the south-pin revision in metal only (`make eco-metal`,
  `eco/south_pins_metal.tcl`), with antenna repair by jumpers and spare
  diodes only (`eco/metal_only.tcl`); SIGNOFF PASS on the spared base and
  both release 1.3 revisions, and the own checks on all three (clock report,
  scan shift with the tied spare flops skipped and counted, the
  subframe-order bench on both release 1.3 netlists, floorplan and ECO
  checks with their self-tests, the spare report and its self-test);
- design review R14 to R19 (`doc/design_review.rst`);
- release 2.0, built and signed off by its release run (one clean-clone
  `make signoff`, `runs/release20.rst`), with `--release` passing on both
  revisions: the locked limits of the grade, the trial at speed
  of the release 1.2 function (`make trial-100`, `runs/trial_100.rst`),
  the 2.0 RTL (`design_100.json`, `rtl_100/`) with the history read
  captured on the second edge and its assertions, seen firing on a mutant
  (`make history-assertion`), the multicycle in
  `constraints/paua_tdn_100.sdc`, the 100 MHz case set with its check
  (`make cases-check`) and its two cases of its own (`status_latency_100`
  for the status bound, `cut_timer_100` for the read guard), the status
  bench (`tests/status_resend_tb.sv`),
  coverage and mutants on the 2.0 RTL, the four-state check
  (`make xcheck-100`), the spare stage before the clock tree
  (`flow/spare_cells_100.tcl`), the south-pin revision in metal only
  (`make eco-100`), the hand-off views of both revisions (`make views-100
  views-eco-100`, from the release run's databases after the run), both
  2.0 sign-off configurations, the own checks on
  both revisions (`make checks-100`), the extra DRC rules on both GDS
  files, the power budget of the grade (`doc/spec.rst`), and design review
  R20 to R24.

Open:
- at a release only the locked bench counts for mutants: on the 2.0 RTL
  it catches 26 of 30 (bar 26) and 15 of 20 in control (bar 14), so
  one more survivor would fail the bar. Survivor 11 inverts a history
  bank's capture-gate enable, which a zero-delay simulation cannot tell
  apart (`doc/verification.rst`, release 2.0);
- the 2.0 clock tree meets its limits with less margin than 1.3
  (insertion 2.915 ns of 3.0, skew 0.557 ns of 0.6);
- `cut_timer_100` reaches the 2.0 guard against reading a bank in the
  clock after its own read once, and only the assertions see it: mutant
  runs leave them out, so a mutant that removed the guard would survive.
  The case ends in a pixel reset, because the locked bench rejects the
  output lines that then follow one another without an idle clock;
- the subframe-order bench keeps its fixed 11.428-ns period, so it runs
  the 2.0 RTL at the 87.5-MHz ring ratio only;
- release 1.3's release run (`runs/release13.rst`): the own checks
  after the spare report did not run, because of a Makefile bug that is
  now fixed. They were run by hand on the run's databases and all passed.
- release 1.3's spare flops reach 1,048 um of the 250-um target. A spare flop must
  hang on an early ungated `pix_clk` leaf with a free slot, and no clock
  net of the base at all, gated or not, comes within 494.5 um of the
  repeaters in the east of the channel (`make flop-reach-bound`;
  `signoff/pending`, `runs/spare_cells.rst`). The 2.0 base meets the
  target (243.8 um), since its spare flops were in the tree from the start;
- the hand-off views of release 1.3 (`make views`) were built from the
  working build's databases, which equal the release run's. The release
  run itself did not build them;
- CI takes 23 minutes at 8 threads, over the 20-minute aim (see below);
- DRC: the sign-off configurations leave the kit's extra rules out
  (`extra_rules = false`), as the command's release bars do for a block
  of over 10,000 cells. Apart from the sign-off, all nine parts of the
  extra rules ran on the GDS of both release 1.3 and both release 2.0
  revisions with no marker, and the extra rules were never run on a
  release 1.2 GDS
  (`runs/drc_deck.rst`). The kit's SRAM macros are black boxes to the
  deck. No sign-off run checks layer density (`decks.density` is not
  set), and the block has no density fill (`doc/integration.rst`);
- the clock delay stages rose from 507 (release 1.0) to 621; the one
  trial with fewer stages gave more skew at global route
  (`runs/clock_power.rst`);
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
- no single `make signoff` from a clean checkout was run for release 1.2
  (see the status above);
- the subframe-order bench is built at 3x3 only, so the specification's
  5x5 and 7x7 rules of the timer change (row-slot overwrite) are covered by
  the model's unit tests alone; an early frame mark that changes the
  configuration and a pixel reset during the timer lines are not driven by
  it (`runs/subframe_order_bench.rst`);
- `gatesim` runs the locked bench only; the new bench ran on the final
  gate netlists through `make order-bench-netlist`, from one start with
  Verilator's random initial values, not from the command's four starts.

## Using the repository

`make ci` is the test command; `.ci/run` installs what it needs and calls
it. It covers release 2.0: the model's unit tests, the regeneration check
of both case sets, `signoff run signoff/paua_tdn_100.toml --only
lock,design,bench,coverage,mutants` (the locked bench, the subframe-order
bench and the status bench on the 2.0 RTL), the subframe-order bench on
its own, the four-state check and the history assertion's mutant, side by
side with the 2.0 flow through detailed placement (spare stage included),
then the floorplan and scan checks, a scan shift through every chain and
the early sign-off on the placed 2.0 base. Of release 1.3 it keeps the
locked bench on the patched RTL (`make bench-1.3`), which takes a minute.
The 1.x flow is left out, because the 2.0 flow runs the same floorplan,
placement and scan scripts. `.ci/run` pins the thread count at 8. A run
of it in a clean clone of commit 051fd5a with an empty HOME passed in 23
minutes (1,381 s), on a machine that was also running a `--release` run
of the 2.0 south-pin revision at 3 threads. That is within the 32 minutes
of the 1.3 CI and over the 20-minute aim. The 2.0 flow through detailed
placement and the mutants (490 s) set it.

| target | does |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages, each redone only when the content of its inputs changes |
| `make outline` | sizes the core from the synthesized area into `flow/outline.mk` |
| `make cts`, `make grt`, `make route`, `make gds` | clock tree, global and detailed routing, fill and GDS |
| `make clock-trim`, `make route-repair` | the clock trim and the repair on the routed database, both in the chain to GDS |
| `make signoff` | release 2.0: the 2.0 base to GDS, its `signoff run --record` beside the metal-only south-pin stage, then the south-pin revision's beside the own checks (`make checks-100`); `make signoff-1.3` builds and signs off release 1.3 as before (the base of 1.1, the spared base and both metal-only revisions, `make metal-checks`), and `make signoff-1.2` and `make signoff-1.1` the earlier releases |
| `make trial-100`, `make synth-100`, `make place-100`, `make cts-100`, `make grt-100`, `make route-100`, `make gds-100`, `make eco-100` | the trial at speed and the 2.0 flow stages, and the 2.0 south-pin revision in metal only |
| `make timing-groups-100` | failing endpoints of the newest 2.0 database grouped by unit and cause |
| `make bench-100`, `make order-bench-100`, `make xcheck-100`, `make history-assertion`, `make cases-check` | the 2.0 function checks that CI runs |
| `make spare`, `make metal`, `make eco-metal` | the spare stage on the routed base of 1.1, and the timer change and the south-pin revision on it in metal only |
| `make spare-report`, `make metal-image` | the spare report (count and reach by kind) with its self-test, and the picture of the release 1.3 base |
| `make flop-reach-bound` | the reach that a spare flop could have on the release 1.1 base under wider clock-attachment rules (`runs/spare_cells.rst`) |
| `tests/gds_same.py A B` | whether two GDS files are equal record for record, time stamps aside (`--self-test` shows it failing on a changed coordinate) |
| `make fix-rtl`, `make fix-synth` | the patched RTL copy (`eco/frame_timing.patch`) and its fresh synthesis, which `equiv` compares with |
| `make fix`, `make eco-fix` | the timer change on the routed base (`eco/timer_fix.tcl`), and the south-pin revision made again on the fixed base |
| `make order-bench`, `make order-bench-netlist` | the subframe-order bench on the patched RTL, and on a final gate netlist (`ORDER_ODB`, the fixed base by default) |
| `make fix-image` | the picture of the fixed base with the change marked |
| `make timing` | timing of the newest database at both corners, in both modes |
| `make scan-shift`, `make clock-report` | scan shift through every chain, and clock insertion delay and skew, on the newest database |
| `make power-sources` | the IR-drop feed points at the chip's TopMetal2 strap crossings (`signoff/paua_tdn.power.toml`) |
| `make image`, `make routed-image` | the layout pictures |
| `make eco` | the south-pin revision on the routed base (`eco/south_pins.tcl`) |
| `make eco-signoff-run`, `make eco-checks` | `signoff run` of the south-pin revision, and its clock, scan, macro and pin checks |
| `make views` | GDS, LEF, Liberty at each corner, netlist, SPEF, each mode's SDC and the pin plan, for both release 1.3 revisions (`views-fix` and `views-eco-fix` for release 1.2, `views-base` and `views-eco` for release 1.1) |
| `make ci` | the checks that CI runs |

Tools that the project needs: the machine's `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
its built-in `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3
with numpy and pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` may
be a link to a cache folder; every result can be rebuilt from the
committed files with `make`.
