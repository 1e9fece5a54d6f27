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

Routed design of Release 1.1 (run release-4, commit 6f1ef76), cells coloured by unit: two columns of eight banks, each pair's logic fenced
into its channel (orange) with buffers at the channel mouths, the bank merge in a square
at mid-spine (red), the other units in the spine, pins north and west.

## Targets and measured results

The figures are from release-4 ([record](runs/release-4.rst)), which is
**Release 1.1, commit 6f1ef76**: a clean clone of that commit, `build/` a
link to an empty folder, then `make signoff NUM_THREADS=14` and `make
release NUM_THREADS=14`, with nothing in the checkout moved during the run.
Its func sign-off ends **SIGNOFF PASS** (29 checks passed; frozen, rebuilt,
levels, faults and record not applicable), its release run ends **SIGNOFF
PASS** under the release bars (30 passed), the shift IR case and every own
check pass, `make signoff` ends with "sign-off steps all passed", and
`signoff/pending` is empty. Release 1.1 is signed off at its targets as the
sign-off configuration then stood, whose shift IR case measured functional
traffic (below).
[runs/signoff.csv](runs/signoff.csv) is the record that release-4's func run
wrote.

Its databases repeat earlier runs byte for byte: the netlist and the placed,
tree and routed databases are route-22's (and release-2's and release-3's),
the first pass of the change stage release-2's, and the changed database
eco-17's and release-3's ([record](runs/eco-17.rst)).

Since 6f1ef76 the sign-off configuration has changed, and the flow, RTL and
constraints have not. The limits file is the locked one, whose cell bar is
46,500 (1.5 x 31,000) where it was 93,000. Both IR cases now take their
activity over a window: the func case from the first video data beat, once the
refill has primed the ring buffer, to the last, and the shift case from a
second load of random bits into all sixteen chains, with all four groups
shifting at 25 MHz from `clk_test` at 100 MHz (the bench's twelfth run,
`scan_load`). Release-4's shift figure of 66.37 mW was the whole run `shift`,
mostly functional traffic, and not the shift power. Run ir-1
([record](runs/ir-1.rst)) measured both cases with the sign-off command on the
route stage's database, which is release-4's byte for byte: func 99.31 mW,
VDD 1.154%; shift 34.52 mW, VDD 0.446%; both within 1.6%. These are estimates for
the final database, because the change stage's cells are not in them. The
func sign-off with `--record` and the release run of the current commit have
not been run, so the current commit is not signed off, and
`runs/signoff.csv` still holds release-4's figures.

Release 1.0 is commit 3dc7349, built by release-2 ([record](runs/release-2.rst)):
not signed off (SIGNOFF OPEN in func, SIGNOFF FAIL under the release bars), with
hold at the fast corner, four antenna nets, nine bank pins over their electrical
limits, one clock pin's slew and the reset clear arcs open. The figures of
[doc/integration.rst](doc/integration.rst) are release-4's, from its hand-off views,
except the IR table, which is ir-1's.

Each row gives the figure of the run that its last column names, and release-2's
(Release 1.0) where it differs.

