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

A0: every level is routed to a GDS and judged by a whole sign-off run in both
modes. lane_quad and ra_engine give SIGNOFF PASS on their S5 and S4 layouts
under the limits locked at RTL freeze (run S7). The top was rebuilt with a
new core_clk distribution and power grid (run T3) and gives SIGNOFF PASS
(run S9): setup into the engine on host_col_ready and static IR drop now pass, and
signoff/pending holds no row of the sign-off command. The project's own flat
timing still fails at the fast corner on one management input (hold -6 ps)
and on the core_clk skew between levels (up to 47.7 ps against 30 ps), whose
cause lies in the partitions' trees (runs/c1_core_clk.rst). Every other own
check passes on the A0 layouts. These layouts were built at earlier commits
(S4, S5 and T3 in runs/runs.rst). A clean `make signoff` rebuilds them with
the current scripts, which add the engine's new host budgets and the top's
hold margin on the management inputs, and it has not been run yet.

B0: the engine and the top build as a variant of the A0 flow (REVISION=B0).
The B0 top placed on placement views (run B1) passes the floorplan targets and
the pin comparison with A0. The B0 engine (run B2, 52.8% at placement) is
routed and judged (run S10): every check passes but the clock slew at TT,
77.5 ps against 60 ps on 17 pins, which stands in signoff/pending. The B0 top
on the final views (run B3) is routed without violations, and its final pins
compare equal to A0's: west, south and east identical, north in the same set,
layers and order, the abstract inside 420 x 141 um. Flat timing of B0 in
the functional mode passes setup and hold, the management inputs included,
and fails the skew between levels (up to 60.3 ps). The B0 top's sign-off run
(S11) passes every check but levels, which waits on the B0 engine's clock
slew.

The table below holds the targets against the measured figures. Each figure
names the commit and the run that made it. Figures on paths that touch a
register file rest on its typical-only view and are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| lane_quad sign-off | SIGNOFF PASS | PASS: setup +0.58 ps, hold +8.3 ps, IR 0.25%, DRC 0, power 19.9 mW | 0095c7b, S7 |
| ra_engine sign-off | SIGNOFF PASS | PASS: setup +12.6 ps, hold +0.003 ps, IR 0.25%, DRC 0, power 11.4 mW | 0095c7b, S7 |
| dunlin_ra sign-off (A0) | SIGNOFF PASS | PASS: 29 checks; setup +2.2 ps (SS), hold +5.5 ps (FF), IR 1.75%, clock skew 42.4 ps, latency 475 ps (SS), DRC 0, LVS, levels, die area 63,000 um2, power 93.6 mW | f0f2b74, S9 |
| top static IR drop | at most 2.5% | VDD 1.75%, VSS 1.74% (4.29% and 4.70% in S6) | 8685d0a, I1 |
| core_clk latency (mean register, SS / TT) | 520 ps at SS | 505 / 387 ps (724 / 712 ps in S6) | d323a07, T3 clock-table |
| flat timing across the levels | clean | FAIL: setup +5 ps (SS), hold +17 ps (SS) and -6 ps (FF, mgmt_in_tdata[1] into the decoder's skid register); shift hold +21 / -3 ps | d323a07, F2 |
| core_clk skew between levels | at most 30 ps | FAIL: up to 47.7 ps at SS and 33.3 ps at FF (119.6 ps in S6) | d323a07, F2 |
| memory power, each register file | at least 2 mW | 3.88 to 3.89 mW | 0095c7b, S7, own memory power check |
| lane_quad utilization at placement | 53 +/- 2% | 53.0% (56.5% final) | e33234b, S5 |
| ra_engine utilization at placement | 50 +/- 2% | 50.3% (57.8% final) | e33234b, S4 |
| B0 top outline and pins | 420 x 141 um, pins as A0 | final layout passes the targets and the pin comparison | 3869fb7, B3 |
| ra_engine sign-off (B0) | SIGNOFF PASS | FAIL on clock slew at TT alone (77.5 ps against 60 ps, 17 pins); setup +6.6 ps, hold +1.3 ps, IR 0.26%, DRC 0, LVS, power 11.3 mW | 3869fb7, S10 |
| B0 engine utilization at placement | at most 54% | 52.8% (59.9% final) | 9e1e5ff, B2 |
| dunlin_ra sign-off (B0) | SIGNOFF PASS | FAIL on levels alone (the B0 engine's run fails); setup +11.3 ps, hold +10.0 ps, IR 1.75%, skew 31.2 ps, DRC 0, LVS, die area 59,220 um2 | 0773520, S11 |
| flat timing of B0, func | clean | setup +2 ps (SS), hold +5 ps (FF); skew between levels up to 60.3 ps (SS) against 30 ps; shift not run | 3869fb7, F3 |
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
and lists what fails.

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
