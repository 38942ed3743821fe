# Proxima-RRQ

Proxima-RRQ (`rrq`) is the CXL Type-2 read requester with hardware bias flip that sits between an
accelerator's AXI4 read port (512-bit data) and one x16 CXL port. Each AXI read is split into
64-byte lines. Lines outside device-attached memory are read from the host on CXL.cache. Lines
inside it look up a 4-way bias-table cache and are read from local memory in device bias, or from
the host in host bias; a hinted host-bias line flips its page to device bias. Returned lines are
held with SEC-DED in a 128-line buffer and leave on the R channel in request order. The block is
one flat hard macro on ASAP7 with eleven SRAM macros, in two speed grades: release 1.2
(`rrq_eco3`) at 900 MHz and release 2.0 (`rrq_1g`) at 1 GHz, with the same outline and pins.
Release 2.0 is laid out from main's RTL, which mends nine faults of release 1.2's function.

![rrq_1g layout](runs/rrq_1g_floorplan.png)

The picture shows the layout of release 2.0 (`rrq_1g`, run 18) with its routing hidden: the eleven SRAM
macros where release 1.2 has them, the standard cells coloured by unit and the M8 and M9 straps.
The layouts of the earlier releases are in `runs/rrq_eco3_floorplan.png` and
`runs/rrq_layout.png`.

## Releases

Releases are named by commit. Each release also names the commit whose build inputs it holds,
whose release run gave its figures. The commits between the two change no input of a build
stage or of a sign-off configuration. The releases are listed below.

| release | commit | build inputs of | levels and verdicts | what changed | final DEF SHA-256 of the level handed over |
|---|---|---|---|---|---|
| 1.0 | 326f2a1 | b07fe8a | rrq SIGNOFF PASS (run 7), rrq_eco SIGNOFF PASS (run 8) | frozen design and kit-update ECO | `ed2316e06c44b4eeef1bac45edb8c2b240f9238ba4e2643a74b1fc363e389e63` |
| 1.1 | e92378b | 67f87f8 | rrq_eco2 SIGNOFF PASS (run 9), rrq and rrq_eco as released in 1.0 | function after the freeze, functional ECO with spares and input hold repair | rrq_eco2 `5415fa2318734241949eeb831147fd007dedf6f6ccbb9b5a778d480540121cfb` |
| 1.2 | 863163e | eafc9b2 (release run of eafc9b2) | rrq_eco3 SIGNOFF PASS (run 11); rrq, rrq_eco, rrq_eco2 SIGNOFF PASS again as released | STATUS[4:2], metal-only ECO on the spare cells | rrq_eco3 `fcd9ed262b00f27bc4623d90c919f16ed121f2d03e45f71abe4557d3f1d3fbaa` |
| 2.0 | not released; release run not yet made on the mended RTL | 0c196a6 (run 18, `make signoff-1g`) | rrq_1g SIGNOFF PASS (run 18: 30 passed); the released levels last signed off again in run 16 | the 1 GHz grade, a new layout of main's RTL, which mends nine faults of release 1.2's function, on the updated kit with release 1.2's outline and pins | rrq_1g `8eac9ae86e7e89bd2eeb0074ec0c758a30214937363b9a0fc01d5fe4e970606d` |

Releases 1.0 to 1.2 carry nine function faults that directed tests at the ports found after
release 1.2 (Proxima-RRQ design review, findings F1 to F9). F5 exists from release 1.1, which
added the table of failed vectors. The faults are listed below.

- A flip's row write left a stale bias bit in lines held in L2 and L3, which could start a second
  flip of an owned page or send a RdShared for it.
- Four flips in flight could pin every way of a set and hang a return whose snoop responses the
  host was waiting for.
- A snoop in the cycle after the static copy mixed the old offset with the new windows.
- A register-port reset could let the core copy registers under reset.
- The act on an enable rise cleared a failed vector recorded after the enable write.
- After a core reset with the enable set, the core read the old table on its own.
- A line released by an aborted flip could pass a new flip of its page.
- Flips in flight were bounded by `REPLAY_DEPTH`, 8 of 16 at the default depth.
- A return's fill could find the last way of a set that flips pinned excluded at every try by a
  hinted line that the try itself sent round to look up again, and hang as in the second fault.

The released levels are not changed. Main's RTL mends all nine, and `rrq_1g` is laid out from
it. The ECO stages of the releases stay in main's tree (`flow/eco.mk`, `flow/eco2.mk`,
`flow/eco3.mk` and their scripts), outside its build and CI. They serve only at the release
commits, where the release run builds them in those commits' own trees: 326f2a1 for `make eco`,
e92378b for `make eco2` and 863163e for `make eco3`.

