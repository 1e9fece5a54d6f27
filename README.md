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

Routed design of run eco-12, cells coloured by unit: two columns of eight
banks, each pair's logic fenced into its channel (orange) with buffers at
the channel mouths, the bank merge in a square at mid-spine (red), the other
units in the spine, pins north and west.

## Targets and measured results

The block is not signed off. The sign-off figures are from three runs of
`make signoff` of the whole chain; the table's figures are eco-12's unless
a row names another run. eco-8: a clean checkout of commit 8d61211
built synthesis to routing (place-16, cts-11, route-13) at eight threads, and
the same checkout at commit 6f11384, whose later changes touch only the
change stage, the views, the bench and the records, ran `make signoff
NUM_THREADS=8` on it ([record](runs/route-13.rst)). eco-11: a clean checkout
of commit 6cf37d9 (the RTL of 27e963c, the mouth fences, clock nets routed
ahead of the signals) built place-18, cts-13 and route-20 at 14 threads, and
ran the change stage and `make signoff NUM_THREADS=14` with the views session
of d240cde, which changes only the timing models ([record](runs/route-20.rst)).
eco-12: in a clean checkout of commit 1c5f864, which keeps the clock routes
through the route stage's repairs, the same place-18 and cts-13 were built and
routed at 14 threads as route-22 (resumed once from its database after
repair_design, when a session ended), and the checkout, moved to 3e2c3cf, ran
the change stage and `make signoff NUM_THREADS=14`
([record](runs/route-22.rst)). eco-12 is DRC clean, passes hold, recovery and
removal in every mode, and misses setup by 0.469 ns in func (13 endpoints)
and 0.012 ns in capture; eco-11 missed by 0.933 ns, eco-8 by 0.099 ns.
Each row names its run.