| target | specification | measured | run |
|---|---|---|---|
| lanes | 4 to 8 | 4 | release-4, bench workload |
| spoke cycles over 4096/lanes | at most 32 | 23 (1,047 cycles a spoke) | release-4, bench workload |
| video beat to score beat | at most 11 cycles | 11 | release-4, bench workload |
| cells | about 31,000 (sign-off bar 46,500) | 35,707 by the sign-off command's size check, buffers and ties aside (35,717 synthesized cells, the 16 banks included); 870,803 um² of placed cells (release-2: 870,772) | ir-1 (synthesis, release-4's netlist) |
| core outline | (cell area + 2.40 mm2) / 0.53 at 1.5:1 | 2,897.3 x 1,931.6 um (die 2,917.4 x 1,954.3 um), 58.5% utilization | release-4 |
| setup at the slow corner, placed | WNS no worse than -0.43 ns | +0.028 ns (ideal clocks, fitted wire parasitics) | release-2, whose placed database release-4 repeats byte for byte |
| setup and hold after the clock tree | no negative slack | setup +0.018 ns slow, hold +0.023 ns fast (placement parasitics) | release-2, whose tree database release-4 repeats byte for byte |
| scan chains | 16, lengths within 5% | 16, 395 to 402 flops (1.77%), one lockup latch | release-4 |
| global routing | no overflow | 16 single units at bank pin edges and 5 units elsewhere on the last route | release-2, whose routed database release-4 repeats byte for byte |
| detailed routing | no DRC | 0 violations after the route stage and after every route of the change stage | release-4 |
| DRC and LVS (sign-off decks) | clean | clean | release-4 |
| antenna rules | no violation | 0 nets (318 before the change stage; release-2: 4) | release-4 |
| setup, all modes, routed | no negative slack | pass in every mode at both corners: func and capture +0.142 ns, shift +0.515 ns at the slow corner (release-2: +0.123, +0.489) | release-4 |
| hold, recovery and removal, all modes, routed | no negative slack | pass in every mode at both corners: hold +0.121 ns fast, +0.365 ns slow; recovery and removal pass (release-2: hold -0.086 ns fast in func, 134 endpoints) | release-4 |
| slew and capacitance | within the Liberty limits | pass in every mode (release-2: 8 slew and 1 capacitance pins over) | release-4 |
| clock-pin slew and port skew | at most 150 ps (typical), 0.5 ns | worst 120.5 ps; port skew 0.288 ns (release-2: 318.4 ps at `registers.s_axil_rdata[0]`, 0.242 ns) | release-4 |
| static IR drop, func and shift at 1.25 x power | 2% per rail (sign-off: 1.6% at the case's power) | estimate on the route stage's database: func over the sustained window (99.31 mW): VDD 1.154%, VSS 1.063%; shift over a scan load of random bits (34.52 mW): VDD 0.446%, VSS 0.406%; at 1.25 x: 1.443%, 1.329%, 0.558% and 0.508% (release-4, final database, whole runs: func 86.89 mW, VDD 1.066%; the earlier shift case 66.37 mW measured functional traffic) | ir-1 |
| own checks on the final netlist | pass | scan shift (65 checks), four-state reset (24), BIST with a faulty bank (38), shift edges (smallest gap 8.837 ns slow), the tree match (register tree +0.072 ns slow, -0.045 ns fast against the core trees, limit 0.150 ns) and the reset clear arcs (+0.422 ns slow from the core reset to `s_axil_rdata`, with the clear arcs that cannot change a capture left out, [record](runs/reset-clear.rst)) pass; hand-off checks (abstract, chains, timing models at three corners) pass (release-2: the reset clear arcs failed, -1.214 and -1.374 ns, with no arc left out) | release-4 |
| control mutants caught | at least 14 of 20 | 20 of 20; of the full draw "30 of 30 caught (1 others proved equivalent, 1 set aside)" in the command's words (eco-17's niced run: 29 of 30, leaving mutant 27, a constant's bit 0 inverted in the window check of `spoke_ctrl.sv`, unproved); `tests/formal/window_mutant.sh` proves that mutant changes no output | release-4, eco-17, eco-12 |

In release-4 the sign-off command ran in func with `--record` (SIGNOFF PASS:
routing, DRC, LVS, grid, parasitics, antenna, gate-level simulation, power,
IR, setup and hold in every mode at both corners, recovery and removal, the
electrical limits, the clock checks and every check of the design), in the
shift IR case (power and IR pass) and the own checks, which all pass.
[runs/signoff.csv](runs/signoff.csv) is the record that release-4's func run
wrote (the same file as eco-17's and release-3's). `make release` (`signoff
run --release`) ends SIGNOFF PASS, 30 checks passed. The runs before it
(eco-8 to eco-17, release-1 to release-3) are in [runs/](runs/index.rst); bench
figures are the same on every run since the RTL of 27e963c.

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
the full RTL at 4 lanes, the self-checking testbench (12 runs, all passing,
every control mutant caught), constraints per mode, synthesis to routing
that repeats byte for byte from a clean checkout at a fixed thread count
(release-2, release-3 and release-4 against route-22), the reset trees, a route stage
that keeps every clock route through its repairs, a change stage in two
sessions that keeps routed wires, upsizes slow clock pads, buffers register
clock pins behind long leaf wires, mends pins left over their electrical
limits and mends antenna nets with diodes and larger gates, port buffers on
every input, the hand-off views with their checks, Release 1.0 with its
open items, and Release 1.1, signed off: in release-4, one clean checkout of
6f1ef76 built with nothing moved, every check of the sign-off command passes
in func, in the shift IR case and under the release bars, and so does every
own check on the final netlist and every hand-off check.

Changed since release-2 (runs/eco-16.rst, runs/eco-17.rst,
runs/reset-clear.rst):
- Hold: the change stage runs its second pass in a session of its own. In
  one session the second pass's incremental global route took the wires of
  about 1,085 nets that it had not changed, pair 2's bank clock link among
  them, which the detailed route then took from 538.5 to 2,832 um (the fast
  hold miss of release-2). Hold now passes at +0.121 ns fast in every mode,
  and no clock net comes out of the stage over 1.5 times longer than the
  route stage left it.
- Antenna: in the second pass's rounds a gate whose net already carries a
  diode gets a larger cell of its family, since the router joined those
  diodes above the layer at fault; 0 nets are left (release-2: 4).
- Electrical: after the second pass's setup repair, buffer and inverter
  drivers of pins over a slew or capacitance limit are made larger and a bank
  output over its capacitance limit is buffered at its pin; no pin is over
  (release-2: 9).
- Clock-pin slew: a register clock pin over 0.200 ns at the slow corner and
  over 200 um from its leaf driver gets a buffer beside it; the worst pin
  reads 120.5 ps at the typical corner (release-2: 318.4 ps).
- Reset clear arcs: the check leaves out, for setup only, the core
  registers' clear arcs into `s_axil_rdata` (a core-domain read waits on
  `core_ready`, which the reset net gates through a timed path; the bench's
  axil run checks it) and into each bank's BIST inputs other than
  `A_BIST_EN`, where `A_BIST_EN` comes from a register that the reset clears
  (the bank then ignores them); it passes at +0.422 ns slow, and fails with
  `SELF_TEST=1` on release-2's layout.

