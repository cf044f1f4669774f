# Charadrius-LOE

Charadrius-LOE is the persistent-log write-back ordering engine of a CXL storage-class-memory
controller. It takes one 64-byte store a cycle from the write-back cache, tagged undo-log, data or
commit, holds the lines in 256-byte media blocks, coalesces stores into pending blocks, and releases
blocks to the media controller in an order that keeps every transaction recoverable: no data line
before its undo log, no commit before its transaction's lines. It is one hardened block in ASAP7 at
800 MHz with 21 SRAM macros.

![routed block](doc/layout.png)

The picture is the base revision's final database of run r22 (`scripts/layout_picture.py`, cells
only, wires not drawn): macros dark, the window red, the conflict check orange, the intake yellow,
staging blue, drain and media cyan, the transaction table violet, the record store pink, the walker
green. The northeast notch is left for the cache's tag pipeline. The ECO revision keeps the base's
placement.

## Status

Both revisions come from run r22 (runs/r22_clock_leaves.rst) on 27 December: the base laid out from
commit e06439b, from r21's placement (commit 56dc9ef, unchanged since) with the clock-tree stage and
everything after it again from 13:43; the ECO revision's stage on the routed base from 16:57, and its
closure stage (commit 643a8e8) from 18:34. The commits after 643a8e8 change only documents, run
records, the picture, `signoff/pending` and `runs/signoff.csv`.

- **Base revision (`charadrius_loe`): SIGNOFF OPEN, 28 checks passed; electrical open** (plain run; the `--record` run
  before it, without the pending row, ended SIGNOFF FAIL with 27 passed). Not signed off.
  Slew at SS is 332.0 ps against 320 ps on 12 load pins of one net, `u_window/net8815`, which a BUFx5
  drives to 40 AO22 inputs (TT and FF pass); the item stands in `signoff/pending`. Clocks pass: slew at
  TT 32.2 ps at worst against 60 ps, 0 of 13,733 clock pins over (r21 82.1 ps, 29 over). Setup +7.8 ps
  at SS (-9.2 ps before the closure ECO's 29 threshold swaps), hold +10.7 ps at FF, IR drop 2.05% (VDD,
  14.4 mV) and 1.85% (VSS, 12.9 mV). Every own check passes (select loop 223.4 ps against the 150 ps
  reserve; clock tree at TT 32.2 ps at worst, 0 of 13,684 register clock pins over).
- **ECO revision (`charadrius_loe_eco`, `CTRL.LOG_FIRST`): SIGNOFF PASS, 30 checks passed** in a plain run (record 17 of 17; the
  `--record` run before it: SIGNOFF PASS, 29 passed).
  The ECO stage on r22's routed base: 32 masks, 131 cells added and 69 resized, 200 of 200; 2,226 of
  2,226 clock wires kept; then the revision's new closure stage, two threshold swaps on the path from
  the keep-out row flop of entry 9 (-21.8 to +5.1 ps), paid for by giving back two of the script's
  threshold-only resizes, so still 200. Frozen 10 of 10 and equiv 6 of 6. Setup +5.1 ps at SS, hold
  +10.5 ps at FF, clock slew at TT 32.0 ps at worst. Its electrical check passes, since the script
  resizes the base's `u_window/place8815` to BUFx10 SL on its mask paths (worst load pin 315.4 ps at SS);
  but it starts from the base's database, so a mended base needs the ECO stage again.
- What the run changed: every clock leaf, gated and ungated, is held to a radius of 20 um from its
  buffer (`flow/scripts/clock_leaf_bound.tcl`; specification, Clocks, resets and scan), and the own
  clock-tree check measures the slew at every register clock pin at TT against 60 ps. On r21's
  databases that check fails as sign-off did (82.1 ps base, 81.9 ps ECO revision, 29 pins over), and
  on r22's it passes on both. The ECO revision gained a closure stage on its routed database
  (`flow/scripts/eco_revision_closure.tcl`; specification, ECO revision).
- Views: `make views` and `make eco-views` wrote both revisions' views from r22's databases and the
  `--record` runs' parasitics (19:07 to 19:12, one corner a session): GDS, abstract LEF, Liberty at SS
  and FF, netlist, SPEF of each corner and SDC of each mode. The base's come from a database with the
  signal-slew item open.