| target | specification | measured | run |
|---|---|---|---|
| lanes | 4 to 8 | 4 | bench workload |
| spoke cycles over 4096/lanes | at most 32 | 23 (1,047 cycles a spoke) | bench workload |
| video beat to score beat | at most 11 cycles | 11 | bench workload |
| cells | about 35,500 (first estimate 31,000) | 35,717 counted by the sign-off run, the 16 banks included (eco-8, before the RTL change of 27e963c: 35,792; 35,808 in Yosys's count); the same netlist from two checkouts in different folders | eco-12, eco-8 |
| core outline | (cell area + 2.40 mm2) / 0.53 at 1.5:1 | 2,897.3 x 1,931.6 um (die 2,917.4 x 1,954.3 um) | eco-8 |
| setup at the slow corner, placed | WNS no worse than -0.43 ns | +0.005 ns (ideal clocks, fitted wire parasitics); +0.028 ns with the RTL of 27e963c | place-16, place-17 |
| setup and hold after the clock tree | no negative slack | setup +0.025 ns slow, hold +0.030 ns fast (placement parasitics); +0.046 ns and +0.026 ns with the RTL of 27e963c | cts-11, cts-12 |
| scan chains | 16, lengths within 5% | 16, 395 to 402 flops (1.8%), one lockup latch | place-16 |
| global routing | no overflow | 16 single units at bank pin edges and 5 units elsewhere on the last route (route-20: 58 and 71) | route-22 |
| detailed routing | no DRC | 0 violations after the route stage (48 passes) and after the change stage (route-20 left 2 Metal5 shorts) | route-22, eco-12 |
| DRC and LVS (sign-off decks) | clean | clean (eco-8: one Metal2 space violation, M2.b, at the pins of one cell; LVS clean) | eco-12, eco-11 |
| antenna rules | no violation | 3 nets (route-22: 318 before the change stage); eco-11: 1, eco-8: 5 | eco-12 |
| setup, all modes, routed | no negative slack | eco-12: -0.469 ns func slow (13 endpoints, TNS -2.838 ns, a BIST data register to a bank's A_BIST_DIN), -0.012 ns capture slow (4 endpoints), shift +0.487 ns; eco-8: -0.099 ns func; eco-11: -0.933 ns | eco-12, eco-8, eco-11 |
| hold, recovery and removal, all modes, routed | no negative slack | pass at both corners in every mode (hold +0.068 ns func fast, removal +0.583 ns) | eco-12, eco-11, eco-8 |
| slew and capacitance | within the Liberty limits | eco-12: 8 pins over the slew limit (A_BIST_DIN of pair 2's upper bank, 0.646 ns against 0.595 ns) and 3 over the capacitance limit (313.4 fF) in every mode, none at the `scan_in` port buffers; eco-11: 21 and 6 in func, 17 in shift | eco-12, eco-11 |
| clock-pin slew and port skew | at most 150 ps (typical), 0.5 ns | 1 of 6,383 pins over, 401.4 ps at `registers.s_axil_rdata[0]` (eco-11 451.3 ps, eco-8 3 pins); port skew passes, 0.234 ns | eco-12 |
| static IR drop, func and shift at 1.25 x power | 2% per rail (sign-off: 1.6% at the workload's power) | func (87.80 mW): VDD 1.070%, VSS 1.016% (1.337% and 1.269% at 1.25 x); shift (67.22 mW): VDD 0.907%, VSS 0.931% (1.134% and 1.164%) | eco-12 |
| own checks on the final netlist | pass | scan shift (65 checks), four-state reset (24), BIST with a faulty bank (38), shift edges (smallest gap 8.573 ns slow) and the tree match (register tree +0.146 ns slow, -0.008 ns fast against the core trees, limit 0.150 ns) pass; reset clear arcs fail (-1.575 ns to `s_axil_rdata`, -3.093 ns to a bank's A_BIST_DIN); hand-off checks (abstract, chains, timing models at three corners) pass | eco-12 |
| control mutants caught | at least 14 of 20 | 20 of 20; of all 30, 29 caught, one surviving (a constant's bit 0 inverted in the window check of `spoke_ctrl.sv`), which `tests/formal/window_mutant.sh` proves changes no output, so no test can catch it; 30 of 30 in the run of 27e963c | eco-12, eco-11; `signoff run --only lock,design,bench,coverage,mutants` of 27e963c |

eco-12's `signoff run` ends SIGNOFF OPEN: it passes routing, DRC, LVS,
grid, parasitics, gate-level simulation, power, IR, hold, recovery and
removal and every check of the design, and leaves setup (func and
capture), three antenna nets, electrical limits and one clock pin's slew
open under their pending rows. Its record is
[runs/signoff.csv](runs/signoff.csv), written by that run with `--record`.
eco-11's ended SIGNOFF FAIL with the pending rows of its day. eco-8's run failed or stopped in grid, parasitics,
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
port buffers on every input, the hand-off views with their checks, clock
routes that survive the route stage's repairs, and three `make signoff`
runs of the whole chain (eco-8, eco-11, eco-12). On eco-12 these pass:
routing, DRC, LVS, hold, recovery and removal in every mode, setup in
shift, port skew, IR in both cases, equivalence, crossings, structure,
constraints and exceptions, bench, coverage, control mutants, and the own
checks on the final netlist except the reset clear arcs: scan shift,
four-state reset, shift edges, BIST with a faulty bank, the tree match, and
the hand-off checks of the abstract, the chain listing and the timing
models.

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

Changed since eco-11 and run in eco-12 ([record](runs/route-22.rst)):
- In route-20, repair_design dropped the detailed routes of 1,500 of the
  1,610 clock nets routed ahead of the signals, and the global router routed
  them again round the congested corridors; eco-11 inherited that tree.
  Holding the clock nets dont_touch (3705ee3) did not keep them in the
  stage's own order (route-21); making them special around each repair
  (1c5f864) kept all 1,610 through route-22's every global route. On the
  route stage's extraction route-22 read setup -0.414 ns and hold -0.105 ns
  fast, where route-20 read -1.375 ns and -1.140 ns.
- The change stage's repair_design runs with the case analysis lifted
  (3e2c3cf), which took the `scan_in` port buffers off the electrical list.

Changed since eco-12, not yet through a change stage: eco-12's second pass
padded every core subtree by some 21 buffers to meet one that two detoured
pad links had made 2.26 ns late, so the core clocks arrive at 7.4 ns at the
slow corner. The change stage now gives every detoured changed net its pin
box as guide and makes pads over 0.3 ns of slew sg13g2_buf_8 (b5cfeb5,
d92eae5); in own sessions on eco-12's first-pass databases that subtree read
5.636 instead of 7.591 ns, and setup -0.206 instead of -1.866 ns. eco-13
runs it on route-22's database: its first try stopped on overlaps at the
upsized pads, which d92eae5 fixes, and the second was running when these
records were written.

Open, in `signoff/pending`:
- Setup: eco-12 misses by 0.469 ns in func (13 endpoints, a BIST data
  register of pair 7 to its lower bank's A_BIST_DIN) and by 0.012 ns in
  capture; shift passes. eco-8 missed by 0.099 ns and eco-11 by 0.933 ns.
- Three nets over the antenna rules after nine rounds of diodes (eco-12).
- 8 bank pins over their slew limit and 3 register outputs over the
  capacitance limit in every mode (eco-12).
- One register-tree clock pin over 150 ps at the typical corner (401.4 ps,
  eco-12).
- The reset clear arcs: on eco-12 the core reset reaches `s_axil_rdata`
  1.575 ns late and a bank's BIST data pin 3.093 ns late, through the clear
  arcs of the registers in front of them; the RTL change of 27e963c removed
  the clear arc of eco-8's path.
- One surviving mutant of the full draw in eco-11's and eco-12's runs (the window check's
  comparison with a constant whose bit 0 is inverted, at bank 0). No test can
  catch it: `tests/formal/window_mutant.sh` proves with a SAT solver that the
  window check's output is the same for every input with and without it (bank 0's
  compare is used only when bank 0 is at most 7 ahead of the pending spoke's
  bank p, that is p = 0 or p of 9 or more, where 0 < p and 1 < p agree), and
  fails on the same change at bank 9. The command's own proof ended
  undecided at its time limit, so it still counts the mutant as a survivor.
- Release 1.0 has not been made: the closure is not at an end, and eco-12's
  route stage was resumed from a saved database, so a clean rebuild of its
  commit would not print its figures.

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
