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

![lane_quad placed (run P2)](runs/lane_quad_placed.png)

## Status

The design is not signed off. The RTL, the testbench and both partitions
through detailed placement are in place. Neither partition is routed yet, so
no whole sign-off run exists at any level; the top has been taken once to a
GDS on the partitions' placement views (run T1), with timing misses.

The table below holds the targets against the measured figures. Each figure
names the commit and the run that made it; the runs are recorded in runs/.
Partition timing rests on placement parasitics and on the typical-only memory
view, so it is an estimate.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| core_clk setup at SS, lane_quad placed | WNS within 5% of the period (-50 ps) | +0.5 ps | c4f7151, P2 |
| rx_clk setup at SS, lane_quad placed | WNS within 5% | +1,243.5 ps | c4f7151, P2 |
| core_clk setup at SS, ra_engine placed | WNS within 5% | +1.1 ps | 99c2185, P3 |
| lane_quad utilization | 53% | 53.1% | c4f7151, P2 |
| ra_engine utilization | 50% | 50.2% | 99c2185, P3 |
| SLVT share, lane_quad / ra_engine | at most 28% | 27.1% (274532f, own check on P2) / 21.0% (99c2185, P3) | |
| read-to-output latency | at most 9 cycles at LOOKAHEAD 2, so 8 at the chosen LOOKAHEAD 1 | 6 cycles at LOOKAHEAD 2 for all 2,127 columns measured; 5 by design at LOOKAHEAD 1 | 274532f, own latency check |
| bench_column_rate | at least 1.0 | 1.0 | 3b33e42, bench |
| testbench runs | 12 at most, under 40 s | 8 runs, 3.6 s of simulation | 3b33e42, bench |
| mutants caught, all / control | 85% / 70% | met at every level (top and ra_engine re-run at LOOKAHEAD 1) | 3b33e42 and 99c2185, mutants |
| coverage, lines / branches | 90% / 90% | top 98.9% / 98.1%; lane_quad and ra_engine pass | 3b33e42, coverage |
| scan chains | at most 500 flops, one clock | lane_quad 8 chains of 269 to 366, ra_engine 24 of 366 to 367 (P3); every chain shifts in the scan check on P2 | 274532f, 99c2185 |
| top level, first pass to GDS on placement views (estimate, previous floorplan) | setup and hold met, no DRC | setup -127.1 ps, hold -51.7 ps, 2 router violations | T1 |
| static IR drop, clock skew, DRC, LVS, flat timing (sign-off figures) | specification's limits | not yet run: no partition is routed | |

## Building

`make place-lane_quad place-ra_engine` builds the partitions from the RTL
through detailed placement in build/ (OpenROAD-flow-scripts, four threads
each), and `make abstracts place-dunlin_ra` the top on their views. Other
targets: `bench-LEVEL` and `mutants-LEVEL` (sign-off's function checks),
`early-LEVEL` (sign-off's constraint checks before routing),
`check-targets-LEVEL` (floorplan and scan targets), and `own-checks` (scan
shift through every chain, four-state reset, latency and Vt mix). Each own
check has a `-bad` target that shows it failing on a bad input.

## Tools

The project needs these installed tools: `signoff` (the sign-off command),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus
Verilog and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts.

## Tests

The test command, also run by CI:

    make ci
