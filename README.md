# tbd_integrator

`tbd_integrator` is the polar-grid track-before-detect integrator of a marine
radar processor, in IHP SG13G2 at 115 MHz. For every range cell of a new
spoke it takes the largest of last scan's scores over a 3x3
azimuth-by-range neighbourhood at the own-ship-compensated position, decays
it, adds the log-likelihood of the cell's amplitude and saturates the sum to
eight bits. Last scan's scores stream in over AXI4-Stream into a ring buffer
of sixteen 512x64 SRAM banks; updated scores and range-peak detections stream
out. Registers and memory BIST are reached over AXI4-Lite at half the core
clock. Scan runs in four groups on staggered 25 MHz shift clocks to limit
shift current.

![routed design, banks grey, bank-pair channels orange](runs/route.png)

Routed design after the change stage (run eco-3), cells coloured by unit:
two columns of eight banks, each pair's logic fenced into its channel
(orange) with buffers at the channel mouths, the bank merge in a square at
mid-spine (red), the other units in the spine, pins north and west.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| lanes | 4 to 8 | 4 | bench workload |
| spoke cycles over 4096/lanes | at most 32 | 23 (1,047 cycles a spoke) | bench workload |
| video beat to score beat | at most 11 cycles | 11 | bench workload |
| cells | about 31,000 | 35,508 after synthesis, the 16 banks included | place-11 |
| core outline | (cell area + 2.40 mm2) / 0.53 at 1.5:1 | 2,897.3 x 1,931.6 um (die 2,917.4 x 1,954.3 um) | place-11 |
| setup at the slow corner, placed | WNS no worse than -0.43 ns | -0.014 ns (ideal clocks, fitted wire parasitics) | place-11 |
| setup and hold after the clock tree | no negative slack | setup +0.024 ns slow, hold +0.022 ns fast (placement parasitics) | cts-6 |
| clk_reg tree against clk_core trees | within 0.15 ns | 0.061 ns early at the slow corner, 0.191 ns early at the fast one (fails there); route-7 read 0.441 ns early, eco-1 0.848 ns late | eco-3 |
| scan groups | largest at most 1.04 x smallest, none over 27% | 1.015, 25.2% | place-8 |
| scan chains | 16, lengths within 5% | 16, 395 to 402 flops (1.8%) | place-11 |
| shift edges of different groups | at least 7 ns apart | 8.588 ns slow, 9.279 ns fast, smallest gap (extracted) | eco-3 |
| scan shift through every chain, final netlist | every chain shifts | 16 chains flushed, loaded, captured and unloaded (65 checks) | eco-3 |
| memory BIST, final netlist | all banks pass, a faulty bank fails alone | passes; bank 9 with a stuck bit fails alone | eco-3 |
| global routing | no overflow | 18 to 25 units at bank pin edges and 0 to 4 elsewhere on the first routes of route-7; 47 and 28 after timing repair; 30 overflowed gcells in eco-2's global route | route-7, eco-2 |
| detailed routing | no DRC | 0 router violations (eco-2 also 0); route-7 had 1 short | eco-3 |
| DRC and LVS (sign-off decks) | clean | DRC passes (862 KLayout rules); LVS passes | eco-3 |
| antenna rules | no violation | 44 nets (eco-2 203, eco-1 94, route-7 319) | eco-3 |
| setup, all modes, routed | no negative slack | -3.635 ns func slow (278 endpoints), -1.058 ns shift slow; recovery -0.072 ns func, -1.919 ns shift and -3.374 ns capture from rst_reg_n | eco-3 |
| hold, all modes, routed | no negative slack | slow and typical met; fast -0.034 ns (9 endpoints) | eco-3 |
| slew and capacitance | within the Liberty limits | 125 pins over the slew limit and 35 over the capacitance limit (func, slow) | eco-3 |
| clock-pin slew and port skew | at most 150 ps (typical), 0.5 ns | 5 of 6,382 pins over, worst 320 ps; port skew 0.540 ns at one register | eco-3 |
| static IR drop, func and shift at 1.25 x power | 2% per rail (sign-off: 1.6% at the workload's power) | func (87.1 mW): VDD 0.97%, VSS 0.81%; shift (68.6 mW): VDD 0.85%, VSS 0.76% | eco-3 |

Eco-3 is the change stage of commit 135a511 (`flow/eco.tcl`), run once
through by hand on eco-2's routed database; its `signoff run` ends SIGNOFF
OPEN, every failing check on the pending list. Eco-2 was the stage run by
hand on route-7's database in two parts: the change up to its legalized
database at commit 479f14c (`ECO_STOP=placed`), then a full global route
under the route stage's derating and the detailed route (`ECO_RESUME=groute`
of commit 135a511). The GDS, views, sign-off runs and own checks of both
were made by hand from their databases with the flow's scripts. Route-7 comes from one
clean checkout: `make signoff` at commit ec2531e built synthesis to the
clock tree (place-11, cts-6); the route stage ran again at 7b1d574 and was
resumed by hand (`ROUTE_RESUME=design`) at 69f0ef0 and 94b57f8, which
routed to the end. A later clean checkout at commit 0ef880b, run with
`make signoff` at six threads, stopped in the route stage on a legalization
failure (route-8), so no single `make signoff` has yet built every stage.
The records are in [runs/](runs/index.rst). Bench figures are from the RTL,
which has not changed since the freeze.

