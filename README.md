# Jalori-RTB

Jalori-RTB is the retrospective transmit beamformer of a 3D matrix-probe
ultrasound ASIC, hardened as one flat block in IHP SG13G2 at 100 MHz. It
captures 16 channels of 10-bit RF into eight 1024x32 two-port SRAMs, four
transmit events deep, and for every focal point that the scan sequencer
requests it sums 64 delayed, interpolated and apodized samples into one 20-bit
output, one point every 8 cycles with a fixed latency of 27 cycles. The chip
uses it four times.

![placed layout](runs/jalori_rtb_place.png)

STATUS_PLACEHOLDER

## Targets

TARGETS_PLACEHOLDER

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
