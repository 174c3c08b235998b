# PAUA-TDN

PAUA-TDN is the time-of-flight temporal depth denoiser of an industrial
depth camera processor. It takes one 224x172 pixel per clock from the
sensor interface, forms I/Q and amplitude from four taps, smooths I and Q
with a guided filter, takes the phase, blends it with per-pixel history
held in ten SRAM banks, unwraps the two modulation frequencies into depth
and streams 32-bit depth words out with a fixed latency. Registers sit on
the chip's 8-bit register ring. The block is one flat level, `paua_tdn`,
on IHP SG13G2 at 87.5 MHz with 16 SRAM macros.

![routed layout](doc/images/routed.png)

*Routed design of the clean-checkout sign-off run (RTL of commit
41e0820, flow of commit c94aaaf), without the supply grid: history banks
on the north and south edges, raw-row macros under the north lane and the
two column-statistics pairs above the south lane at the west end of the
channel, with the logic of the guided filter between them.*

**Status: not signed off.** The RTL is frozen at commit 41e0820 and the
outline is fixed (`doc/floorplan.rst`). `make signoff` has been run from a
clean checkout: the flow built the full design to GDS with no router
violation and no antenna violation, and `signoff run signoff/paua_tdn.toml`
ran on it in both modes. Setup at the slow corner, slew and capacitance
miss, and the clock skew misses by 0.021 ns. The DRC deck's latch-up part
ran past the command's 180-minute time-out on the first routed database.
On this one seven of the nine parts found no violation, and the other two
(the latch-up part among them) were still running when this was landed. LVS and
every other check pass; the run's `clocks` check failed only on a
`signoff/pending` row for the clock-pin slew that this run fixed, and the
row has been removed. The misses are listed in `signoff/pending` with
their figures and in the table below.

## Targets and results

Figures come from the clean-checkout sign-off run (`runs/leaf_balance.rst`)
unless the last column names another run. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.35 ns setup uncertainty, in the `func`
mode.

