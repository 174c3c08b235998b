Releases
========

Releases 1.7 and 2.5
--------------------

Releases 1.7 (87.5 MHz) and 2.5 (100 MHz) are releases 1.6 and 2.4 laid
out again from the clock trim, with the same RTL, constraints and
sign-off configurations. The one change is in the copy of the held
``pix_clk`` trunk nets that the routed-database stages keep while they
route (``flow/held_nets.tcl``). It now includes the wires' minimum-area
patches, so the router keeps its spacing to them (:doc:`floorplan`). The
diode stage of release 2.4 had routed two SRAM tie nets 0.17 um from such
patches on Metal2.

**Releases 1.7 and 2.5 are signed off.** In the release run
(``runs/release25.rst``) all four revisions gave SIGNOFF PASS with
``signoff run --record``, and ``signoff run --release`` passed on all
four as well. The strict antenna check found no marker on any final GDS,
every own check passed, and the hand-off views of all four revisions were
written from the signed-off databases.

====================================  ==============  ==============  ==============  ==============  =================
figure                                1.7 base        1.7 south       2.5 base        2.5 south       limit
====================================  ==============  ==============  ==============  ==============  =================
setup WNS, slow, max RC (ns)          +0.728          +0.728          +0.071          +0.071          0
hold WNS, fast, min RC (ns)           +0.047          +0.047          +0.049          +0.049          0
clock insertion / skew (ns)           2.763/0.553     2.763/0.553     2.884/0.554     2.884/0.554     3.0/0.6
power / clock network (mW)            92.04/16.29     92.09/-         107.81/18.41    107.87/-        95/20, 108.5/22.8
IR drop (%)                           0.098           0.098           0.111           0.111           3
routing / main-deck DRC markers       0/0             0/0             0/0             0/0             0
strict antenna markers                0               0               0               0               0
spare cells, share                    1,889, 2.71%    the same        1,868, 2.41%    the same        1 to 3%
logic / synthesized cells             45,381/90,409   the same        45,304/90,246   the same        64,000/96,000
====================================  ==============  ==============  ==============  ==============  =================

Every sign-off figure that the record keeps equals that of releases 1.6
and 2.4, since only the wires of the nets that the stages route again can
differ. The kit's extra DRC rules were not run on these releases.

Releases 1.6 and 2.4
--------------------

Releases 1.6 (87.5 MHz) and 2.4 (100 MHz) are releases 1.5 and 2.3 with
the same RTL, constraints and flow up to the last repair, and a new
stage after it that places an antenna diode beside every SRAM input and
every gate that an SRAM output drives (:doc:`floorplan`, antenna diodes
at the macros). On the kit's deck with the macros' own metal, three SRAM
inputs of release 1.5 stood at 225 to 236 against the LEF's cumulative
ratio of 200. The project's strict antenna check now runs on every final
GDS and found no marker on any of the four revisions. The
subframe-order bench has a new run, ``cut_single_line``
(:doc:`verification`, releases 1.6 and 2.4), and each sign-off
configuration plants the fault that it catches (``[[fault]]``).

**Release 1.6 is signed off, and release 2.4 is not.** In the release
run (``runs/release24.rst``) both 1.6 revisions gave SIGNOFF PASS with
``signoff run --record`` (30 and 31 checks). Both 2.4 revisions fail
``routing`` and ``drc`` on the same two Metal2 spacing markers, each
between a ``pix_clk`` trunk net and an SRAM tie net that the diode stage
routed again beside it, and pass every other check (28 and 29).
After the release run, ``signoff run --release`` on both 1.6 revisions
(6 threads each, side by side, 19:13 to 19:54) gave SIGNOFF PASS with 31
and 32 checks, the locked bench alone at 86.7% of mutants and 70% in
control. It was not run on release 2.4.

====================================  ==============  ==============  ==============  ==============  =================
figure                                1.6 base        1.6 south       2.4 base        2.4 south       limit
====================================  ==============  ==============  ==============  ==============  =================
setup WNS, slow, max RC (ns)          +0.728          +0.728          +0.071          +0.071          0
hold WNS, fast, min RC (ns)           +0.047          +0.047          +0.049          +0.049          0
clock insertion / skew (ns)           2.763/0.553     2.763/0.553     2.884/0.554     2.884/0.554     3.0/0.6
power / clock network (mW)            92.04/16.29     92.09/-         107.81/18.41    107.87/-        95/20, 108.5/22.8
IR drop (%)                           0.098           0.098           0.111           0.111           3
routing / main-deck DRC markers       0/0             0/0             2/2             2/2             0
strict antenna markers                0               0               0               0               0
SRAM and margin diodes                5,564 and 91    the same        5,564 and 81    the same        -
spare cells, share                    1,889, 2.71%    the same        1,868, 2.41%    the same        1 to 3%
logic / synthesized cells             45,381/90,409   the same        45,304/90,246   the same        64,000/96,000
====================================  ==============  ==============  ==============  ==============  =================

