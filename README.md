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

Routed design of run release-2 (Release 1.0, commit 3dc7349), cells coloured by unit: two columns of eight
banks, each pair's logic fenced into its channel (orange) with buffers at
the channel mouths, the bank merge in a square at mid-spine (red), the other
units in the spine, pins north and west.

## Targets and measured results

Release 1.0 is commit 3dc7349. The block is **not signed off**: the release
run's sign-off ends SIGNOFF OPEN, and SIGNOFF FAIL under the release bars,
with hold at the fast corner, four antenna
nets, nine bank pins over their electrical limits, one clock pin's slew and
the reset clear arcs still open (listed under Status with their causes).
Every figure below is from the release run, release-2
([record](runs/release-2.rst)), unless its row names another: a clean
checkout of 3dc7349, `build/` an empty folder, one `make signoff
NUM_THREADS=14` from synthesis to the sign-off checks and then `make release
NUM_THREADS=14` on the same build, on 15 cores. Its routed database before
the change stage is byte-identical to route-22's, and its final database to
eco-13's, the runs that made these figures first
([record](runs/route-22.rst)).

| target | specification | measured | run |
|---|---|---|---|
| lanes | 4 to 8 | 4 | release-2, bench workload |
| spoke cycles over 4096/lanes | at most 32 | 23 (1,047 cycles a spoke) | release-2, bench workload |
| video beat to score beat | at most 11 cycles | 11 | release-2, bench workload |
| cells | about 35,500 (first estimate 31,000) | 35,717 counted by the sign-off command, the 16 banks included; 870,772 um² of placed cells | release-2 |
| core outline | (cell area + 2.40 mm2) / 0.53 at 1.5:1 | 2,897.3 x 1,931.6 um (die 2,917.4 x 1,954.3 um), 58.5% utilization | release-2 |
| setup at the slow corner, placed | WNS no worse than -0.43 ns | +0.028 ns (ideal clocks, fitted wire parasitics) | release-2 |
| setup and hold after the clock tree | no negative slack | setup +0.018 ns slow, hold +0.023 ns fast (placement parasitics) | release-2 |
| scan chains | 16, lengths within 5% | 16, 395 to 402 flops (1.77%), one lockup latch | release-2 |
| global routing | no overflow | 16 single units at bank pin edges and 5 units elsewhere on the last route | release-2 |
| detailed routing | no DRC | 0 violations after the route stage (48 passes) and after every route of the change stage | release-2 |
| DRC and LVS (sign-off decks) | clean | clean | release-2 |
| antenna rules | no violation | 4 nets (318 before the change stage) | release-2 |
| setup, all modes, routed | no negative slack | pass in every mode at both corners: func and capture +0.123 ns, shift +0.489 ns at the slow corner | release-2 |
| hold, recovery and removal, all modes, routed | no negative slack | hold misses in func at the fast corner by 0.086 ns (134 endpoints at pair 2's bank data pins, TNS -4.047 ns), and passes in shift and capture (+0.121 ns fast) and at the slow corner (+0.371 ns); recovery and removal pass | release-2 |
| slew and capacitance | within the Liberty limits | 8 pins over the slew limit (A_BIST_DIN[38] to [41] of pair 2's banks, 0.628 ns against 0.595 ns) and 1 over the capacitance limit (a bank's A_DOUT[4], 67.9 fF against 64 fF) in every mode | release-2 |
| clock-pin slew and port skew | at most 150 ps (typical), 0.5 ns | 1 of 6,383 pins over, 318.4 ps at `registers.s_axil_rdata[0]`; port skew passes, 0.242 ns | release-2 |
| static IR drop, func and shift at 1.25 x power | 2% per rail (sign-off: 1.6% at the workload's power) | func (86.96 mW): VDD 1.066%, VSS 1.012%; shift (66.43 mW): VDD 0.904%, VSS 0.927% (1.332%, 1.265%, 1.129% and 1.159% at 1.25 x, from the hand-off IR reports) | release-2 |
| own checks on the final netlist | pass | scan shift (65 checks), four-state reset (24), BIST with a faulty bank (38), shift edges (smallest gap 8.912 ns slow) and the tree match (register tree +0.055 ns slow, -0.054 ns fast against the core trees, limit 0.150 ns) pass; reset clear arcs fail (-1.214 ns to `s_axil_rdata`, -1.374 ns to a bank's A_BIST_DIN, both from the core reset at the slow corner); hand-off checks (abstract, chains, timing models at three corners) pass | release-2 |
| control mutants caught | at least 14 of 20 | 20 of 20; of the full draw "30 of 30 caught (1 others proved equivalent, 1 set aside)" in the command's words; a survivor of an earlier draw (a constant's bit 0 inverted in the window check of `spoke_ctrl.sv`) is proved to change no output by `tests/formal/window_mutant.sh` | release-2, eco-12 |

In release-2, `make signoff` ran the sign-off command in func with
`--record` (SIGNOFF OPEN: it passes routing, DRC, LVS, grid, parasitics,
gate-level simulation, power, IR, setup in every mode, recovery and removal
and every check of the design, and leaves hold at the fast corner in func,
four antenna nets, the electrical limits and one clock pin's slew open under
their pending rows), in the shift IR case (power and IR pass) and the own
checks, of which only the reset clear arcs failed. Its record is
[runs/signoff.csv](runs/signoff.csv), written by that run. `make release`
on the same build ended SIGNOFF FAIL, as an open item must under the
release bars: antenna, slack, clocks and electrical failed, and the other 26
checks passed. The runs before it (eco-8 to eco-13,
release-1) are in [runs/](runs/index.rst); bench figures are the same on
every run since the RTL of 27e963c.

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
every control mutant caught), constraints per mode, synthesis to routing
that repeats byte for byte from a clean checkout at a fixed thread count
(release-2 against route-22), the reset trees, a route stage that keeps
every clock route through its repairs, a change stage that keeps routed
wires, upsizes slow clock pads and puts antenna diodes on kept guides, port
buffers on every input, the hand-off views with their checks, and the
release run. On release-2 these pass: routing, DRC, LVS, setup in every
mode at both corners, hold in shift and capture and at the slow corner,
recovery and removal, port skew, IR in both cases, equivalence, crossings,
structure, constraints and exceptions, bench, coverage, mutants, and the own
checks on the final netlist except the reset clear arcs: scan shift,
four-state reset, shift edges, BIST with a faulty bank, the tree match, and
the hand-off checks of the abstract, the chain listing and the timing
models at three corners. The flow's changes run by run are in the records
under [runs/](runs/index.rst).

Changed since eco-13 and run in release-2: the route stage runs in two
sessions split after repair_design (46e3738), the path on which route-22 kept
every clock route, since the stage run straight through lost 589 of them in
release-1 ([record](runs/release-1.rst)); and the place and route stages
write their wire-length and area reports (11b99a5). In release-2 the split
stage kept all 1,610 clock routes and gave route-22's routed database byte
for byte.

Open, in `signoff/pending`, each with its best figure and what limits it:
- Hold: release-2 misses by 0.086 ns at the fast corner in func (134
  endpoints, pair 2's write data into its lower bank's A_DIN); shift and
  capture pass, and setup passes in every mode. Pair 2's bank clock reaches
  its A_CLK 0.75 ns late at the fast corner behind the link from its clock
  pad at the channel mouth to its subtree: 497 um between the pins, routed
  2,832 um (east into the spine, north, west over pair 0's lower bank to
  the west edge and back along the channel), 519 fF on the extraction.
  After the change stage's first pass the link was 538.5 um and this
  endpoint read +0.444 ns on that pass's extraction; a later route of the
  stage moved the link, whose cells had not changed, and the stage's last
  extraction reads -0.123 ns ([record](runs/release-2.rst)). eco-12 passed
  hold (+0.068 ns) with setup missing by 0.469 ns; eco-13 and release-2
  trade that for this miss. No attempt has yet been made on this cause:
  holding the clock nets fixed in the change stage's routes.
- Antenna: four nets after seven rounds of diodes (release-2: 212.0 on
  Metal3, 450.2 and 248.9 on Metal2 at channel-entry buffers, one more);
  eco-12 had 3, eco-11 1, eco-8 5, each after its own diode rounds. The
  rounds found 320, 17, 7, 5, 11, 5 and 4 nets; why the last four keep
  their ratio after a diode was not analysed net by net.
- Electrical: 8 bank pins over the slew limit (A_BIST_DIN[38] to [41] of
  both banks of pair 2, 0.628 ns against 0.595 ns) and 1 bank output over
  the capacitance limit (pair 2's lower bank A_DOUT[4], 67.9 fF against
  64 fF), in every mode; eco-12 had 8 and 3, eco-11 21 and 6.
- Clocks: one register-tree clock pin over 150 ps at the typical corner
  (318.4 ps at `registers.s_axil_rdata[0]`); eco-12 401.4 ps, eco-11
  451.3 ps.
- Reset clear arcs: the core reset reaches `s_axil_rdata` 1.214 ns late and a
  bank's BIST data pin 1.374 ns late at the slow corner, through the clear
  arcs of the registers in front of them; the register reset passes. The
  paths start at the synchronizer, padded to the trees' target for removal,
  and spend 3 ns in the reset tree before the clear arc; no repair step
  times them (sign-off does not time clear arcs). The RTL change of 27e963c
  removed the clear arc of eco-8's path; eco-12 read 1.575 ns, eco-11
  2.077 ns.

## Release 1.0

Release 1.0 is commit 3dc7349, built by release-2. The block is not signed
off: the open items above stay open in the release, each with its best
figure and its cause, and the hand-off views are built from release-2's
routed database, the best one made. The commits after 3dc7349 change only
this README, the documents, the records and the wording of the pending
rows, so a checkout of any of them builds the same.

To rebuild the release: clone, make `build/` an empty folder, then run
`make signoff NUM_THREADS=14` and `make release NUM_THREADS=14`. On 15 cores
release-2 took 16 minutes from synthesis to the clock tree, 1 hour 50
minutes to route, 2 hours 52 minutes for the change stage and one hour for
views, sign-off and the own checks (6 hours in all); `make release` takes
about 16 minutes. At 14 threads the databases repeat byte for byte: release-2's `synth.v`, `5_place.odb`, `6_cts.odb`,
`7_route.odb` and `8_eco.odb` are those of route-22 and eco-13, built in
other checkouts. Repetition was compared at 14 threads only; the thread
count is pinned because the parallel routers need not give the same result
at another count.

The hand-off folder is `build/flow/views/` (below), with the IR reports and
drop maps once `make signoff` has run; the chip integrator's notes are
[doc/integration.rst](doc/integration.rst), and the reference for
verification is [doc/interface.rst](doc/interface.rst).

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