- `.ci/run` passed from a clean clone of commit d07fb61 with an empty HOME and a bare PATH in 1,031 s,
  run alone (from e06439b: 1,144 s beside the base's global route).

## Targets and results

Both revisions from run r22, laid out from commit e06439b with the ECO revision's closure stage of
643a8e8; r21's figures (commit 56dc9ef) are in brackets. Bold marks a miss.

| target | specification | base revision | ECO revision | source |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | 800 MHz | setup slack +7.8 ps at SS in func, extracted, `u_apb_regs.u_flush_delay_sync.q[0]$_SDFF_PN0_/QN` to `u_media/g_queue[6].tag_q[10]$_DFF_P_/D` (-9.2 ps before the closure ECO's 29 threshold swaps; r21 +7.8) | +5.1 ps at SS in func, `u_intake/keepout_row[9]$_SDFF_PN0_/QN` to `u_record_store/g_bank[3].u_sram/u_macro/addr_in[4]` (-21.8 ps before the revision's closure stage; r21 +4.9) | `signoff` slack |
| hold at FF, 8 ps uncertainty | met | +10.7 ps at FF, +30.7 ps at SS (r21 +6.7) | +10.5 ps at FF, +30.8 ps at SS (r21 +6.7) | `signoff` slack |
| scan shift at 100 MHz | met | setup +682.2 ps at SS in shift; hold as in func | setup +682.2 ps at SS in shift; hold as in func | `signoff` slack |
| sustained intake | 51.2 GB/s | 51.20 GB/s | 51.20 GB/s | bench `test=workload` under `signoff` |
| sustained media writes | 51.2 GB/s | 51.20 GB/s | 51.20 GB/s | bench `test=workload` under `signoff` |
| data line after its log line | next cycle | 81 data grants the cycle after their log in the workload | grants equal to the model's in 11 of 11 cases, the base cases among them | `make trace`, `make eco-trace` |
| response to an uncontended store | at most 4 cycles | 3 cycles | 3 cycles | bench, all runs |
| ECO size | at most 200 cells added, moved or resized; about 110 gates and three flops | none | 131 added (3 flops, 32 masks, 1 hold buffer, 95 other cells) and 69 resized (67 by the script on the mask paths, 41 of which the legalizer also moved, and 2 threshold swaps by the closure stage): 200 (r21 131 and 69) | ECO script and closure reports, `signoff` frozen |
| ECO equivalence | ECO netlist equal to the changed RTL | none | 592 of 592 outputs proved equal to the netlist synthesized from the changed RTL; 13736 of 13736 registers' next states proved equal to the netlist synthesized from the changed RTL | `signoff` equiv |
| window depth | 32 to 64, nearest 50,000 placed cells | 32, the smallest legal depth (70,093 synthesized cells; 82,122 at 48 in r01) | 32 | r01, r02, `signoff` size |
| placed standard cells | about 50,000 estimated; planned 66,712 synthesized at 32 entries (specification, Flops and cells), since the flops of the specified fields alone are 14,140 | 78,611 without fill (r21 78,772) | 78,742 | `signoff` placement |
| SLVT share of cells | at most 28% | 11.3% of 78,611 | not measured by an own check | `make check-final` |
| starting utilization | 48% | 49.2% of the L core from synthesized area | the base's floorplan | floorplan, `make check-final` |
| signal layers | M1 to M7, M8 and M9 power | signals M2 to M7, nothing routed on M8 or M9 | the same | `make check-final`, `signoff` routing |
| scan | full scan, 15 chains on clk, 1 on pclk | 912 to 913 flops a chain on clk, 47 on pclk; all 16 shift on the final netlist | 16 chains of 13,732 flops, all shift | `make check-final`, `make scan-shift` |
| static IR drop per rail, macros at 6 mW | 3% | 2.05% (VDD, 14.4 mV) and 1.85% (VSS, 12.9 mV) at 234.3 mW (TT, workload run), each rail fed from its own bumps at 40 um | 2.05% (VDD, 14.4 mV) and 1.85% (VSS, 12.9 mV) | `signoff` ir |
| DRC and LVS | clean | drc and lvs pass | drc and lvs pass | `signoff` drc, lvs |
| signal slew, Liberty and SDC limit | 320 ps | **332.0 ps at SS on 12 load pins of `u_window/net8815`** (313.2 ps at TT, 310.0 ps at FF; r21 295.9 ps at SS) | 315.4 ps at SS, `u_record_store/place10513/A` | `signoff` electrical |
| clock tree | skew 150 ps SS, 100 ps FF; insertion 600 ps SS, 400 ps FF; clock-pin slew 60 ps at TT | skew 94.5 ps SS and 66.7 ps FF, insertion at most 334.9 ps SS; SRAM clock pins -57.0 to -29.7 ps (SS) and -38.1 to -11.9 ps (FF) from the registers' mean, within the own check's ranges of -110 to +30 and -80 to +20; slew at TT 32.2 ps at worst (r21 **82.1**) | the base's tree and its 2,226 clock wires, but for the 23 clock nets on changed cells: skew 97.7 ps SS and 69.0 ps FF, SRAM clock pins -58.3 to -31.0 ps (SS) and -39.0 to -12.7 ps (FF); slew at TT 32.0 ps (r21 **81.9**) | `make clock-tree`, `make eco-clock-tree`, `signoff` clocks and frozen |
| select loop reserve for the ECO | 150 ps | 223.4 ps at SS on sign-off's parasitics (r21 213.4) | the loop with the ECO's masks: not measured alone; sign-off's worst path at SS (+5.1 ps) runs outside the masks, from `u_intake/keepout_row[9]$_SDFF_PN0_/QN` to an SRAM address input | `make select-loop`, `signoff` slack |
| function | bench on RTL and netlists, coverage, mutants | 16 of 16 bench items, 24 of 24 gate-simulation items on the synthesized and final netlists; coverage 100% of lines and 98.9% of branches; mutants 100% over all modules and 95% in control logic | 16 of 16 bench items, 24 of 24 gate-simulation items on the synthesized and final netlists; coverage 100% of lines and 98.9% of branches; mutants 100% over all modules and 90% in control logic | `signoff` bench, gatesim, coverage, mutants |

## Own checks

These run in `make signoff` after the flow, and each was seen to fail on a bad input. Results are on
r22's final databases, after the closure ECO, where every one passes.

| command | checks | result on r22 | seen to fail on |
|---|---|---|---|
| `make scan-shift` | a pseudo-random sequence through every chain of `build/flow/final.v` in Verilator, delayed by the traced flop count with the traced polarity | 16 of 16 chains pass (13,729 scan flops); on the ECO netlist 16 of 16 (13,732 scan flops) | `make scan-shift-broken`: one scan enable on chain 3 tied low fails chain 3 alone |
| `make xcheck` | four-state Icarus run of the RTL: no control output unknown after either reset, alone or together | pass | `make xcheck-broken`: five copies each without one control reset |
| `make clock-tree` | skew and insertion delay at the registers and the SRAM clock pins' offset from the registers' mean at SS and FF, and the slew at every register clock pin at TT, one corner a session | pass: skew 94.5 ps (SS) and 66.7 ps (FF), insertion at most 334.9 ps (SS), SRAM clock pins -57.0 to -29.7 ps (SS) and -38.1 to -11.9 ps (FF) from the registers' mean, slew at TT 32.2 ps at worst, against limits of 150 and 100 ps, 600 and 400 ps, -110 to +30 and -80 to +20 ps, and 60 ps; on the ECO revision (`make eco-clock-tree`) skew 97.7 and 69.0 ps, SRAM pins -58.3 to -31.0 and -39.0 to -12.7 ps, slew at TT 32.0 ps | `make clock-tree-broken`: the placed database, which has no tree; `make clock-tree-dir` on r21's base and ECO databases: slew at TT 82.1 and 81.9 ps, 29 register clock pins over each |
| `make check-final` | floorplan, keep-outs, pin sides, macro orientation, chains, routing layers and SLVT share on the final database | pass: 11.3% SLVT of 78,611 cells, chains of 912 to 913 flops on `clk` and 47 on `pclk` | a macro turned R90 in a DEF; `make check-floorplan-broken` on the placed database |
| `make power-sources` | the committed feed points equal those generated from the grid and the bump map | pass: 280 points a rail, 15 VDD and 14 VSS bumps | `make power-sources-broken`: the map with the rails swapped |
| `make select-loop` | the select loop's slack at SS on sign-off's parasitics against the 150 ps that the specification keeps for the ECO | pass: 223.4 ps (r21 213.4) | `make select-loop-broken`: the period cut to 1000 ps (-26.6 ps) |
| `make trace` | window grants against the reference model in every vector case | 8 of 8 | `make trace-broken`: the workload grants with the first one a cycle late |
| `make eco-trace` | window grants of the patched RTL against the reference model in the base and ECO vector cases, and a grant with every drain push | 11 of 11 | `make eco-trace-broken`: the `eco_log_first` grants with the first one a cycle late |

`.ci/run` passed from a clean clone of commit d07fb61 in 1,031 s on 8 threads, run alone (from
e06439b 1,144 s beside the base's global route; from b24788c 1,412 s beside a sign-off run, over the
20 minutes given to CI), with an empty HOME and a bare PATH (`/usr/local/bin:/usr/bin:/bin`). It installs
Verilator, Icarus and pytest from apt where the machine lacks them.

On r22, on 8 threads: clock tree 9 minutes, global route 25, detailed route 2 h 18 min (the router
2 h 15 min, 37.0 GB, 0 violations), final stage 4, sign-off extraction, closure ECO and the second
final stage 14; from the clock tree to the base's GDS 3 h 10 min (r21: synthesis 2 minutes and
placement 12). The ECO revision's stage took 1 h 23 min (its router 1 h 9 min, 40.0 GB), its final
stage 3 minutes, its closure stage 2 and the final stage again 3. The sign-off runs took about 28
minutes each at `-j 7`, two side by side.
`make base-signoff`, `make eco-signoff` and `make signoff` run every part even when one before fails,
and fail at the end naming each failed part. The clock tree and the stages after it do not repeat bit
for bit (runs/r18_clean_rebuild.rst, runs/r19_clean_release.rst).