## RTL freeze

The RTL is frozen at this commit. Later RTL changes need a reason from a
report, a review or a failing test. The outline at freeze, from the
synthesized cell area of 0.566 mm² and the 2.402 mm² of banks at 53%
utilization, is a core of 2,897.28 x 1,931.58 um (5.596 mm²) in a die of
2,917.44 x 1,954.26 um (5.701 mm²).

## Status

Closed: the specification and review table, the bit-exact reference model
with its vectors, the full RTL at 4 lanes, the self-checking testbench (11
runs, all passing), coverage and mutation checks (30 of 30 and 18 of 20
mutants caught), constraints per mode, the flow through placement with scan
replacement and chain stitching, the clock tree with setup and hold met on
placement parasitics, a routed database judged by every check of `signoff
run` in func, shift and capture at three corners, with the shift IR case,
and the project's own checks on its netlist. On eco-3 these pass: DRC, LVS,
routing, grid, IR in both cases, equivalence, crossings, gate-level
simulation, power, constraints, exceptions and the rest of the structural
checks.

Open: closure. The trees, balanced on placement parasitics, drift apart by
up to 0.7 ns once routed; the change stage pads them again on the flow's
extraction, which brought hold from -0.755 ns (route-7) to met at the slow
and typical corners and -0.034 ns at the fast one. Setup does not converge:
the detailed router stops with DRT-1010 on wires it kept, so the stage
routes every net again, and nets whose loads changed come back long (1.23 pF
on `control.next_word[2]` in eco-3), so setup stays near -3.6 ns against
route-7's -3.125 ns, with over 100 pins past the slew limit. Antenna faults
fell from 319 to 44. The test modes' recovery from `rst_reg_n` and one port
register's clock skew fail in eco-3. The route stage itself stopped on a
legalization failure in a clean checkout at six threads (route-8), so the
single `make signoff` from a clean checkout has not been achieved, and no
sign-off run is recorded in `runs/signoff.csv`. The cell count is 14% over
the planned 31,000. Reset-to-Q paths from the core reset into the register
domain are 1.64 ns late when clear arcs are timed (cts-1). The design is not signed off; open items stand in
`signoff/pending`.

## Tools

The project needs the sign-off command `signoff` on the PATH, Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3,
and the IHP SG13G2 PDK under `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through global placement, `signoff run --early` on the placed database and the floorplan and scan target check |
| `make bench` | the eleven testbench runs in Verilator |
| `make unit-tests` | unit tests of the ring buffer, lanes, peak detection and BIST |
| `make place` | synthesis, floorplan, scan replacement, grid and placement |
| `make final` | placement, clock tree, routing, the change stage `flow/eco.tcl` on the routed database (left out with `ECO=0`), GDS and the hand-off views |
| `make eco` | the change stage alone: tree balance and repair on the extracted routed database, antenna diodes, legalization of new cells, a new global and detailed route (`ECO_STOP=placed` and `ECO_RESUME=route` or `groute` split it) |
| `make signoff` | `make final`, then `signoff run` in both IR cases and the checks on the final netlist (scan shift, four-state reset, shift edges, BIST, clock trees) |
| `make self-tests` | the final-netlist checks on bad inputs, on the clock-tree database |

Documents are in [doc/](doc/index.rst), written in reStructuredText.