Release 1.0 holds the RTL, testbench, constraints, flow, own checks and sign-off configurations
of both levels, the kit-update ECO and the hand-off views in `views/`. Its figures come from one
release run, `make signoff SIGNOFF_RECORD=--record` on a clean checkout of commit b07fe8a (runs
7 and 8 of the Proxima-RRQ runs, section 1). The commits after b07fe8a up to 326f2a1 change
documents, run records, own checks and a path report only.

- **rrq** (the frozen design): **SIGNOFF PASS**, 27 checks passed (run 7).
- **rrq_eco** (the kit-update ECO, the design handed over at 1.0): **SIGNOFF PASS**, 29 checks
  passed (run 8).
- Own checks on both: scan shift, four-state reset, clock report, Vt share, utilization, the
  checks on internal state, and for the ECO the banned-cell and macro checks and the kit-update
  check. All pass. The checks on internal state, and the ECO's scan shift and four-state run,
  were added after b07fe8a and run on the same RTL and netlists (`runs/signoff_excerpts.txt`).
- The lock (`signoff lock`) passes in the working copy. The clean checkout has no lock beside it,
  so the release run shows the lock as not applicable.

## Release 2.0 (signed off at run 18, release run not yet made)

Release 2.0 adds the level `rrq_1g`, the 1 GHz grade: a new place and route of main's RTL at a
1.000 ns core clock, built on the updated kit from its first step, with release 1.2's outline,
pin shapes and macro placement read from release 1.2's final DEF, so that the chip swaps the
abstract, the timing models and the netlist only (Proxima-RRQ specification, section 14;
integration notes, section 13). Release 1.2 stays the 900 MHz grade. Main's RTL keeps the ports
and registers of release 1.2 and mends the nine faults listed under Releases; placement and
sizing closed every timing class without a pipeline change (`runs/17_rrq_1g_mended.rst`,
`runs/18_rrq_1g_fill_way.rst`).

- **Function.** Each mend has a directed case in the testbench that fails on the RTL of release
  1.2 and passes on main's (`flip_row_stale`, `return_set_pinned`, `snoop_copy_edge`,
  `cfg_reset_enable`, `failed_after_rise`, `core_reset_table`, `abort_new_flip`,
  `flips_in_flight`, `fill_last_way`; design review, F1 to F9). Software sees two changes. After a core reset
  with `CTRL.enable` at 1 the block stays disabled until software writes the enable to 0 and
  back to 1, and the enable rise keeps a failed vector recorded after the core saw it
  (specification, sections 2.4, 7.7 and 9.1). The line that starts a flip now reads from the
  host, and a hinted line whose set has flips in flight on three other ways starts no flip. A
  fill's victim choice excludes, beside the pinned ways, only the way of a line in L4 that may
  still start a flip (specification, section 7.4, rule 5).
  The testbench's first test of a list now gets the same host model as later tests, which was
  the cause of the gatesim item of runs 13 to 16.
- **Flow.** `make handoff-1g` builds `build/rrq_1g/` from synthesis to GDS and views: the
  banned cells are don't-use and the kit release's RC is used in every stage, the 400 spare
  gates, 32 spare flops and 50 ties are placed from the start, input hold is repaired at FF
  without drivers before routing with a 25 ps margin, the macro pin blockages take each macro's
  placement transform, and a repair stage on the routed database (`flow/11_route_eco.tcl`)
  clears the last slew misses with a 30% margin. Run 17 changed those two margins and the
  drop-in check, which had read one clock group only (`runs/17_rrq_1g_mended.rst`, section 3).
