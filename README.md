# Jalori-RTB

Jalori-RTB is the retrospective transmit beamformer of a 3D matrix-probe
ultrasound ASIC, hardened as one flat block in IHP SG13G2 at 100 MHz. It
captures 16 channels of 10-bit RF into eight 1024x32 two-port SRAMs, four
transmit events deep, and for every focal point that the scan sequencer
requests it sums 64 delayed, interpolated and apodized samples into one 20-bit
output, one point every 8 cycles with a fixed latency of 27 cycles. The chip
uses it four times.

![placed layout](runs/jalori_rtb_place.png)

The RTL is complete at full size and its testbench passes. The block is
placed with its designed floorplan, scan chains and clock tuning, and is being
taken through detailed routing; it is **not signed off**. What is closed and
what is open is listed below the targets. The figures come from commit
d96a79e unless a line says otherwise.

## Targets

| target (specification) | measured | run |
|---|---|---|
| one point every 8 cycles (12.5 M points/s) | 8 cycles (`bench_cycles_per_point`) | bench, workload run |
| fixed latency, at most 30 cycles | 27 cycles for every point, every run | bench, all runs |
| about 33,000 cells at synthesis | 35,138 logic cells (43,677 with buffers), DISTANCE_UNITS 3 | r01, r03 |
| setup at the slow corner, 0.3 ns uncertainty, 5% OCV | +0.067 ns after global routing (flow estimate, not sign-off) | r05 |
| hold at the fast corner, 0.05 ns uncertainty | +0.051 ns after global routing (flow estimate) | r05 |
| port budgets (ADC 4.0, sequencer 4.5, uplink 5.0, AXI 8.0 ns) | in the SDC; `signoff --early` passes sdc, constrained and exceptions | CI |
| outline 1.6:1, long side south, 53% utilization | 2,998.08 x 1,867.32 um (1.6056:1), 52.5% placed | r03, check_floorplan |
| signals on Metal1 to Metal5 | Metal2 to Metal5 routed, Metal1 in cells | r05 |
| grid on Metal5, TopMetal1, TopMetal2 | built; static IR drop not yet measured | r05 |
| no data-path register drives more than 16 sinks | worst 16 after the clock tree (own check) | r05 |
| SRAM clock about 0.5 ns ahead of its registers | 0.31 to 0.43 ns at the slow corner | r05 |
| core_clk and cfg_clk trees within 100 ps | 0.162 ns apart at slow, 0.003 ns at fast | r05 |
| testbench coverage 90% of lines and branches | passed | `signoff --only coverage` |
| mutants caught (26 of 30, 14 of 20 in control) | passed; one survivor (a counter's bit 12) | CI |

Closed: the specification, interface and review table; the full RTL; the
testbench and reference model; the constraints for both modes; the floorplan,
grid, scan and placement with their CI checks.

Open (see `signoff/pending` for the figures): detailed routing, GDS and the
whole `signoff` run with DRC, LVS, IR drop and sign-off timing; the balance of
the two clock trees at the slow corner; the hand-off views.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `jalori_rtb` |
| `tb/` | the self-checking top-level testbench (eight runs) |
| `model/` | the bit-exact reference model (Python) |
| `tests/` | test inputs the project writes (`cases/`) and the scan-shift bench |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's SDC |
| `flow/` | OpenROAD-flow-scripts configuration, hooks, floorplan generator |
| `scripts/` | the project's own checks and their make targets |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs, a record of each run that decided something, layout pictures |

## Tools

The build needs the machine's `signoff` command (the project's sign-off:
only `SIGNOFF PASS` from it counts as signed off), OpenROAD-flow-scripts with
OpenROAD and Yosys (`read_slang`), Verilator, Icarus Verilog, KLayout, Python
3.11 and the IHP SG13G2 kit at `$PDK_ROOT`.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses, then `make ci` |
| `make ci` | model self-test, `signoff` on lock, design, bench and mutants, the flow through global placement with its checks, the floorplan and scan check, and `signoff --early` on the placed database |
| `make bench` | the testbench through `signoff` |
| `make place` | synthesis, floorplan, scan replacement, power grid and global placement |
| `make gds` | the flow to GDS |
| `make own-checks` | the project's own checks on the latest database |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off |
