# Charadrius-LOE

Charadrius-LOE is the persistent-log write-back ordering engine of a CXL storage-class-memory
controller. It takes one 64-byte store a cycle from the write-back cache, tagged undo-log, data or
commit, holds the lines in 256-byte media blocks, coalesces stores into pending blocks, and releases
blocks to the media controller in an order that keeps every transaction recoverable: no data line
before its undo log, no commit before its transaction's lines. It is one hardened block in ASAP7 at
800 MHz with 21 SRAM macros.

![routed block](doc/layout.png)

The picture is the base revision's final database of run r21 (`scripts/layout_picture.py`, cells
only, wires not drawn): macros dark, the window red, the conflict check orange, the intake yellow,
staging blue, drain and media cyan, the transaction table violet, the record store pink, the walker
green. The northeast notch is left for the cache's tag pipeline. The ECO revision keeps the base's
placement.

## Status

Both revisions come from run r21 (runs/r21_stale_response.rst), laid out from commit 56dc9ef on
27 December: the base from placement at 07:18 (synthesis and floorplan from 06:40, unchanged since),
the ECO revision's stage on the routed base from 09:47. The commits after 56dc9ef change only
documents, run records, the picture, `signoff/pending` and `runs/signoff.csv`.

- **Base revision (`charadrius_loe`): SIGNOFF OPEN, 27 checks passed; clocks open.** Clock slew at TT is the one item open, in
  `signoff/pending`: 82.1 ps against 60 ps on 29 of 13,733 clock pins, worst on a leaf of window
  entry 18's fields-clock tree (SS and FF pass). Setup +7.8 ps at SS (-24.0 ps before the
  closure ECO's 17 threshold swaps), hold +6.7 ps at FF, IR drop 2.15% (VDD, 15.1 mV) and 1.85% (VSS, 12.9 mV). Every own check passes
  (select loop 213.4 ps against the 150 ps reserve).
- **ECO revision (`charadrius_loe_eco`, `CTRL.LOG_FIRST`): SIGNOFF OPEN, 28 checks passed; clocks open.** The same clock-slew item is
  open (81.9 ps on 29 of 13,736 pins), since the revision keeps the base's tree. The ECO stage on r21's
  routed base: 32 masks, 131 cells added and 69 resized, 200 of 200; 2,177 of 2,177 clock wires kept;
  frozen 10 of 10 and equiv 6 of 6. Setup +4.9 ps at SS, hold +6.7 ps at FF.
- What the run changed: the stale-line hold counts the store in S3, since a cache may form its offer
  at the edge that begins the cycle, before it sees that cycle's response (specification, Coalescing
  and holds), and each entry's candidate is a cell that synthesis keeps (`loe_candidate`), so that the
  functional ECO masks one net an entry and fits its cell budget (specification, ECO revision, Cells).
- Views: `make views` and `make eco-views` wrote both revisions' views from r21's databases (11:18 to
  11:22, one corner a session): GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF of each corner
  and SDC of each mode. They come from databases with the clock-slew item open.
- `.ci/run` passed from a clean clone of commit b24788c with an empty HOME and a bare PATH in 1,412 s, beside
  a sign-off run, which is over the 20 minutes that CI is given; from 56dc9ef it took 1,080 s beside the
  base's final stages, and from 13f9e6b 959 s.

## Targets and results

Both revisions from run r21, laid out from commit 56dc9ef; r20's figures (commit d62a60a) are in
brackets. Bold marks a miss.