- **Sign-off** of run 18 (`make signoff-1g SIGNOFF_RECORD=--record` on commit 0c196a6, 2 h 26
  min at 4 jobs with CI beside it for 35 min): **SIGNOFF PASS**, 30 checks passed (not
  applicable: antenna, levels, faults, record, which wrote its 20 figures to
  `runs/signoff.csv`), among them frozen (pins and outline against release 1.2's final DEF),
  rebuilt (6 of 6 views), slack, clocks, electrical, crossings, DRC, LVS, IR, rtl, bench (16 of
  16), gatesim (24 of 24), coverage (99.64% of lines, 98.97% of branches) and mutants (28 of 30
  and 18 of 20). Final DEF SHA-256
  `8eac9ae86e7e89bd2eeb0074ec0c758a30214937363b9a0fc01d5fe4e970606d`.
- **Own checks** (`make checks-1g` on run 18's build, with the drop-in case fix of af88056):
  all pass, and every bad-input case fails as it must. No banned cell among 87,585 cells, macros
  as in release 1.2, spares (400 gates, 32 flops, 50 ties over 18 of 18 bins, every input tied),
  scan shift through 8 chains (7 of 2,439 or 2,440 flops in `clk`, 575 in `cfg_clk`, all 17,650
  shifted), four-state reset on RTL and netlist, the 12 runs of the checks on internal state,
  clock report over 17,086 sinks (max 279.7 ps, skew 38.6 ps, port registers within 16.3 ps of
  their mean), drop-in (mean port arrival 248.7, 193.9 and 164.8 ps at SS, TT and FF against
  release 1.2's 229.9, 181.7 and 156.2 ps; FF model input hold +6.5 ps, the worst over both
  clocks), SLVT 4.2%, utilization 54.36% at the floorplan, and the layout checks with their
  flow cases.
- **Against releases 1.0 and 1.2** (run 18): wire length 694,503 um (1.0: 679,651, 1.2:
  943,037), power at the workload 111.3 mW at 1 GHz with the scaled macro figures (1.0: 100.1 mW,
  1.2: 101.1 mW at 900 MHz), 87,585 placed cells with 482 spares (1.0: 82,161; 1.2: 94,920), SLVT
  4.2% (1.0: 2.9%, 1.2: 8.5%).
- **Release run.** `make signoff` builds releases 1.0, 1.1 and 1.2 in their own trees, signs off
  every released level as released, two at a time in two streams, and then `rrq_1g` alone, runs
  every level's own checks, and counts any verdict other than SIGNOFF PASS as a failed step
  (`make release-run-verdict-case`). Its last run, run 16 on a clean clone of 6eb5b50, ran all
  13 steps in 3 h 42 min with the RTL of release 1.2 (`runs/16_release_run_2_0_streams.rst`).
  It has not been run on the mended RTL, so release 2.0 has no release commit yet.

## Release 1.2

Release 1.2 is a change of the RTL after the freeze, applied as a metal-only ECO on the
released layout of release 1.1 (`runs/11_eco3.rst`). Since release 2.0 it is built, signed off
and checked in its own commit's tree (`make release-1.2`, `make signoff-1.2`, `make
eco3-checks`), so the targets named in this section are those of that tree.

- **Function.** `STATUS[2]` is the fallback flag of the table of failed vectors, `STATUS[3]` is 1
  while a failed vector is held, and `STATUS[4]` is 1 while the core is enabled. The three bits
  are captured with the twelve counters and copied with them, so one read shows one core cycle,
  up to about 9 `cfg_clk` cycles old. After a disable, software waits for `STATUS[4]` = 0 before
  it enables again, and after an enable for `STATUS[4]` = 1 before it trusts `STATUS[3:2]`
  (Proxima-RRQ specification, sections 7.7, 9.3 and 13; interface, section 7; design review,
  C22 and S1 to S5).
- **Metal-only ECO.** `make eco3` (`flow/16_eco3.tcl`) starts from release 1.1's final DEF,
  rebuilt in the release commit's own tree (`make release-1.1`) and held to its SHA-256. The
  change is written as readable netlist lines (`flow/eco3_patch.txt`), mapped to the nearest
  spares (34 gates and 6 flops of 482), proved equal to the RTL before any wire
  (`make eco3-equivalence`), timed in both modes at both corners, and routed with every other
  net held as released: 100 nets routed, 97,360 nets byte for byte as released, each clock leaf
  keeping its old wires. No cell is added, removed, resized or moved.
- **Sign-off.** The release run of eafc9b2 (`make signoff SIGNOFF_RECORD=--record` on a clean
  clone with an empty HOME and the lock beside it, 2 h 46 min (9,948 s) on 15 cores; run 11) gave
  **SIGNOFF PASS** for `rrq_eco3`: 30 checks passed (not applicable: antenna, levels, faults;
  record wrote its figures), among them frozen (0 cells added, removed, resized or moved;
  `nets_rerouted` 100, equal to the patch's net list), gatesim (24 of 24), equiv, slack, clocks,
  crossings, electrical, DRC, LVS and rtl. The same run gave SIGNOFF PASS again for `rrq` (27
  checks), `rrq_eco` (29) and `rrq_eco2` (29), each rebuilt from its release commit's tree
  to the released final DEF, and every own-check step passed (`make eco3-checks`,
  `make eco2-checks` and release 1.0's). The release run of 37f4735 before it (run 10) had failed
  `rrq_eco3` on gatesim, size and equiv, because `make eco3` did not synthesize main's RTL;
  b9feab9 fixed that.
- **Figures** of run 11 for `rrq_eco3`: setup +79.1 ps SS, +208.6 ps TT, +256.5 ps FF; hold
  +9.9 ps FF and +13.2 ps SS; shift setup +458.9 ps SS; clock slew 47.1 ps TT; port skew 13.7 ps;
  power 101.1 mW; IR drop 2.31%; wire length 943,037 um (+1,848 um); coverage 99.76% and 99.21%;
  mutants 28/30 and 18/20. The final DEF's SHA-256 is the one in the release table, equal to run
  10's. Views are in `views/rrq_eco3/`.
- **CI** (`make ci`) passed on a clean clone of 42b9c91 with an empty HOME in 1,351 s (22.5
  min) on an idle machine, 3 steps passed; the mutants, run eight at a time beside the layout
  steps, take most of it.

## Release 1.1

Release 1.1 is a change of the RTL after the freeze, applied as a functional ECO on the released
layout. Since release 1.2 it is built, signed off and checked in its own commit's tree (`make
release-1.1`, `make signoff-1.1`, `make checks-1.1`). Its changes are listed below.

- **Function.** A return to host bias ends after four failed fills of its vector. The vectors of
  such a return and of every write-back dropped after four errors, of a return or of a flip, are
  held in a table of four failed vectors, and lines of a held vector are read from the host.
  `RETURN_FILL_FAIL` (0x2A) and `RETURN_WB_DROP` (0x2B) are added, and `WB_ERROR` counts every
  failed try (Proxima-RRQ specification, sections 1, 7.3, 7.5 to 7.7 and 9.3). Every register,
  module and instance of release 1.0 keeps its name.
- **Functional ECO.** `make eco2` (`flow/15_eco2.tcl`) patches the changed cones into the
  released routed database of the kit-update ECO, whose final DEF must match the SHA-256 above.
  It keeps the pins, outline and macros, and is signed off as the level `rrq_eco2`.
- **Spare cells.** 400 gates in 25 groups, 32 scan flip-flops and 50 tie cells are placed for
  later metal fixes (Proxima-RRQ specification, section 11.4).
- **Input hold.** Hold from the inputs is repaired at FF without input drivers and with zero
  minimum input delay, as the hand-off timing model sees it (FF model hold +3.5 ps),
  so no input needs a minimum delay from the chip.
- **Hand-off views per level.** The views of release 1.1 are built into
  `build/rrq_eco2/handoff/` and kept in `views/rrq_eco2/`. Those of release 1.0 stay in
  `views/`.

The verdicts of release 1.1 are listed below.

- **rrq_eco2** (the functional ECO, the design handed over): **SIGNOFF PASS**,
  30 checks passed (run 9; not applicable: antenna, levels, faults, record). Final DEF SHA-256 `5415fa2318734241949eeb831147fd007dedf6f6ccbb9b5a778d480540121cfb`.
- Own checks (`make eco2-checks`): all pass on the final views and sign-off's SS parasitics: no banned cell (95,402 netlist instances), the 11 macros as released, spares (400 gates, 32 flops and 50 ties in 25 groups, every input tied), scan shift through 8 chains of 2,449 to 2,450 and 571 flops, four-state on RTL and netlist, the checks on internal state (12 runs), clock report (clk max 256.0 ps, skew 36.6 ps over 17,159 sinks; port registers 12.3 ps from their mean), SLVT 8.5%, utilization 66.48%; each bad-input case fails as it must (banned cells, moved macro, spare input on a signal, altered start, changed release file).
- `make signoff` was run end to end on a clean clone of 9a20cc5 after release 1.1 (1 h 49 min on
  15 cores): `rrq` SIGNOFF PASS (28), `rrq_eco` SIGNOFF PASS (30) and `rrq_eco2` SIGNOFF PASS (31,
  lock, record, frozen and rebuilt included), every figure equal to the table below. The release
  runs of 37f4735 and eafc9b2 signed all three off again.
- Counts: the stage's record gives 9,278 cells added and 31,650 nets rerouted; the frozen check
  gives 9,760 and 32,706, because it also counts the 482 spares and the 1,061 removed nets and
  compares wires as sets of shapes (`runs/10_eco2.rst`, section 6).

## Status

Release 1.0 meets every target below at both levels, with the sign-off command's verdict.
Release 1.1 and release 1.2 have the verdict SIGNOFF PASS, at every level, from the release run
of eafc9b2 (run 11); since release 2.0 each is built and signed off as released from its own
commit's tree, and the release run of 6eb5b50 (run 16) gave SIGNOFF PASS again for `rrq`,
`rrq_eco`, `rrq_eco2` and `rrq_eco3`. Release 2.0 (`rrq_1g`), laid out from the mended RTL,
meets every target below and has the verdict SIGNOFF PASS from run 18, the build and sign-off of
commit 0c196a6. Its release run has not been made. Open or listed:

- The list of open items, `tb/pending`, is empty. Its one row of release 2.0,
  `rrq_1g:gatesim:*/test=random,seed=12`, came from the testbench: the first test of a list
  started without the snoop-the-owner host model that later tests get, so from random or
  all-ones start states of the testbench the host forwarded a read that it then held for a snoop
  (cycle 14157). Run 13's record had blamed the order of the host model's draws. The bench's
  first-test defaults are fixed, and the row is removed.
- The fast timing model of `rrq_1g` keeps +6.5 ps of hold from the inputs
  (`cxl_h2d_data_data[80]`, run 18; +1.6 ps in run 17). The repair on the routed database speeds
  up the long CXL data input nets to clear their slew and takes most of the 25 ps left before
  routing; a larger margin and a hold repair after routing did not keep more
  (`runs/17_rrq_1g_mended.rst`, section 3).
- The clock tree of run 18 is deeper than run 17's with the same settings (8 to 10 levels
  against 6 to 7, 1,306 buffers against 1,032), and the port registers see the clock 18.8 ps
  after release 1.2's at SS, within the drop-in rule's 25 ps with 6.2 ps to spare. The cause,
  smaller leaf clusters, was not examined further (`runs/18_rrq_1g_fill_way.rst`, section 2).
- The equivalence of `rrq_1g` with its RTL in sign-off is not a full proof: 25 of 55,360
  compare points, the write data of `u_return_buffer.u_data_ram_8`, rest on 20,000 random
  cycles (run 18; 23 of 55,363 in run 17).
- The release run (`make signoff`) has not been run on the mended RTL. The figures of `rrq_1g`
  come from run 18, the build and sign-off of commit 0c196a6.
- `make ci` takes 2,120 s (35.3 min) on a clean clone of f08a245 with an empty HOME on an idle
  machine (2,129 s on 0c196a6 beside a sign-off; 1,848 s on 99578d7), above the 25 minutes asked
  for release 2.0: the testbench's new cases lengthen the bench's build and runs, and the
  mutants end last at 2,116 s (design review, C27).
- The release trees of 1.1 and 1.2 print make's "overriding recipe" warnings in their own
  synthesis steps. Those makefiles are held to their manifests and stay as released; main's
  own steps print none (Proxima-RRQ design review, C26).
- Release 1.2's held route lost the clock's non-default spacing: five patch-wire segments on
  four patch nets run 0.032 um from `clknet_0_cfg_clk` (M6) and `clknet_0_clk` (M7), against the
  rule's 0.064 um (`checks/ndr_spacing.py`, `runs/12_release_1_2_weaknesses.rst`). Their coupling
  was not timed. It stays in release 1.2; `rrq_1g` is routed with the rule on every clock net.
- The macro pin blockages of releases 1.0 to 1.2 took the orientation about the instance
  location: on the mirrored bias macro all 523 fell in a 0.024 um strip west of the macro, so
  none of its pins was blocked, and two nets (`wd_in[161]`, `wd_in[194]` in release 1.0) run an
  M5 jog over their stub (`checks/macro_blockage.py`). `rrq_1g` takes each macro's placement
  transform and checks every pin box lies in its macro.
- The reference model takes the enable rise at the write's completion and keeps the failures
  from two cycles after the write landed, where the core keeps those from the cycle in which it
  saw the rise (2 to 3 cycles), so a failure in that cycle could be judged either way. The model
  keeps its static copies after a core reset with the enable at 0, while the core clears them,
  and the testbench's software sets only the table words that it holds to host bias after a core
  reset (Proxima-RRQ protocol models, section 7). A hinted host read sent without a flip while
  three other ways of its set had flips in flight can claim a later flip of its page, whose
  allocating read is then judged to have none: scratch runs with random traffic in one set
  showed it in 10 of 24 seeds at `REPLAY_DEPTH` 32 and 1 at depth 8, with no fault of the RTL;
  the bench's own lists do not meet it, and the model is not changed
  (`runs/18_rrq_1g_fill_way.rst`, section 1).
- The protocol models were not changed for the mends and `make model` was not run. The pipeline
  model still lets flips pin all four ways of a set and still excludes from a fill's victim
  choice the ways hit by every line in L3 and L4.
- Release 1.1's routed wire length is 941,189 um against 679,651 um at release 1.0 (+38.5%,
  measured net by net by `make check-wire`): 211,134 um on 5,829 nets of the repair's buffers and
  43,599 um on 3,344 patch nets, because the copied cones stand a median 35 um from the
  registers that feed them. A metal-only ECO cannot recover it (`runs/10_eco2.rst`, section 5).
- The pre-route estimate of release 1.2 showed 18 slews over 250 ps near the spares, which the
  routed extraction does not; the map was accepted on the routed figures.
- The south-west spare regions keep no spare flop after release 1.2.

- Power, IR drop and every slack through an SRAM macro are estimates. The macros have typical
  timing views only, derated from the kit's corner ratios (Proxima-RRQ constraints, section 3.2).
  Their Liberty views give 50.0 mW at the workload, and sign-off adds the figure that the
  specification states for each macro (30.5 mW for the eleven), 80.5 mW in all. The IR drop is
  computed with both, so it is pessimistic against the specification's figures.
- The DRC deck ran on 65 of the die's 325 windows, as the command samples a large die.
- Four mutants survive in run 18's sign-off (28 of 30, 18 of 20), with better tests written for
  them after run 17: the hold of a line's mark in L4 stuck at 1, entry 2 missing from the replay
  queue's busy flag, and the sequence bit toggled by an enable write are argued not visible at
  the ports with in-spec stimulus, and a flip entry freed in its final state with requests
  outstanding is equivalent under an assertion in `rtl/rrq_flip_tracker.sv`, which every bench
  run checks (design review C16). Run 17's fifth, the old mark of a failed-vector entry, is
  caught by `failed_old_new` (`runs/17_rrq_1g_mended.rst`, section 4).
- Release 1.1's patch copies whole fan-in cones (3,588 gates for 40 changed register inputs),
  because the new netlist's inner nets cannot be matched to the layout's, and its repair changes
  every layer: 7,459 cells moved and 31,650 nets rerouted (`runs/10_eco2.rst`). The spare
  reserve is for later fixes of a few tens of gates.
- After the repair, 81 input ports took an extra buffer ahead of the two buffers they drove,
  which sign-off does not need (about 15 ps of setup on those inputs).
- Model finding P10's argument failed (F2, F9). Flips that wait on GOs now pin at most three ways
  of a set, and only a line in L4 that may still start a flip keeps its way from a fill, so a
  fill never waits on a GO, but this rests on the design and its testbench cases
  (`return_set_pinned`, `fill_last_way`), not on the models.
- The table of failed vectors holds four vectors, a fifth sends every window line to the host,
  and a held vector stays held until software rewrites it through a disable and an enable
  (Proxima-RRQ specification, section 13).

## Targets

The frozen design (run 7) and the ECO (run 8) are from the release run of commit b07fe8a, the
functional ECO from run 9 and the metal-only ECO from run 11, the release run of eafc9b2, and
the 1 GHz grade from run 18 (the build and sign-off of the mended RTL at commit 0c196a6), all timed by the sign-off command. The own clock report
covers all clock sinks, the SRAM clock pins included, on the sign-off's extracted SS parasitics.
The targets are listed below.

| target (specification) | limit | frozen rrq, run 7 | ECO rrq_eco, run 8 | functional ECO rrq_eco2, run 9 | metal-only ECO rrq_eco3, run 11 | 1 GHz grade rrq_1g, run 18 |
|---|---|---|---|---|---|---|
| core clock `clk`, SS, 5% OCV, 35/8 ps uncertainty | 900 MHz, 1 GHz for rrq_1g | setup +61.8 ps | setup +54.1 ps | setup +79.1 ps | setup +79.1 ps | 1 GHz: setup +58.8 ps |
| hold, FF and SS | 0 | +6.8 ps (FF), +16.3 ps (SS) | +8.2 ps (FF), +17.3 ps (SS) | +8.7 ps (FF), +12.1 ps (SS) | +9.9 ps (FF), +13.2 ps (SS) | +13.7 ps (FF), +38.6 ps (SS) |
| setup at TT and FF | 0 | +215.6, +284.4 ps | +188.4, +265.4 ps | +210.1 ps, +255.3 ps | +208.6 ps, +256.5 ps | +152.0 ps, +203.2 ps |
| register port `cfg_clk`, asynchronous | 100 MHz | met, crossings pass | met, crossings pass | met, crossings pass | met, crossings pass (spare copies named) | met, crossings pass |
| scan shift (`shift` mode) | 100 MHz | setup +743.2 ps | setup +710.2 ps | setup +458.3 ps | setup +458.9 ps | setup +217.5 ps |
| port budgets: AXI, CXL, memory, register port | 445, 610, 500 ps, 4 ns | met at every corner, port skew 11.4 ps | met at every corner, port skew 11.7 ps | met at every corner, port skew 14.0 ps | met at every corner, port skew 13.7 ps | met at every corner, port skew 15.4 ps |
| clock insertion delay, SS (frozen target 320 ps) | 350 ps | mean 218.6 ps, max 248.9 ps | mean 222.4 ps, max 252.7 ps | mean 227.8 ps, max 256.0 ps | mean 229.9 ps, max 258.3 ps | mean 249.7 ps at the port registers, max 279.7 ps |
| clock skew, SS (frozen target 70 ps) | 80 ps | 23.3 ps; 38.7 ps over all sinks | 23.3 ps; 38.7 ps over all sinks | 29.2 ps; 36.6 ps over all sinks | 29.2 ps; 36.7 ps over all sinks | 28.1 ps; 38.6 ps over all sinks |
| clock slew at TT | 60 ps | 28.9 ps | 30.0 ps | 44.2 ps | 47.1 ps | 23.6 ps |
| SLVT share | 35% | 2.9% | 3.0% | 8.5% | 8.5% | 4.2% |
| outline 2:1, 53% starting utilization | 53% | core 238.14 x 119.34 um, 53.33% | same outline, pins and macros | same outline, pins and macros, 66.48% after the ECO | same outline, pins, macros and cells, 66.48% | release 1.2's outline, pins and macros; 54.51% with the spares (54.36% without) |
| die area | 29,983 um2 | 29,982.6 um2 | 29,982.6 um2 | 29,982.6 um2 | 29,982.6 um2 | 29,982.6 um2 |
| signal layers M1 to M7, power M8 and M9 | | pass | pass | pass | pass | pass |
| static IR drop per rail (estimate) | 3% | 2.31% (14.5 mV) | 2.31% (14.6 mV) | 2.31% (14.6 mV) | 2.31% (14.6 mV) | 2.56% (16.2 mV), macros at the 1 GHz figures |
| power, workload at SS (estimate) | | 100.1 mW | 100.4 mW | 101.2 mW | 101.1 mW | 111.3 mW at 1 GHz |
| AXI accept to local request, device-bias hit | 7 cycles | 5 | 5 | 5 | 5 | 5 |
| line requests and R beats per 1000 cycles | 1000 | 1000 and 1000 | 1000 and 1000 | 1000 and 1000 | 1000 and 1000 | 1000 and 1000 |
| cells | about 50,000 planned; about 66,000 at REPLAY_DEPTH 8 as corrected in the specification (section 10.2) | 66,712 synthesized, 82,161 placed | 86,808 placed | 69,356 synthesized with the banned cells, 94,920 placed, spares not counted | 69,194 synthesized with the banned cells (69,183 in sign-off's count, which leaves out the 11 macros), the 94,920 placed cells of release 1.1, 40 spares used | 69,764 synthesized with the banned cells, 87,585 placed with 482 spares |
| banned cells of the kit update | 0 | 31,530 instances | 0 | 0 | 0 | 0 |
| DRC beyond a stock block's, router violations | 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| coverage, lines and branches | 90% | 99.56%, 99.03% | same | 99.76%, 99.20% | 99.76%, 99.21% | 99.64%, 98.97% |
| mutants, all and control | 85%, 70% | 28/30, 18/20 | same | 28/30, 18/20 | 28/30, 18/20 | 28/30, 18/20 |
| full scan, clock gating, synchronous reset | | 17,497 scan flops in 8 chains | same chains, all shifted | 17,719 scan flops in the same 8 chains, all shifted | 17,725 scan flops in the same 8 chains, all shifted | 17,650 scan flops in 8 new chains (7 in `clk` of 2,439 or 2,440, 575 in `cfg_clk`), all shifted; the 32 spare flops outside the chains |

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
had +32.0 ps of setup at SS by the flow's timer, and the ECO ends at +34.1 ps (Proxima-RRQ
runs, record of run 8).

## Hand-off views

Each handed-over level has its own views, built from its final database: GDS, LEF abstract,
Liberty timing models at SS, TT and FF (each in its own session, without input drivers),
netlists with and without physical cells, SPEF per corner, and the SDC of `func` and `shift`.
The views are listed below. The LEF, Liberty and SDC files are committed (generated, with their
generator named in their first line), and sign-off holds them equal to the built ones. The
chip-level notes are in the Proxima-RRQ integration notes.

| release | level | target | built into | committed in |
|---|---|---|---|---|
| 1.0 | rrq_eco | `make handoff` | `build/handoff/` | `views/` |
| 1.1 | rrq_eco2 | `make handoff-eco2` | `build/rrq_eco2/handoff/` | `views/rrq_eco2/` |
| 1.2 | rrq_eco3 | `make release-1.2` | `build/release-1.2/src/build/rrq_eco3/handoff/` | `views/rrq_eco3/` |
| 2.0 | rrq_1g | `make handoff-1g` | `build/rrq_1g/handoff/` | `views/rrq_1g/` |

## Building and testing

Main builds `rrq_1g`; every released level is built from its release commit's own tree, so
that no later edit can change it. `make release-1.0`, `make release-1.1` and `make release-1.2`
each take their commit by `git archive` into `build/release-1.X/src`, check every file against
`flow/release_1.X.sha256`, build there with the release's own makefile, and compare the final
DEF of the level handed over with the SHA-256 of the release table. Release 1.1 starts from
release 1.0's build, release 1.2 from release 1.1's, and `rrq_1g`'s floorplan reads release
1.2's final DEF.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/rrq_1g.toml --only lock,design,bench,mutants,coverage` on main's
RTL (the bench at 1.000 ns) beside the testbench's checks on internal state and `make ci-1g`:
the three release trees against their manifests with their bad-input cases, release 1.2 built
to its final DEF, main's RTL synthesized and placed, both netlists proved equal to the RTL,
the layout checks with their bad inputs, and `signoff run --early` on the placed `rrq_1g`. On a
clean clone of 99578d7 with an empty HOME on an otherwise idle machine it took 1,848 s (30.8
min) with 3 steps passed. The function checks' mutants end last, and the bench's run alone took
863 s with the testbench's new cases. That is above the 25 minutes asked for release 2.0, which
the run of 750fbdf met (1,317 s), and stays open (design review, C27). Other targets are listed
below.

| target | what it does |
|---|---|
| `make place`, `make report` | synthesis, floorplan, power grid, scan, spares, placement of `rrq_1g` (`build/rrq_1g/`), and its timing classes |
| `make final gds` | clock tree, global route, input hold, detailed route, repair on the routed database, fill, final DEF and GDS |
| `make handoff-1g`, `make handoff-1g-commit` | hand-off views of `rrq_1g` (`build/rrq_1g/handoff/`), and their text views into `views/rrq_1g/` |
| `make signoff-1g`, `make checks-1g` | sign-off of `rrq_1g`, and its own checks with their bad inputs |
| `make release-1.0`, `make signoff-1.0` | both release-1.0 levels, the kit-update ECO and its views, built and signed off in the release's tree |
| `make release-1.1`, `make signoff-1.1`, `make checks-1.1` | release 1.1's functional ECO, built, signed off and checked in its tree |
| `make release-1.2`, `make signoff-1.2`, `make eco3-checks` | release 1.2's metal-only ECO, built, signed off and checked in its tree |
| `make kit-update` | the late kit release, written from the installed kit into `build/kit_update/` |
| `make macro-paths` | worst paths through the SRAM macro pins |
| `make model` | the message and pipeline models of the bias flip (outside CI, about 10 minutes) |
| `make signoff` | every level from a clean build: releases 1.0 to 1.2 in their own trees and `rrq_1g` on main, their sign-offs (the released levels two at a time, then `rrq_1g` alone), own checks and views (3 h 42 min in run 16); any verdict other than SIGNOFF PASS is a failed step |

`build/` may be a link to a cache folder. Every result rebuilds from the committed files.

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
| `tb/`, `model/` | self-checking testbench, its reference model, and the list of open items (`tb/pending`) |
| `protocol/` | Murphi models of the bias flip |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | one Tcl script per stage and the settings by stage |
| `tools/` | everything that names the team's tools |
| `checks/`, `tests/cases/` | own checks and the bad inputs that each is seen to fail on |
| `signoff/` | sign-off configurations of `rrq`, `rrq_eco`, `rrq_eco2`, `rrq_eco3` and `rrq_1g`, and the locked limits |
| `views/` | generated hand-off views (LEF, Liberty at SS, TT and FF, SDC of each mode) of release 1.0, of release 1.1 in `views/rrq_eco2/`, of release 1.2 in `views/rrq_eco3/` and of release 2.0 in `views/rrq_1g/` |
| `doc/` | specification, interface, design review, constraints, integration notes |
| `runs/` | run table, run records, floorplan and layout pictures, report excerpts, recorded figures |
