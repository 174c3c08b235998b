First complete sign-off run
===========================

``signoff run signoff/paua_tdn.toml -j 10 --record`` on the routed
database of the frozen outline: RTL of commit 41e0820, flow of commit
c5d06ba (scripted trunk, clock nets on Metal4 and Metal5, stock detailed
routing, no repair after routing), built by ``make gds`` at commit cb67c41
at 8 threads. That first attempt was stopped at the end of a working
session, with two of the nine parts of the DRC deck still running and LVS
not started. The run was then repeated in full on the same database
(``signoff run signoff/paua_tdn.toml -j 6 --record``), beside two flow
runs. It took 13,242 s and ended::

    ERROR drc          2 of 3 items passed, 13242 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)
    SIGNOFF FAIL paua_tdn (not signed off): 25 passed; failed: drc; open: slack, clocks, electrical

Flow
----

Detailed routing converged with no violation in 40 minutes, and two
rounds of antenna repair left none. The flow's final report, with its
nominal extraction, gave a setup WNS of -0.04 ns (TNS -0.05 ns) and no
hold violation, with 20 slew, 45 fanout and 9 capacitance misses. The
design area is 6,840,162 um2 (56% of the core).

Results
-------

====================  =======  ===========================================
group                 verdict  figure or item
====================  =======  ===========================================
lock, design, size    pass
bench, coverage       pass     1.0 pixel per clock, 10 clocks of latency
                               margin, 100% lines, 99.1% branches
structure, crossings  pass
antenna, placement    pass
grid, parasitics      pass
electrical            fail     44 slew, 38 capacitance, 35 fanout pins over
slack                 fail     setup -0.730 ns (func, slow), 6 endpoints;
                               hold met in both modes at both corners
corners, macros       pass
exceptions            pass
constrained, sdc      pass
clocks                fail     one clock pin at 176.75 ps (typical)
gatesim               pass     20 items: 10 runs on each netlist
power                 pass     about 100 mW at the typical corner
equiv, rtl            pass     19 of 26,206 points on random cycles only
mutants               pass     9 survivors, each read
routing               pass     no router violation, no open or short
ir                    pass     VDD 0.10% (1.15 mV), VSS 0.14% (1.73 mV)
lvs                   pass     12 items: every pin and port on its net
drc                   fail     eight parts found no violation (the longest
                               took 10,247 s); the latch-up part (LU.c,
                               LU.c1) was stopped at the 180-minute
                               time-out
====================  =======  ===========================================

Misses
------

* ``slack``: ``setup/func/slow_1p08V_125C`` is -0.730 ns, 6 of 14,947
  endpoints, 2.541 ns in all. Sign-off takes the maximum RC as the nominal
  extraction times 1.12, against which the flow's -0.04 ns grows. The
  worst path starts at ``u_filter.u_column_statistics.first_row[3]`` and
  ends at ``column_ai[24]`` behind an ``sg13g2_inv_1`` and an
  ``sg13g2_nand2_1`` that drive 0.17 and 0.24 pF.
* ``electrical``: 44 slew pins over (worst 3.194 ns against 2.507 ns on
  the same column-statistics nets), 38 capacitance pins over (the history
  banks' read-data registers, whose outputs run along the lane's AND-OR
  reduction, up to 438.6 fF against 300 fF), and 35 fanout pins over (the
  root buffer of each gated clock tree drives 16 loads against 8).
* ``clocks``: one clock pin, ``u_filter.u_guided_filter.part_a[2]``, has a
  176.75-ps slew at the typical corner against 150 ps.
* ``make clock-report`` on the same database with the flow's SPEF:
  insertion delay 2.897 ns (limit 3.0 ns, pass) and skew 0.638 ns (limit
  0.6 ns, miss).

The repair on the routed database (``flow/route_repair.tcl``) was tried on
this database. On the extracted parasitics it found 8 slew, 10 fanout and 9
capacitance misses (16 buffers in 26 nets), took the setup WNS from
-0.043 to +0.412 ns by one resize, and inserted 450 hold buffers. The
extraction of its result fails: the router routes ``pix_clk`` again and
the extractor then cannot order that net (``ODB-0395 cannot order
pix_clk``, ``RCX-0114 Net pix_clk does not start from an iterm or a
bterm``), and the SPEF that it writes has an empty connection section
that the reader rejects. Marking the clock nets as not to be touched did
not stop it. The stage is kept out of the chain to GDS until this is
solved.

The fanout of the gated trees' root buffers follows from the clock-tree
step's buffer distance of 300 um; the tool notes for this kit give 50 to
200 um as served.

The project's own checks on the final database passed: scan shift through
all nine chains, the four-state check, and the floorplan and scan targets
(55.4% utilization, 54,872 placed cells, 1,748 lane registers).