| target | specification | base revision | ECO revision | source |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | 800 MHz | setup slack +7.8 ps at SS in func, extracted, `u_apb_regs.u_flush_delay_sync.q[1]$_SDFF_PN0_/QN` to `u_media/g_queue[9].tag_q[19]$_DFF_P_/D` (-24.0 ps before the closure ECO's 17 threshold swaps; r20 +25.0) | +4.9 ps at SS in func, `u_intake/keepout_row[9]$_SDFF_PN0_/QN` to `u_txn_table/slot_unpaired[11][27]$_DFFE_PP_/D` (r20 +0.7) | `signoff` slack |
| hold at FF, 8 ps uncertainty | met | +6.7 ps at FF, +33.6 ps at SS (r20 +3.8) | +6.7 ps at FF, +33.4 ps at SS (r20 +4.1) | `signoff` slack |
| scan shift at 100 MHz | met | setup +675.6 ps at SS in shift; hold as in func | setup +676.0 ps at SS in shift; hold as in func | `signoff` slack |
| sustained intake | 51.2 GB/s | 51.20 GB/s | 51.20 GB/s | bench `test=workload` under `signoff` |
| sustained media writes | 51.2 GB/s | 51.20 GB/s | 51.20 GB/s | bench `test=workload` under `signoff` |
| data line after its log line | next cycle | 81 data grants the cycle after their log in the workload | grants equal to the model's in 11 of 11 cases, the base cases among them | `make trace`, `make eco-trace` |
| response to an uncontended store | at most 4 cycles | 3 cycles | 3 cycles | bench, all runs |
| ECO size | at most 200 cells added, moved or resized; about 110 gates and three flops | none | 131 added (3 flops, 32 masks, 1 hold buffer, 95 other cells) and 69 resized, 38 of which the legalizer also moved: 200 (r20 197 and 3) | ECO script report, `signoff` frozen |
| ECO equivalence | ECO netlist equal to the changed RTL | none | 592 of 592 outputs proved equal to the netlist synthesized from the changed RTL; 13736 of 13736 registers' next states proved equal to the netlist synthesized from the changed RTL | `signoff` equiv |
| window depth | 32 to 64, nearest 50,000 placed cells | 32, the smallest legal depth (70,093 synthesized cells; 82,122 at 48 in r01) | 32 | r01, r02, `signoff` size |
| placed standard cells | about 50,000 estimated; planned 66,712 synthesized at 32 entries (specification, Flops and cells), since the flops of the specified fields alone are 14,140 | 78,772 without fill (r20 75,515) | 78,903 | `signoff` placement |
| SLVT share of cells | at most 28% | 11.5% of 78,772 | not measured by an own check | `make check-final` |
| starting utilization | 48% | 49.2% of the L core from synthesized area | the base's floorplan | floorplan, `make check-final` |
| signal layers | M1 to M7, M8 and M9 power | signals M2 to M7, nothing routed on M8 or M9 | the same | `make check-final`, `signoff` routing |
| scan | full scan, 15 chains on clk, 1 on pclk | 912 to 913 flops a chain on clk, 47 on pclk; all 16 shift on the final netlist | 16 chains of 13,732 flops, all shift | `make check-final`, `make scan-shift` |
| static IR drop per rail, macros at 6 mW | 3% | 2.15% (VDD, 15.1 mV) and 1.85% (VSS, 12.9 mV) at 234.4 mW (TT, workload run), each rail fed from its own bumps at 40 um | 2.15% (VDD, 15.1 mV) and 1.85% (VSS, 12.9 mV) | `signoff` ir |
| DRC and LVS | clean | drc and lvs pass | drc and lvs pass | `signoff` drc, lvs |
| clock tree | skew 150 ps SS, 100 ps FF; insertion 600 ps SS, 400 ps FF | skew 99.6 ps SS and 76.3 ps FF, insertion at most 339.1 ps SS; SRAM clock pins -59.6 to -32.9 ps (SS) and -40.5 to -14.7 ps (FF) from the registers' mean, within the own check's ranges of -110 to +30 and -80 to +20 | the base's tree and its 2,177 clock wires, but for the 23 clock nets on changed cells: skew 101.1 ps SS and 77.2 ps FF, SRAM clock pins -60.1 to -32.8 ps (SS) and -40.8 to -14.6 ps (FF) | `make clock-tree`, `make eco-clock-tree`, `signoff` frozen |
| select loop reserve for the ECO | 150 ps | 213.4 ps at SS on sign-off's parasitics (r20 225.6) | the loop with the ECO's masks: not measured alone; sign-off's worst path at SS (+4.9 ps) runs outside the masks, from `u_intake/keepout_row[9]$_SDFF_PN0_/QN` to `u_txn_table/slot_unpaired[11][27]$_DFFE_PP_/D` | `make select-loop`, `signoff` slack |
| function | bench on RTL and netlists, coverage, mutants | 16 of 16 bench items, 24 of 24 gate-simulation items on the synthesized and final netlists; coverage 100% of lines and 98.9% of branches; mutants 100% over all modules and 95% in control logic | 16 of 16 bench items, 24 of 24 gate-simulation items on the synthesized and final netlists; coverage 100% of lines and 98.9% of branches; mutants 100% over all modules and 90% in control logic | `signoff` bench, gatesim, coverage, mutants |

## Own checks

These run in `make signoff` after the flow, and each was seen to fail on a bad input. Results are on
r21's final databases, after the closure ECO, where every one passes.

| command | checks | result on r21 | seen to fail on |
|---|---|---|---|
| `make scan-shift` | a pseudo-random sequence through every chain of `build/flow/final.v` in Verilator, delayed by the traced flop count with the traced polarity | 16 of 16 chains pass (13,729 scan flops); on the ECO netlist 16 of 16 (13,732 scan flops) | `make scan-shift-broken`: one scan enable on chain 3 tied low fails chain 3 alone |
| `make xcheck` | four-state Icarus run of the RTL: no control output unknown after either reset, alone or together | pass | `make xcheck-broken`: five copies each without one control reset |
| `make clock-tree` | skew and insertion delay at the registers, and the SRAM clock pins' offset from the registers' mean, one corner a session | pass: skew 99.6 ps (SS) and 76.3 ps (FF), insertion at most 339.1 ps (SS), SRAM clock pins -59.6 to -32.9 ps (SS) and -40.5 to -14.7 ps (FF) from the registers' mean, against limits of 150 and 100 ps, 600 and 400 ps, and -110 to +30 and -80 to +20 ps; on the ECO revision (`make eco-clock-tree`) skew 101.1 and 77.2 ps, SRAM pins -60.1 to -32.8 and -40.8 to -14.6 ps | `make clock-tree-broken`: the placed database, which has no tree |
| `make check-final` | floorplan, keep-outs, pin sides, macro orientation, chains, routing layers and SLVT share on the final database | pass: 11.5% SLVT of 78,772 cells, chains of 912 to 913 flops on `clk` and 47 on `pclk` | a macro turned R90 in a DEF; `make check-floorplan-broken` on the placed database |
| `make power-sources` | the committed feed points equal those generated from the grid and the bump map | pass: 280 points a rail, 15 VDD and 14 VSS bumps | `make power-sources-broken`: the map with the rails swapped |
| `make select-loop` | the select loop's slack at SS on sign-off's parasitics against the 150 ps that the specification keeps for the ECO | pass: 213.4 ps (r20 225.6) | `make select-loop-broken`: the period cut to 1000 ps (-36.6 ps) |
| `make trace` | window grants against the reference model in every vector case | 8 of 8 | `make trace-broken`: the workload grants with the first one a cycle late |
| `make eco-trace` | window grants of the patched RTL against the reference model in the base and ECO vector cases, and a grant with every drain push | 11 of 11 | `make eco-trace-broken`: the `eco_log_first` grants with the first one a cycle late |

`.ci/run` passed from a clean clone of commit b24788c in 1,412 s on 8 threads beside a sign-off run
(over the 20 minutes given to CI; 1,080 s from 56dc9ef beside the base's final stages), with an empty
HOME and a bare PATH (`/usr/local/bin:/usr/bin:/bin`). It installs
Verilator, Icarus and pytest from apt where the machine lacks them.

On r21, on 8 threads: synthesis 2 minutes, placement 12, clock tree 8, global route 25, detailed
route 1 h 32 min (the router 1 h 28 min, 37.1 GB, 0 violations), final stage 3, sign-off extraction,
closure ECO and the second final stage 9; from placement to the base's GDS 2 h 29 min. The ECO revision's stage took 1 h 14 min (its router 1 h 4 min, 40.8 GB), its final stage 3 minutes. The two sign-off runs took about 28 minutes each at `-j 7`, side by side.
`make base-signoff`, `make eco-signoff` and `make signoff` run every part even when one before fails,
and fail at the end naming each failed part. The clock tree and the stages after it do not repeat bit
for bit (runs/r18_clean_rebuild.rst, runs/r19_clean_release.rst).

## Releases

| release | commit, tag | run record | base revision | ECO revision |
|---|---|---|---|---|
| 1.0 | 83bbde0, `v1.0` | runs/r13_release.rst | SIGNOFF PASS; clock-tree and select-loop own checks fail | not signed off (setup -64.7 ps) |
| 1.1 | 7a50c91, `v1.1` | runs/r16_slew_grid.rst | SIGNOFF PASS, every own check passes | not signed off (setup -33.0 ps) |
| 1.2 | b3c48b5, `v1.2` | runs/r19_clean_release.rst | SIGNOFF PASS, `--release` passes | SIGNOFF PASS, `--release` passes |

Runs r20 (runs/r20_mends_relayout.rst, head d62a60a) and r21 are not tagged. Each release's views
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
| `make scan-shift`, `make xcheck`, `make clock-tree`, `make check-final`, `make power-sources` | own checks: scan shift through every chain of the final netlist, four-state reset check in Icarus, skew and insertion delay, floorplan and threshold targets on the final database, feed points against the grid; each has a `-broken` twin that must fail, where one applies |
| `make signoff` | both revisions: the base flow to GDS with its closure ECO, the trace, the own checks and its `signoff` run (`make base-signoff`), then the ECO revision's script, trace, bench twin, scan shift and `signoff` run (`make eco-signoff`), and the views of both |
| `make eco-source`, `make eco-trace`, `make eco-bench-broken`, `make eco-function`, `make eco_revision`, `make eco-views` | the ECO revision: the patch in `eco/` applied to copies of `rtl/` and `tb/`, its trace against the model, its bench runs seen to fail on the base RTL, its function checks, its script on the base routed database, its views |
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

Open: clock slew at TT on both revisions (signoff/pending), so neither revision of r21 is signed off;
release 1.2's revisions (r19) and r20's are the last ones signed off. `make signoff` did not run as one command in r21: the base's own checks ran beside
the ECO stage and the sign-off runs were started by hand after it, with `--record` (the record gives
the order). A plain run of the base then judged record against r21's rows (SIGNOFF OPEN, 28 passed,
record 17 of 17); the ECO revision had no plain run. `signoff run --release` was not run on r21, and no
release is tagged from it.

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
- The SRAM clock pins on r21 lie 32.9 to 59.6 ps ahead of the registers' mean at SS, within the own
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
  cells cost the select loop little (213.4 ps against r20's 225.6) but put every mask on the
  candidate nets, ahead of the age select: the ECO script reads the worst mask path at -47.8 ps before its resize loop, which spends 69 cells there, and at +8.7 ps after it. Sign-off's worst path on the revision (+4.9 ps at SS) runs outside the masks, from the intake's keep-out row to the transaction table. A base whose paths move by a few picoseconds can leave the revision negative.
- The ECO stage keeps every clock wire of the base except those of the 23 clock nets on changed cells
  (the leaves that gain the ECO's flops, `clknet_leaf_47_clk` and `clknet_2_1__leaf_pclk`, and leaf
  nets that have no wire in the base), which the router can only route again whole. With fixed nets
  present, each pass of the detailed router sweeps the whole block.
- Clock slew at TT on r21's base tree misses on 29 pins (82.1 ps against 60 ps, worst at entry 18's
  fields clock); the own clock-tree check measures skew and insertion only, and did not see it.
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
