# dunlin-ra

dunlin-ra is the receive rate-adaptation block for one 400G port of an
Ethernet gearbox, in ASAP7 at 1.0 GHz. Sixteen 64b/66b lanes arrive in four
quads on their own recovered clocks. Four copies of the lane partition
(`lane_quad`) find block and marker lock, check BIP and deskew each lane in its
own 128 x 64 register file. The engine partition (`ra_engine`) reads one
aligned column per core cycle, deletes or inserts idle columns to hold the
FIFO fill between two thresholds, strips alignment markers and reorders the
lanes through a 16 x 16 crossbar. The top level (`dunlin_ra`) decodes
configuration packets, keeps per-lane error counters and ties the partitions
together.

The design is described in doc/specification.rst (the plan, floorplan and
clocking) and doc/interface.rst (ports, packets and registers). The review of
the plan is doc/design_review.rst.

![dunlin_ra routed (run T3)](runs/dunlin_ra_routed.png)

## Status

The design is not signed off as a whole yet, and release 1.0 has not been
made. RTL freeze is declared: an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

One `make signoff` from a clean clone of commit aaafa15 (run R1,
runs/r1_release_signoff.rst) built both revisions from the RTL. A0: the
quad and the engine give SIGNOFF PASS, and `signoff run --release` passes at
both. The A0 top fails on DRC alone: the engine's clock nets that reach a
distant register were routed at twice the minimum width, which the deck's
M4.W.3 and M5.W.3 rules forbid, and the engine's own run sampled other
windows. That rule (record C5) is now off in the flow, and the last A0 top
that passes sign-off is run S9 on the T3 layout. Flat timing of A0 passes
setup and hold in the functional and shift modes at SS and FF, the
management inputs included. The core_clk skew between levels still fails
(up to 48.6 ps against 30 ps), after the three attempts of record C1, and
stands in signoff/pending. The own checks passed on R1's A0 layouts, and
three of their failing cases were found broken there (the top's target
case, the scan case and, older, the latency case, whose limit equalled the
design's 5 cycles); all three are mended and fail their bad inputs again
(runs/r1_release_signoff.rst). make handoff built and checked A0's and the
lane partition's views from R1.

B0: the B0 engine failed the clock slew limit at TT in run S10. The fix
tried (record C5) routed the clock nets that reach a register more than
45 um from its buffer at twice the width. It kept the tree's timing, but in
run R1 the B0 engine's detailed route kept 62 Rect Only violations around
those nets and was stopped by the machine's memory limit after 3 h 33 min,
and the width breaks the deck's rules, so the fix is withdrawn and the
clock slew is open. No B0 layout with the fix exists, so the B0
figures below are those of runs S10, S11, F3 and F4 on the earlier B0
layouts, where every check passes but the engine's clock slew and the
skew between levels. The B0 top's pins compare equal to A0's, and its
hand-off views build and check on the B3 layout.

The table below holds the targets against the measured figures. Each figure
names the commit and the run that made it. Figures on paths that touch a
register file rest on its typical-only view and are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| lane_quad sign-off | SIGNOFF PASS | PASS, and PASS with --release: setup +0.58 ps, hold +8.6 ps, IR 0.25%, DRC 0, clock slew 28.2 ps, power 19.9 mW | aaafa15, R1 |
| ra_engine sign-off | SIGNOFF PASS | PASS, and PASS with --release: setup +7.9 ps, hold +1.2 ps, IR 0.26%, DRC 0 in the windows drawn, clock slew 40.8 ps, power 11.1 mW; the top's run found 19 DRC markers in this layout's wide clock nets (record C5) | aaafa15, R1 |
| dunlin_ra sign-off (A0) | SIGNOFF PASS | PASS: 29 checks; setup +2.2 ps (SS), hold +5.5 ps (FF), IR 1.75%, clock skew 42.4 ps, latency 475 ps (SS), DRC 0, LVS, levels, die area 63,000 um2, power 93.6 mW | f0f2b74, S9 |
| dunlin_ra sign-off (A0), clean run | SIGNOFF PASS | FAIL on DRC alone: 19 markers of M4.W.3 and M5.W.3 in the engine's wide clock nets (rule now off, record C5); setup +25.3 ps, hold +10.0 ps, IR 1.75%, clock skew 27.4 ps, die area 63,000 um2, 93.4 mW | aaafa15, R1 |
| top static IR drop | at most 2.5% | VDD 1.75%, VSS 1.74% (4.29% and 4.70% in S6) | 8685d0a, I1 |
| core_clk latency (mean register, SS / TT) | 520 ps at SS | 505 / 387 ps (724 / 712 ps in S6) | d323a07, T3 clock-table |
| flat timing across the levels | clean | PASS in func and shift at SS and FF: func setup +14 ps (SS), hold +3 ps (FF); shift setup +87 ps, hold +6 ps (FF); skew between levels fails (next row) | aaafa15, R1 |
| core_clk skew between levels | at most 30 ps | FAIL: up to 48.6 ps at SS and 42.3 ps at FF (119.6 ps in S6, 47.7 ps in F2); three attempts, record C1 | aaafa15, R1 |
| memory power, each register file | at least 2 mW | 3.88 to 3.89 mW | 0095c7b, S7, own memory power check |
| lane_quad utilization at placement | 53 +/- 2% | 53.0% (56.5% final) | e33234b, S5 |
| ra_engine utilization at placement | 50 +/- 2% | 50.3% (57.8% final) | e33234b, S4 |
| B0 top outline and pins | 420 x 141 um, pins as A0 | final layout passes the targets and the pin comparison | 3869fb7, B3 |
| ra_engine sign-off (B0) | SIGNOFF PASS | FAIL on clock slew at TT alone (77.5 ps against 60 ps, 17 pins); setup +6.6 ps, hold +1.3 ps, IR 0.26%, DRC 0, LVS, power 11.3 mW. The fix of record C5 did not route in R1 (stopped by the memory limit, 62 violations left) | 3869fb7, S10; aaafa15, R1 |
| B0 engine utilization at placement | at most 54% | 52.8% (59.9% final) | 9e1e5ff, B2 |
| dunlin_ra sign-off (B0) | SIGNOFF PASS | FAIL on levels alone (the B0 engine's run fails); setup +11.3 ps, hold +10.0 ps, IR 1.75%, skew 31.2 ps, DRC 0, LVS, die area 59,220 um2 | 0773520, S11 |
| flat timing of B0 | clean | func: setup +2 ps (SS), hold +5 ps (FF); shift: setup +37 ps (SS), hold +7 ps (FF); skew between levels up to 60.3 ps (SS) against 30 ps | 3869fb7, F3; 7e592c7, F4 |
| SLVT share of cells | at most 28% | 24.6% quad, 17.6% engine, 20.8% top | d323a07, own Vt check on S4, S5, T3 |
| read-to-output latency | at most 8 cycles at LOOKAHEAD 1 | 5 cycles for all 2,176 columns | d323a07, own latency check |
| bench_column_rate | at least 1.0 | 1.0 | f0f2b74, S9 |
| coverage, lines / branches | 90% / 90% | quad 98.2% / 96.8%, engine 98.8% / 98.7%, top 98.9% / 98.1% | e33234b, S4 to S6 |
| mutants caught, all / control | 85% / 70% | quad 93.3% / 100%, engine 96.7% / 90.0%, top 90.0% / 95.0% | e33234b, S4 to S6 |

Mutants that survive are listed in runs/s4_s6_second_signoff.rst. They are
argued equivalent in the system or visible only in power or timing, and no
proof of that was run. The scan shift through every chain, the four-state
reset run, the Vt mix, the memory power and the floorplan, channel,
keep-out, pin and chain checks pass on the S4, S5 and T3 databases. The runs
and their records are listed in runs/runs.rst.

## Building

`make place-lane_quad place-ra_engine` builds the partitions from the RTL
through detailed placement in build/ (OpenROAD-flow-scripts, six and eight
threads), and `make abstracts place-dunlin_ra` the top on their views. Other
targets: `bench-LEVEL` and `mutants-LEVEL` (sign-off's function checks),
`early-LEVEL` (sign-off's constraint checks before routing),
`check-targets-LEVEL` (floorplan and scan targets), `own-checks` (scan shift
through every chain, four-state reset, latency and Vt mix),
`check-memory-power`, `flat-timing` and `clock-table` (core_clk latency by
tap). Each own check has a `-bad` target that shows it failing on a bad
input. `eco-LEVEL` is the ECO stage on a routed database, between
`route-LEVEL` and `final-LEVEL`, and `views-LEVEL` writes a partition's views
and boundary latency for the top. Revision B0 has the same targets with a
`b0-` prefix (`b0-final-ra_engine`, `b0-final-dunlin_ra`, `b0-signoff-LEVEL`,
`b0-flat-timing`), and `check-pins-b0` compares the B0 pins with A0's.
`make signoff` builds both revisions from a clean checkout to GDS, runs the
sign-off command at every level and every own check on the final layouts,
and lists what fails. It runs the quad and both engines side by side, and
each top once its partitions' views exist: in run R1 the A0 engine took
3 h 17 min to its views, and the B0 engine's detailed route reached 34 GB
before the machine's 47 GB ran out, so the whole run needs more memory, or
the engines one after the other.

`make handoff` writes the views for the chip's top-level owner into
build/handoff: for each revision the GDS, LEF abstract, Liberty and SPEF at
SS, TT and FF, the netlist, the SDC of the func and shift modes and the pin
order of each edge, and the lane partition's LEF, Liberty and GDS. Nothing of
it is committed. doc/integration.rst says what each file is and how to use
it.

## Tools

The project needs these installed tools: `signoff` (the sign-off command),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus
Verilog and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts.

## Tests

The test command, also run by CI:

    make ci
