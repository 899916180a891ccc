# Alghero-CDFE

The CDFE is the column readout digital front end of a 2,048 x 1,536 stacked
HDR image sensor. It takes eight columns per 140 MHz pixel clock from the
column ADC array, performs digital CDS, per-column offset and gain, bad-column
replacement, black-level and row-noise subtraction, in-row defect correction
and the long/short exposure merge, and sends 16-bit HDR pixels to the output
formatter. It is one flat block in IHP SG13G2 with eight single-port SRAMs,
built with OpenROAD-flow-scripts.

![Routed CDFE, coloured by unit](doc/images/cdfe_routed.png)

Routed layout of pass 4 (runs/fourth_pass.rst): coefficient SRAMs at the west
end and delay SRAMs at the east end (grey), each pair facing a 142 um channel,
lanes 0 to 7 (oranges, pinks, olives and cyans), estimator (red), coefficient
store (blue), delay store (green), APB and pixel control (purple), capture and
stage control (brown), spare groups (black).

## Status

The design is **not signed off**. RTL is frozen (section below). Pass 4 is
`make signoff` from a clean checkout (runs/fourth_pass.rst): synthesis to
detailed routing in a build folder that started empty at commit 4a03d69,
then the ECO in rounds, the antenna closure, fill and GDS, the hand-off views,
the project's own checks and the whole `signoff run --record`, at commit
0a3ee47. The commits between the two change no input of the stages up to
routing.
Its routed database is byte for byte that of pass 3. Its verdict was SIGNOFF
FAIL with 26 checks passed. Every electrical pin passed at every corner, and
the check failed only because signoff/pending still held the electrical row
of pass 3, which has been taken out since; `signoff run --only electrical`
on the same build with the new list passed (19 of 19 items). DRC is open on one marker, the
kit's TopMetal2 density rule, which the block cannot meet since TopMetal2
belongs to the die (signoff/pending, a 'tool:' row). The cell estimate stays
missed.

The next table gives the requirements' targets against the measured figures.
Runs are named as in runs/runs.rst, and the RTL function figures come from
commit 75f1c65.

| Target | Requirement | Measured | Source | State |
|---|---|---|---|---|
| Pixel clock, setup | 140 MHz at slow (1.08 V, 125 C), 5% OCV, 0.2 ns uncertainty | met in both modes at every corner, extracted, worst +0.400 ns (func, slow) | pass-4, `signoff` (`slack`) | met |
| Hold | met at slow, typical and fast, 50 ps uncertainty | met in both modes at every corner, worst +0.073 ns (fast) | pass-4, `signoff` (`slack`) | met |
| Throughput | 264 cycles per exposure row, sustained | 264 | bench run `workload` | met |
| Latency, ADC port to output port | at most 22 cycles, fixed | 20 on every beat of every run | all bench runs | met |
| Outline | 5:1 strip | 3,893.40 x 778.68 um | pass-4 | met |
| Starting utilization, spares included | 52% | 52.1% | pass-4, `make check-floorplan` | met |
| Spare cells | 2% of standard-cell area, every cell within 60 um of a group | 1.98%, farthest cell 56.9 um, 319 groups, 41 flops | pass-4, `make check-floorplan` | met at placement |
| Layers | signals Metal1 to Metal5; grid on Metal5 and TopMetal1 | no signal wire above Metal5; grid on Metal1, Metal5 and TopMetal1; TopMetal2 left empty | pass-4 | met (sign-off `routing` and `antenna` pass) |
| Static IR drop | 2% per rail | passes, fed at every TopMetal1 supply pin | pass-4, `signoff` (`ir`) | met |
| Clocks | built tree, clock-pin slew at most 150 ps at typical, port registers near the mean arrival | passes; port registers within 0.194 ns (pix_clk) and 0.266 ns (apb_pclk) of their mean at slow, every SRAM clock 0.35 to 0.45 ns ahead of its registers | pass-4, `signoff` (`clocks`), `make clock-report` | met |
| Electrical | Liberty's and the SDC's slew, capacitance and fanout | every pin within its limits at every corner, in both modes | pass-4, `signoff` (`electrical`) | met |
| Cell count | about 30,000 (an estimate), gain width 10 to 14 bits chosen nearest it | width 10, the nearest: 48,436 cells synthesized without synthesis buffers (50,462 at 12 bits, 51,680 at 14); the specification's plan is corrected to this count by unit (section 13.1) | runs/trial_netlist.rst section 6, commit bf6c940, scripts/cell_count.tcl | plan corrected, above the estimate |
| Scan | full scan, chains that never mix domains | 9 chains (8 pix_clk, 1 apb_pclk), 6,196 flops, every chain flushes on the final database | pass-4, scripts/scan_flush.sh | met |
| Function | bench, coverage, mutants | 10 runs pass on the RTL and on both netlists; 99.0% lines, 98.1% branches; mutants 29 of 30 and 16 of 20 | pass-4, `signoff` | met |
| Sign-off | SIGNOFF PASS for A0 and A1 | A0 not signed off: SIGNOFF FAIL, 26 checks passed; electrical failed only for a stale pending row; drc open on TM2.c alone (pending, tool row). 102.7 mW, 3.04 m of wire, 0 router violations (runs/signoff.csv) | pass-4, `signoff run --record` | open |
| Metal-only respin A1 | changes in metal and via layers only | dry run on the pass-4 database: the A1 logic on 35 spares, 68 nets rewired, detailed routing to 0 violations, 2 antenna nets repaired by a change of layer to none, setup +0.630 ns and hold +0.080 ns, metal-only by scripts/respin_check.tcl, proof of 238,592 checks with 0 misses; not yet through sign-off, no GDS XOR | runs/fourth_pass.rst, section 5 | open |

Open items beyond the table:

- TopMetal2 belongs to the die, so the block leaves it empty, and the kit's
  TM2.c density rule fails on the block alone. It stands in signoff/pending
  as a fault of the check ('tool:'); pass 3, with TopMetal2 filled, passed
  every density rule.
- The synthesized block is 48,436 cells without synthesis buffers, against
  the requirements' estimate of about 30,000, with the function whole. The
  specification's budget now carries the measured count by unit and the
  reason for each unit over its first budget (runs/trial_netlist.rst,
  section 6).
- The Activ density has 0.14% to spare after the tiled fill.
- A1 has not been through the sign-off command, and the layer-by-layer GDS
  XOR of A0 and A1 has not been made.
- The lanes are placed freely between the SRAM stacks rather than as ordered
  columns. Column fences were tried and cost 0.9 ns of slack and twice the
  congestion estimate (runs/fences.rst).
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
| `make signoff` | rebuilds the layout and the views, runs the project's own checks and the whole `signoff run` with `--record`; from a clean checkout it takes about 5 hours on 8 flow threads (pass 4, runs/fourth_pass.rst) |
| `make check-floorplan` | holds the placed database to the floorplan, spare and scan targets |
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