The clock figures come from the own clock report on the extracted
databases, and the clock network is the clock tree's buffers, its delay
stages and the clock gates (``flow/power_groups.py``) on the sign-off
run's power of each instance. The diode stage moved the flow's own setup
figure at sign-off's RC from 0.222 to 0.184 ns (87.5 MHz) and from 0.067
to 0.066 ns (100 MHz). Every own check passed on all four revisions, the strict antenna check
included. The hand-off views were not written from these databases, and
the kit's extra DRC rules were not run.

Release 2.3
-----------

Release 2.3 (100 MHz) is release 2.2 laid out again from synthesis, with
the same RTL, constraints and sign-off configurations. Release 1.5 is
unchanged. Three changes to the 100 MHz flow close setup and the spare
reach, and no file that the 87.5 MHz flow reads changed
(:doc:`floorplan`, changes at 100 MHz):

* The placement repair's runs of single-fanout ``rebuffer`` cells, pure
  delay on side paths of the reciprocal, are removed, and the repair runs
  again without buffering (``flow/place_repair_100.tcl``).
* A tap's tree root that the tree builder leaves beyond the spare plan's
  reach is moved to the centre of the tap's functional flops
  (``flow/post_cts_100.tcl``). On the 2.3 placement no root needed it.
* After the second repair, buffers that drive one pin within 20 um are
  taken out of the paths that still fail at sign-off's slow-corner RC,
  and their nets are routed again (``flow/route_unbuffer_100.tcl``, 20
  buffers).

**Releases 1.5 and 2.3 are signed off.** The release run
(``runs/release23.rst``) gave SIGNOFF PASS on all four revisions with
``signoff run --record``, and every own check passed on them.
``signoff run --release`` passed on all four (30 and 31 checks on each
grade), with the locked bench alone at 86.7% of mutants and 70% in
control at 87.5 MHz, and 86.7% and 75% at 100 MHz.

====================================  ==============  ==============  ==============  ==============  =================
figure                                1.5 base        1.5 south       2.3 base        2.3 south       limit
====================================  ==============  ==============  ==============  ==============  =================
setup WNS, slow, max RC (ns)          +0.672          +0.672          +0.072          +0.072          0
hold WNS, fast, min RC (ns)           +0.047          +0.047          +0.049          +0.049          0
clock insertion / skew (ns)           2.759/0.549     2.759/0.549     2.877/0.548     2.877/0.548     3.0/0.6
power / clock network (mW)            91.94/16.26     91.99/16.26     107.69/18.37    107.75/18.37    95/20, 108.5/22.8
IR drop (%)                           0.097           0.097           0.111           0.111           3
cells changed in metal                -               0 (77 nets)     -               0 (77 nets)     0
spare cells, share                    1,889, 2.71%    the same        1,868, 2.41%    the same        1 to 3%
largest spare distance (um)           245.2           the same        242.1           the same        250
logic / synthesized cells             45,381/90,409   the same        45,304/90,246   the same        64,000/96,000
====================================  ==============  ==============  ==============  ==============  =================

The clock figures come from the own clock report on the extracted
databases (``make clock-14``, ``make clock-100``). The clock network is
the power of the clock tree's buffers, its delay stages and the clock
gates in the sign-off run's power of each instance
(``flow/power_groups.py``); the 16.58 mW given for the same 1.5 base in
release 2.2 was not recorded with its method. On all four revisions the
own checks passed: the spare report with its self-test and the spare
pool check, the clock report, scan shift through all nine chains with the
spare flops skipped, the four-state check, the floorplan and ECO checks
with their self-tests, the subframe-order bench on each gate netlist
(12 of 12), the window bench and, at 100 MHz, the history assertion on
its mutated RTL. The hand-off views of all four revisions were written
from the run's databases. The kit's extra DRC rules were not run on
either release.

Releases 1.5 and 2.2
--------------------

Releases 1.5 (87.5 MHz) and 2.2 (100 MHz) mend two more faults of the
RTL, found at the ports at the window sizes that the specification allows
beyond 3x3:

* While a write of history waits, the read of a flagged word is not
  issued, so timer lines and lines of one clock that request reads on
  consecutive clocks no longer drop the write of an unflagged word. The
  fault also shows at 3x3, with one-pixel subframes cut one after another.
* A later line that starts on the clock on which the timer line of the
  row whose slot it takes starts writes the row buffer one clock late, so
  the timer line reads that row as it was (:doc:`spec`, memories). This
  cannot happen at 3x3, and the holding path is built at 5x5 and 7x7 only.

Both grades are rebuilt from synthesis, with a second repair of each
routed base at sign-off's slow-corner RC (:doc:`floorplan`). The
configurations are those of releases 1.4 and 2.1.

**Release 1.5 is signed off. Release 2.2 is not.** The release run
(``runs/release22.rst``) gave SIGNOFF PASS on both 1.5 revisions with
``signoff run --record`` and ``lock`` judged, and every own check passed
on them. Both 2.2 revisions miss setup at the slow corner by 0.069 ns on
seven paths of the reciprocal, each of which carries a chain of 18 to 20
single-fanout rebuffer cells left by the earlier repairs. Their other
checks pass. Release 2.3 replaces release 2.2.

