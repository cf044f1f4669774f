# Charadrius-LOE

Charadrius-LOE is the persistent-log write-back ordering engine of a CXL storage-class-memory
controller. It takes one 64-byte store a cycle from the write-back cache, tagged undo-log, data or
commit, holds the lines in 256-byte media blocks, coalesces stores into pending blocks, and releases
blocks to the media controller in an order that keeps every transaction recoverable: no data line
before its undo log, no commit before its transaction's lines. It is one hardened block in ASAP7 at
800 MHz with 21 SRAM macros.

![placed block](doc/layout.png)

The picture is the placed database of run r03 (`scripts/layout_picture.py`): macros dark, the window
red, the conflict check orange, the intake yellow, staging blue, drain and media cyan, the
transaction table violet, the record store pink, the walker green. The northeast notch is left for
the cache's tag pipeline.

**Status: not signed off.** The design is placed and has a clock tree; detailed routing and GDS are
not finished, so no whole `signoff` run has been made. The table says which figure comes from which run.

## Targets and results

| target | specification | result | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | 800 MHz | setup WNS +4.9 ps after placement (r06, commit 39d3986; -11.9 ps in r03); -3.1 ps after the clock tree and -34.7 ps on global routes (r04, r05, placement of r03); not detail-routed | runs/index.rst |
| hold at FF, 8 ps uncertainty | met | +5.8 ps after the clock tree; -53.4 ps on global routes | r04 and r05, commit 39d3986 |
| sustained intake | 51.2 GB/s | 51.20 GB/s | bench `test=workload`, commit aab6158 |
| sustained media writes | 51.2 GB/s | 51.20 GB/s | bench `test=workload`, commit aab6158 |
| data line after its log line | next cycle | 81 data grants the cycle after their log in the workload | `make trace`, commit aab6158 |
| response to an uncontended store | at most 4 cycles | 3 cycles | bench, all runs |
| window depth | 32 to 64, nearest 50,000 placed cells | 32 (66,712 synthesized cells; 82,122 at 48) | r01, r02 |
| placed standard cells | about 50,000 | 67,473 without taps and macros | r03 |
| SLVT share of cells | at most 28% | 11.6% | `make check-floorplan`, r03 |
| starting utilization | 48% | 48.5% of the L core | r03 floorplan |
| signal layers | M1 to M7, M8 and M9 power | signals M2 to M7, straps on M8 and M9 | `make check-floorplan`, r03 |
| scan | full scan, 15 chains on clk, 1 on pclk | 895 to 896 flops a chain on clk, 47 on pclk | r03 |
| static IR drop per rail | 3% | not run | |
| function | bench on RTL, coverage, mutants | 12 of 12 runs pass; coverage 100% of lines and 98.9% of branches (commit aab6158); mutants 30 of 30 over all modules and 18 of 20 in control logic | `make mutants` in the landing checks, commit 606691a |

## Using the repository

The tools the project needs: the `signoff` command (the project's sign-off, version 1.6d),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator 5, Python 3.11 with
pytest, KLayout's Python module, and the Debian package `rumur` for `make model`. The ASAP7 views
are read from the flow's platform folder and never copied here.

| command | what it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` calls them: model tests, `signoff run --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make trace` | compares the RTL's window grants with the model's in every vector case |
| `make model` | runs the two Murphi models (outside CI, about 2 minutes) |
| `make place`, `make cts`, `make groute`, `make droute`, `make eco`, `make final` | the flow, stage by stage, under `build/flow/`; a stage runs again only when its inputs' content changes, and `make stage-only-NAME` reruns one stage from the database that the stage before it saved |
| `make views` | hand-off views of the final database under `build/flow/views/`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC |
| `make scan-shift`, `make xcheck`, `make clock-tree`, `make check-final`, `make power-sources` | own checks: scan shift through every chain of the final netlist, four-state reset check in Icarus, skew and insertion delay, floorplan and threshold targets on the final database, feed points against the grid; each has a `-broken` twin that must fail, where one applies |
| `make signoff` | every stage to GDS, the trace, the own checks and the whole `signoff` run |

`build/` should be a link to a folder outside the checkout, for example under `/var/cache`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `charadrius_loe` |
| `sram/` | simulation models of the two SRAM macros |
| `tb/` | the self-checking testbench (`loe_tb`), the grant trace harness, and a clock-gate model for own simulations |
| `model/` | the Python reference model, the vector generator and its cache agent, and the Murphi models |
| `tests/` | model tests and the generated vectors (`tests/cases/`, written by `model/gen_vectors.py`) |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | synthesis settings and the Tcl stages from floorplan to GDS |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | the project's own checks, the grant trace and the layout picture |
| `doc/` | specification, interface, integration notes and the plan's review |
| `runs/` | the table of flow runs and their records |

## Closed and open

Closed: the specification and interface, the integration notes, the plan's review table, the
reference model and its vectors, the full RTL at 32 entries, the testbench with twelve runs passing
under `signoff`, coverage, the grant trace, the Murphi models, constraints for both modes, and the
flow through placement with timing within 5% of the period.

Open: timing on global routes, detailed routing, GDS, power and IR drop, the scan-shift and
four-state simulations, and the whole sign-off run. Two control mutants
survive and cannot be seen at the ports: an overflowed transaction never holds an unpaired record
without words (`loe_txn_table`, job choice), and the row clock gate of a free window entry may tick
without effect (`loe_window`, entry 3).

Known weaknesses, found by the checks or by reasoning, and not yet closed:

- The reference model keeps a one-row write-back buffer in the row cache that the RTL does not have.
  The two give the same cycles at the ports because a new miss can only start after the store that
  missed has left S1, and every vector case agrees, but the buffer's reinstall path is never reached.
- The testbench checks the exact three-cycle response only where the ports prove that no stall was
  possible, and checks rule 3 by block and line write order rather than by tracking block copies.
- The window's placement region is a seed for the global placer, not a fence. About half of the
  window, lookup and intake control cells end inside its 75 um square.
- Rule 3 and the per-copy data rule with several lines in a block are checked by the testbench and the
  vector cases, but not by the Murphi models, which use one line a block.