## Releases

| release | commit, tag | run record | base revision | ECO revision |
|---|---|---|---|---|
| 1.0 | 83bbde0, `v1.0` | runs/r13_release.rst | SIGNOFF PASS; clock-tree and select-loop own checks fail | not signed off (setup -64.7 ps) |
| 1.1 | 7a50c91, `v1.1` | runs/r16_slew_grid.rst | SIGNOFF PASS, every own check passes | not signed off (setup -33.0 ps) |
| 1.2 | b3c48b5, `v1.2` | runs/r19_clean_release.rst | SIGNOFF PASS, `--release` passes | SIGNOFF PASS, `--release` passes |

Runs r20 (runs/r20_mends_relayout.rst, head d62a60a), r21 and r22 are not tagged. Each release's views
come from its own run. The ECO script of release 1.2 names three select cells of r16's base netlist
(`u_window/_18617_`, `place9032`, `place9472`); that version runs at b3c48b5 on that base, and the
script has since relied on its own resize loop.

Scripts in the tree that the flow and CI do not run:

| script | what it does | run at |
|---|---|---|
| `flow/scripts/grid_trial.tcl` | rebuilds the supply grid of a routed database with other strap settings, for a drop analysis only | 71d1aef and 53f227a (runs/r08_grid_trial.rst, runs/r09_grid_design.rst) |
| `flow/scripts/grid_route_trial.tcl` | the route stage's first global route on a placed database whose grid was rebuilt | 53f227a (runs/r09_grid_design.rst) |
| `scripts/drop_map.py` | the worst drop of each 20 um tile from the ir check's segment currents and pin voltages | ce01e71 (runs/r09_grid_design.rst) |
| `scripts/grid_tracks.py` | the share of M5 to M7 tracks that the supply straps take | 53f227a (runs/r09_grid_design.rst) |

