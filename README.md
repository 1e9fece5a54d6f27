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

Routed design of run eco-11, cells coloured by unit: two columns of eight
banks, each pair's logic fenced into its channel (orange) with buffers at
the channel mouths, the bank merge in a square at mid-spine (red), the other
units in the spine, pins north and west.

## Targets and measured results

The block is not signed off. The sign-off figures are from two runs of
`make signoff` of the whole chain. eco-8: a clean checkout of commit 8d61211
built synthesis to routing (place-16, cts-11, route-13) at eight threads, and
the same checkout at commit 6f11384, whose later changes touch only the
change stage, the views, the bench and the records, ran `make signoff
NUM_THREADS=8` on it ([record](runs/route-13.rst)). eco-11: a clean checkout
of commit 6cf37d9 (the RTL of 27e963c, the mouth fences, clock nets routed
ahead of the signals) built place-18, cts-13 and route-20 at 14 threads, and
ran the change stage and `make signoff NUM_THREADS=14` with the views session
of d240cde, which changes only the timing models ([record](runs/route-20.rst)).
eco-11 is DRC clean, has one antenna net and passes the tree match, but misses
setup by 0.933 ns, since route-20's repair dropped the routes of its clock
nets; eco-8 misses setup by 0.099 ns. Each row names its run.

