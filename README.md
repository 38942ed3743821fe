# Proxima-RRQ

Proxima-RRQ (`rrq`) is the CXL Type-2 read requester with hardware bias flip that sits between an
accelerator's AXI4 read port (512-bit data) and one x16 CXL port. Each AXI read is split into
64-byte lines. Lines outside device-attached memory are read from the host on CXL.cache. Lines
inside it look up a 4-way bias-table cache and are read from local memory in device bias, or from
the host in host bias; a hinted host-bias line flips its page to device bias. Returned lines are
held with SEC-DED in a 128-line buffer and leave on the R channel in request order. The block is
one flat hard macro on ASAP7 at 900 MHz with eleven SRAM macros.

![rrq floorplan](runs/rrq_floorplan.png)

The picture shows the final layout with its routing hidden: the eleven SRAM macros, the
standard cells coloured by unit and the M9 straps. The routed layout is in `runs/rrq_layout.png`.

## Release 1.0

Release 1.0 is commit 326f2a1, tagged `v1.0`. It holds the RTL, testbench, constraints, flow, own checks and sign-off
configurations of both levels, the kit-update ECO and the hand-off views in `views/`. Its
figures come from one release run, `make signoff SIGNOFF_RECORD=--record` on a clean checkout of
commit b07fe8a (runs 7 and 8 in `runs/README.rst`). The commits after b07fe8a up to the tag
change documents, run records, own checks and a path report only, and no input of a build stage
or of a sign-off configuration.

- **rrq** (the frozen design): **SIGNOFF PASS**, 27 checks passed (run 7).
- **rrq_eco** (the kit-update ECO, the design handed over): **SIGNOFF PASS**, 29 checks passed
  (run 8).
- Own checks on both: scan shift, four-state reset, clock report, Vt share, utilization, the
  checks on internal state, and for the ECO the banned-cell and macro checks and the kit-update
  check. All pass. The checks on internal state, and the ECO's scan shift and four-state run,
  were added after b07fe8a and run on the same RTL and netlists (`runs/signoff_excerpts.txt`).
- The lock (`signoff lock`) passes in the working copy. The clean checkout has no lock beside it,
  so the release run shows the lock as not applicable.

## Status

Closed: every target below, at both levels, with the sign-off command's verdict. Open or listed:

- Power, IR drop and every slack through an SRAM macro are estimates. The macros have typical
  timing views only, derated from the kit's corner ratios (Proxima-RRQ constraints, section 3.2).
  The macros' power is their Liberty power (80.5 mW at the workload), not the 30.5 mW that the
  specification states, because sign-off can only add to a macro's Liberty figure. The IR drop
  is therefore pessimistic.
- The DRC deck ran on 65 of the die's 325 windows, as the command samples a large die.
- One mutant survives (the flip state freed in its final state). Three others are caught only by
  the testbench's checks on internal state (`make check-internal`), which the sign-off bench
  leaves out. See `runs/07_mutants.rst`.
- Model finding P1 (edge 8 with a released waiter ahead of a hit) was not reached by the
  testbench. P10 at four ways rests on an argument; the model ran 300 s without an error and
  did not finish.
- A write-back dropped after four errors leaves the table with the old bit of one page, counted
  in `WB_ERROR`. A table fill that fails for a return to host bias is retried without limit.
  Both are listed in the specification's section 13.
- Hold at FF has 8.2 ps to spare (ECO), on input paths with a zero minimum input delay. The
  hand-off timing model, made without input drivers, shows -0.6 ps at FF on a `mem_rsp_data`
  input (Proxima-RRQ integration notes, section 10).

## Targets

The frozen design (run 7) and the ECO (run 8) are from the release run of commit b07fe8a,
timed by the sign-off command. The own clock report covers all clock sinks, the SRAM clock
pins included, on the sign-off's extracted SS parasitics.

| target (specification) | limit | frozen rrq, run 7 | ECO rrq_eco, run 8 |
|---|---|---|---|
| core clock `clk`, SS, 5% OCV, 35/8 ps uncertainty | 900 MHz | setup +61.8 ps | setup +54.1 ps |
| hold, FF and SS | 0 | +6.8 ps (FF), +16.3 ps (SS) | +8.2 ps (FF), +17.3 ps (SS) |
| setup at TT and FF | 0 | +215.6, +284.4 ps | +188.4, +265.4 ps |
| register port `cfg_clk`, asynchronous | 100 MHz | met, crossings pass | met, crossings pass |
| scan shift (`shift` mode) | 100 MHz | setup +743.2 ps | setup +710.2 ps |
| port budgets: AXI, CXL, memory, register port | 445, 610, 500 ps, 4 ns | met at every corner, port skew 11.4 ps | met at every corner, port skew 11.7 ps |
| clock insertion delay, SS (frozen target 320 ps) | 350 ps | mean 218.6 ps, max 248.9 ps | mean 222.4 ps, max 252.7 ps |
| clock skew, SS (frozen target 70 ps) | 80 ps | 23.3 ps; 38.7 ps over all sinks | 23.3 ps; 38.7 ps over all sinks |
| clock slew at TT | 60 ps | 28.9 ps | 30.0 ps |
| SLVT share | 35% | 2.9% | 3.0% |
| outline 2:1, 53% starting utilization | 53% | core 238.14 x 119.34 um, 53.33% | same outline, pins and macros |
| die area | 29,983 um2 | 29,982.6 um2 | 29,982.6 um2 |
| signal layers M1 to M7, power M8 and M9 | | pass | pass |
| static IR drop per rail (estimate) | 3% | 2.31% (14.5 mV) | 2.31% (14.6 mV) |
| power, workload at SS (estimate) | | 100.1 mW | 100.4 mW |
| AXI accept to local request, device-bias hit | 7 cycles | 5 | 5 |
| line requests and R beats per 1000 cycles | 1000 | 1000 and 1000 | 1000 and 1000 |
| cells | about 50,000 | 66,712 synthesized, 82,161 placed | 86,808 placed |
| banned cells of the kit update | 0 | 31,530 instances | 0 |
| DRC beyond a stock block's, router violations | 0 | 0, 0 | 0, 0 |
| coverage, lines and branches | 90% | 99.56%, 99.03% | same |
| mutants, all and control | 85%, 70% | 28/30, 18/20 | same |
| full scan, clock gating, synchronous reset | | 17,497 scan flops in 8 chains | same chains, all shifted |

