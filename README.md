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

Routed design of run release-5 (commit b61a89f), cells coloured by unit: two
columns of eight banks, each pair's logic fenced into its channel (orange)
with buffers at the channel mouths, the bank merge in a square at mid-spine
(red), the other units in the spine, pins north and west.

## Targets and measured results

The figures are from run release-5 ([record](runs/release-5.rst)), `make
signoff NUM_THREADS=14` in a clean checkout of **commit b61a89f**. This commit differs from b61a89f in the README,
`doc/` and `runs/`, the record `runs/signoff.csv` among them, and in the bench
`tb/tbd_tb.sv`, which has two more checks: a core reset in each March C- element
in run `bist`, and a full detection FIFO after a core reset in run `reset_core`
([record](runs/bench-1.rst)). Its RTL, constraints and `design.json` are
b61a89f's. The func sign-off of b61a89f ends **SIGNOFF PASS**
(29 checks passed; frozen, rebuilt, levels, faults and record not applicable), the shift IR case and every own check pass, and
`signoff/pending` is empty. Its release run (`make release`, every check
again under the release bars, on the same build) ends **SIGNOFF PASS** as
well, with 30 checks passed, the record check among them; this build is
Release 1.2. [runs/signoff.csv](runs/signoff.csv) is the
record that release-5's func run wrote. Every database is release-4's byte for
byte; the power and IR figures are new, from the current workloads on the
final database.

| target | specification | measured (release-5) |
|---|---|---|
| lanes | 4 to 8 | 4 |
| spoke cycles over 4096/lanes | at most 32 | 23 (1,047 cycles a spoke) |
| video beat to score beat | at most 11 cycles | 11 |
| cells | about 31,000 (sign-off bar 46,500) | 35,707 by the sign-off command's size check, buffers and ties aside (35,717 synthesized cells, the 16 banks included); 870,803 um² of placed cells |
| core outline | (cell area + 2.40 mm2) / 0.53 at 1.5:1 | 2,897.3 x 1,931.6 um (die 2,917.4 x 1,954.3 um), 58.5% utilization |
| setup at the slow corner, placed | WNS no worse than -0.43 ns | +0.028 ns (ideal clocks, fitted wire parasitics) |
| setup and hold after the clock tree | no negative slack | setup +0.018 ns slow, hold +0.023 ns fast (placement parasitics) |
| scan chains | 16, lengths within 5% | 16, 395 to 402 flops (1.77%), one lockup latch |
| global routing | no overflow | 16 single units at bank pin edges and 5 units elsewhere on the last route |
| detailed routing | no DRC | 0 violations after the route stage and after every route of the change stage |
| DRC and LVS (sign-off decks) | clean | clean |
| antenna rules | no violation | 0 nets (318 before the change stage) |
| setup, all modes, routed | no negative slack | pass in every mode at both corners: func and capture +0.142 ns, shift +0.515 ns at the slow corner |
| hold, recovery and removal, all modes, routed | no negative slack | pass in every mode at both corners: hold +0.121 ns fast, +0.365 ns slow; recovery and removal pass |
| slew and capacitance | within the Liberty limits | pass in every mode |
| clock-pin slew and port skew | at most 150 ps (typical), 0.5 ns | worst 120.5 ps; port skew 0.288 ns |
| static IR drop at 1.25 x power, func | 2% per rail (sign-off: 1.6% at the case's power) | VDD 1.443%, VSS 1.333% (at the window's 100.16 mW: VDD 1.154% (13.85 mV), VSS 1.067% (12.80 mV)) |
| static IR drop at 1.25 x power, shift | 2% per rail (sign-off: 1.6% at the case's power) | VDD 0.556%, VSS 0.509% (at the scan load's 34.88 mW: VDD 0.444% (5.33 mV), VSS 0.407% (4.89 mV)) |
| own checks on the final netlist | pass | scan shift (65 checks), four-state reset (24), BIST with a faulty bank (38), shift edges (smallest gap 8.837 ns slow), the tree match (register tree +0.072 ns slow, -0.045 ns fast against the core trees, limit 0.150 ns) and the reset clear arcs (+0.422 ns slow from the core reset to `s_axil_rdata`) pass; hand-off checks (abstract, chains, timing models at three corners) pass |
| control mutants caught | at least 14 of 20 | 20 of 20 ("1 others proved equivalent"); of the full draw "29 of 30 caught (0 others proved equivalent, 1 set aside)" in the command's words. The survivor, mutant 27, inverts bit 0 of a constant in the window check of `spoke_ctrl.sv`; the command did not prove it equivalent in this run, and `tests/formal/window_mutant.sh` (in `make ci`) proves that it changes no output, so no test can catch it. With this commit's bench (run bench-1, the same draw): 20 of 20, and of the full draw "30 of 30 caught (1 others proved equivalent, 1 set aside)", mutant 27 proved equivalent |

The func IR case takes its activity from the bench run `workload` between
its first and last video data beats, once the refill has primed the ring
buffer; the shift case from the bench run `scan_load`, a second load of random
bits into all sixteen chains with all four groups shifting at 25 MHz from
`clk_test` at 100 MHz. The 1.25 x figures scale the drop linearly with
current, as the limits file does. The sign-off command counts power without
cell delays, so glitch power is in neither case.