| target | specification | measured | run |
|---|---|---|---|
| lanes | 4 to 8 | 4 | bench workload |
| spoke cycles over 4096/lanes | at most 32 | 23 (1,047 cycles a spoke) | bench workload |
| video beat to score beat | at most 11 cycles | 11 | bench workload |
| cells | about 35,500 (first estimate 31,000) | 35,717 counted by the sign-off run, the 16 banks included (eco-8, before the RTL change of 27e963c: 35,792; 35,808 in Yosys's count); the same netlist from two checkouts in different folders | eco-11, eco-8 |
| core outline | (cell area + 2.40 mm2) / 0.53 at 1.5:1 | 2,897.3 x 1,931.6 um (die 2,917.4 x 1,954.3 um) | eco-8 |
| setup at the slow corner, placed | WNS no worse than -0.43 ns | +0.005 ns (ideal clocks, fitted wire parasitics); +0.028 ns with the RTL of 27e963c | place-16, place-17 |
| setup and hold after the clock tree | no negative slack | setup +0.025 ns slow, hold +0.030 ns fast (placement parasitics); +0.046 ns and +0.026 ns with the RTL of 27e963c | cts-11, cts-12 |
| scan chains | 16, lengths within 5% | 16, 395 to 402 flops (1.8%), one lockup latch | place-16 |
| global routing | no overflow | 58 single units at bank pin edges and 71 units elsewhere on the last route (route-13: 62 and 41) | route-20 |
| detailed routing | no DRC | 0 violations after the change stage (route-20 left 2 Metal5 shorts, route-13 3, which the change stages routed again) | eco-11, eco-8 |
| DRC and LVS (sign-off decks) | clean | clean (eco-8: one Metal2 space violation, M2.b, at the pins of one cell; LVS clean) | eco-11 |
| antenna rules | no violation | 1 net (route-20 255 before the change stage); eco-8: 5 | eco-11, eco-8 |
| setup, all modes, routed | no negative slack | eco-8: -0.099 ns func slow (6 endpoints, TNS -0.235 ns), -0.045 ns capture slow (5 endpoints), shift passes; eco-11: -0.933 ns func and capture slow (165 and 150 endpoints, TNS -54.4 ns in func), -0.023 ns shift slow (1 endpoint) | eco-8, eco-11 |
| hold, recovery and removal, all modes, routed | no negative slack | pass at both corners in every mode (eco-11: hold +0.025 ns fast) | eco-8, eco-11 |
| slew and capacitance | within the Liberty limits | eco-8: 2 pins over the slew limit, up to 5 over the capacitance limit (bank read-data pins of pair 5); eco-11: 21 and 6 in func, 17 over the capacitance limit in shift (`scan_in` port buffers) | eco-8, eco-11 |
| clock-pin slew and port skew | at most 150 ps (typical), 0.5 ns | eco-8: 3 of 6,382 pins over, worst 250.5 ps; eco-11: 1 of 6,383, 451.3 ps; port skew passes (eco-11: 0.498 ns) | eco-8, eco-11 |
| static IR drop, func and shift at 1.25 x power | 2% per rail (sign-off: 1.6% at the workload's power) | func (89.98 mW): VDD 1.058%, VSS 0.951% (1.322% and 1.189% at 1.25 x); shift (68.82 mW): VDD 0.897%, VSS 0.872% (1.121% and 1.091%) | eco-11 |
| own checks on the final netlist | pass | scan shift (65 checks), four-state reset (24), BIST with a faulty bank (38), shift edges (smallest gap 8.251 ns slow) and the tree match (register tree -0.057 ns slow, -0.075 ns fast against the core trees, limit 0.150 ns) pass; reset clear arcs fail (-2.077 ns to `s_axil_rdata`); hand-off checks (abstract, chains, timing models at three corners) pass | eco-11 |
| control mutants caught | at least 14 of 20 | 20 of 20; of all 30, 29 caught, one surviving (a constant's bit 0 inverted in the window check of `spoke_ctrl.sv`), which `tests/formal/window_mutant.sh` proves changes no output, so no test can catch it; 30 of 30 in the run of 27e963c | eco-11; `signoff run --only lock,design,bench,coverage,mutants` of 27e963c |

Both `signoff run`s end SIGNOFF FAIL. eco-11's, of the current flow, passes
routing, DRC, LVS, grid, parasitics, gate-level simulation, power, IR,
hold and every check of the design, and leaves setup (three modes), one
antenna net, electrical limits and one clock pin's slew open under their
pending rows. Its record is [runs/signoff.csv](runs/signoff.csv), written by
that run with `--record`. eco-8's run failed or stopped in grid, parasitics,
gate-level simulation, power and IR on two faults of the flow, both fixed
since; on a copy of eco-8 patched by the change stage's last step these
checks passed ([record](runs/route-13.rst)). Earlier runs are in
[runs/](runs/index.rst). Bench figures are from the RTL of 27e963c, whose
eleven runs give the same logs as the frozen RTL.

## RTL freeze

The RTL is frozen. Later RTL changes need a reason from a
report, a review or a failing test. One has been made: since 27e963c,
`core_ready`, which the register file waits on, comes from a register
without a clear that samples the core reset net, because through the clear
arc of `control.active` the core reset reached `s_axil_rdata` 1.339 ns late
on eco-8 (a path that sign-off does not time). The outline at freeze, from
the synthesized cell area of 0.566 mm² and the 2.402 mm² of banks at 53%
utilization, is a core of 2,897.28 x 1,931.58 um (5.596 mm²) in a die of
2,917.44 x 1,954.26 um (5.701 mm²).

## Status

Closed: the specification and review table, the bit-exact reference model,
the full RTL at 4 lanes, the self-checking testbench (11 runs, all passing,
every control mutant caught), constraints per mode, repeatable synthesis and
placement ([record](runs/repeatability.rst)), the reset trees
([record](runs/reset-tree.rst)), the route stage's repair on kept global
routes ([record](runs/route-12.rst)), a change stage that keeps routed
wires and puts antenna diodes on kept guides ([record](runs/eco-6.rst)),
port buffers on every input, the hand-off views with their checks, and two
`make signoff` runs of the whole chain (eco-8, eco-11). On eco-11 these pass:
routing, DRC, LVS, hold, recovery and removal in every mode, port skew, IR
in both cases, equivalence, crossings, structure, constraints and
exceptions, bench, coverage, control mutants, and the own checks on the
final netlist except the reset clear arcs: scan shift, four-state reset,
shift edges, BIST with a faulty bank, the tree match, and the hand-off
checks of the abstract, the chain listing and the timing models.

Changed since eco-8 and run in eco-11 ([record](runs/route-14.rst),
[record](runs/route-16.rst), [record](runs/route-20.rst)):
- `core_ready` without a clear arc (RTL, 27e963c), and a bench model of the
  synchronizer cell that Verilator evaluates without a race.
- Repair buffers at a bank pin stay in the channel that the pin faces;
  register clock pins over 200 um from their tree drivers get a buffer;
  trees are balanced on insertion from their ports and the register tree
  is matched at both corners (it passes on eco-11); reset tree repeaters.
- The change stage runs in two passes, repairs after the first pass's
  antenna rounds, gives clock nets diodes, and routes nets in shorts with a
  supply strap again on wider guides.
- Each channel mouth is a fence of its own.
- The reset trees' drive buffers are given back to repair with the tree
  nets, hold repair at global route is bounded to 0.5% of cells, and a
  repair round that the global router stops ends the rounds with a route
  from scratch.
- The clock nets of the timer are routed first, globally and in detail,
  with the signals set aside, and the cells on clock nets are held in place
  until the signals are routed (a38079e).
- The timing models are written without the board's port load (d240cde):
  the constraints' own timing had reduced the 10 fF load into the wire
  parasitics, and each clock-to-output table counted it twice, 61 ps at
  `s_axil_rdata[27]` at the slow corner, which made eco-8's Liberty check
  miss at 3 ports at slow and 7 at typical. Written again for eco-8 with
  the fix, the models match the block within 1.5 ps at each corner, and
  eco-11's within 1.3 ps ([record](runs/handoff-models.rst)).

Changed since eco-11, not yet through a route stage:
- In route-20, repair_design dropped the detailed routes of 1,500 of the
  1,610 clock nets routed ahead of the signals, and the global router routed
  them again round the congested corridors (the bank trunk 1.062 pF, hold
  -1.459 ns at pair 2's upper bank at global route); eco-11 inherited that
  tree. Holding the clock nets dont_touch (3705ee3) kept them in a session
  started from a saved database, but not in the stage's own order (route-21,
  stopped at its first reroute, and an own session); making them special
  around each repair kept all 1,610 in that order (1c5f864). route-22, on
  that commit, kept every clock route through its repair_design and first
  reroute (39 and 23 overflow units), and was running at setup repair when
  these records were written.

Open, in `signoff/pending`:
- Setup: eco-11 misses by 0.933 ns in func and capture (165 and 150
  endpoints) and by 0.023 ns in shift; eco-8 missed by 0.099 ns. eco-11's
  tree came through global routes that had lost the clock routes (above).
  On route-20's global routes, each repair round's gain was lost in the
  route that followed (round 2: -0.918 ns on its own routes, -3.338 ns
  after the incremental route).
- One net over the antenna rules after eight rounds of diodes (eco-11).
- 21 pins over the slew limit and up to 6 over the capacitance limit in
  func, and 17 over the capacitance limit in shift at the `scan_in` port
  buffers (eco-11).
- One register-tree clock pin over 150 ps at the typical corner (451.3 ps,
  eco-11).
- The reset clear arcs: on eco-11 the core reset reaches `s_axil_rdata` 2.077
  ns late through the clear arc of `control.last_azimuth[0]` and six hold
  delay cells that the change stage put on that register read path; the
  RTL change of 27e963c removed the clear arc of eco-8's path.
- One surviving mutant of the full draw in eco-11's run (the window check's
  comparison with a constant whose bit 0 is inverted, at bank 0). No test can
  catch it: `tests/formal/window_mutant.sh` proves with a SAT solver that the
  window check's output is the same for every input with and without it (bank 0's
  compare is used only when bank 0 is at most 7 ahead of the pending spoke's
  bank p, that is p = 0 or p of 9 or more, where 0 < p and 1 < p agree), and fails on the same change at bank 9. The command's own proof ended
  undecided at its time limit, so it still counts the mutant as a survivor.
- Release 1.0 has not been made: the closure is not at an end.

## Hand-off views

`make views` (part of `make signoff`) writes `build/flow/views/`: the GDS with
the banks merged, the routed scan-inserted netlist, the abstract
(`tbd_integrator.lef`, rewritten from the database with antenna data on every
pin and the six VDD and six VSS TopMetal1 taps as the only supply pins),
timing models at the slow, typical and fast corners with early models for
output hold, SPEF per corner, the constraints per mode, and the chain and
group listing traced from the final netlist. `make handoff-ir` adds the IR
reports of both cases from the sign-off runs, and `make handoff-checks`
checks the models, the abstract and the chains against the block. See
[doc/integration.rst](doc/integration.rst).

## Tools

The project needs the sign-off command `signoff` on the PATH, Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3,
and the IHP SG13G2 PDK under `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the window-check mutant's equivalence proof, the flow through global placement, `signoff run --early` on the placed database and the floorplan and scan target check |
| `make bench` | the eleven testbench runs in Verilator |
| `make unit-tests` | unit tests of the ring buffer, lanes, peak detection and BIST |
| `make place` | synthesis, floorplan, scan replacement, grid and placement |
| `make final` | placement, clock tree, routing (`ROUTE_STOP=groute` stops it before detailed routing), the change stage `flow/eco.tcl` on the routed database (left out with `ECO=0`), GDS and the hand-off views |
| `make eco` | the change stage alone: tree balance and repair on the extracted routed database, antenna diodes, new cells legalized with every other cell locked, an incremental global and detailed route of the changed nets only, up to five rounds of antenna diodes, a second pass of balance and repair on the extraction of the first with up to three more rounds, and a new route of any net in a short with a supply strap (`ECO_STOP=placed` stops before the first detailed route, `ECO_RESUME=route` starts there) |
| `make signoff` | `make final`, then `signoff run` in both IR cases (the func run with `--record`, which writes `runs/signoff.csv`), the checks on the final netlist (scan shift, four-state reset, shift edges, BIST, clock trees, reset clear arcs), the IR reports of the hand-off and the hand-off checks |
| `make release` | after `make signoff`, `signoff run --release` on the same build: every check again under the release bars, where an open item fails |
| `make self-tests` | the final-netlist checks on bad inputs, on the clock-tree database |

Documents are in [doc/](doc/index.rst), written in reStructuredText.