## Using the repository

The tools the project needs: the `signoff` command (the project's sign-off, version 1.6d),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator 5, Python 3.11 with
pytest, KLayout's Python module, and the Debian package `rumur` for `make model`. The ASAP7 views
are read from the flow's platform folder and never copied here.

| command | what it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` calls them: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database, the floorplan check and its twin (`make check-floorplan-broken`: every cell swapped to SLVT and every second row removed must fail the SLVT-share and utilization items) |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make trace` | compares the RTL's window grants with the model's in every vector case |
| `make eco-source`, `make eco-trace`, `make eco-bench-all`, `make eco-function` | the ECO patch applied to copies of `rtl/` and `tb/` under `build/eco/source/`, the grant trace on them, every base and ECO bench run on them outside sign-off, and the sign-off groups lock, design, bench, coverage and mutants of the ECO revision |
| `make model` | runs the two Murphi models (outside CI, about 4 minutes) |
| `make place`, `make cts`, `make groute`, `make droute`, `make eco`, `make final` | the flow, stage by stage, under `build/flow/`; a stage runs again only when its inputs' content changes, and `make stage-only-NAME` reruns one stage from the database that the stage before it saved |
| `make views` | hand-off views of the final database under `build/flow/views/`: GDS, abstract LEF, Liberty at SS and FF (one corner a session), netlist, SPEF of each corner, SDC of each mode |
| `make scan-shift`, `make xcheck`, `make clock-tree`, `make check-final`, `make power-sources` | own checks: scan shift through every chain of the final netlist, four-state reset check in Icarus, skew and insertion delay at SS and FF and clock-pin slew at TT, floorplan and threshold targets on the final database, feed points against the grid; each has a `-broken` twin that must fail, where one applies (`make clock-tree-dir CLOCK_TREE_DIR=...` runs the clock-tree check on another folder's `final.odb` and `final.spef`) |
| `make signoff` | both revisions: the base flow to GDS with its closure ECO, the trace, the own checks and its `signoff` run (`make base-signoff`), then the ECO revision's script and closure stage, trace, bench twin, scan shift and `signoff` run (`make eco-signoff`), and the views of both |
| `make eco-source`, `make eco-trace`, `make eco-bench-broken`, `make eco-function`, `make eco_revision`, `make eco-views` | the ECO revision: the patch in `eco/` applied to copies of `rtl/` and `tb/`, its trace against the model, its bench runs seen to fail on the base RTL, its function checks, its script and closure stage on the base routed database, its views |
| `make release` | the release bars (`signoff run --release`) on both revisions, once both are signed off |
| `make select-loop`, `make hold-buffers` | the select loop's slack against the ECO's reserve; hold buffers by cause (`scripts/hold_buffers.tcl`) |

`build/` should be a link to a folder outside the checkout, for example under `/var/cache`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `charadrius_loe` |
| `sram/` | simulation models of the two SRAM macros |
| `tb/` | the self-checking testbench (`loe_tb`), the grant trace harness, and a clock-gate model for own simulations |
| `model/` | the Python reference model, the vector generator and its cache agent, and the Murphi models |
| `tests/` | model tests and the generated vectors (`tests/cases/`, written by `model/gen_vectors.py`) |
| `constraints/` | SDC for the functional and scan-shift modes; the flow's own additions (`flow.sdc`: scan enable free; `loop_reserve.sdc`: the select loop timed with the ECO's reserve), which sign-off does not read |
| `flow/` | synthesis settings and the Tcl stages from floorplan to GDS |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | the project's own checks, the grant trace and the layout picture |
| `doc/` | specification, interface, integration notes and the plan's review |
| `runs/` | the table of flow runs and their records |

## Closed and open

Closed: the specification and interface, the integration notes, the plan's review table, the
reference model and its vectors, the RTL at 32 entries, the testbench with twelve runs passing on the
RTL and on both netlists, coverage, the grant trace, the Murphi models, constraints for both modes,
full scan stitched by location and ordered after the tree, the clock tree, global and detailed routing
with no violation, the closure ECO on the routed block, fill, a GDS, static IR drop within 3% on both
rails, the functional ECO revision (`CTRL.LOG_FIRST`) on the base's routed database within 200 cells
with the base's clock wires kept, and the hand-off views of both revisions. On r21: the stale-line hold's S3 count with tests that fail before it, the
candidate cells that make the ECO's cut one net an entry, both revisions laid out again and routed with
no violation, setup and hold met at every corner on both, IR drop within 3%, every own check passing,
and the views of both revisions.

The stale-line hold counts every store that a cache may not have seen answered when it formed its
offer, the store in S3 included, with directed cases (`stale_response`, `stale_response_split`), a
cache agent in the testbench that forms half its offers before the cycle's response, the model's
vector case `stale_line` driven by such an agent, model tests and a Murphi invariant, each failing on
the RTL of d62a60a.

On r22: every clock leaf held to a 20 um radius, the clock-tree check's slew at TT (failing on r21's
databases, passing on r22's), both revisions laid out again and routed with no violation, setup and
hold met at every corner on both, clock slew at TT 32.2 ps (base) and 32.0 ps (ECO revision) at sign-off,
IR drop within 3%, every own check passing, the ECO revision's closure stage within the 200 cells,
and the ECO revision signed off (SIGNOFF PASS, 30 checks passed, in a plain run).

Open: the base revision's signal slew at SS (332.0 ps against 320 ps on 12 load pins of
`u_window/net8815`, in `signoff/pending`), so the base of r22 is not signed off, and the ECO revision,
which starts from the base's database, has to be built again on a mended base; release 1.2's
revisions (r19) are the last pair signed off together. `make signoff` did not run as one command in
r22: the own checks ran beside the ECO stage and the sign-off runs were started by hand, first with
`--record` and then plain. `signoff run --release` was not run on r22, and no release is tagged from
it.

