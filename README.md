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

![dunlin_ra routed (trial E6)](runs/dunlin_ra_routed.png)

## Status

The design is not signed off as a whole yet, and release 1.0 has not been
made: that needs one clean `make signoff` at the head of main with every
level passing, and the head has changed the tops since the last clean run.

Run R3, one `make signoff` from a clean clone of commit 4ea5274
(runs/r3_clean_signoff.rst), gave SIGNOFF PASS for the quad and both
engines, their layouts byte-identical to trial E4's, and SIGNOFF PASS for
both tops (A0 setup +29.0 ps, B0 +21.2 ps): every level of both revisions
passed in one clean run. It is a clean run of the design before the fix of
record F5 below, so it is not the release run.

Run R2 (runs/r2_release_signoff.rst) had left three faults, fixed since and
shown fixed in trial E4 (runs/e4_edge_tracks.rst) and R3: two faults of the
ECO stage that cost the B0 engine 3.7 ps of setup and 2.8 ps of hold
(commits 0d3c587 and 3c9bdec); two M3 spacing violations at a quad's edge
in each top, which the router reported and the flow went past (the M2
tracks where a via breaks spacing are now blocked before the top's global
route, commit cdc628a); and B0's flat func setup miss of 11.5 ps on
scan_in[23], a path that carries no data with scan_en at 0 (setup from the
scan inputs is false in that reading, hold kept, commit 8122ab4). The
core_clk skew between levels still fails (41.6 ps at SS in A0 against
30 ps, trial E6) and stands in signoff/pending after the three attempts of
record C1.

Probe F5 (runs/f5_partition_pin_slew.rst) then found that the partitions'
views carried no slew limit on their pins, so the top left long nets into
and out of the partitions bare: on E4's layouts the flat design held 104
(A0) and 93 (B0) pins over the libraries' 320 ps at SS, up to 463 ps, which
no level's sign-off sees, since each judges its own side of a partition pin.
The views now carry 150 ps on every input and 320 ps on every output
(commit 6ac82b9), and the flat timing checks the slew at every pin (commit
34b1c43). Trial E6 built both tops again from global placement on E4's
partitions: no pin over 320 ps in the flat design, flat timing passes in
both modes and revisions, and the sign-off checks that the layout decides
pass (setup +12.6 ps in A0, +17.4 ps in B0). E6 is a scratch build whose
sign-off ran those checks alone; equivalence, gate simulation, DRC and LVS
of the new top netlists wait for the next clean run, which is also the
release run.

The table below holds the targets against the measured figures. Each figure
names the commit and the run that made it. Figures on paths that touch a
register file rest on its typical-only view and are estimates.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| lane_quad sign-off | SIGNOFF PASS | PASS (clean run): setup +0.58 ps, hold +8.6 ps, IR 0.25%, DRC 0, clock slew 28.2 ps, power 19.9 mW; R2's layout, one ECO swap apart, passed --release | 4ea5274, R3 |
| ra_engine sign-off | SIGNOFF PASS | PASS (clean run): setup +5.7 ps, hold +3.4 ps, IR 0.26%, DRC 0, clock slew 30.2 ps, power 11.1 mW; R2 (hold +0.8 ps) passed --release | 4ea5274, R3 |
| dunlin_ra sign-off (A0) | SIGNOFF PASS | PASS (clean run, before the views' slew limits): 28 checks; setup +29.0 ps (SS), hold +10.1 ps (FF), IR 1.753%, DRC 0, router check 0, LVS, levels, die area 63,000 um2, power 93.4 mW; layout identical to E4's | 4ea5274, R3 |
| dunlin_ra (A0) with the views' slew limits | SIGNOFF PASS | the checks that the layout decides pass: setup +12.6 ps (SS), hold +10.0 ps (FF), slew 118.7 ps at a quad pin against 150 ps, IR 1.754%, router check 0, levels, 93.65 mW (scratch build; equivalence, gate simulation, DRC and LVS not run) | 34b1c43, E6 |
| top static IR drop | at most 2.5% | VDD 1.75%, VSS 1.74% (4.29% and 4.70% in S6) | 8685d0a, I1 |
| core_clk latency (mean register, SS / TT) | 520 ps at SS | 505 / 387 ps (724 / 712 ps in S6) | d323a07, T3 clock-table |
| flat timing across the levels | clean | PASS in func and shift at SS and FF: func setup +14 ps (SS), hold +2 ps (FF); shift setup +101 ps (SS), hold +6 ps (FF); skew between levels fails (row below) | 34b1c43, E6 |
| slew at every pin of the flat design | at most 320 ps | 0 pins over in A0 and B0, func and shift, SS and FF (E4, before the views' limits: 104 pins over in A0 and 93 in B0 at SS, up to 463 ps) | 34b1c43, E6 |
| core_clk skew between levels | at most 30 ps | FAIL: A0 up to 41.6 ps at SS (u_quad0 to the engine) and 31.0 ps at FF; B0 41.8 ps at SS, 33.9 ps at FF (E4: 59.5 ps; S6: 119.6 ps); three attempts, record C1 | 34b1c43, E6 |
| memory power, each register file | at least 2 mW | 3.88 to 3.89 mW | 524dc89, R2, own memory power check |
| lane_quad utilization at placement | 53 +/- 2% | 53.0% (56.5% final) | e33234b, S5 |
| ra_engine utilization at placement | 50 +/- 2% | 50.3% (57.8% final) | e33234b, S4 |
| B0 top outline and pins | 420 x 141 um, pins as A0 | final layout passes the targets and the pin comparison | 34b1c43, E6 |
| ra_engine sign-off (B0) | SIGNOFF PASS | PASS (clean run): setup +3.1 ps (SS), hold +2.5 ps (FF), clock slew 48.7 ps (77.5 ps in S10), IR 0.25%, DRC 0, power 11.3 mW (R2: FAIL, setup -3.7 ps and hold -2.8 ps, two faults of the ECO stage, fixed since) | 4ea5274, R3 |
| B0 engine utilization at placement | at most 54% | 52.8% (59.9% final) | 9e1e5ff, B2 |
| dunlin_ra sign-off (B0) | SIGNOFF PASS | PASS (clean run, before the views' slew limits): 28 checks; setup +21.2 ps (SS), hold +10.0 ps (FF), IR 1.754%, DRC 0, router check 0, LVS, levels, die area 59,220 um2, 93.6 mW | 4ea5274, R3 |
| dunlin_ra (B0) with the views' slew limits | SIGNOFF PASS | the checks that the layout decides pass: setup +17.4 ps (SS), hold +10.0 ps (FF), slew 313.6 ps at a top register against 320 ps, IR 1.754%, router check 0, levels, 93.84 mW (scratch build; equivalence, gate simulation, DRC and LVS not run) | 34b1c43, E6 |
| flat timing of B0 | clean | func: setup +14 ps (SS), hold +5 ps (FF); shift: setup +88 ps (SS), hold +8 ps (FF); no pin over 320 ps; skew between levels fails (row above). E4, with the func constraints before 8122ab4: func setup -11.5 ps at scan_in[23] | 34b1c43, E6 |
| SLVT share of cells | at most 28% | 24.6% quad, 18.9% engine, 18.7% top (A0) | 34b1c43, own Vt check on E6 |
| read-to-output latency | at most 8 cycles at LOOKAHEAD 1 | 5 cycles for all 2,176 columns | 34b1c43, own latency check on E6 |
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
each top once its partitions' views exist: in run R2 it took 5 h 17 min
on 15 cores, the engines' detailed routes 2 h 5 min and 2 h 11 min side by
side at about 19 GB each.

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
