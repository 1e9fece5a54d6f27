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

Routed design (run route-7), cells coloured by unit: two columns of eight
banks, each pair's logic fenced into its channel (orange) with buffers at
the channel mouths, the bank merge in a square at mid-spine (red), the other
units in the spine, pins north and west.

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
| clk_reg tree against clk_core trees | within 0.15 ns | 3.492 against 3.372 to 3.409 ns slow, mean (placement parasitics); 4.208 against 3.918 to 5.207 ns on global-route parasitics | cts-6, route-7 |
| scan groups | largest at most 1.04 x smallest, none over 27% | 1.015, 25.2% | place-8 |
| scan chains | 16, lengths within 5% | 16, 395 to 402 flops (1.8%) | place-11 |
| shift edges of different groups | at least 7 ns apart | 7.149 ns slow, 8.959 ns fast, smallest gap (extracted) | route-6 |
| scan shift through every chain, final netlist | every chain shifts | 16 chains flushed, loaded, captured and unloaded | route-6 |
| memory BIST, final netlist | all banks pass, a faulty bank fails alone | passes; bank 9 with a stuck bit fails alone | route-6 |
| global routing | no overflow | 18 to 25 units at bank pin edges and 0 to 4 elsewhere on the first routes of route-7 and its trials; 47 and 28 after timing repair | route-7 |
| detailed routing | no DRC | 1 router violation (a short) after 60 iterations; route-6 had none | route-7 |
| antenna rules | no violation | 319 nets over the rules (flow check), not repaired; route-6 had 446 | route-7 |
| setup and hold at global route | no negative slack | setup -3.456 ns slow, hold -0.720 ns slow, -0.556 ns fast on the last route (hold met before that route moved the trees) | route-7 |
| setup and hold, routed, flow extraction (func) | no negative slack | setup -2.377 ns slow (TNS -38.3), hold -0.727 ns slow, -0.664 ns fast; route-6 read -7.391 ns (TNS -2,743) | route-7 |
| setup and hold, all modes, both corners, routed | no negative slack | func, from `signoff run` on route-6: setup -8.55 ns slow, -1.18 ns typical; hold -1.30 ns slow, -0.44 ns fast; recovery -1.68 ns slow | route-6 |
| static IR drop, func and shift at 1.25 x power | 2% per rail | not judged | |

Place-11, cts-6 and route-7 come from one clean checkout. `make signoff`
at commit ec2531e built synthesis to the clock tree. After the route stage
stopped there on global-route overflow, the checkout was moved on to commit
7b1d574, whose stage inputs up to the tree are the same, and `make signoff`
ran the route stage again. Its hold repair had not converged after 35
minutes and was stopped. The stage was then resumed by hand
(`ROUTE_RESUME=design`) from its database after repair_design, at commit
69f0ef0 (stopped on overflow after timing repair) and at commit 94b57f8,
which routed to the end. `make signoff` was running on that database at this
commit, and its sign-off and own-check results are not in these figures.
The route-6 figures come from an earlier clean checkout
(place-10, cts-5, route-6 at commits fa59d12 and 7c4c3aa) and its sign-off
run in func, which stopped before DRC and IR. The own checks on route-6's
netlist are recorded in runs/route-6-checks.rst. place-8 and cts-1 are
earlier runs, recorded with the others in [runs/](runs/index.rst). Bench
figures are from the RTL at the same commits, which has not changed since.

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
placement parasitics, and the project's own checks on a routed netlist (scan
shift, four-state reset, shift edges and memory BIST pass on route-6, the
clock-tree match fails there).

Open: closure, and a sign-off run that reaches every check. Since route-6
every stage estimates wires with resistance and capacitance fitted to an
extracted design (the LEF's capacitance is about half), each clock gate and
root selector drives one `sg13g2_buf_16`, and the rows stop at the banks,
which is meant to clear route-6's LVS faults. On these estimates the trees
meet setup and hold on placement parasitics, but on global-route parasitics
they drift apart by up to 1.3 ns, because their trunks run through the
congested channel mouths, and setup misses by 3.07 ns at global route. The
global route leaves 18 to 75 units of single overflow in the channels of
pairs 2 and 3 and at their mouths, changing from run to run. Route-7 routes
to one router violation, with 319 antenna nets and setup at -2.377 ns on the
flow's extraction. Its `signoff run` was in progress at this commit: lock,
design, size, structure, bench, equivalence, crossings, placement, coverage,
parasitics, corners and grid had passed (grid failed on route-6). Route-6,
judged before, failed antenna, electrical, slack and LVS there, and its DRC
and IR were never reached. The change stage on the
routed database (`flow/eco.tcl`, `make eco` or `ECO=1`) has not been run
through. The cell count is 14% over the planned 31,000. Reset-to-Q paths
from the core reset into the register domain are 1.64 ns late when clear
arcs are timed (cts-1). The design is not signed off; open items stand in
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
| `make final` | placement, clock tree, routing, GDS and the hand-off views (with `ECO=1`, the change stage `flow/eco.tcl` on the routed database before GDS) |
| `make eco` | the change stage alone: repair on the extracted routed database, legalization of new cells, routing of their nets |
| `make signoff` | `make final`, then `signoff run` in both IR cases and the checks on the final netlist (scan shift, four-state reset, shift edges, BIST, clock trees) |
| `make self-tests` | the final-netlist checks on bad inputs, on the clock-tree database |

Documents are in [doc/](doc/index.rst), written in reStructuredText.
