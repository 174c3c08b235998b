# PAUA-TDN

PAUA-TDN is the time-of-flight temporal depth denoiser of an industrial
depth camera processor. It takes one 224x172 pixel per clock from the
sensor interface, forms I/Q and amplitude from four taps, smooths I and Q
with a guided filter, takes the phase, blends it with per-pixel history
held in ten SRAM banks, unwraps the two modulation frequencies into depth
and streams 32-bit depth words out with a fixed latency. Registers sit on
the chip's 8-bit register ring. The block is one flat level, `paua_tdn`,
on IHP SG13G2 at 87.5 MHz with 16 SRAM macros.

![placed layout](doc/images/placed.png)

*Placed design (cell density over the floorplan) of the run with the
300-um gap in each column-statistics pair (flow of commit 1d65ce9, RTL of
commit 41e0820): history banks on the north and south edges, raw-row
macros under the north lane and the two column-statistics pairs above the
south lane at the west end of the channel.*

**Status: not signed off.** The RTL, testbench and model are complete and
pass the function checks. The flow reaches global routing with no overflow
and a setup WNS of -0.52 ns, on the stock clock tree, which misses its
insertion-delay and skew limits. The planned clock trunk, detailed routing,
GDS and the complete sign-off run are the next work, and so is the
south-pin ECO.

## Targets and results

Figures come from the runs named in the last column; `runs/` has the
records. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and
0.35 ns setup uncertainty, in the `func` mode.

| target | specification | measured | run |
|---|---|---|---|
| pixel clock | 87.5 MHz (11.428 ns) | setup WNS -0.520 ns after global routing with the stock clock tree (within 5% of the period) | global route with the pair gap, RTL 41e0820 |
| hold, slow and fast corners | no violation | -0.027 ns (slow), -0.029 ns (fast) after hold repair, global-route parasitics | same run |
| throughput | 1 pixel per clock | 1.0 (`bench_pixels_per_clock`) | bench `workload`, 089a6fd |
| depth latency | within h line periods + 40 clocks | 10 clocks of margin (`bench_latency_margin_clocks`) | bench `workload`, 089a6fd |
| clock insertion delay | at most 3.0 ns | 4.507 ns with the stock tree builder (`make clock-report`); the scripted trunk is not built yet | global route with the pair gap, RTL 41e0820 |
| clock skew | at most 0.6 ns | 1.252 ns with the stock tree builder | global route with the pair gap, RTL 41e0820 |
| port budgets | taps 4.0 ns, depth 4.6 ns, ring 16 ns | in the SDC; early sign-off `sdc` and `constrained` pass | early sign-off, 11be82f |
| outline | about 3:2 at 54% starting utilization | 4,294.08 x 2,827.44 um core (1.52), 53.9% | placement, 41e0820 |
| routability | no overflow at global route | 0 overflow, 0 antenna violations after repair | global route with the pair gap, RTL 41e0820 |
| pin edges and layers | taps west, depth east, ring north; signals Metal1 to Metal5; grid Metal5 and TopMetal1 | held by `tests/check_floorplan.py` | placement, 41e0820 |
| static IR drop | within 3% per rail | not measured yet | - |
| size | about 32,000 cells | 45,375 logic cells without ABC buffers (limit 64,000) | synthesis, 41e0820 |
| mutants | 85% of 30, 70% of 20 in control | 86.7%, 75% | signoff `mutants`, 089a6fd |
| coverage | 90% of lines and branches | 100% lines, 99.1% branches | signoff `coverage`, 089a6fd |

## What is closed and what is open

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`),
  floorplan and clocking (`doc/floorplan.rst`), integration notes and the
  design-review table (`doc/design_review.rst`);
- bit-exact reference model (`model/`) with its unit tests;
- RTL of all six units (`rtl/`), window size 3x3, chosen by trial
  synthesis;
- self-checking testbench (`tb/`) with ten runs, every review finding
  covered; `signoff run --only lock,design,bench,coverage,mutants` passes
  (`doc/verification.rst` lists the runs, the surviving mutants and the
  known weaknesses);
- four-state simulation after reset (`tests/xcheck.sh`);
- scan shift through all nine chains on a flow database
  (`make scan-shift`): passes on the placed and the clock-tree databases,
  with chains of 831 or 832 flops on `pix_clk` and 236 on `ring_clk`;
  its self-test rejects a broken chain, a swap between clocks and a held
  flop;
- clock insertion delay and skew report (`make clock-report`);
- constraints for `func` and `shift` (`constraints/paua_tdn.sdc`), the flow
  through global routing, the floorplan and scan checks, and the early
  sign-off of the placed design.

Open:
- detailed routing: global routing now converges with no overflow, after
  a 300-um gap was opened in each column-statistics pair
  (`runs/global_route_first.rst`, `runs/global_route_gap.rst`), but
  detailed routing has not been run;
- clock tree as planned (scripted trunk): the stock tree misses both the
  insertion delay and the skew limit (`runs/clock_tree_stock.rst`);
- GDS, the complete `signoff run` (`make signoff`) and the IR-drop feed
  points that model the chip's TopMetal2 straps;
- the south-pin ECO revision and the hand-off views (LEF, Liberty, SPEF,
  netlist, SDC) for both revisions;
- RTL freeze and the final outline;
- the cell count is 42% above the planned 32,000 (the arithmetic that the
  specification fixes needs 14 multipliers and a 12-step CORDIC); the
  specification's size limit of 64,000 cells is twice the requirements'
  plan, which `signoff/pending` records;
- the Metal5 straps over the channel that the plan asks for are left out
  (see `doc/floorplan.rst`);
- CI takes about 32 minutes (a clean run of `.ci/run` on this machine),
  above the 20-minute aim, because synthesis and placement of the full
  design take 26 minutes at 8 threads and the mutant check 12 minutes
  beside them.

## Using the repository

`make ci` is the test command; `.ci/run` installs what it needs and calls
it. It runs the model's unit tests, the four-state check and
`signoff run signoff/paua_tdn.toml --only lock,design,bench,coverage,mutants`
side by side with the flow through global placement, then checks the
placed design against the floorplan and scan targets, shifts a pattern
through every scan chain and runs the early sign-off on it.

| target | does |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages, each redone only when the content of its inputs changes |
| `make outline` | sizes the core from the synthesized area into `flow/outline.mk` |
| `make timing` | timing of the newest database at both corners, in both modes |
| `make scan-shift`, `make clock-report` | scan shift through every chain, and clock insertion delay and skew, on the newest database |
| `make image` | the layout picture |
| `make cts`, `make grt` | clock tree and global routing with the stock steps and the hooks in `flow/` |
| `make route`, `make gds`, `make signoff` | detailed routing, GDS and the complete sign-off; not run yet |
| `make ci` | the checks that CI runs |

Tools that the project needs: the machine's `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
its built-in `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3
with numpy and pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` may
be a link to a cache folder; every result can be rebuilt from the
committed files with `make`.
