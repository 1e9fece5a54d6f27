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

Placed design (run place-8): two columns of eight banks, each pair's logic
fenced into its 80 um channel (orange), the bank merge in a square at
mid-spine (red), the other units in the spine, pins north and west.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| lanes | 4 to 8 | 4 | bench workload |
| spoke cycles over 4096/lanes | at most 32 | 23 (1,047 cycles a spoke) | bench workload |
| video beat to score beat | at most 11 cycles | 11 | bench workload |
| cells | about 31,000 | 35,411 after synthesis (banks excluded) | place-8 |
| core outline | (cell area + 2.40 mm2) / 0.53 at 1.5:1 | 2,897.3 x 1,931.6 um | place-8 |
| setup at the slow corner, placed | WNS no worse than -0.43 ns | +0.025 ns (ideal clocks) | place-8 |
| setup and hold after the clock tree | no negative slack | setup +0.046 ns slow, hold +0.027 ns fast (placement parasitics) | cts-3 |
| scan groups | largest at most 1.04 x smallest, none over 27% | 1.015, 25.2% | place-8 |
| scan chains | 16, lengths within 5% | 16, 395 to 402 flops (1.8%) | place-8 |
| shift edges of different groups | at least 7 ns apart | 9.30 ns slow, 9.69 ns fast | cts-1 |
| routing | no overflow, no DRC | global route overflows (40,902) | route-3 |
| setup and hold, all modes, both corners, routed | no negative slack | not reached | |
| static IR drop, func and shift at 1.25 x power | 2% per rail | not reached | |

The figures come from commit 9ecd5d1 (place-8, cts-3, route-3) and the
earlier runs named in [runs/](runs/index.rst); bench figures are from the
RTL at the same commit.

## Status

Closed: the specification and review table, the bit-exact reference model
with its vectors, the full RTL at 4 lanes, the self-checking testbench (11
runs, all passing), coverage and mutation checks (30 of 30 and 18 of 20
mutants caught), constraints per mode, the flow through placement with scan
replacement and chain stitching, and the clock tree with setup and hold met
on placement parasitics.

Open: global routing still overflows over the bank columns (route-3), so
detailed routing, GDS, the hand-off views and the full sign-off run
(`make signoff`) have not run. The cell count is 14% over the planned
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

Documents are in [doc/](doc/index.rst), written in reStructuredText.
