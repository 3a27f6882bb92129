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

![dunlin_ra routed (run S6)](runs/dunlin_ra_routed.png)

## Status

The design is not signed off yet. RTL freeze is declared: the last RTL
change (error counts kept through a core reset, found by the testbench) came
with the second sign-off runs, and from now on an RTL change needs a reason
from a report, a review or a failing test, named in its commit.

Every level has been routed to a GDS and judged by a whole sign-off run in
both modes (runs S4 to S6, recorded in runs/ and runs/signoff.csv).
lane_quad and ra_engine give SIGNOFF PASS. The top is open on two items that
stand in signoff/pending with their figures: setup on host_col_ready into the
engine (-27.8 ps) and static IR drop (VDD 4.29%, VSS 4.70% against 2.5%).
Every other check of the top passes, DRC and LVS included. The project's own flat timing across the levels still fails, and
so does the core_clk skew between levels (up to 120 ps against 30 ps), as
listed in signoff/pending.

The table below holds the targets against the measured figures. Each figure
names the commit and the run that made it. Figures on paths that touch a
register file rest on its typical-only view and are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| lane_quad sign-off | SIGNOFF PASS | PASS: setup +0.58 ps, hold +1.08 ps, IR 0.26%, DRC 0, power 27.9 mW | e33234b, S5 |
| ra_engine sign-off | SIGNOFF PASS | PASS: setup +17.0 ps, hold +0.003 ps, IR 0.25%, DRC 0, power 11.4 mW | 68345eb, S4 |
| dunlin_ra sign-off | SIGNOFF PASS | OPEN: setup -27.8 ps (host_col_ready into the engine, SS; +79 ps at TT), IR VDD 4.29% / VSS 4.70%; hold +7.3 ps, clock skew 46.6 ps, DRC 0, LVS, routing, levels pass, power 125.4 mW | 68345eb, S6 |
| flat timing across the levels | clean | FAIL: func setup -4 ps, func hold -20 ps (management inputs), shift hold -436 ps (rx to core crossings inside the quads, which the top's constraints do not except) | 68345eb, own flat-timing on S4 to S6 |
| core_clk skew between levels | at most 30 ps | FAIL: up to 119.6 ps (u_quad2 to the top's status capture, slow) | 68345eb, own flat-timing on S4 to S6 |
| lane_quad utilization at placement | 53 +/- 2% | 53.0% (56.5% final) | e33234b, S5 |
| ra_engine utilization at placement | 50 +/- 2% | 50.3% (57.8% final) | e33234b, S4 |
| SLVT share of cells | at most 28% | 24.6% quad, 17.6% engine, 21.5% top | 68345eb, own Vt check on S4 to S6 |
| read-to-output latency | at most 8 cycles at LOOKAHEAD 1 | 5 by design, 6 measured at LOOKAHEAD 2 | 274532f, own latency check |
| bench_column_rate | at least 1.0 | 1.0 | e33234b, S4 to S6 |
| coverage, lines / branches | 90% / 90% | quad 98.2% / 96.8%, engine 98.8% / 98.7%, top 98.9% / 98.1% | e33234b, S4 to S6 |
| mutants caught, all / control | 85% / 70% | quad 93.3% / 100%, engine 96.7% / 90.0%, top 90.0% / 95.0% | e33234b, S4 to S6 |

Mutants that survive are listed in runs/s4_s6_second_signoff.rst. They are
argued equivalent in the system or visible only in power or timing, and no
proof of that was run. The scan shift through every chain, the four-state
reset run, the Vt mix and the floorplan, channel, keep-out, pin and chain
checks pass on the S4 to S6 databases.

## Building

`make place-lane_quad place-ra_engine` builds the partitions from the RTL
through detailed placement in build/ (OpenROAD-flow-scripts, six and eight
threads), and `make abstracts place-dunlin_ra` the top on their views. Other
targets: `bench-LEVEL` and `mutants-LEVEL` (sign-off's function checks),
`early-LEVEL` (sign-off's constraint checks before routing),
`check-targets-LEVEL` (floorplan and scan targets), and `own-checks` (scan
shift through every chain, four-state reset, latency and Vt mix). Each own
check has a `-bad` target that shows it failing on a bad input. `eco-LEVEL`
is the ECO stage on a routed database, between `route-LEVEL` and
`final-LEVEL`. `make signoff`
builds every level from a clean checkout to GDS, runs the sign-off command at
every level and every own check on the final layouts (`flat-timing`, top
checks), and lists what fails.

## Tools

The project needs these installed tools: `signoff` (the sign-off command),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus
Verilog and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts.

## Tests

The test command, also run by CI:

    make ci
