# MDET

MDET is the four-stream MIMO detector and channel tracker of an 802.11ah (Wi-Fi HaLow) access-point baseband. It estimates each tone's 4x4 channel from the D-LTFs, builds an MMSE filter per tone by LDL factorization, equalizes every data tone into four streams with per-stream gains, and tracks the channel through the packet. It is built in IHP SG13G2 at 120 MHz, with about 31,000 cells and twelve SRAMs, hardened flat.

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. This section is replaced as results come in.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 120 MHz | not measured yet | |
| Cycles per tone, sustained | at most 19 | not measured yet | |
| Latency, filters ready, buffer empty | at most 13 cycles | not measured yet | |
| Filters ready after the last D-LTF | at most 9,600 cycles | not measured yet | |
| Cells | about 31,000 | not measured yet | |
| Utilization at the floorplan | 48% | not measured yet | |
| Static IR drop | within 3% per rail | not measured yet | |

## Tools

The project needs these installed tools: `signoff` (the sign-off command, which judges every result), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks, flow through global placement, early sign-off, floorplan targets |
| `python3 model/gen_cases.py` | writes the testbench cases into tests/cases from the reference model |
| `python3 model/study.py` | the fixed-point study |

Build results go under `build/`, which may be a link to a cache folder.
