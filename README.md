# Alghero-CDFE

The CDFE is the column readout digital front end of a 2,048 x 1,536 stacked
HDR image sensor. It takes eight columns per 140 MHz pixel clock from the
column ADC array, performs digital CDS, per-column offset and gain, bad-column
replacement, black-level and row-noise subtraction, in-row defect correction
and the long/short exposure merge, and sends 16-bit HDR pixels to the output
formatter. It is one flat block in IHP SG13G2 with eight single-port SRAMs,
built with OpenROAD-flow-scripts.

![Routed CDFE, coloured by unit](doc/images/cdfe_routed.png)

Routed layout of run pass-5, the closing run of revision A0: coefficient SRAMs at the west
end and delay SRAMs at the east end (grey), each pair facing a 142 um channel,
lanes 0 to 7 (oranges, pinks, olives and cyans), estimator (red), coefficient
store (blue), delay store (green), APB and pixel control (purple), capture and
stage control (brown), spare groups (black).

## Status

Revision A0 is closed but **not signed off**: its verdict is SIGNOFF OPEN,
with one open item that the block cannot meet. The closing run, pass-5 (run
record Closing run of revision A0), is `make signoff` from a
clean checkout in a build folder that started empty. It began at commit
0176d27, and the checkout was brought to commit 2b96354 before its views
stage. The commits between change no input of the layout stages, so `make`
at 2b96354 rebuilds the same A0 database, GDS and views, which are the start
of revision A1. Its sign-off passed 28 checks, the lock included, and left
DRC open on the kit's TopMetal2 density rule alone (TM2.c, at least 25% on
the block). TopMetal2 belongs to the die, so the block leaves it empty, and
signoff/pending lists the rule as a fault of the check for such a block
('tool:'). In its place stand the fill script's densities of the final GDS,
every layer a point or more inside its limits (Activ 39.89%, Metal3 37.38%
the lowest), and an empty TopMetal2.

Revision A1 has been cut from the pass-5 database (`make respin`,
`make a1-final`, `make a1-views`) and is **not signed off**. Its sign-off
proved it equivalent to the patched RTL and metal-only against A0 (`equiv`,
`frozen`), and the layer-by-layer XOR of the A0 and A1 GDS passed with only
metal, via and metal-fill layers differing. It failed the electrical check
on one pin, the status flags' reset buffer at 9 loads against 8, because the
new flag took its reset from that net. flow/respin.tcl now takes each new
load from a copy of its signal with room (commit d945a14), and A1 must be cut
and signed off again with it. DRC of A1 found TM2.c alone, as in A0, and its verdict was SIGNOFF FAIL on drc and electrical, since the pending row of A1's TM2.c came after the run had started.

The next table gives the requirements' targets against the measured figures.
Runs are named as in the Table of the CDFE implementation runs. Figures of run
pass-5 come from the build of commit 2b96354, and the RTL function figures
from the RTL frozen at commit 75f1c65.