====================================  ==============  ==============  ==============  ==============  =================
figure                                1.5 base        1.5 south       2.2 base        2.2 south       limit
====================================  ==============  ==============  ==============  ==============  =================
setup WNS, slow, max RC (ns)          +0.672          +0.672          -0.069          -0.069          0
hold WNS, fast, min RC (ns)           +0.047          +0.047          +0.027          +0.027          0
clock insertion / skew (ns)           2.759/0.549     2.759/0.549     2.831/0.535     2.831/0.535     3.0/0.6
power / clock network (mW)            91.94/16.58     91.99/16.58     107.84/18.86    107.90/18.86    95/20, 108.5/22.8
IR drop (%)                           0.097           0.097           0.111           0.111           3
cells changed in metal                -               0 (77 nets)     -               0 (77 nets)     0
spare cells, share                    1,889, 2.71%    the same        1,910, 2.47%    the same        1 to 3%
largest spare distance (um)           245.2           the same        324.0           the same        250
logic / synthesized cells             45,381/90,409   the same        45,304/90,246   the same        64,000/96,000
====================================  ==============  ==============  ==============  ==============  =================

The clock figures come from the own clock report on the extracted
databases (``make clock-14``, ``make clock-100``). On both 1.5 revisions
the own checks passed: the spare report with its self-test and the spare
pool check, the clock report, scan shift through all nine chains with the
spare flops skipped, the four-state check, the floorplan and ECO checks
with their self-tests, the subframe-order bench on both gate netlists
(12 of 12 each) and the window bench. On the 2.2 revisions the same
checks and the history assertion on its mutated RTL passed, but the spare
report failed on distance. The hand-off views of all four revisions were
written from the run's databases. ``signoff run --release`` and the kit's
extra DRC rules were not run on these releases.

Releases 1.4 and 2.1
--------------------

Releases 1.4 (87.5 MHz) and 2.1 (100 MHz) mend five faults of the RTL of
releases 1.3 and 2.0, found at the ports. Both grades now carry the same
RTL (``rtl/``, with the timer change of release 1.2 in
``rtl/frame_timing.sv``) apart from the 2.0 history capture
(``rtl_100/``):

* The depth marks are loaded on the free clock with ``depth_valid``, so
  they are low on every clock on which ``depth_valid`` is low.
* The pair assertion checks only odd slots that write, so a short line
  170 no longer stops a simulation.
* A subframe that drops an output row while giving way to the timer
  lines of the subframe before it no longer sets ``hist_valid``
  (:doc:`spec`, history).
* The temporal stage's configuration fields switch where the frame mark's
  own position in the pipeline passes each stage, so an early frame mark
  no longer changes the old frame's last normal words.
* At 100 MHz, of two reads of one bank on consecutive clocks the earlier
  is withdrawn when its word is flagged, so every unflagged word gets its
  own history read at every window size (:doc:`spec`, 100 MHz grade).

Each grade is a new base from synthesis, with the spare groups and the
corridor buffers placed before the clock tree, and a south-pin revision
made on the routed base in metal only. ``make signoff`` builds and signs
off all four. The flows of releases 1.1 to 1.3 and their ECO scripts are
no longer built and run at commit 59d51c2.

==========================  =====================================  =========================  ========
revision                    sign-off configuration                 start                      clock
==========================  =====================================  =========================  ========
base, release 1.4           ``signoff/paua_tdn.toml``              synthesis                  11.428 ns
south-pin, release 1.4      ``signoff/paua_tdn_eco_metal.toml``    1.4 base, metal only       11.428 ns
base, release 2.1           ``signoff/paua_tdn_100.toml``          synthesis                  10.0 ns
south-pin, release 2.1      ``signoff/paua_tdn_100_eco.toml``      2.1 base, metal only       10.0 ns
==========================  =====================================  =========================  ========

The release run was one ``make signoff`` from a clean clone of commit
918a785, fast-forwarded to ac5f8b4 during placement (the commit adds
tests and touches no flow input), in an empty build folder at 8 threads
(``runs/release21.rst``). It gave SIGNOFF PASS on all four revisions with
``signoff run --record`` and ``lock`` judged. Every own check passed but
one: the spare report on the 1.4 base, whose spare and tie cells are
3.03% of its standard cells against the goal of 1% to 3%
(``signoff/pending``). Release 1.4 is therefore not signed off by the
project's own definition.

