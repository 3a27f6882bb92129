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

![lane_quad routed (run S1)](runs/lane_quad_routed.png)

![dunlin_ra routed (run S3)](runs/dunlin_ra_routed.png)

## Status

The design is not signed off. Every level has been routed to a GDS and judged
by a whole sign-off run in both modes (runs S1 to S3, recorded in runs/ and
runs/signoff.csv). lane_quad gives SIGNOFF PASS. ra_engine and the top fail,
and each of their misses stands in signoff/pending with its figure and cause,
as do the own checks that fail (flat timing, lane_quad utilization on the
final layout). RTL freeze is not declared yet. The flow changes made after
runs S2 and S3 (engine slew and setup margins, the top's scan-enable buffer
tree, the top's crossing entries and bump sources) are committed but not yet
routed and judged.

The table below holds the targets against the measured figures. Each figure
names the commit and the run that made it. Figures on paths that touch a
register file rest on its typical-only view and are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| lane_quad sign-off | SIGNOFF PASS | PASS: setup +2.4 ps, hold +4.1 ps, IR 0.29%, DRC 0, power 28.1 mW | 204e8a1, S1 |
| ra_engine sign-off | SIGNOFF PASS | FAIL: slew 159 pins (0.404 ns), setup -7.1 ps, clock slew 70.2 ps at TT on 2 pins; routing, DRC, LVS, IR, crossings pass | flow of 0fb957a, S2 |
| dunlin_ra sign-off | SIGNOFF PASS | FAIL: rx_data hold -137.9 ps, scan setup -265.4 ps, scan_en slew, VSS IR 9.95%, crossings and unread-input entries; DRC, LVS, routing, bench, mutants pass | a26bdb5 and later flow, S3 |
| flat timing, skew between levels | clean, 30 ps | FAIL, 34 of 40 checks (own flat-timing on S1 to S3) | flat-timing |
| lane_quad utilization | 53% | 53.1% placed, 56.3% final | 204e8a1, S1 |
| ra_engine utilization | 50% | 50.2% placed | 99c2185, P3 |
| read-to-output latency | at most 8 cycles at LOOKAHEAD 1 | 5 by design, 6 measured at LOOKAHEAD 2 | 274532f, own latency check |
| bench_column_rate | at least 1.0 | 1.0 | 204e8a1, S1 |
| coverage, lines / branches | 90% / 90% | lane_quad 98.2% / 96.8% | 204e8a1, S1 |
| mutants caught, all / control | 85% / 70% | lane_quad 93.3% / 90.0%; met at every level | 204e8a1, S1 to S3 |

## Building

`make place-lane_quad place-ra_engine` builds the partitions from the RTL
through detailed placement in build/ (OpenROAD-flow-scripts, four threads
each), and `make abstracts place-dunlin_ra` the top on their views. Other
targets: `bench-LEVEL` and `mutants-LEVEL` (sign-off's function checks),
`early-LEVEL` (sign-off's constraint checks before routing),
`check-targets-LEVEL` (floorplan and scan targets), and `own-checks` (scan
shift through every chain, four-state reset, latency and Vt mix). Each own
check has a `-bad` target that shows it failing on a bad input. `make signoff`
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
