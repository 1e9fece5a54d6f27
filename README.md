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

Routed design of run eco-13, cells coloured by unit: two columns of eight
banks, each pair's logic fenced into its channel (orange) with buffers at
the channel mouths, the bank merge in a square at mid-spine (red), the other
units in the spine, pins north and west.

## Targets and measured results

The block is not signed off. The sign-off figures are from four runs of
`make signoff` of the whole chain; the table's figures are eco-13's unless
a row names another run. eco-8: a clean checkout of commit 8d61211
built synthesis to routing (place-16, cts-11, route-13) at eight threads, and
the same checkout at commit 6f11384, whose later changes touch only the
change stage, the views, the bench and the records, ran `make signoff
NUM_THREADS=8` on it ([record](runs/route-13.rst)). eco-11: a clean checkout
of commit 6cf37d9 (the RTL of 27e963c, the mouth fences, clock nets routed
ahead of the signals) built place-18, cts-13 and route-20 at 14 threads, and
ran the change stage and `make signoff NUM_THREADS=14` with the views session
of d240cde, which changes only the timing models ([record](runs/route-20.rst)).
eco-12 and eco-13: in a clean checkout of commit 1c5f864, which keeps the
clock routes through the route stage's repairs, the same place-18 and cts-13
were built and routed at 14 threads as route-22 (resumed once from its
database after repair_design, when a session ended); eco-12 ran the change
stage of 3e2c3cf on it and `make signoff NUM_THREADS=14`, and eco-13, in a
checkout of d92eae5 with route-22's stage outputs, the change stage of
d92eae5 (detour guides and pad upsizing) and `make signoff NUM_THREADS=14`
([record](runs/route-22.rst)). eco-13 passes setup in every mode (func
+0.123 ns), is DRC and LVS clean, and misses hold at the fast corner in func
by 0.086 ns (134 endpoints at bank data pins); eco-12 missed setup by
0.469 ns, eco-11 by 0.933 ns, eco-8 by 0.099 ns. No run has yet come from
one uninterrupted `make signoff` of a clean checkout with these figures: the
first such run (release-1, [record](runs/release-1.rst)) stopped in the
route stage. Each row names its run.

