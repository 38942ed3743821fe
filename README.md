# Proxima-RRQ

Proxima-RRQ (`rrq`) is the CXL Type-2 read requester with hardware bias flip that sits between an
accelerator's AXI4 read port (512-bit data) and one x16 CXL port. Each AXI read is split into
64-byte lines. Lines outside device-attached memory are read from the host on CXL.cache. Lines
inside it look up a 4-way bias-table cache and are read from local memory in device bias, or from
the host in host bias; a hinted host-bias line flips its page to device bias. Returned lines are
held with SEC-DED in a 128-line buffer and leave on the R channel in request order. The block is
one flat hard macro on ASAP7 at 900 MHz with eleven SRAM macros.

![rrq layout](runs/rrq_layout.png)

## Status

The full-size block (65,875 cells after synthesis, 82,314 placed with the clock tree, buffers
and repair, eleven macros, `REPLAY_DEPTH` 8) is routed to GDS, and a whole sign-off run has been
made on it at commit 60047a6. That run passed all 28 checks that apply; it ended in SIGNOFF FAIL
only because its open-items list still held a row for the record that the run itself wrote, and
that row has since been removed. A repeat whole run passed every check that it reached and was
stopped before the last ones, so the block is **not yet signed off**. The RTL is frozen at commit 60047a6; the kit-update ECO (`rrq_eco`)
has not been started.

Closed in that run: the testbench (twelve runs), coverage, mutants, gate-level simulation,
equivalence with the synthesized netlist and with the RTL, structure, crossings, placement,
macros, power grid, routing with no router violation, DRC with no marker beyond a stock block's,
LVS, setup and hold in both modes at SS, TT and FF, clocks, electrical rules, constraints, power,
static IR drop and the goals. The own checks (scan shift, four-state reset, clock report, Vt
share, utilization) pass on the same final design. Open: the repeat whole run, the kit-update
ECO, and the limits listed in the specification's section 13. Slack through the SRAM macros,
power and IR drop rest on typical-only macro views and stated macro power, so they are
estimates. Hold at FF has only 2.4 ps to spare.

Figures are from the whole sign-off run at commit 60047a6 (`runs/signoff.csv`) and the own
checks on the same design (`runs/signoff_excerpts.txt`).

| target (specification) | limit | measured |
|---|---|---|
| core clock `clk`, SS with 5% OCV, 35/8 ps uncertainty | 900 MHz | setup +86.9 ps, hold +2.4 ps (FF), +21.8 ps (SS) |
| register port `cfg_clk`, asynchronous | 100 MHz | met; crossings bounded, 8 of 8 crossing items pass |
| scan shift (`shift` mode) | 100 MHz | setup +767 ps; 8 chains of 2,411 to 2,412 and 523 flops shift |
| port budgets: AXI west, CXL east, memory north, register port | 445, 610, 500 ps, 4 ns | met in `func` at every corner; port skew 12.0 ps |
| clock insertion delay at SS (frozen target 320 ps) | 350 ps | mean 216 ps, max 273 ps |
| clock skew at SS (frozen target 70 ps) | 80 ps | 22.5 ps (sign-off), 63.0 ps over all sinks (own report) |
| SLVT share | 35% of cells | 2.6% |
| outline 2:1 at 53% starting utilization | 53% | core 238.14 x 119.34 um, 53.00%; die 242.46 x 123.66 um |
| signal layers M1 to M7, M8 and M9 power | | routing check passes; supply pins on M9 |
| static IR drop per rail (estimate) | 3% | 2.31% (14.5 mV) at 100.4 mW |
| AXI accept to local request, device-bias hit | 7 cycles | 5 cycles |
| line requests and R beats per 1000 cycles | 1000 | 1000 and 1000 |
| cells | about 50,000 (ceiling 100,000) | 65,875 synthesized, 82,314 placed |
| full scan, clock gating, synchronous reset | | 17,406 scan flops in 8 chains, 137 clock gates |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/rrq.toml --only lock,design,bench`, the flow from synthesis through
placement with its own checks and the equivalence proof of the placed netlist, and
`signoff run --early` on the placed design. Other targets:

| target | what it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan, placement (`build/rrq/`) |
| `make final gds` | clock tree, routing, fill, final DEF and GDS |
| `make own-checks` | scan shift, four-state reset run, clock report, Vt share, utilization |
| `make model` | the message and pipeline models of the bias flip (outside CI, about 4 minutes) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks |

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
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/` | specification, interface, design review, constraints |
| `runs/` | run table, run records, layout picture and report excerpts |