## Kit-update ECO

The late kit release bans 102 cells, 34 in each Vt: 30 one-third-drive cells, 20 AOI and OAI
gates with a three-input group (17 of them also one-third drive) and the smallest clock gate. It
also raises wire capacitance by 10% on M1 to M3 and 6% on M4 to M7. `make
kit-update` writes it into `build/kit_update/` from the installed kit. `make eco` runs the ECO
on the frozen routed database (`flow/14_eco.tcl`).

| banned instances by rule | frozen | ECO |
|---|---|---|
| one-third drive | 31,488 | 0 |
| three-input group | 3,313 | 0 |
| smallest clock gate | 0 | 0 |
| all banned instances | 31,530 | 0 |

The ECO resized 27,963 instances and remapped 3,567 into 7,315 allowed gates. Against the frozen
design it added 8,446 cells, removed 3,799, resized 29,446 and moved 4,935, and rerouted 47,980
nets, with no route, antenna or electrical violation. Under the updated RC the frozen design
had +32.0 ps of setup at SS by the flow's timer; the ECO ends at +34.1 ps (`runs/09_eco.rst`).

## Hand-off views

`make handoff` builds the views from the ECO database into `build/handoff/`: GDS, LEF
abstract, Liberty timing models at SS, TT and FF (each in its own session, without input
drivers), netlists with and without physical cells, SPEF per corner, and the SDC of `func` and
`shift`. The LEF, Liberty and SDC files are committed in `views/` (generated, with their
generator named in their first line), and sign-off holds them equal to the built ones. The
chip-level notes are in `doc/integration.rst`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/rrq.toml --only lock,design,bench,mutants,coverage`, the
testbench with its checks on internal state, the flow from synthesis through placement with its
own checks, their bad-input cases and the equivalence proof of the placed netlist, and
`signoff run --early` on the placed design (about 12 minutes on commit 7cc0527). Other
targets:

| target | what it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan, placement (`build/rrq/`) |
| `make final gds` | clock tree, routing, fill, final DEF and GDS |
| `make own-checks` | scan shift, four-state reset run, checks on internal state, clock report, Vt share, utilization |
| `make kit-update eco` | the late kit release and the ECO on the frozen routed database (`build/rrq_eco/`) |
| `make eco-checks` | own checks of the ECO |
| `make handoff` | hand-off views of the ECO (`build/handoff/`) |
| `make macro-paths` | worst paths through the SRAM macro pins |
| `make model` | the message and pipeline models of the bias flip (outside CI, about 4 minutes) |
| `make signoff` | the release run: both levels from a clean build to GDS, both sign-offs, the own checks and the hand-off views (about 1 h 45 min) |

`build/` may be a link to a cache folder; every result rebuilds from the committed files.

## Tools

The project needs the sign-off command `signoff`, whose verdict is the project's sign-off, and the
team's synthesis, layout, simulation and equivalence tools, which `tools/README.rst` lists with
their versions and steps. Verilator, OpenROAD, Yosys, KLayout and rumur (Debian's package, for
`make model` only) are the open tools that the flow and checks also use. The ASAP7 kit and its
flow platform are read where they are installed.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the macro models in `rtl/models/` |
| `tb/`, `model/` | self-checking testbench and its reference model |
| `protocol/` | Murphi models of the bias flip |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | one Tcl script per stage and the settings by stage |
| `tools/` | everything that names the team's tools |
| `checks/`, `tests/cases/` | own checks and the bad inputs that each is seen to fail on |
| `signoff/` | sign-off configurations of `rrq` and `rrq_eco`, locked limits and the open items |
| `views/` | generated hand-off views of the ECO: LEF, Liberty at SS, TT and FF, SDC of each mode |
| `doc/` | specification, interface, design review, constraints, integration notes |
| `runs/` | run table, run records, floorplan and layout pictures, report excerpts, recorded figures |