Open: `signoff/pending` is empty, and no check is known to fail, but the
current commit is not signed off: its func sign-off with `--record` and its
release run were not made, and the IR figures of the new windows are the
route stage's database's ([runs/ir-1.rst](runs/ir-1.rst)), not the final
database's. `make release` compares its figures with `runs/signoff.csv`, which
a func run with `--record` on the current commit has to write first.
Weaknesses that stay: the reset clear-arc exclusion for `s_axil_rdata` rests on
the RTL's read logic and a bench check, not on a proof over the netlist; why
the second pass in one session lost those nets' wires was not traced inside
the router; the clock-leaf buffer adds about 0.05 ns to port skew (0.288
against 0.242 ns, limit 0.5 ns); and the reset clear-arc check's bad-input
run needs a routed layout with the miss (release-2's), so it is not part of
`make self-tests`, which runs on the clock-tree database, where the check
passes with and without its exclusions. The bench run `scan_load` judges the
port outputs' group edges only on a netlist, since the RTL's port registers
hold in it, and it checks no chain data: the shift power counts the
activity that random bits give, and `scripts/scan_shift_sim.sh` checks the
chains. The sign-off command counts power without cell delays, so glitch
power is in neither case.

## Releases

Release 1.1 is commit 6f1ef76, built by release-4 ([record](runs/release-4.rst)):
signed off, SIGNOFF PASS in func and under the release bars, with every own
check and hand-off check passing. Its hand-off views are release-4's. Its
shift IR case measured the whole bench run `shift`, which is mostly
functional traffic, so its shift figure (66.37 mW) is not the shift power;
ir-1 measured the shift load on the same layout at 34.52 mW.

Release 1.0 is commit 3dc7349, built by release-2. It is not signed off: hold
at the fast corner, four antenna nets, nine bank pins over their electrical
limits, one clock pin's slew and the reset clear arcs were open in it, each
with its figure and cause in [runs/release-2.rst](runs/release-2.rst). A
clean checkout of 3dc7349 rebuilds Release 1.0, and a clean checkout of
6f1ef76 or of a later commit rebuilds Release 1.1.

To rebuild: clone, make `build/` an empty folder, then run `make signoff
NUM_THREADS=14` and `make release NUM_THREADS=14`. On 15 cores, with no
other run beside it, release-4 took 22 minutes from synthesis to the clock
tree, 2 hours 15 minutes to route, 1 hour 50 minutes for the change stage (1
hour 25 minutes and 25 minutes for its two sessions), 34 minutes for the GDS,
the views and the func sign-off run, and 12 minutes for the shift IR case, the own
checks and the hand-off checks; `make release`, started once the func run
had ended, took 12 minutes beside them (5 hours 14 minutes in all). At 14 threads the databases repeat byte for byte:
release-2's, release-3's and release-4's `synth.v`, `5_place.odb`,
`6_cts.odb` and `7_route.odb` are route-22's, release-4's `8_eco.odb` is
eco-17's and release-3's, and the hand-off views are release-3's (the GDS and
SPEF apart from their dates), built in other checkouts. Repetition was compared at 14 threads only; the thread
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
| `make bench` | the twelve testbench runs in Verilator |
| `make unit-tests` | unit tests of the ring buffer, lanes, peak detection and BIST |
| `make place` | synthesis, floorplan, scan replacement, grid and placement |
| `make final` | placement, clock tree, routing (`ROUTE_STOP=groute` stops it before detailed routing), the change stage `flow/eco.tcl` on the routed database (left out with `ECO=0`), GDS and the hand-off views |
| `make eco` | the change stage alone, in two sessions: tree balance and repair on the extracted routed database, antenna diodes, new cells legalized with every other cell locked, an incremental global and detailed route of the changed nets only, up to five rounds of antenna diodes; then, in a session of its own from `8_eco_pass1.odb`, a second pass of balance and repair on the extraction of the first, with register clock pins behind long leaf wires buffered and pins left over their slew or capacitance limits mended, up to three more rounds (a gate whose net already has a diode gets a larger cell), and a new route of any net in a short with a supply strap (`ECO_STOP=placed` stops before the first detailed route, `ECO_RESUME=route` starts there, `ECO_RESUME=pass2` runs the second session alone) |
| `make signoff` | `make final`, then `signoff run` in both IR cases (the func run with `--record`, which writes `runs/signoff.csv`), the checks on the final netlist (scan shift, four-state reset, shift edges, BIST, clock trees, reset clear arcs), the IR reports of the hand-off and the hand-off checks |
| `make release` | after `make signoff`, `signoff run --release` on the same build: every check again under the release bars, where an open item fails |
| `make self-tests` | the final-netlist checks on bad inputs, on the clock-tree database |

Documents are in [doc/](doc/index.rst), written in reStructuredText.