====================================  ==============  ==============  ==============  ==============  =================
figure                                1.4 base        1.4 south       2.1 base        2.1 south       limit
====================================  ==============  ==============  ==============  ==============  =================
setup WNS, slow, max RC (ns)          +0.276          +0.276          +0.002          +0.002          0
hold WNS, fast, min RC (ns)           +0.032          +0.032          +0.057          +0.057          0
clock insertion / skew (ns)           2.813/0.549     2.813/0.549     2.940/0.553     2.940/0.553     3.0/0.6
power / clock network (mW)            92.28/18.19     92.33/18.19     108.06/18.75    108.12/18.75    95/20, 108.5/22.8
IR drop (%)                           0.131           0.131           0.101           0.101           3
depth output slack (ns)               +4.53           +2.65           +3.25           +1.46           0
cells changed in metal                -               0 (77 nets)     -               0 (77 nets)     0
spare cells, share                    1,952, 3.03%    the same        1,931, 2.45%    the same        1 to 3%
largest spare distance (um)           244.1           the same        243.1           the same        250
logic / synthesized cells             45,333/90,312   the same        45,474/90,585   the same        64,000/96,000
====================================  ==============  ==============  ==============  ==============  =================

The clock figures come from the own clock report on the extracted
databases (``make clock-14``, ``make clock-100``), the depth slack from
the sign-off runs at the budget of each revision (4.6 and 6.2 ns). The
own checks passed on all four revisions apart from the 1.4 spare share:
the spare report's self-test and the spare pool check, the clock report,
scan shift through all nine chains with the spare flops skipped, the
four-state check, the floorplan and ECO checks with their self-tests, the
subframe-order bench on all four gate netlists (12 of 12 each), the
history assertion on its mutated RTL, and the window bench of each grade.
The hand-off views of all four revisions were written from the run's
databases after it, and ``signoff run --release`` gave SIGNOFF PASS (30)
on both bases, after a first attempt had failed only on ``record``
against a stale ``runs/signoff.csv`` (``runs/release21.rst``). With the
locked bench alone the mutants came to 86.7% over all modules and 70%
(1.4) and 75% (2.1) in control. The kit's extra DRC rules and
``--release`` on the south-pin revisions were not run.

Release 2.0
-----------

Release 2.0 is the 100 MHz speed grade of the block (``pix_clk`` 10.0 ns),
a new base closed from synthesis with the function of release 1.2, its
own spare cells and its own south-pin revision in metal only. Release 1.3
stayed the tapeout database at 87.5 MHz. Both are built at commit 59d51c2
(``make signoff-1.3`` and ``make signoff``).

==========================  =====================================  =========================  ========
revision                    sign-off configuration                 start                      clock
==========================  =====================================  =========================  ========
base, release 2.0           ``signoff/paua_tdn_100.toml``          synthesis                  10.0 ns
south-pin, release 2.0      ``signoff/paua_tdn_100_eco.toml``      2.0 base, metal only       10.0 ns
==========================  =====================================  =========================  ========

**Release 2.0 is released.** Its release run was one ``make signoff``
from a clean clone beside the checkout (commit 006639d, fast-forwarded to
615cb98 before any sign-off run; the two commits add bench cases and touch
no flow input), in an empty build folder at 8 threads
(``runs/release20.rst``). It built the 2.0 base from synthesis and the
south-pin revision on it in metal only, and gave SIGNOFF PASS on both with
``signoff run --record`` and ``lock`` judged, with every own check
passing. It took 3 h 13 min. ``signoff run --release`` then gave SIGNOFF
PASS on both revisions (30 checks on the base, 31 on the south-pin
revision). The figures below come from the release run.
Its GDS files equal those of the working build, record for record, time
stamps aside.

====================================  ============  ============  ========
figure                                2.0 base      2.0 south     limit
====================================  ============  ============  ========
setup WNS, slow, max RC (ns)          +0.118        +0.118        0
hold WNS, fast, min RC (ns)           +0.048        +0.048        0
clock insertion / skew (ns)           2.915/0.557   2.915/0.557   3.0/0.6
power / clock network (mW)            106.57/19.26  106.62/19.26  108.5/22.8
IR drop (%)                           0.090         0.090         3
depth output slack at 6.2 ns (ns)     -             +0.92         0
cells changed in metal                -             0 (77 nets)   0
spare cells, share                    1,826, 2.44%  the same      1 to 3%
largest spare distance, flops (um)    243.8         the same      250
synthesized cells                     90,524        the same      96,000
====================================  ============  ============  ========

The clock figures come from ``make clock-100`` and the depth slack from
the sign-off run's own extracted parasitics of the south-pin revision.
The own checks passed on both revisions: the spare report with its
self-test and the spare pool check, the clock report, scan shift through
all nine chains with the 85 spare flops skipped, the four-state check,
the floorplan and ECO checks with their self-tests, the subframe-order
bench on both gate netlists (12 of 12 each) and the history assertion on
its mutated RTL. The kit's extra DRC rules gave no marker in any of their
nine parts on either GDS (``runs/drc_deck.rst``).

At a release only the locked bench counts for mutants. With the 12 runs of
the 2.0 case set it catches 26 of 30 over all modules and 15 of 20 in
control logic, against bars of 26 and 14. Two of its cases were made for
2.0: ``status_latency_100`` reads the applied eps at the status bound after
each frame mark, and catches the resend mutant that only the status bench
caught before. ``cut_timer_100`` reaches the guard against a second read of
a bank.