| target | specification | measured | run |
|---|---|---|---|
| pixel clock | 87.5 MHz (11.428 ns) | setup WNS -0.456 ns on 2 of 14,947 endpoints (column statistics), sign-off's max RC (miss) | sign-off, `slack` |
| hold, slow and fast corners | no violation | none, in both modes at both corners | sign-off, `slack` |
| power | - | about 108 mW at the typical corner on the workload (sum of the run's `power/instances.tsv`) | sign-off, `power` |
| throughput | 1 pixel per clock | 1.0 (`bench_pixels_per_clock`) | sign-off, `bench` |
| depth latency | within h line periods + 40 clocks | 10 clocks of margin (`bench_latency_margin_clocks`) | sign-off, `bench` |
| clock insertion delay | at most 3.0 ns | 2.845 ns (`make clock-report`, extracted) | same database |
| clock skew | at most 0.6 ns | 0.621 ns (miss) | same database |
| clock slew | 150 ps at typical | every clock pin within | sign-off, `clocks` |
| slew, capacitance, fanout | Liberty limits, fanout 8 | 47 slew and 26 capacitance pins over (miss), fanout met | sign-off, `electrical` |
| port budgets | taps 4.0 ns, depth 4.6 ns, ring 16 ns | in the SDC; `sdc`, `constrained` and the port registers' skew pass | sign-off |
| outline | about 3:2 at 54% starting utilization | 4,294.08 x 2,823.66 um core (1.52), 55.4% placed | frozen outline |
| routing | no violation | 0 router violations, 0 antenna violations | flow; sign-off `routing` and `antenna` |
| pin edges and layers | taps west, depth east, ring north; signals Metal1 to Metal5; grid Metal5 and TopMetal1 | held by `tests/check_floorplan.py` | same database |
| static IR drop | within 3% per rail | VDD 0.10% (1.18 mV), VSS 0.12% (1.49 mV), fed at the chip's TopMetal2 strap crossings | sign-off, `ir` |
| DRC and LVS | clean | LVS passes; DRC fails by time-out: on the first routed database eight of the nine parts of the kit's deck found no violation and the latch-up part had not finished after 180 minutes; on this database seven parts found no violation and two were still running when this was landed | sign-off, `lvs` and `drc`; `runs/signoff_first.rst` |
| size | about 32,000 cells | 45,375 logic cells without ABC buffers (limit 64,000) | synthesis, 41e0820 |
| mutants | 26 of 30, 14 of 20 in control | pass (survivors listed in `doc/verification.rst`) | sign-off |
| coverage | 90% of lines and branches | 100% lines, 99.1% branches | sign-off |

## What is closed and what is open

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`),
  floorplan and clocking (`doc/floorplan.rst`), integration notes and the
  design-review table (`doc/design_review.rst`);
- bit-exact reference model (`model/`) with its unit tests;
- RTL of all six units (`rtl/`), window size 3x3, frozen at commit 41e0820;
- self-checking testbench (`tb/`) with ten runs; bench, coverage and
  gate-level simulation of the synthesized and final netlists pass
  (`doc/verification.rst`);
- the flow to GDS from a clean checkout: scripted floorplan, scan
  insertion and stitching, power grid, placement, the scripted `pix_clk`
  trunk with its leaves evened out (`runs/leaf_balance.rst`), global
  routing against sign-off's maximum RC, detailed routing, fill and GDS;
- sign-off groups that pass: design, size, bench, coverage, structure,
  crossings, antenna, equivalence, placement, grid, parasitics, corners,
  macros, exceptions, constrained, sdc, clocks, gatesim, power, rtl,
  mutants, routing and ir;
- the project's own checks on this run's databases: scan shift through
  all nine chains of the final database (`make scan-shift`), the
  four-state check (`make xcheck`), the floorplan and scan targets on the
  placed database (`make check-floorplan`); the clock insertion delay
  passes in `make clock-report`.

Open:
- setup: 2 endpoints of the column statistics miss by up to 0.456 ns at
  sign-off's maximum RC (+0.35 ns in the flow's nominal extraction); the
  nets in front of them are routed around the column-statistics macros,
  up to five times their span;
- slew and capacitance: the same detoured nets, the history banks'
  read-data registers driving their lane's reduction and scan path, and
  placement buffers on 1.3-mm bank address lanes;
- clock skew 0.621 ns against 0.6 ns: the leaves are evened out on
  placement estimates, which the routed clock wires do not keep; a trial
  that evened them out again at global route lowered the skew to 0.549 ns
  there but raised the insertion delay to 2.908 ns and lost 0.75 ns of
  setup, so it was not kept;
- the repair on the routed database (`make route-repair`) is not in the
  chain to GDS: on this run's database it met setup at sign-off's maximum
  RC (+0.255 ns) and left one capacitance pin over, but the slew on the
  detoured nets did not change, and the router left one clock trunk net
  (`clock_branch_west_net`) open at an antenna diode
  (`runs/route_repair.rst`);
- DRC: the kit's latch-up rules (LU.c, LU.c1) run flat for more than the
  command's 180-minute time-out on this core, so `drc` fails by time-out;
  the time-out is now doubled (`patience = 2` in `signoff/paua_tdn.toml`),
  and no run with it has finished yet;
- the south-pin ECO revision and the hand-off views of both revisions
  (`make views` is written and has not been run);
- the cell count is 42% above the planned 32,000 (the arithmetic that the
  specification fixes needs 14 multipliers and a 12-step CORDIC); the
  specification's size limit of 64,000 cells is twice the requirements'
  plan, which `signoff/pending` records;
- the Metal5 straps over the channel that the plan asks for are left out
  (see `doc/floorplan.rst`);
- CI takes about 31 minutes (the last clean run of `.ci/run` took
  1,836 s), above the 20-minute aim, because synthesis and placement of
  the full design take 26 minutes at 8 threads and the mutant check 12
  minutes beside them.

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
| `make cts`, `make grt`, `make route`, `make gds` | clock tree, global and detailed routing, fill and GDS |
| `make signoff` | the flow to GDS, the complete `signoff run`, and the project's own checks on the final database |
| `make timing` | timing of the newest database at both corners, in both modes |
| `make scan-shift`, `make clock-report` | scan shift through every chain, and clock insertion delay and skew, on the newest database |
| `make power-sources` | the IR-drop feed points at the chip's TopMetal2 strap crossings (`signoff/paua_tdn.power.toml`) |
| `make image`, `make routed-image` | the layout pictures |
| `make route-repair` | repair on the routed database with extracted parasitics (not in the chain to GDS) |
| `make views` | GDS, LEF, Liberty at each corner, netlist, SPEF and each mode's SDC |
| `make ci` | the checks that CI runs |

Tools that the project needs: the machine's `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
its built-in `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3
with numpy and pytest, and the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` may
be a link to a cache folder; every result can be rebuilt from the
committed files with `make`.
