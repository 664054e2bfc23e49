# Tropicbird-SCHED

Tropicbird-SCHED is a weighted-group event scheduler with core affinity masks
for a 16-core DPU, built in ASAP7 at 1.0 GHz. Events of 128 bits wait in
queues by group and priority, and each core pulls work from the groups that
its mask allows, with deficit round robin between the groups of one
priority. The top level `sched_top` holds two enqueue ports, a 2,048-event
descriptor store in eight 256x128 SRAMs, steering of 16 pull ports, the
return path and an APB register file, and places the hardened partition
`sched_slice` four times. Each slice owns 12 groups (48 queues), 512 event
handles and the one-cycle grant loop.

![Routed slice](runs/slice_route.png)

The picture shows the slice routed by `make` from an empty build folder
(run record "Flow 14: the slice from an empty build folder, final from the
swap stage"), with its two linked-list arrays and two deficit register
files at the south-east corner, which is the inner corner of the top's
cluster.

## Status

Nothing is signed off. Neither level is closed, and every open item stands
in `signoff/pending` with its figure and cause.

The slice's current RTL is built by `make` from an empty build folder to
GDS and views, and gave the same figure at every stage on two machines (run
records "Flow 14: the slice from an empty build folder, final from the swap
stage" and "Flow 15: the slice rebuilt from an empty build folder on a new
machine"). Its sign-off ends SIGNOFF FAIL with 24 checks passed, among them
DRC, LVS, equivalence, bench, mutants, coverage, gate-level simulation,
power, IR drop (0.94%), clocks and the die-area goal (15,941 um2). These
items are open:

- setup -62.5 ps at SS (176 endpoints), from the insert ports into
  `post_held_reg`, and the output `alloc_valid` -3.4 ps from the same
  register;
- hold -0.6 ps at FF on one scan input, and 76 pins over the slew limit at
  SS, since no electrical repair runs on the route's parasitics;
- the grant loop at -49.8 ps extracted, against the +40 ps that the change
  of the cross-core pick needs.

The final stage reads the threshold swaps on the first route. The route
repair stage (`make slice-route-repair`) signed off 40 ps worse, because its
new route of every net replaced the parasitics that it had sized the paths
on (run record "Flow 14", section 6).

The top's current RTL is built by `make` to GDS on the slice of "Flow 15"
(run record "Top 15: the top on the current RTL routed, streamed and signed
off by make", commit 3659cc0). It placed at -27.7 ps, within the target
of -50 ps (run record "Top 14", 60bd9c6). Its global route reads -135.2 ps
and hold +5.0 ps without overflow, and its detailed route is clean after
pass 6. With extracted parasitics it
reads -298.1 ps and hold -12.1 ps at SS. The worst paths carry the slices'
summaries and grants to the top's request and steering registers in one
cycle, through long wires and a placement buffer that drives 74.6 fF, and
the route stage applies threshold swaps only, so no repair acts on them.
Its sign-off ends SIGNOFF FAIL with 15 checks passed, among them bench,
mutants, coverage and power. Equivalence, RTL, structure, crossings,
macros, routing, IR drop (1.40% and 1.51%), DRC and LVS failed only on
pending rows of the frozen RTL's top that had nothing under them, and those
rows are removed. Still open are setup and hold, slew on
2,234 pins at SS, port-register skew (66.3 ps against 50 ps), the slice's
level, and gate-level simulation: with a random initial state every
workload stops at 2 ns on the slices' own assertions, and the RTL bench
does the same when run that way, which is not yet traced. The sign-off
figures are not yet in `runs/signoff.csv`, since that run lacked
`--record`.

The ECO revision (specification, section 12) runs the whole bench with its
patch and model switch. Its layout stage splices the synthesized change at
the proved winner nets of the routed base slice. On the slice of "Flow 14"
and "Flow 15" six cores carry their pick-valid bit inverted only, and the
splice had taken winner terms in their place, so the spliced winner was
wrong whenever a core ahead of the refused core had a pick. The splice now
reads the bits from the grant register and simulates the spliced slice
against the base before its route, and a splice by hand with that change
proved equivalent to the patched RTL in the sign-off command's equivalence
check (run record "ECO 06: pick-valid bits from the grant register, and the
ECO slice by make"). The route of the mended splice by `make` was stopped
after pass 15 with 212 violations, since it could not end in the time, so
the ECO slice has no final database on this splice, and neither `make
eco-signoff` nor `make signoff` as one command has run. On the splice of
run record "ECO 04: the ECO slice routed on one global route" the ECO slice
missed setup by 566.6 ps at SS, because the override adds 306 ps inside the
grant loop, and its route ended with 6 violations among the new cells.

The following table gives each target against the latest measured figure,
the run that made it and its commit.

| Target | Limit | Base revision | ECO revision | Run |
|---|---|---|---|---|
| Sustained enqueues | >= 1990 per kcycle | 2000 | 2000 | testbench `+test=sustained`, b6b1491 |
| Sustained grants | >= 1990 per kcycle | 2000 | 2000 | testbench `+test=sustained`, b6b1491 |
| Backlog grants | >= 3980 per kcycle | 4000 | 4000 | testbench `+test=backlog`, b6b1491 |
| Backlog grants, handles in one linked-list array | >= 3990 per kcycle | 4000 | 4000 | testbench `+test=backlog`, b6b1491 |
| Pull latency without contention | <= 8 cycles | 6 | 6 | testbench `+test=latency`, b6b1491 |
| Refused core under overlapping masks (starve run) | served | never served in 200 cycles | 43 descriptors, longest wait 15 cycles | testbench `+test=starve`, b6b1491 |
| Grant trace against the model | identical | identical in all trace runs | identical with the switch on | testbench, b6b1491 |
| Mutants caught, top | 85% of 30, 70% of 20 | 90%, 95% | 90%, 95% | `signoff run --only mutants`, 21dee31 and 9cdc2d5 |
| Mutants caught, slice | 85% of 30, 70% of 20 | 93%, 100% | 93%, 100% | the slice's whole sign-off run, run record "Flow 14"; 9cdc2d5 |
| Coverage of lines and branches | >= 90% | 99.6%, 99.5% | 99.6% | `signoff run --only coverage` at the top |
| Slice placed setup slack, SS | no worse than -50 ps | -28.9 ps (grant loop +19.0 ps) with the pick fields and the scaled wire model | - | run record "Flow 08", 517f458 |
| Slice setup and hold, extracted | met | setup -62.5 ps at SS, hold -0.6 ps at FF | setup -566.6 ps at SS, hold -1.3 ps at FF, on the splice with wrong pick-valid nets | sign-off of run records "Flow 14", 1b201bb, and "Flow 15" (same figures), 388fe39; final stage of run record "ECO 04", 76f6bcc |
| Grant-loop slack kept for the change | >= 40 ps | -49.8 ps extracted | - | `check-loop-slack`, run records "Flow 14", 1b201bb, and "Flow 15", 388fe39 |
| Slice die area | <= 16,700 um2 | 15,941 um2 | - | sign-off goals, run record "Flow 14", 1b201bb |
| Top placed setup slack, SS | no worse than -50 ps | -27.7 ps on the slice views of "Flow 15", current RTL | - | run record "Top 14", make, 60bd9c6 |
| Top global-route overflow | 0 | 0 on the slice views of "Flow 15", current RTL; detailed route clean after pass 6 | - | run record "Top 15", make, 3659cc0 |
| Top setup and hold at global route | met | -135.2 ps and +5.0 ps at SS after repair (-137.7 ps before), current RTL on the slice views of "Flow 15" | - | run record "Top 15", make, 3659cc0 |
| Top port-register skew | <= 50 ps | 66.3 ps at SS, 247 of 2,717 port registers over | - | run record "Top 15", 3659cc0 |
| Top setup and hold, extracted | met | setup -298.1 ps at SS (309 endpoints), hold -12.1 ps at SS and -7.2 ps at FF | - | sign-off of run record "Top 15", 3659cc0 |
| Static IR drop | <= 1% slice, 2% top | 0.94% slice; 1.40% (VDD) and 1.51% (VSS) top | - | sign-off runs of run records "Flow 14" and "Top 15" |
| DRC and LVS | no error beyond a stock block's | slice DRC and LVS pass; top DRC passes on 286 of 1,426 windows, and top LVS passes (wires traced to the cells' pins) | - | sign-off runs of run records "Flow 14" and "Top 15" |
| SLVT share | <= 28% of cells | 18.5% slice, 12.9% top, final databases | - | `check-vt-mix`, run records "Flow 15" and "Top 15", 7a77a1d |
| Cells after synthesis | planned size, specification 9.6 | 55,379 slice, 42,861 top | - | run records "Flow 14" and "Bench 06" |

The figures rest on typical-only views of the memory macros, so their
timing and power are estimates (integration notes, section 9).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, constraints, verification plan, design review |
| `rtl/` | SystemVerilog of both levels, one module per file, with the SRAM, clock gate and synchronizer wrappers |
| `eco/` | the ECO revision as a patch of `rtl/`, applied by `make eco-rtl` to a copy in `build/eco/rtl` |
| `macros/` | behavioural model of `fakeregfile_128x64` with the macro's pins |
| `model/` | cycle-accurate reference model and the generator of the test cases |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated cases, the slice parameter check, bad inputs of the project's own checks |
| `constraints/` | SDC of each level and mode |
| `flow/` | OpenROAD and Yosys stages, with Python on OpenDB for floorplan and scan |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `runs/` | table of the runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout,
GNU make and Python 3.11 with the packages in `requirements.txt`. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs at every landing:

    make -j 3 --output-sync=target test

It runs the model's own tests, checks that the generated cases are current,
runs `signoff run --only lock,design,bench,mutants,coverage` at the top and
`--only lock,design,bench,mutants` at the slice, the ECO revision's bench at
the top with its patch applied (and a stale patch, which must be refused),
the testbench's core-reset run with the register answer check and its
register and reset runs at G = 16 and 24 (`make test-group-counts`), and
the slice parameter check. It
takes the slice through global placement and chain stitching, which fail on
an unconstrained endpoint, a constraint that matches nothing, a macro out of
place or an unconnected supply, then runs the floorplan check and its bad
input, the bad inputs of the Vt mix, start utilization and four-state
checks, and `signoff run --early` on the slice's placed database and the
top's synthesized netlist. Last, with every output dated before its sources,
`make -q` must find no stage to run (`test-stamps`), and must find the one
stage that a scratch copy judges by file dates (`test-stamps-bad`).

The flow, stage by stage:

    make slice-synth slice-floorplan slice-pdn slice-place
    make slice-cts slice-route slice-final slice-gds
    make top-synth top-floorplan top-pdn top-place
    make top-cts top-route top-final top-gds

The route stage ends with threshold swaps on the extracted route
(`5_4_timing_eco`): cells of the low and regular thresholds on failing setup
paths take the super-low flavour of the same footprint, so no wire moves,
and swaps near hold paths are taken back. The swaps are decided on an
extraction and applied to the routed database in a second session, because
extraction drops the detailed router's patches from its session's database.
A repair stage on the same extraction (`make slice-route-repair`, stages
`5_5_repaired` and `5_5_route_repair`) mends slew and load, sizes cells for
setup and buffers hold. Only the new and resized cells are legalized, every
signal wire is removed, the whole repaired design is routed globally once
more, and every net is routed again in detail. The final stage reads the
swaps' database unless `ROUTED_sched_slice=5_5_route_repair` is given,
since the route repair's new route of every net lost 40 ps of setup (run
record "Flow 14", section 6).

The slice's views for the top (LEF abstract and Liberty at SS, TT and FF)
are written from the routed slice with its extracted parasitics, so the top's
stages follow the slice's. `make VIEW_STAGE=4_place top-place` takes them
from the placed slice instead, to start the top early. `make handoff`
collects each level's GDS, LEF, Liberty, netlists, SPEF, constraints and pin
order in build/handoff/ with a SHA256SUMS list, and `make signoff` builds
both levels to GDS and runs the sign-off command on each. It then builds the
ECO slice and the ECO top and runs both ECO configurations whole (`make
eco-signoff`), and last the project's own checks. The ECO top is the base
top's final database, timed with the ECO slice's views and streamed with its
GDS (`make eco-top-final`). Both targets refuse views from an earlier slice
stage.

Make reruns a stage when the content of its inputs changes, and never for
a file date alone. Each stage keeps a signature in `build/LEVEL/stamps/`
that holds the SHA-256 of its scripts, constraints, RTL and upstream
database (for the top also the slice's views and GDS), the values of the
settings that its scripts name, the tool versions and the thread count. A
stage runs when its signature differs from the one that its outputs were
built from, and prints the inputs that changed. A comment in a settings file
or a touched file therefore reruns nothing, while a changed setting reruns
its stage and every stage whose database then changes. `make -n` lists the
stages that would run. A change to a recipe in the Makefile itself is not
seen, so the stage's `.built` record must then be removed by hand.
`make test-stamps-full` (about half an hour, outside CI) shows all of this
on the slice from synthesis to its scan chains (run record "Make 01: stages
rerun by the content of their inputs").

The ECO revision's layout is made on a routed base slice (`ECO_BASE` names
its folder) by `make eco-slice eco-slice-final`, and `make eco-cell-count`
holds its added and moved cells to 400 from the sign-off command's frozen
figures (specification, section 12.3).

The project's own checks (Vt mix, floorplan, grant-loop slack, clock tree,
flat timing, scan shift and four-state run) on the final databases, and
their bad inputs:

    make -k own-checks
    make checks-bad

The testbench alone:

    bash tb/run.sh [RUN ...]

The reference model and its cases:

    python3 model/gen_cases.py