The changes from release 1.2:

* The history banks' output is captured on the second edge after the
  read, under a two-cycle multicycle that the RTL's assertions prove. A
  read of a bank in the clock after its own read is never issued
  (:doc:`spec`, 100 MHz grade).
* No register stage was added, because the trial at speed found only the
  history capture failing once placement was repaired
  (``runs/trial_100.rst``). The latency margin stays at 10 clocks.
* Setup repair runs at placement, the spare groups (each with its flop)
  and the corridor buffers are placed before the clock tree, and global
  routing goes without the stock repair (:doc:`floorplan`, changes at
  100 MHz).
* The power budget is 108.5 mW with 22.8 mW of clock network, the
  87.5-MHz energy per pixel (:doc:`spec`, power budget of the grade).
* The 2.0 configurations run a case set made for 4.0 pixel clocks per
  ring cycle (:doc:`verification`, release 2.0).

Release 1.3
-----------

Release 1.3 is the tapeout database. One set of base layers carries both
revisions: those of release 1.1, with spare cells added, and the function
of release 1.2 and the package revision are each made on them in metal
only. The function is that of release 1.2. Nothing in the RTL, the patch
or the benches changes.

==========================  ===================================  =====================  ========
revision                    sign-off configuration               start                  function
==========================  ===================================  =====================  ========
spared base                 ``signoff/paua_tdn_spare.toml``      routed base of 1.1     1.1
base, release 1.3           ``signoff/paua_tdn_metal.toml``      spared base, metal     1.2
south-pin, release 1.3      ``signoff/paua_tdn_eco_metal.toml``  1.3 base, metal        1.2
==========================  ===================================  =====================  ========

**Release 1.3 is released.** Its release run was one ``make
signoff`` from a clean clone of commit 899d138, in an empty build folder
at 8 threads, and it finished (``runs/release13.rst``). It built the
release 1.1 base, the spared base and both revisions, and gave SIGNOFF
PASS on all three with ``signoff run --record``. ``signoff run
--release`` then gave SIGNOFF PASS (30) on both release 1.3 revisions. The figures
below come from the release run. Its databases equal those of the working
build, line for line in DEF and record for record in GDS (time stamps
aside).

Base layers
~~~~~~~~~~~

The base layers are those of the spared base. Every cell of the release
1.1 base stays in its place. Added to them are 89 spare groups, 40 of
them with a spare flop, 178 spare diodes, 361 tie cells and the 36 tied
corridor buffers of the south-pin revision. That is 1,861 cells, or 2.72%
of the standard cells (:doc:`floorplan`, spare cells;
``runs/spare_cells.rst``). The tie nets and the 40 clock leaves that took
a spare flop were routed again (621 nets rerouted in all, by ``frozen``'s
count). One spare diode repaired the
antenna rule on a neighbouring net that the router had rerouted.

Metal-only changes
~~~~~~~~~~~~~~~~~~

======================================  =================  =================
figure                                  1.3 base           1.3 south-pin
======================================  =================  =================
start                                   spared base        1.3 base
spare cells used                        19                 36 corridor buffers
cells added, removed, resized, moved    0                  0
nets routed again                       51                 77
antenna repair                          one spare diode    none needed
======================================  =================  =================

The timer change takes 17 gates and one flop (``giving_way``) from groups
47, 56 and 57, and a spare diode of group 57 for the antenna rule
(``runs/timer_metal.rst``). The flop is stitched into its leaf's chain in
metal. The south-pin revision moves the depth pins as
``eco/south_pins.tcl`` does. Each depth pin's net keeps the base's port
buffer, which now also drives the pin's corridor buffer, and that buffer
drives the moved pin.

The pool left after the timer change is 1,480 of the 1,500 spare cells,
with their 361 ties. After the south-pin revision it is 1,444, since that
revision uses the corridor buffers. ``tests/spare_report.py --pool`` lists
the cells used and the reach of the rest. The kinds that the timer change used now
reach 370 to 438 um, and those it did not use stay within 241 um.

Verdicts and figures
~~~~~~~~~~~~~~~~~~~~

=============================  ===================  ===================  ===================
run                            spared base          1.3 base             1.3 south-pin
=============================  ===================  ===================  ===================
``signoff run --record``       SIGNOFF PASS (29)    SIGNOFF PASS (29)    SIGNOFF PASS (29)
``signoff run --release``      -                    SIGNOFF PASS (30)    SIGNOFF PASS (30)
``make clock-report``          pass                 pass                 pass
scan shift                     pass (40 spare       pass (order bench)   pass (order bench)
                               flops skipped)
subframe-order bench on the    -                    12 of 12 pass        12 of 12 pass
gate netlist
floorplan and ECO checks       pass                 pass, self-test      pass, self-test
                                                    passes               passes
spare report                   fails on the flop    pool: pass           -
                               reach (listed)
=============================  ===================  ===================  ===================