Known weaknesses, found by the checks or by reasoning, and not yet closed:

- The reference model keeps a one-row write-back buffer in the row cache that the RTL does not have.
  The two give the same cycles at the ports because a new miss can only start after the store that
  missed has left S1, and every vector case agrees, but the buffer's reinstall path is never reached.
- The testbench checks the exact three-cycle response only where the ports prove that no stall was
  possible, and checks rule 3 by block and line write order rather than by tracking block copies.
- The window's placement region is a seed for the global placer, not a fence. About a third of the
  window, lookup and intake control cells end inside its 77 um square on r21.
- The clock tree and the stages after it do not repeat bit for bit at 8 threads: r19 repeated r16's
  placement byte for byte and r18's global route to the figure, but its signed-off figures differ from
  r16's and r17's by up to 6.7 ps. A clean rebuild gives an equivalent routed database, not the same
  one.
- The SRAM clock pins on r22 lie 29.7 to 57.0 ps ahead of the registers' mean at SS, within the own
  check's range, because few tree nets lie within reach of each macro.
- The record store holds the block's slowest nets: on r16's sign-off parasitics 122 load pins read over
  256 ps of slew at SS and the worst 307.4 ps, 13 ps inside the limit; their routes run up to twice
  their Steiner length.
- The closure ECO repairs setup by threshold swaps only, which keep every wire. A miss that needs a
  new cell would need the block routed again: an incremental detailed route swept the whole block in
  every pass and stopped on DRT-1231 at an untouched flop's scan input (runs/r10_closure.rst), and its
  cause was not found.