| Target | Requirement | Measured | Source | State |
|---|---|---|---|---|
| Pixel clock, setup | 140 MHz at slow (1.08 V, 125 C), 5% OCV, 0.2 ns uncertainty | met in both modes at every corner, extracted, worst +0.480 ns (func, slow) | pass-5, `signoff` (`slack`) | met |
| Hold | met at slow, typical and fast, 50 ps uncertainty | met in both modes at every corner, worst +0.070 ns (fast) | pass-5, `signoff` (`slack`) | met |
| Throughput | 264 cycles per exposure row, sustained | 264 | bench run `workload` | met |
| Latency, ADC port to output port | at most 22 cycles, fixed | 20 on every beat of every run | all bench runs | met |
| Outline | 5:1 strip | 3,893.40 x 778.68 um, 3,031,713 um2, the locked outline | pass-5, `signoff` (`lock`, `goals`) | met |
| Starting utilization, spares included | 52% | 52.2% in the locked die, with the spares sized for the final area | pass-5, `make check-floorplan` | met |
| Spare cells | 2% of standard-cell area, every cell within 60 um of a group | 2.06% of the final standard-cell area (2.33% at placement), every one of 64,775 placed cells within 60 um, farthest 56.7 um, 320 groups, 85 flops | pass-5, `make check-final` | met on the final database |
| Layers | signals Metal1 to Metal5; grid on Metal5 and TopMetal1 | no signal wire above Metal5; grid on Metal1, Metal5 and TopMetal1; TopMetal2 left empty | pass-5 | met (sign-off `routing` and `antenna` pass) |
| Static IR drop | 2% per rail | 0.086% (1.03 mV) at 104.8 mW, fed at every TopMetal1 supply pin | pass-5, `signoff` (`ir`) | met |
| Clocks | built tree, clock-pin slew at most 150 ps at typical, port registers near the mean arrival | passes; insertion 2.479 ns (pix_clk) and 1.561 ns (apb_pclk) at slow, port-register skew 0.217 ns, clock-pin slew 81 ps at worst; every SRAM clock 0.389 to 0.428 ns ahead of its registers at slow | pass-5, `signoff` (`clocks`), `make clock-report` | met |
| Electrical | Liberty's and the SDC's slew, capacitance and fanout | every pin within its limits at every corner, in both modes | pass-5, `signoff` (`electrical`) | met |
| Cell count | about 30,000 (an estimate), gain width 10 to 14 bits chosen nearest it | width 10, the nearest: 48,436 cells synthesized without synthesis buffers (50,462 at 12 bits, 51,680 at 14); the specification's plan is corrected to this count by unit (section 13.1) | First synthesis and placement of the full CDFE, section 6, commit bf6c940, scripts/cell_count.tcl | plan corrected, above the estimate |
| Density | the kit's density rules, TopMetal2 left to the die | every filled layer a point or more inside its limits: Activ 39.89%, GatPoly 23.91%, Metal1 to Metal5 37.38 to 42.62%, TopMetal1 31.47%; TopMetal2 empty | pass-5, scripts/metal_fill.py | met but TM2.c (pending, tool row) |
| Scan | full scan, chains that never mix domains | 9 chains (8 pix_clk, 1 apb_pclk), 6,196 flops, every chain flushes on the final database | pass-5, scripts/scan_flush.sh | met |
| Function | bench, coverage, mutants | 10 runs pass on the RTL and on both netlists; 99.0% lines, 98.1% branches; mutants 29 of 30 and 16 of 20 | pass-5, `signoff` | met |
| Sign-off | SIGNOFF PASS for A0 and A1 | A0 not signed off: SIGNOFF OPEN, 28 checks passed, drc open on TM2.c alone (pending, tool row). 104.8 mW, 3.06 m of wire, 0 router violations (runs/signoff.csv). A1 not signed off: SIGNOFF FAIL on one fanout pin (9 against 8), fixed in the respin script and not yet cut again | pass-5, `signoff run --record` | open |
| Metal-only respin A1 | changes in metal and via layers only | `make respin` on the pass-5 database: the A1 logic on 35 spares, 68 nets rewired, detailed routing to 0 violations, no net over the antenna ratio; sign-off `equiv` and `frozen` pass, setup +0.481 ns, hold +0.067 ns, 16 bench runs pass on the patched RTL; GDS XOR of A0 and A1: 13 of 44 layers differ, all metal, via or metal fill; one fanout pin over its limit | pass-5, Closing run of revision A0, section 8, `make gds-xor`, `signoff` | open |

Open items beyond the table:

- TopMetal2 belongs to the die, so the block leaves it empty, and the kit's
  TM2.c density rule fails on the block alone. It stands in signoff/pending
  as a fault of the check ('tool:'), and A0 is therefore not SIGNOFF PASS.
  Pass 3, with TopMetal2 filled, passed every density rule.
- The synthesized block is 48,436 cells without synthesis buffers, against
  the requirements' estimate of about 30,000, with the function whole. The
  specification's budget now carries the measured count by unit and the
  reason for each unit over its first budget (First synthesis and placement
  of the full CDFE, section 6).
