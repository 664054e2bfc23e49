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

![Placed top level](runs/top_place.png)

The picture shows the placement density of the top level
(`runs/flow_03_top_repair.rst`): the four slices and eight banks as macros,
and the top's own logic in the end blocks and strips.

## Status

This is the trial netlist: the specification, the reference model, the full
RTL at G = 12, the testbench, the constraints by mode and the flow through
placement at both levels. It is not signed off. Nothing is routed yet, the
placed setup slack misses its target at both levels, and every layout and
timing check of `signoff` is open (`signoff/pending`). The commit of each
figure is in its run record.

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
| Mutants caught | 85% of 30, 70% of 20 | 93%, 85% | `runs/bench_02_review_cases.rst` |
| Slice cells | about 27,000 | 59,936 after synthesis (G = 12) | `runs/bench_02_review_cases.rst` |
| Slice placed setup slack, SS | no worse than -50 ps | -284.1 ps | `runs/flow_02_setup_repair.rst` |
| Grant-loop slack kept for the change | >= 40 ps | -230.2 ps | `runs/flow_02_setup_repair.rst` |
| Top placed setup slack, SS | no worse than -50 ps | -528.3 ps | `runs/flow_03_top_repair.rst` |
| Slice utilization at the start | 56% | 55.9% | `runs/flow_01_first_placement.rst` |
| Top aspect ratio | about 1.5:1 | 1.48:1 | `runs/flow_01_first_placement.rst` |
| Channels between slices | <= 10 um | 9.64 and 9.58 um | `runs/flow_01_first_placement.rst` |
| Each slice's banks on its side | yes | yes | floorplan check, `runs/flow_01_first_placement.rst` |
| SLVT share | <= 28% of cells | 24.5% slice, 12.3% top, after placement | `runs/flow_02_setup_repair.rst`, `runs/flow_03_top_repair.rst` |
| Routing, DRC, LVS, IR drop, hold | every limit | not run | `signoff/pending` |

The figures on placement rest on typical-only views of the memory macros,
so they are estimates. The slice's figure was measured before the second
electrical repair of the placement stage was added, which acts on the top's
cluster-crossing nets.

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
runs `signoff run --only lock,design,bench,mutants` at the top and
`--only lock,design,bench` at the slice, and the slice parameter check. It
takes the slice through global placement and chain stitching, which fail on
an unconstrained endpoint, a constraint that matches nothing, a macro out of
place or an unconnected supply, then runs the floorplan check and its bad
input, the bad inputs of the Vt mix, start utilization and four-state
checks, and `signoff run --early` on the slice's placed database and the
top's synthesized netlist.

The flow, stage by stage:

    make slice-synth slice-floorplan slice-pdn slice-place
    make slice-cts slice-route slice-final slice-gds
    make top-synth top-floorplan top-pdn top-place
    make top-cts top-route top-final top-gds

The slice's views for the top (LEF abstract and Liberty at SS, TT and FF)
are written from the routed slice with its extracted parasitics, so the top's
stages follow the slice's. `make handoff` collects each level's GDS, LEF,
Liberty, netlists, SPEF, constraints and pin order in build/handoff/, and
`make signoff` builds both levels to GDS and runs the sign-off command on
each, then the project's own checks.

The project's own checks (Vt mix, floorplan, grant-loop slack, clock tree,
flat timing, scan shift and four-state run) on the final databases, and
their bad inputs:

    make -k own-checks
    make checks-bad

The testbench alone:

    bash tb/run.sh [RUN ...]

The reference model and its cases:

    python3 model/gen_cases.py
