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

Nothing is signed off. The design is not closed at either level, and every
open item stands in `signoff/pending` with its figure and cause.

The slice's current RTL, with the grant pick fields, is built by `make`
from an empty build folder to GDS and views at the required 56% outline
(run record "Flow 14: the slice from an empty build folder, final from the
swap stage", 8 threads; the flow of commit 1b201bb finds no stage to run on
that build). Built again from an empty build folder on another machine, it
gave the same figure at every stage and the same router counts after every
pass (run record "Flow 15: the slice rebuilt from an empty build folder on a
new machine"). Its global placement is driven by routing demand as well as
timing (run record "Flow 13: placement spread by routing demand"), and its
detailed route ends clean after pass 16 in 1 h 17 min. Its sign-off ends
SIGNOFF FAIL with 24 checks passed, among them DRC, LVS, equivalence,
bench, mutants, coverage, gate-level simulation, power, IR drop (0.94%),
clocks and the die-area goal (15,941 um2). Still open are these:

- setup -62.5 ps at SS (176 endpoints), from the insert ports into
  `post_held_reg`, and the output `alloc_valid` -3.4 ps from the same
  register;
- hold -0.6 ps at FF on one scan input, and 76 pins over the slew limit at
  SS, since no electrical repair runs on the route's parasitics;
- the grant loop at -49.8 ps extracted, against the +40 ps that the change
  of the cross-core pick needs.

Copies of the queue flags for four cores each (run record "Loop 07: queue
flag copies") and the insert's post rules selected by its group and
priority from prepared rows read worse than this build at placement, the
tree stage and global route, alone and together, and are not merged (run
record "Loop 08: insert post rules by lookup, with the flag copies").

The global-route stage routes every net again after its repair. On this
placement that second route reads -74.0 ps against -26.8 ps after the
incremental route, both without overflow, and the insert path into
`post_held_reg` becomes the worst path there (run record "Flow 14",
section 4).

The final stage reads the threshold swaps on the first route. A repair
stage on the routed database (`make slice-route-repair`) mends slew, sizes
cells for setup and buffers hold, and then routes every net again on one
global route of the repaired design. On "Flow 14" that route ended after
pass 30 with one violation against a supply via pad, in 1 h 17 min. Its
final database left 11 slew pins at SS and met hold, but it signed off at
-102.3 ps (238 endpoints), 40 ps worse than the swaps, because the new
route of every net replaced the parasitics that the repair had sized the
paths on (run record "Flow 14", section 6). So `make slice-final` still
reads the swaps.

The top's routed, streamed and signed-off results are still those of the
frozen RTL (run record "Flow 06: routing over the slices, repair after the
tree"). Its floorplan is derived from the nets that run in the strips and
end blocks (specification, section 9.3). On the views of the routed slice
of "Flow 10" the top built by `make` overflowed its global route by 2,550
along the middle channel, where repeaters had been placed; with no rows in
that channel it routes globally without overflow (run record "Top 09: the
top on the routed slice's views"). The tree builder's tree of the root net
then zigzagged between the strips and set the clock latency near 1.1 ns;
clock hubs fed by repeater chains now replace it. The global route's
setup went from -729.6 ps to -446.3 ps before its repair; after the repair
it reads -684.5 ps against -962.2 ps, and hold -63.9 ps against -170.7 ps
(run record "Top 10: clock hubs on the routed slice's views"). The paths that miss most carry
the slices' summaries and grants to the steering registers in one cycle
and would miss by about 300 ps with an ideal tree. That miss is distance:
the worst path passed 20 repeaters that placement repair had piled at the
slices' edges. On run D's global placement, a wire model of the long
nets' layers, placement repair without a length limit and critical nets
routed by wire resistance took the global route to -467.2 ps after repair
(-161.6 ps before), but a run from global placement then stopped in the
tree stage's hold repair: one clock gate's registers lay in two groups
256 um apart, which made the whole tree 280 ps later (run record "Top 11:
steering paths, repeaters and the wire model", sections 5 and 9). The
flow now has all three settings and splits such gates, each part's copy
on the same clock, enable and test inputs. Setup sizing follows the
slew repair on global-route parasitics, and the stage keeps its
incremental route, since a second route of the whole design lost 195 ps
(run record "Top 13: setup sizing on the global route").

The register file now keeps the APB acknowledge and answer through a core
reset, and the top and its slices take the group count from one package (run
record "Bench 06: slices at the top's group count, and the APB answer
through a core reset"). On that RTL (42,861 cells) and the slice of "Flow
15" the top built by make places at -27.7 ps (TNS -27.7 ps), within the
target of -50 ps. Its tree stage by make ended at -167.5 ps and hold -60.6
ps, and its global route at -214.8 ps and hold -20.6 ps after repair,
without overflow (commit 60bd9c6). The hold miss came from a clock hub in
the west end block whose feed from the root in the east end block ran over
the slices: legalization moved its repeaters up to 100 um, and the hub came
313 ps after one fed over 472 um along the north strip. Clock feeds now
follow the rows (commit 5c9de01). With that change the tree stage, by make
on the same placement, ends at -139.5 ps and hold +10.0 ps, and the global
route, run by hand on that tree, reads -137.7 ps before its repair and
-169.6 ps and hold +4.6 ps after it, without overflow (run record "Top 14:
the top on the changed register file, and clock feeds along the rows"). Its
worst path runs from a slice's summary output into the top's request
registers through an AOI221x1 with seven loads, the largest size of that
cell, which the stage's sizing cannot strengthen. With buffering and cloning
added to the stage's setup step, now in the top's settings, the same stage
by hand reads -135.2 ps and hold +5.0 ps, without overflow; make has not run
it. The slice's tree stage, which has no feeds, writes the same database as
before, byte for byte, so make reruns no later slice stage. The top has not
been routed in detail on the current RTL, so every extracted, streamed and
signed-off top figure below is of the frozen RTL. The grid's missing rail
vias, which caused the 25.7% drop, are fixed, so far seen by a
placement-stage probe only.

The ECO revision (specification, section 12) runs the whole bench with its
patch and model switch. Its layout stage splices the synthesized change at
the proved winner nets of a routed base slice and passes equivalence and
the frozen-layout check on the slice of run record "Flow 07" (254 cells
added, none moved), but its route of the touched nets did not come out
clean (run record "ECO 02: layout stage on the routed slice"). On the
current netlist the winner nets are now found in a simulation of the whole
slice and proved, and the stage spliced 248 cells into the routed slice of
run record "Flow 10", but its route did not end (run record "ECO 03: route
of the touched nets in place"). The ECO route now follows one global route
of the whole spliced slice, as the route repair does. On the slice of
"Flow 14" it routed to 6 violations among the new cells after pass 30, and
the ECO slice was streamed and extracted (run record "ECO 04: the ECO
slice routed on one global route"). It adds 248 cells and moves none,
within the limit of 400, but it misses setup by 566.6 ps at SS, since the
override adds 306 ps inside the grant loop, and its winner logic is wrong
in some states: gate-level simulation grants wrong cores in every ECO
workload and equivalence with the patched RTL fails on 456 registers. The
cause has not been traced, and each failing check stands in
`signoff/pending`. Built again by `make eco-slice-final` on the slice of "Flow 15",
the ECO slice took the same 248 cells, and its route gave the counts of "ECO
04" after every pass up to pass 15, where it was stopped, since it would not
have ended in the time left (run record "ECO 05: the ECO slice by make on
the slice of Flow 15, route stopped"). So `make eco-signoff` has not run:
the ECO top and the two ECO configurations have no whole run, and `make
signoff` as one command has not run either.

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
| Slice setup and hold, extracted | met | setup -62.5 ps at SS, hold -0.6 ps at FF | setup -566.6 ps at SS, hold -1.3 ps at FF | sign-off of run records "Flow 14", 1b201bb, and "Flow 15" (same figures), 388fe39; final stage of run record "ECO 04", 76f6bcc |
| Grant-loop slack kept for the change | >= 40 ps | -49.8 ps extracted | - | `check-loop-slack`, run records "Flow 14", 1b201bb, and "Flow 15", 388fe39 |
| Slice die area | <= 16,700 um2 | 15,941 um2 | - | sign-off goals, run record "Flow 14", 1b201bb |
| Top placed setup slack, SS | no worse than -50 ps | -27.7 ps on the slice views of "Flow 15", current RTL | - | run record "Top 14", make, 60bd9c6 |
| Top global-route overflow | 0 | 0 on the slice views of "Flow 15", current RTL | - | run record "Top 14", make, 60bd9c6, and by hand, 5c9de01 |
| Top setup and hold at global route | met | -135.2 ps and +5.0 ps at SS after repair with buffering and cloning in its setup step (-169.6 ps and +4.6 ps with sizing alone, -137.7 ps before repair), current RTL on the slice views of "Flow 15", feeds along the rows; by make with the old feeds -214.8 ps and -20.6 ps | - | run record "Top 14", by hand on the tree of 5c9de01; by make, 60bd9c6 |
| Top port-register skew | <= 50 ps | 36.0 ps at SS at the tree stage; a pull register 225.2 ps after the mean arrival at FF at global route | - | run records "Top 06", 1062375, and "Top 08" |
| Top setup and hold, extracted | met | setup -1,631.3 ps, hold -530.0 ps at SS (frozen RTL) | - | run record "Flow 06" |
| Static IR drop | <= 1% slice, 2% top | 0.94% slice; 25.7% top (frozen RTL), 1.52% in a placement-stage probe of the new grid | - | sign-off runs of run records "Flow 14" and "Flow 06"; run record "Top 07" |
| DRC and LVS | no error beyond a stock block's | slice DRC and LVS pass; top 1,850 DRC markers and 476 LVS shorts (frozen RTL) | - | run records "Flow 14" and "Flow 06" |
| SLVT share | <= 28% of cells | 10.1% slice placed | - | run record "Flow 07" |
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