## RTL freeze

The RTL is frozen. Later RTL changes need a reason from a report, a review
or a failing test. One has been made: since 27e963c, `core_ready`, which the
register file waits on, comes from a register without a clear that samples
the core reset net, because through the clear arc of `control.active` the
core reset reached `s_axil_rdata` 1.339 ns late (a path that sign-off does
not time). The outline at freeze, from the synthesized cell area of
0.566 mm² and the 2.402 mm² of banks at 53% utilization, is a core of
2,897.28 x 1,931.58 um (5.596 mm²) in a die of 2,917.44 x 1,954.26 um
(5.701 mm²).

## Status

Closed: the specification and review table, the bit-exact reference model,
the full RTL at 4 lanes, the self-checking testbench (12 runs, all passing,
every control mutant caught), constraints per mode, synthesis to routing
that repeats byte for byte from a clean checkout at a fixed thread count,
the reset trees, a route stage that keeps every clock route through its
repairs, a change stage in two sessions that keeps routed wires, port
buffers on every input, the hand-off views with their checks, and both IR
cases over their windows on the final database. Commit b61a89f is
signed off and released as Release 1.2: in release-5 every check of the sign-off command
passes in func, under the release bars and in the shift IR case, and so
does every own check on the final netlist and every hand-off check. This
commit has the same RTL and constraints and a bench with two more checks;
in run bench-1 that bench passes the command's lock, design, bench, coverage
and mutants checks, and its gate simulation on the synthesized netlist,
which is release-5's byte for byte.

Open: the sign-off of this commit's bench on the final netlist. Run bench-1
did not build the layout, so the command's gate simulation of the twelve
runs on the final netlist, and `make signoff` and `make release` of this
commit, have not been run; bench-1's gatesim check ended as an error for
that item. `signoff/pending` is empty. The weaknesses below stay.

Not checked: by the sign-off command's own notes, its DRC ran the kit's
590 main KLayout rules but not the kit's extra rules, which it leaves out
for a design of over 10,000 cells, and it did not check density; the GDS
holds filler cells and no metal fill. The banks are checked at their edges
only, as black boxes.

Weaknesses that stay:
- The reset clear-arc check leaves out, for setup only, the core registers'
  clear arcs into `s_axil_rdata` and into each bank's BIST inputs other than
  `A_BIST_EN` ([record](runs/reset-clear.rst)). The exclusion for
  `s_axil_rdata` rests on the RTL's read logic and the bench's axil run, not
  on a proof over the netlist.
- The check's bad-input run needs a routed layout with the miss (Release
  1.0's), so it is not part of `make self-tests`, which runs on the
  clock-tree database, where the check passes with and without its
  exclusions.
- The change stage runs its second pass in a session of its own, because in
  one session the incremental global route took the wires of nets it had not
  changed; why was not traced inside the router.
- The change stage's clock-leaf buffers add about 0.05 ns to port skew
  (limit 0.5 ns).
- The bench run `scan_load` judges the port outputs' group edges only on a
  netlist, since the RTL's port registers hold in it, and it checks no chain
  data; `scripts/scan_shift_sim.sh` checks the chains.
- The sign-off command's power leaves out glitch power.
- Mutant 27 of the full draw survives in release-5; the command proved it
  equivalent in release-4 and bench-1 but not in release-5, and the
  project's own proof stands in for that.

Outside the build and CI: `scripts/setup_gap.tcl` and `scripts/setup_gap.py`
make the setup-gap tables ([record](runs/setup-gap.rst)) and were run at
commit 5ff8a52 on the databases of commit 1c7dac7; `scripts/rc_fit.py`
generated the wire values in `flow/setup.tcl` from route-6's extraction and
was run at commit 8169c2e. Neither has been run since.

## Releases

Release 1.2 is the build of release-5 ([record](runs/release-5.rst)):
the design files of commit b61a89f with the record `runs/signoff.csv` that
its func run wrote, first committed in 03a3600. SIGNOFF PASS in func and
under the release bars, its func IR case on the functional window and its
shift IR case on a scan load. Of the 31 inputs whose hashes the release report
lists, the RTL, constraints and `design.json` are this commit's files
unchanged, the bench is b61a89f's (this commit adds two checks to it), and
the netlist, database and GDS are release-5's build.

Release 1.1 is commit 6f1ef76, built by release-4
([record](runs/release-4.rst)): SIGNOFF PASS in func and under the release
bars; its shift IR case measured functional traffic, not a scan load.

Release 1.0 is commit 3dc7349, built by release-2
([record](runs/release-2.rst)): not signed off, with hold at the fast corner,
four antenna nets, nine bank pins over their electrical limits, one clock
pin's slew and the reset clear arcs open.

To rebuild: clone, make `build/` an empty folder, then run `make signoff
NUM_THREADS=14` and `make release NUM_THREADS=14`. On 15 cores with no other run, release-4 took 5 hours 14 minutes in all; on the machine of release-5 and ir-1 the route stage took 3 hours 24 minutes and the change stage 4 hours, with the same databases. The
thread count is pinned because the parallel routers need not give the same
result at another count; repetition was compared at 14 threads only.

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