- The ECO's cut relies on the candidate cells that synthesis keeps. Flattened, the netlist of commit
  13f9e6b had 108 uses of ready, two of which the script cannot mask, and needed 214 cells. The kept
  cells cost the select loop little (223.4 ps on r22 against r20's 225.6) but put every mask on the
  candidate nets, ahead of the age select: on r22 the ECO script reads the worst mask path at -50.7 ps
  before its resize loop, which spends 69 cells there, and at -2.6 ps after it, on estimated loads for
  the new nets. The loop times base nets that gain an ECO load on the base's parasitics, so it did not
  see the keep-out row flop of entry 9, whose QN gains a far AO333 (-21.8 ps once routed); the
  revision's closure stage mended that with two threshold swaps, paid for by two of the 12 threshold-only
  resizes that it may give back. Sign-off's worst path on the revision (+5.1 ps at SS) still starts at
  that flop. A base whose paths move by a few picoseconds can leave the revision negative.
- The flow bounds each clock leaf's radius (20 um), not its slew; the slew at TT is measured only on the
  routed databases, by the own clock-tree check and by sign-off (32.2 ps at worst on r22). Leaves that
  are clustered again lose the tree builder's dummy loads and may differ in load, so their skew is
  balanced no further than the tree builder's levels give.
- Signal slew is repaired on global-route estimates with a 20 ps margin; on r22 one routed net of 40
  loads (`u_window/net8815`) read 332.0 ps at SS against the 320 ps limit, which the flow did not see.
- The ECO stage keeps every clock wire of the base except those of the 23 clock nets on changed cells
  (the leaves that gain the ECO's flops, `clknet_leaf_47_clk` and `clknet_2_1__leaf_pclk`, and leaf
  nets that have no wire in the base), which the router can only route again whole. With fixed nets
  present, each pass of the detailed router sweeps the whole block.
- The intake cannot see when a store was first offered, so the stale-line hold counts the stores that
  may have been unanswered from the cycle after the previous transfer, those in S3 included. A store
  offered after an idle gap can therefore be held once without need; the cache's resend is then
  accepted.
- The bump map asks the controller for bumps at a 40 um pitch, one rail each. The same alternating
  pattern at 50 um read 2.90% and 3.11% on the placed block in OpenROAD's grid analysis, which reads
  lower than sign-off, so it would likely miss 3%.
- The wait-32 exemption and the first-cycle rule of the ECO select are deviations from the
  requirement's "over any data line", stated with their reasons in the specification (ECO revision).
- Rule 3 and the per-copy data rule with several lines in a block are checked by the testbench and the
  vector cases, but not by the Murphi models, which use one line a block.
- Control mutant 94 survives on the RTL of 22d3378 (sign-off groups, 19 of 20 caught) and cannot be
  seen at the ports: an overflowed transaction never holds an unpaired record without words
  (`loe_txn_table`, job choice). Other draws have also left #102 (the row clock gate of a free window
  entry ticks without effect) and the reset value of the stale-line hold's recent-store flags, which
  no store compares.