``lock`` reads as not applicable in the clone, since the command finds no
reference lock beside it. It passes in the working checkout with the same
lock files.

==============================  ===========  ===========  ===========  ===========  ===========
figure                          1.1 base     spared base  1.3 base     1.3 south    limit
==============================  ===========  ===========  ===========  ===========  ===========
setup WNS (slow, max RC)        +0.413 ns    +0.414 ns    +0.374 ns    +0.374 ns     0
hold WNS (fast, min RC)         +0.030 ns    +0.031 ns    +0.031 ns    +0.031 ns      0
``pix_clk`` insertion delay     2.769 ns     2.770 ns     2.770 ns     2.770 ns     3.0 ns
``pix_clk`` skew (own report)   0.538 ns     0.535 ns     0.535 ns     0.535 ns     0.6 ns
clock slew at typical           133.1 ps     133.1 ps     133.1 ps     133.1 ps      150 ps
port-register skew              0.130 ns     0.130 ns     0.130 ns     0.130 ns      -
power on the workload (typ)     90.51 mW     90.69 mW     90.69 mW     90.74 mW     95 mW
clock network power             15.95 mW     15.98 mW     15.98 mW     15.98 mW     20 mW
static IR drop, worst rail      0.075%       0.075%       0.075%       0.075%        3%
cells added, resized, moved     -            1,683 (*)    0            0            400
free spare cells (no ties)      -            1,499        1,480        1,444        -
==============================  ===========  ===========  ===========  ===========  ===========

(*) ``frozen`` does not count the 178 spare diodes, which are physical
cells like the fill. By that count the spared base's own goal, the share
of spare cells, is 2.45%; with the diodes it is 2.72%. The 1.1 base
column is the release 1.2 rebuild, which the release run reproduced.

The 1.3 base's setup slack is set by the timer change: the path from a
later line through the early start to the timer's count runs to group 57
and back (``runs/timer_metal.rst``).

The kit's extra DRC rules, run apart from the sign-off, gave a verdict in
all nine parts on the 1.3 base's GDS, with no marker
(``runs/drc_deck.rst``). The front-end and latch-up parts hold for both
revisions, since ``frozen`` proves their base layers equal.

Open items
~~~~~~~~~~

* The spare flops reach 1,048 um, not 250 um. A spare flop must hang on
  an early ungated ``pix_clk`` leaf with a free slot, and no clock net of
  the base, gated or not, comes within 494.5 um of the repeaters in the
  east of the channel. Three attempts were made (``signoff/pending``,
  ``runs/spare_cells.rst``). Every other kind is within 243 um.
* In the release run, the own checks after the spare report did not run,
  because of a Makefile bug (now fixed). They were run by hand on that
  run's databases.
* The extra DRC rules' metal part did not check the south-pin revision's
  own metal. The SRAM macros are black boxes to the deck, and layer
  density is not checked (:doc:`integration`, density fill).
* The hand-off views of release 1.3 were built from the working build's
  databases, which equal the release run's, not by the release run.


Release 1.2
-----------

Release 1.2 changes one behaviour of the frame timing, as a functional ECO
on the routed base of release 1.1. In release 1.1 a complete subframe
lost its last output line when the next subframe started inside its
vertical blanking with a shorter line period, because that subframe's
line ``h`` ended the line timer. Now the complete subframe's pending timer
lines start no later than the later subframe's line ``h`` or its cut, and
a later line that starts while they are out gives way for its whole
length (:doc:`spec`, early next subframe). Legal input gives the same
depth stream as release 1.1, clock for clock.

The frozen RTL and flow scripts were left unchanged, so that ``make gds``
and ``make eco`` built the release 1.1 databases. The RTL change is
``eco/frame_timing.patch``, applied to a copy, and the layout change is
``eco/timer_fix.tcl`` on the routed base (``make fix``), followed by the
unchanged ``eco/south_pins.tcl`` on the fixed base (``make eco-fix``).

The ECO
~~~~~~~

====================================  ==========================================  ==================
figure                                fixed base                                  fixed south-pin
====================================  ==========================================  ==================
start                                 1.1 base                                    fixed base
cells added (logic, register, fill)   21 (12 gates, the register, 8 fill cells)   36
cells removed                         19 fill cells                               0
cells resized or moved                0                                           0
added register                        ``giving_way``                              -
clock tree                            one sink added                              unchanged
====================================  ==========================================  ==================

The twelve gates sit at the timer's decisions: ``abort``, ``cut`` and
``fire_due``, found in the gate netlist by simulation against the RTL's
expressions (``eco/timer_nets.py``), and the two gates that form the
centre event. The timer's 16-bit compare, its counters and the slot
logic are reused as they are. ``runs/timer_fix.rst`` gives the cells and
the runs.

Verdicts and figures
~~~~~~~~~~~~~~~~~~~~

For this release the release 1.1 base was rebuilt with ``make gds`` from an
empty build folder and ``signoff run signoff/paua_tdn.toml`` gave SIGNOFF
PASS on it (30 checks). ``make fix`` and ``make eco-fix``, with the
scripts of commit 10f6e03, then made both fixed revisions from it.

