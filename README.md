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

The picture shows the routed slice of `runs/flow_06_route_over_slices.rst`,
with its two linked-list arrays and two deficit register files at the
south-east corner, which is the inner corner of the top's cluster. The
routed top is in `runs/top_route.png`.

## Status

The RTL was frozen at commit dfd2b43 (specification, section 11). Both
levels were built from it to GDS (`runs/flow_06_route_over_slices.rst`), and
each has had a whole `signoff` run in both modes at every corner. Nothing is
signed off.

Five RTL changes for placed timing followed the freeze (specification,
section 11), with mapping rounds in synthesis, timing repair in rounds and
placement regions for the top's strips. The current commit is placed at
both levels (`runs/loop_04_held_post_repair_rounds.rst`,
`runs/top_03_strip_regions.rst`) but has not been routed. Its placed setup
slack is -50.8 ps at the slice and -217.7 ps at the top, against a target
of -50 ps. The routed, streamed and signed-off figures below are those of
dfd2b43 with the flow of `runs/flow_06_route_over_slices.rst`, and the top
was placed against the views of that routed slice.

The slice is routed without violations, and its DRC, LVS, IR drop, power,
equivalence, crossings and gate-level runs pass. It misses setup by 315.8 ps
at SS, clock slew at TT on 10 pins and the buffering of 47 ports.

The top is routed with 28,096 router violations, because its detailed route
was stopped after pass 1. It misses setup by 1.6 ns and hold by 0.5 ns, its
clock tree spreads its sinks over 1.2 ns, and its IR drop, LVS and DRC fail.
Equivalence at the top is open for a reason of the sign-off command, which
cannot be told that scan stitching rewired the slices' `scan_in` pins; the
project's scan shift simulation through every chain of both final netlists
stands in for that part.

Every open item stands in `signoff/pending` with its figure and cause.

The following table gives each target of the specification against the
latest measured figure and the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained enqueues | >= 1990 per kcycle | 2000 | testbench `+test=sustained`, `signoff run --only bench` |
| Sustained grants | >= 1990 per kcycle | 2000 | testbench `+test=sustained` |
| Backlog grants | >= 3980 per kcycle | 4000 | testbench `+test=backlog`, `runs/bench_02_review_cases.rst` |
| Backlog grants, handles in one linked-list array | >= 3990 per kcycle | 4000 | testbench `+test=backlog`, `runs/bench_02_review_cases.rst` |
| Pull latency without contention | <= 8 cycles | 6 | testbench `+test=latency` |
| Grant trace against the model | identical | identical in all 8 trace runs | testbench, every trace run |
| Mutants caught, top | 85% of 30, 70% of 20 | 90%, 95% | `signoff run --only mutants` on 614f9ee, `doc/verification.rst` section 9 |
| Mutants caught, slice | 85% of 30, 70% of 20 | 93%, 100% | `signoff run --only mutants` on 614f9ee, `runs/bench_03_slice_mutants.rst` |
| Coverage of lines and branches | >= 90% | 99.6%, 99.5% | `signoff run --only coverage` at the top, in CI |
| Slice cells | about 27,000 | 54,991 after synthesis (G = 12) | `runs/loop_04_held_post_repair_rounds.rst` |
| Slice placed setup slack, SS | no worse than -50 ps | -50.8 ps (grant loop -24.2 ps) | `runs/loop_04_held_post_repair_rounds.rst` |
| Grant-loop slack kept for the change | >= 40 ps | -241.7 ps, slice, extracted | `scripts/check_loop_slack.tcl`, `runs/flow_06_route_over_slices.rst` |
| Top placed setup slack, SS | no worse than -50 ps | -217.7 ps | `runs/top_03_strip_regions.rst` |
| Slice utilization at the start | 56% | 55.9% | floorplan check, `runs/flow_06_route_over_slices.rst` |
| Top aspect ratio | about 1.5:1 | 1.48:1 | floorplan check on the final top, `runs/flow_06_route_over_slices.rst` |
| Channels between slices | <= 10 um | 9.60 and 9.62 um | floorplan check on the final top, `runs/flow_06_route_over_slices.rst` |
| Each slice's banks on its side | yes | yes | floorplan check on the final top, `runs/flow_06_route_over_slices.rst` |
| SLVT share | <= 28% of cells | 23.4% slice, 10.7% top | `scripts/check_vt_mix.py`, final databases |
| Clock skew, SS, extracted | reported | 63.2 ps slice, 1,246.4 ps top | `scripts/check_clock_tree.tcl`, final databases |
| Global-route overflow | none | 0 slice, 5,073 top | `runs/flow_06_route_over_slices.rst` |
| Detailed-route violations | none | 0 slice, 28,096 after pass 1 top | `runs/flow_06_route_over_slices.rst` |
| Setup and hold, every mode and corner, extracted | met | slice -315.8 ps setup and -0.9 ps hold at SS; top -1,631.3 ps setup and -530.0 ps hold at SS | `signoff run`, `runs/signoff.csv` |
| Static IR drop | <= 1% slice, 2% top | 0.89% slice, 25.7% top | `signoff run`, `runs/signoff.csv` |
| DRC and LVS | no error beyond a stock block's | slice pass; top 1,850 DRC markers in 21 rules and 476 LVS shorts | `signoff run`, `runs/signoff.csv` |
| Flat timing across the hierarchy | met | func setup -1,631.3 ps and hold -1,317.7 ps at SS | `scripts/flat_timing.tcl`, `doc/verification.rst` section 8.3 |

The figures rest on typical-only views of the memory macros, so their
timing and power are estimates. The top's figures rest on the routed slice's
views.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, constraints, verification plan, design review |
| `rtl/` | SystemVerilog of both levels, one module per file, with the SRAM, clock gate and synchronizer wrappers |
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
`--only lock,design,bench,mutants` at the slice, and the slice parameter check. It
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

The slice's views for the top (LEF abstract and Liberty at SS, TT and FF)
are written from the routed slice with its extracted parasitics, so the top's
stages follow the slice's. `make VIEW_STAGE=4_place top-place` takes them
from the placed slice instead, to start the top early. `make handoff`
collects each level's GDS, LEF, Liberty, netlists, SPEF, constraints and pin
order in build/handoff/ with a SHA256SUMS list, and `make signoff` builds
both levels to GDS and runs the sign-off command on each, then the project's
own checks. Both refuse views from an earlier slice stage.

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

The project's own checks (Vt mix, floorplan, grant-loop slack, clock tree,
flat timing, scan shift and four-state run) on the final databases, and
their bad inputs:

    make -k own-checks
    make checks-bad

The testbench alone:

    bash tb/run.sh [RUN ...]

The reference model and its cases:

    python3 model/gen_cases.py
