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

Routed design (run route-6), cells coloured by unit: two columns of eight
banks, each pair's logic fenced into its channel (orange) with buffers at
the channel mouths, the bank merge in a square at mid-spine (red), the other
units in the spine, pins north and west.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| lanes | 4 to 8 | 4 | bench workload |
| spoke cycles over 4096/lanes | at most 32 | 23 (1,047 cycles a spoke) | bench workload |
| video beat to score beat | at most 11 cycles | 11 | bench workload |
| cells | about 31,000 | 35,411 after synthesis (banks excluded) | place-8 |
| core outline | (cell area + 2.40 mm2) / 0.53 at 1.5:1 | 2,897.3 x 1,931.6 um (die 2,917.4 x 1,954.3 um) | place-10 |
| setup at the slow corner, placed | WNS no worse than -0.43 ns | +0.012 ns (ideal clocks) | place-10 |
| setup and hold after the clock tree | no negative slack | setup +0.036 ns slow, hold +0.028 ns fast (placement parasitics) | cts-5 |
| clk_reg tree against clk_core trees | within 0.15 ns | 4.329 against 4.221 to 4.262 ns slow, mean (placement parasitics) | cts-5 |
| scan groups | largest at most 1.04 x smallest, none over 27% | 1.015, 25.2% | place-8 |
| scan chains | 16, lengths within 5% | 16, 395 to 402 flops (1.8%) | place-9 |
| shift edges of different groups | at least 7 ns apart | 9.30 ns slow, 9.69 ns fast | cts-1 |
| global routing | no overflow | 3 single overflows after 20 iterations (2 at bank pin edges, 1 at the west pin edge), 503 in route-4 | route-6 |
| detailed routing | no DRC | 0 router violations after the last iteration (flow detailed route) | route-6 |
| antenna rules | no violation | 446 nets (635 pins) over the rules, not repaired | route-6 |
| setup and hold at global route | no negative slack | setup -0.550 ns slow, hold -0.106 ns slow, -0.075 ns fast | route-6 |
| setup and hold, routed, flow extraction (func) | no negative slack | setup -7.391 ns slow (TNS -2,743), hold -1.031 ns slow, -0.656 ns fast | route-6 |
| setup and hold, all modes, both corners, routed | no negative slack | func, from `signoff run` on route-6: setup -8.55 ns slow, -1.18 ns typical; hold -1.30 ns slow, -0.44 ns fast; recovery -1.68 ns slow (other modes in the run's report) | |
| static IR drop, func and shift at 1.25 x power | 2% per rail | not judged: the sign-off run of route-6 had not reached IR when these figures were written | |

The flow figures come from one clean checkout: place-10 and cts-5 from commit
fa59d12, whose stage inputs up to the clock tree are unchanged at this
commit, and route-6 from commit 7c4c3aa, resumed (`ROUTE_RESUME=1`) from the
global-route database of the same checkout after the post-route antenna
repair stopped an earlier run of the stage. This commit adds only the
`global_connect` after fill to the flow since then, which has not been run.
The sign-off figures are from `signoff run` in func on route-6, in
progress when they were written. place-8, place-9, cts-1 and
route-5 are earlier runs, recorded with the others in
[runs/](runs/index.rst). Bench figures are from the RTL at the same commits,
which has not changed since.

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
replacement and chain stitching, the clock tree with setup and hold met
on placement parasitics, and global routing down to single overflows at
bank pin edges.

Open: closure. A clean checkout has built every stage to GDS and the
hand-off views (place-10, cts-5, route-6), with the global route down to
three single overflows, a detailed route with no router violation, and
`signoff run` started on it. Of its checks, lock, design, size, bench,
placement, equivalence, macros, crossings, coverage, parasitics and corners
pass, and so do routing, sdc, power and the constraint checks; antenna (446 nets, not repaired), electrical (slew and capacitance,
1,693 pins over at the slow corner), slack (1,516 setup endpoints late in
func at the slow corner), grid (supply pins of late cells left unconnected,
mended in the flow at this commit but not run again) and structure (the
AXI-Lite byte-offset inputs and response bit 0, now listed with reasons)
fail, and so does LVS: Metal1 wires at the core rails' positions touch the
banks' inner Metal1 (805,352 faults). DRC and IR had not been judged when
these figures were written, and the shift IR case and the project's own checks on the final
netlist have not run on route-6. The routed timing is far from the global
route's: the clock nets, routed with no rule of their own, and the weak
group gates read the capture clock up to 7 ns after the edge (see
runs/route-5.rst). The cell count is 14% over the planned 31,000.
Reset-to-Q paths from the core reset into the register domain are 1.64 ns
late when clear arcs are timed (cts-1). The design is not signed off; open
items stand in `signoff/pending`.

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