=============================  =======================  =======================
run                            fixed base               fixed south-pin
=============================  =======================  =======================
``signoff run --record``       SIGNOFF PASS (30)        SIGNOFF PASS (30)
``signoff run --release``      SIGNOFF PASS (31)        SIGNOFF PASS (31)
``make clock-report``          pass (skew 0.538 ns,     pass (the fixed base's
                               insertion 2.769 ns)      figures)
scan shift, four-state check   pass                     pass
ECO macro places and pin       -                        pass (against the
sides                                                   fixed base)
subframe-order bench on the    pass (12 runs)           pass (12 runs)
gate netlist
=============================  =======================  =======================

==============================  ===========  ===========  ===========  ===========
figure                          1.1 base     1.2 base     1.2 south    limit
==============================  ===========  ===========  ===========  ===========
power on the workload (typ)     90.51 mW     90.51 mW     90.56 mW     95 mW
clock network power             15.95 mW     15.95 mW     15.95 mW     20 mW
setup WNS (slow, max RC)        +0.413 ns    +0.413 ns    +0.413 ns    0
hold WNS (fast, min RC)         +0.030 ns    +0.030 ns    +0.030 ns    0
``pix_clk`` skew (own report)   0.538 ns     0.538 ns     0.538 ns     0.6 ns
clock insertion delay           2.769 ns     2.769 ns     2.769 ns     3.0 ns
clock slew at typical           133.1 ps     133.1 ps     133.1 ps     150 ps
static IR drop, worst rail      0.075%       0.075%       0.075%       3%
cell area                       1.0592 mm2   1.0594 mm2   1.0602 mm2   -
ECO cells added, resized,       -            13, 0, 0     36, 0, 0     400
moved
==============================  ===========  ===========  ===========  ===========

The 1.1 base column is the rebuild for this release, whose figures equal those
of the release 1.1 run below. The timer change adds 176 um2 of cells
and 0.006 mW on the workload. The worst setup path of the fixed base lies
in the column statistics, away from the change. ``equiv`` proved each
fixed revision against a fresh synthesis of the patched RTL, and ``rtl``
against the patched RTL, with 22 (base) and 8 (south-pin) of about 26,200
compare points, all in the column statistics, resting on random cycles,
as in release 1.1.

Open in 1.2
~~~~~~~~~~~

* The subframe-order bench runs at 3x3 only, and ``gatesim`` runs the
  locked bench only; the new bench ran on the gate netlists from one
  start (``make order-bench-netlist``).
* No single ``make signoff`` from a clean checkout was run for this
  release.
* The kit's extra DRC rules, as in 1.0 and 1.1.
* The other open items are in the README.

Release 1.1
-----------

Release 1.1 lowers the block's power to the budget that the
specification sets from this release, 95 mW in total and 20 mW in the
clock network, with the RTL, the outline, the macro places and every
other target of release 1.0 unchanged. One ``make signoff`` from a clean
checkout of commit 6280b92 at 8 threads, in an empty build folder, built
both revisions and gave SIGNOFF PASS on each, with the power figures as
sign-off goals. The project's own checks passed on both. Contents and
views are as in release 1.0 below. ``runs/clock_power.rst`` records the
trials and runs.

What changed in the flow:

* The leaf trees below the trunk's taps are sized buffer by buffer to the
  load that each drives, from ``sg13g2_buf_4`` to ``sg13g2_buf_16``, where
  release 1.0 used ``sg13g2_buf_16`` throughout.
* Each scan chain is ordered again after the clock tree, so that
  neighbours in a chain share a clock leaf.
* Timing is recovered for power before hold repair, with the delay cells
  kept out of it.
* The clock trim runs twice on the routed tree, raises a tree buffer whose
  routed leaf ends in a slow edge, and reads the platform's Liberty, as
  the clock report and the hand-off timing views now do.

Verdicts and figures:

=============================  =======================  =======================
run                            base                     south-pin
=============================  =======================  =======================
``signoff run``                SIGNOFF PASS (29)        SIGNOFF PASS (30)
``signoff run --release``      SIGNOFF PASS (30)        SIGNOFF PASS (31)
``make clock-report``          pass (skew 0.538 ns,     pass (the base's
                               insertion 2.769 ns)      figures)
scan shift, four-state check,  pass                     pass
floorplan and scan targets
=============================  =======================  =======================

==============================  ===========  ===========  ===========  ===========
figure                          1.0 base     1.1 base     1.1 south    limit
==============================  ===========  ===========  ===========  ===========
power on the workload (typ)     104.4 mW     90.51 mW     90.56 mW     95 mW
clock network power             28.9 mW      15.95 mW     15.95 mW     20 mW
setup WNS (slow, max RC)        +0.531 ns    +0.413 ns    +0.413 ns    0
hold WNS (fast, min RC)         +0.030 ns    +0.030 ns    +0.030 ns    0
``pix_clk`` skew                0.541 ns     0.538 ns     0.538 ns     0.6 ns
clock insertion delay           2.667 ns     2.769 ns     2.769 ns     3.0 ns
clock slew at typical           121.5 ps     133.1 ps     133.1 ps     150 ps
static IR drop, worst rail      0.093%       0.075%       0.075%       3%
cell area                       1.137 mm2    1.059 mm2    1.060 mm2    -
ECO cells added                 36 (south)   -            36           400
==============================  ===========  ===========  ===========  ===========