| target | specification | measured | run |
|---|---|---|---|
| lanes | 4 to 8 | 4 | bench workload |
| spoke cycles over 4096/lanes | at most 32 | 23 (1,047 cycles a spoke) | bench workload |
| video beat to score beat | at most 11 cycles | 11 | bench workload |
| cells | about 35,500 (first estimate 31,000) | 35,717 counted by the sign-off run, the 16 banks included (eco-8, before the RTL change of 27e963c: 35,792; 35,808 in Yosys's count); the same netlist from checkouts in different folders, byte for byte (release-1 against route-22's checkout) | eco-13, eco-8, release-1 |
| core outline | (cell area + 2.40 mm2) / 0.53 at 1.5:1 | 2,897.3 x 1,931.6 um (die 2,917.4 x 1,954.3 um) | eco-8 |
| setup at the slow corner, placed | WNS no worse than -0.43 ns | +0.005 ns (ideal clocks, fitted wire parasitics); +0.028 ns with the RTL of 27e963c | place-16, place-17 |
| setup and hold after the clock tree | no negative slack | setup +0.025 ns slow, hold +0.030 ns fast (placement parasitics); +0.046 ns and +0.026 ns with the RTL of 27e963c | cts-11, cts-12 |
| scan chains | 16, lengths within 5% | 16, 395 to 402 flops (1.8%), one lockup latch | place-16 |
| global routing | no overflow | 16 single units at bank pin edges and 5 units elsewhere on the last route (route-20: 58 and 71) | route-22 |
| detailed routing | no DRC | 0 violations after the route stage (48 passes) and after every route of the change stage (route-20 left 2 Metal5 shorts) | route-22, eco-13 |
| DRC and LVS (sign-off decks) | clean | clean (eco-8: one Metal2 space violation, M2.b, at the pins of one cell; LVS clean) | eco-13, eco-12 |
| antenna rules | no violation | 4 nets (route-22: 318 before the change stage); eco-12: 3, eco-11: 1, eco-8: 5 | eco-13 |
| setup, all modes, routed | no negative slack | pass in every mode at both corners: func and capture +0.123 ns, shift +0.489 ns at the slow corner; eco-12: -0.469 ns func, eco-11: -0.933 ns, eco-8: -0.099 ns | eco-13 |
| hold, recovery and removal, all modes, routed | no negative slack | hold misses in func at the fast corner by 0.086 ns (134 endpoints at pair 2's bank data pins, TNS -4.047 ns), and passes in shift and capture (+0.121 ns fast) and at the slow corner (+0.371 ns); recovery and removal pass; eco-12 passed hold (+0.068 ns) | eco-13, eco-12 |
| slew and capacitance | within the Liberty limits | 8 pins over the slew limit (A_BIST_DIN[38] to [41] of pair 2's banks, 0.628 ns against 0.595 ns) and 1 over the capacitance limit (a bank's A_DOUT[4], 67.9 fF against 64 fF) in every mode; eco-12: 8 and 3, eco-11: 21 and 6 | eco-13 |
| clock-pin slew and port skew | at most 150 ps (typical), 0.5 ns | 1 of 6,383 pins over, 318.4 ps at `registers.s_axil_rdata[0]` (eco-12 401.4 ps, eco-11 451.3 ps); port skew passes, 0.242 ns | eco-13 |
| static IR drop, func and shift at 1.25 x power | 2% per rail (sign-off: 1.6% at the workload's power) | func (86.96 mW): VDD 1.066%, VSS 1.012%; shift (66.44 mW): VDD 0.904%, VSS 0.927% (1.332%, 1.265%, 1.129% and 1.159% at 1.25 x, from the hand-off IR reports) | eco-13 |
| own checks on the final netlist | pass | scan shift (65 checks), four-state reset (24), BIST with a faulty bank (38), shift edges (smallest gap 8.912 ns slow) and the tree match (register tree +0.055 ns slow, -0.054 ns fast against the core trees, limit 0.150 ns) pass; reset clear arcs fail (-1.214 ns to `s_axil_rdata`, -1.374 ns to a bank's A_BIST_DIN, both from the core reset at the slow corner); hand-off checks (abstract, chains, timing models at three corners) pass | eco-13 |
| control mutants caught | at least 14 of 20 | 20 of 20; of the full draw "30 of 30 caught (1 others proved equivalent, 1 set aside)" in the command's words, where eco-12 counted one survivor (a constant's bit 0 inverted in the window check of `spoke_ctrl.sv`), which `tests/formal/window_mutant.sh` proves changes no output | eco-13, eco-12 |

eco-13's `signoff run` ends SIGNOFF OPEN: it passes routing, DRC, LVS,
grid, parasitics, gate-level simulation, power, IR, setup in every mode,
recovery and removal and every check of the design, and leaves hold at the
fast corner in func, four antenna nets, electrical limits and one clock
pin's slew open under their pending rows. Its record is
[runs/signoff.csv](runs/signoff.csv), written by that run with `--record`.
eco-12's ended SIGNOFF OPEN with setup open; eco-11's ended SIGNOFF FAIL with the pending rows of its day. eco-8's run failed or stopped in grid, parasitics,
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
routes that survive the route stage's repairs, and four `make signoff`
runs of the whole chain (eco-8, eco-11, eco-12, eco-13). On eco-13 these
pass: routing, DRC, LVS, setup in every mode at both corners, hold in shift
and capture and at the slow corner, recovery and removal, port skew, IR in
both cases, equivalence, crossings, structure, constraints and exceptions,
bench, coverage, mutants, and the own checks on the final netlist except
the reset clear arcs: scan shift, four-state reset, shift edges, BIST with a
faulty bank, the tree match, and the hand-off checks of the abstract, the
chain listing and the timing models at three corners.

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

Changed since eco-12 and run in eco-13 ([record](runs/route-22.rst)): eco-12's second pass
padded every core subtree by some 21 buffers to meet one that two detoured
pad links had made 2.26 ns late, so the core clocks arrive at 7.4 ns at the
slow corner. The change stage now gives every detoured changed net its pin
box as guide and makes pads over 0.3 ns of slew sg13g2_buf_8 (b5cfeb5,
d92eae5); in own sessions on eco-12's first-pass databases that subtree read
5.636 instead of 7.591 ns, and setup -0.206 instead of -1.866 ns. In eco-13,
on route-22's database, the second pass's latest core subtree read 5.386 ns
against the first's 5.030 ns (eco-12: 7.591 against 5.366 ns), the second
pass added 27 pads (eco-12: 275), and the clocks arrive at 5.16 ns at the
slow corner (eco-12: 7.40 ns); setup went from -0.469 to +0.123 ns in func.

Changed since eco-13, not yet run: the route stage runs in two sessions
split after repair_design (46e3738), the path on which route-22 kept every
clock route, since the stage run straight through lost 589 of them in
release-1; and the place and route stages write their wire-length and area
reports, which they had printed to the log only (11b99a5).

Open, in `signoff/pending`:
- Hold: eco-13 misses by 0.086 ns at the fast corner in func (134
  endpoints, pair 2's write data into its lower bank's A_DIN), where that
  bank's clock arrives 0.75 ns late behind one tree-stage link of 497 um
  that carries 519 fF; shift and capture pass. Setup passes in every mode.
- Four nets over the antenna rules after seven rounds of diodes (eco-13).
- 8 bank pins over their slew limit and 1 bank output over the capacitance
  limit in every mode (eco-13).
- One register-tree clock pin over 150 ps at the typical corner (318.4 ps,
  eco-13).
- The reset clear arcs: on eco-13 the core reset reaches `s_axil_rdata`
  1.214 ns late and a bank's BIST data pin 1.374 ns late at the slow corner,
  through the clear arcs of the registers in front of them; the register
  reset passes. The paths start at the synchronizer, padded to the trees'
  target for removal, and spend 3 ns in the reset tree before the clear arc;
  no repair step times them. The RTL change of 27e963c removed the clear arc
  of eco-8's path.
- Release 1.0 has not been made. The first release run, `make signoff
  NUM_THREADS=14` from a clean checkout of 657a011 (release-1,
  [record](runs/release-1.rst)), built synthesis, placement and the tree
  byte-identical to route-22's, then stopped in the route stage: run in one
  session, the stage lost 589 of the 1,610 clock routes by its second repair
  round and stopped in the third on RSZ-0074, where route-22, resumed in a
  new session after repair_design, had kept them all. The route stage now
  runs in two sessions split there (46e3738); that path has not yet run from
  a clean checkout.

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