- Decaps take the place of every fill cell that no Metal1 signal shape comes
  near (161,069 in pass-5), which lifts Activ from 35.14% to 39.89%. The decap
  trial on the pass-4 layout passed LVS and found TM2.c alone in DRC.
- A1 must be cut again with the fanout change of the respin script and signed
  off. The CDFE spare cell map gives the spares of pass-5 A0 and its first A1
  cut (35 cells used, 2.01% of the standard-cell area left).
- The lanes are placed freely between the SRAM stacks rather than as ordered
  columns. Column fences were tried and cost 0.9 ns of slack and twice the
  congestion estimate (Lane column fences tried at placement, section 3).
- The design is one flat level, so no flat-timing script is needed.

## RTL freeze

The RTL is frozen as of commit 03c934d (gain width 10). The pass-2 layout was
made from commit 513a439's RTL, which differs only in the reset of the
estimator's mean register that the gate-level runs of pass 2 called for. With
this netlist and its spares, 52% starting utilization at 5:1 gives a die of
3,893.40 x 778.68 um, that is 3,031,713 um2, which is the outline for the
locked limits' goal on die_area_um2. After the freeze an RTL change needs a
reason from a report, a review finding or a failing test.

One such change followed. Pass 2's sign-off found setup -2.329 ns on the
coefficient store's 256-to-32 read multiplexer (`access_lane` to
`access_read_data`), whose gates spanned both coefficient channels. Commit
75f1c65 chooses the word in two register steps, first within each channel and
then between the channels, so an APB coefficient read is answered one
`pix_clk` cycle later, inside the wait that the APB side already holds. The
change adds 64 registers, and the same die gives 52.1% (`make
check-floorplan`).

## Use

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`): model tests, golden vectors, four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | the flow stages; each keeps its database in `build/flow/` and runs again only when the content of its inputs changes |
| `make cts`, `make route`, `make eco`, `make antenna`, `make final`, `make clock-report` | clock tree and repair, routing, the ECO on the routed block, antenna closure, fill and GDS, and the skew and insertion report |
| `make eco` | slew, capacitance, setup and hold repair on the routed block's extracted wires, in rounds until no miss is left, and the reroute of what changed |
| `make antenna` | antenna repair on the detailed wires after the ECO, diodes first and then a change of layer, until no net is over the ratio; `make final` reads its database |
| `make views` | the hand-off views in `build/views/`: GDS, LEF, Liberty and SPEF for each corner, netlist, the SDC of each mode and the pin table |
| `make signoff` | rebuilds both revisions and their views, runs the project's own checks, the whole `signoff run --record` of A0 and then of A1 (`make a1-signoff`), the GDS XOR and the spare map |
| `make check-floorplan`, `make check-final` | hold the placed database to the floorplan, spare and scan targets, and the final database to the spare share and reach over every placed cell |
| `make a1`, `make a1-bench`, `make a1-synth` | the A1 RTL, bench and model as the patches in `eco/` applied to a copy in `build/a1`, its bench runs, and its synthesis |
| `make respin`, `make a1-final`, `make a1-views`, `make a1-signoff` | revision A1 on the A0 final database (flow/respin.tcl), its fill and GDS, its hand-off views, and its checks and sign-off (`signoff/cdfe_a1.toml`) |
| `make gds-xor`, `make spare-map` | the layer-by-layer XOR of the A0 and A1 GDS, and the CDFE spare cell map in `doc/` |
| `make scan-flush`, `make reset-check` | the scan flush through every chain, and the four-state reset check |
| `make golden` | writes the golden vectors again from the reference model |

`build/` should be a link to a folder outside the checkout, for example under
`/var/cache`.

Tools needed: the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), the IHP
SG13G2 kit in `$PDK_ROOT`, Verilator 5, Icarus Verilog, KLayout, and Python
3.11 with pytest.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review table, verification and integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python reference model, its tests and the golden-vector generator |
| `tests/cases/` | test inputs written by the project (golden vectors) |
| `constraints/` | SDC by mode (`func`, `shift`) and for the flow |
| `flow/` | ORFS configuration and the floorplan, grid, scan, spare and placement scripts |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table and run records |