Power of the base by group:

=====================================  ==========  ==========
group                                  1.0 (mW)    1.1 (mW)
=====================================  ==========  ==========
scan flops                             26.40       26.34
clock tree buffers                     25.65       13.10
clock delay stages                     2.23        2.15
clock gates                            0.39        0.32
hold cells                             0.95        0.67
repeaters and other buffers            8.47        7.67
other logic                            10.00       9.94
macros                                 30.33       30.33
total                                  104.43      90.51
=====================================  ==========  ==========

Cell counts of the base: clock buffers 1,851 in both releases (1,807
``sg13g2_buf_16`` in 1.0; 102 ``sg13g2_buf_16``, 346 ``sg13g2_buf_8`` and
1,403 ``sg13g2_buf_4`` in 1.1), clock delay stages 507 and 621, hold cells
3,447 and 2,641 (on scan paths 994 and 198).

Open in 1.1: the extra DRC rules as in 1.0, the rise in delay stages, and
the south-pin revision's hand-off views, which were not built for this
release (the base's were). The other open items are in the README.

Release 1.0
-----------

Release 1.0 of PAUA-TDN handed both revisions of the block to chip
integration: the base revision, with the depth pins on the east edge, and
the south-pin revision, made from the routed base by ECO. ``signoff run``
gives SIGNOFF PASS on both. The figures below come from the second closure
run, the flow of commit 3300e73 with the RTL of commit 41e0820, and the
south-pin revision's ECO scripts of commit 9ed18e1. One ``make signoff``
from a clean checkout of commit 3300e73 then rebuilt both revisions and
gave SIGNOFF PASS on each with the same figures, and the project's own
checks passed on both. Its lock check was not applicable, because that
folder held no lock copy to compare with.

Contents
~~~~~~~~

=======================  ========================================================
item                     where
=======================  ========================================================
RTL                      ``rtl/``, frozen at commit 41e0820 (window size 3x3)
testbench and model      ``tb/``, ``model/``, ``tests/``
constraints              ``constraints/paua_tdn.sdc`` (base),
                         ``constraints/paua_tdn_eco.sdc`` (south-pin), modes
                         ``func`` and ``shift``
flow                     ``flow/`` (ORFS configuration, Tcl hooks, floorplan and
                         pin-plan scripts), ``Makefile``
ECO                      ``eco/south_pins.tcl``, ``make eco``
sign-off configurations  ``signoff/paua_tdn.toml``, ``signoff/paua_tdn_eco.toml``
views                    ``make views``: GDS, LEF, Liberty at three corners,
                         netlist, SPEF at three extraction corners, SDC of each
                         mode and the pin plan, for each revision
                         (:doc:`integration`)
=======================  ========================================================

The databases, GDS and views are rebuilt by ``make`` from the committed
files and are not kept in the repository.

Verdicts
~~~~~~~~

=============================  =======================  =======================
run                            base                     south-pin
=============================  =======================  =======================
``signoff run``                SIGNOFF PASS (29)        SIGNOFF PASS (30)
``signoff run --release``      SIGNOFF PASS (30)        SIGNOFF PASS (31)
``make clock-report``          pass (skew 0.541 ns,     pass (the base's
                               insertion 2.667 ns)      figures)
scan shift, four-state check,  pass                     pass
floorplan and scan targets
=============================  =======================  =======================

Main figures
~~~~~~~~~~~~

==============================  ======================  ======================  ===========
figure                          base                    south-pin               limit
==============================  ======================  ======================  ===========
setup WNS (slow, max RC)        +0.531 ns               +0.531 ns               0
hold WNS (fast, min RC)         +0.030 ns               +0.030 ns               0
``pix_clk`` skew (slow, 5%      0.541 ns                0.541 ns                0.6 ns
derates, extracted)
clock insertion delay           2.667 ns                2.667 ns                3.0 ns
clock slew at typical           121.5 ps                121.5 ps                150 ps
static IR drop, worst rail      0.093%                  0.093%                  3%
power on the workload (typ)     104.4 mW                104.5 mW                -
ECO cells added, resized,       -                       36                      400
moved
==============================  ======================  ======================  ===========

Open items
~~~~~~~~~~

The kit's extra DRC rules (latch-up, front-end and metal extras) are not
run on either revision. They are left out as the command's release bars
do for a block of over 10,000 cells. On an earlier GDS seven of their
nine parts found no marker and two did not finish
(``runs/drc_deck.rst``). The other open items are listed in the README.
