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

![placed design, banks grey, bank-pair channels orange](runs/place.png)

Placed design (run place-9): two columns of eight banks, each pair's logic
fenced into its channel (orange) with buffers at the channel mouths, the
bank merge in a square at mid-spine (red), the other units in the spine,
pins north and west.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| lanes | 4 to 8 | 4 | bench workload |
| spoke cycles over 4096/lanes | at most 32 | 23 (1,047 cycles a spoke) | bench workload |
| video beat to score beat | at most 11 cycles | 11 | bench workload |
| cells | about 31,000 | 35,411 after synthesis (banks excluded) | place-9 |
| core outline | (cell area + 2.40 mm2) / 0.53 at 1.5:1 | 2,897.3 x 1,931.6 um (die 2,917.4 x 1,954.3 um) | place-9 |
| setup at the slow corner, placed | WNS no worse than -0.43 ns | +0.055 ns (ideal clocks) | place-9 |
| setup and hold after the clock tree | no negative slack | setup +0.050 ns slow, hold +0.026 ns fast (placement parasitics) | cts-4 |
| clk_reg tree against clk_core trees | within 0.15 ns | 4.339 against 4.188 to 4.258 ns slow (placement parasitics, derated) | cts-4 |
| scan groups | largest at most 1.04 x smallest, none over 27% | 1.015, 25.2% | place-8 |
| scan chains | 16, lengths within 5% | 16, 395 to 402 flops (1.8%) | place-9 |
| shift edges of different groups | at least 7 ns apart | 9.30 ns slow, 9.69 ns fast | cts-1 |
| routing | no overflow, no DRC | global route overflows 503 after 20 iterations (40,902 in route-3) | route-4 |
| setup and hold, all modes, both corners, routed | no negative slack | not reached | |
| static IR drop, func and shift at 1.25 x power | 2% per rail | not reached | |

The flow figures come from the flow scripts of this commit (place-9,
cts-4, route-4) and, where named, from commit 9ecd5d1 (place-8, cts-1); the runs are
recorded in [runs/](runs/index.rst). Bench figures are from the RTL at the
same commits, which has not changed since.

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
replacement and chain stitching, and the clock tree with setup and hold met
on placement parasitics.

Open: routing. Global routing over the bank columns was brought from
40,902 overflow (route-3) to 503 (route-4) by opening Metal5 over the banks
to the router and splitting every net and clock tree at the channel mouths
(place-9, cts-4), but the flow still stops at global route, so no routed
database exists at this commit, so detailed routing, GDS, the hand-off views, the
project's checks on the final netlist and the full sign-off run
(`make signoff`) have not run on it. The GDS and view stages and the
final-netlist checks were run on the cts-3 database as a dry run. The cell count is 14% over the planned
31,000. Reset-to-Q paths from the core reset into the register domain are
1.64 ns late when clear arcs are timed (cts-1). The design is not signed
off; open items stand in `signoff/pending`.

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
| `make final` | placement, clock tree, routing, GDS and the hand-off views |
| `make signoff` | `make final`, then `signoff run` in both IR cases and the checks on the final netlist (scan shift, four-state reset, shift edges, BIST, clock trees) |
| `make self-tests` | the final-netlist checks on bad inputs, on the clock-tree database |

Documents are in [doc/](doc/index.rst), written in reStructuredText.
