# Melodica-NR

Melodica-NR is a wavelet-domain neural denoiser for the 12-bit luma stream of a camera ISP, built in
ASAP7 at 1.06 GHz (0.943 ns). It takes one pixel per cycle on AXI4-Stream, for rows up to 3840 wide
at least 4,000 cycles apart, and sends the denoised row one pixel per cycle. The top level
`melodica_nr` splits each row into four 960-pixel stripes with 16-pixel aprons and holds four
hardened copies of the partition `stripe_denoiser`. Each partition runs a two-level reversible 5/3
lifting transform, shrinks every detail coefficient with a small network (3x3 int8 window and noise
level, eight ReLU hidden channels, one gain), and rebuilds its stripe. Registers are 32-bit
AXI4-Lite on a half-rate clock. There are 72 SRAM macros: 17 in each partition and four row
buffers at the top.

![Placed top level melodica_nr with its four partitions and the row buffers in the spine, run top-place-4](runs/melodica_nr_place.png)

The design is **not signed off**. Both levels are synthesized at full size and placed on their
designed floorplans; clock trees, routing, GDS and the full sign-off run are the next stage. The
[specification](doc/specification.rst), the [interface](doc/interface.rst), the
[partition's storage and schedule](doc/partition.rst), the [design review](doc/design_review.rst)
and the [integration notes](doc/integration.rst) are in `doc/`. The runs are recorded in
[runs/](runs/runs.rst).

## Targets and results

Figures come from commit 532ac50 (the CI run of `make ci` and the placement stripe-place-12) and
commit 1d01d42 (the placement top-place-4), as the [run table](runs/runs.rst) records. Placement timing is at the SS corner (0.63 V, 100 C) with 5%
derates and uncertainty, ideal clocks, scan flops swapped in and stitched.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Input throughput | 1 pixel a cycle | 1.0 | bench `+test=workload` | met |
| Output throughput | 1 pixel a cycle | 1.0 | bench `+test=workload` | met |
| Latency | at most 20 input-row times | 14.98 | bench `+test=workload` | met |
| Partition setup at placement | within about 5% of 0.943 ns | WNS -20.1 ps, TNS -169.6 ps | stripe-place-12 | met at placement |
| Top setup at placement | within about 5% of 0.943 ns | -207.7 ps on the top's own paths (`s_axis_tvalid` to the ready register); the partition's pre-tree model gives -5,882.0 ps on paths into it | top-place-4 | open |
| Setup and hold, every mode, SS and FF, extracted | slack at least 0 | not run | | open |
| Partition cells | about 26,000 (estimate) | 37,193 logic cells synthesized, 39,391 placed | stripe-place-12 | over the estimate, reported as is |
| Top cells | about 15,000 (estimate) | 10,931 logic cells synthesized, 14,130 placed | top-place-4 | |
| SRAM macros | 72 | 72 (4 x 17 + 4) | synthesis | met |
| Partition utilization | 54% | 54% | stripe-place-12 | met |
| Scan chains | at most 500 flops, within 5% | 20 x 455-456 a partition, 6 x 459-460 at the top | stripe-place-12, top-place-4 | met |
| SLVT share | at most 28% of cells | 0% | synthesis | met |
| clk insertion and skew | 600 ps, 100 ps | not run (no clock tree) | | open |
| Static IR, both workloads | 3% at 1.25 x power | not run | | open |
| Idle standard-cell power | at most 15% of full load | not run | | open |
| Scan shift through every chain | every chain passes | 20 of 20 partition chains | `make LEVEL=stripe_denoiser shift` on stripe-place-12 | met at placement |
| Mutants | 26 of 30, and 14 of 20 in control | 24 of 30, 15 of 20 | CI | open |
| Bench run time | all runs under 40 s | 47 to 72 s alone, 65 s under the CI load | CI | open |
| Sign-off | SIGNOFF PASS at both levels | PARTIAL (`--only lock,design,bench,mutants` and `--early`) | CI | open |

Open items stand in `signoff/pending` with their figures. The storage of the partition closes with
its sixteen 256x64 macros only if a frame of height H is followed by (4 - H mod 4) mod 4 flush slots;
the row scheduler inserts them, which costs up to three row times at a frame change for heights that
are not a multiple of four (the partition's storage and schedule document derives it).

`HIDDEN_CHANNELS` stays at 8. At 6 the partition synthesizes to 39,020 cells against 39,291 at 8,
0.7% fewer, because both use 11 x ceil(H / 4) = 22 multiply lanes; 9 and 10 need 33 lanes. The count
over the estimate lies in the schedule's and the engine's pipeline registers, not in the network's
width. The RTL is not frozen yet.

## Building

You need the tools installed on the build machine: Yosys with `read_slang`, OpenROAD, Verilator
5, Icarus Verilog, Python 3 with numpy, GNU make, ImageMagick, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME` (default `/opt/orfs/flow`), and the `signoff` command, which
is the project's sign-off tool.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, also run by `.ci/run` (the test command) |
| `make bench` | the top-level bench, every run, in Verilator |
| `make LEVEL=stripe_denoiser place` | synthesis, floorplan, power grid, scan and placement of the partition |
| `make LEVEL=stripe_denoiser abstract` | the partition's LEF and timing models for the top |
| `make LEVEL=melodica_nr place` | the same for the top, on the partition's views |
| `make LEVEL=... check` | the floorplan and scan check of a placed level |
| `make LEVEL=... shift` | the scan shift simulation through every chain of a placed level |
| `make LEVEL=... picture` | the layout picture in `runs/` |
| `make LEVEL=melodica_nr top_paths` | the top's own paths, without the partitions' pre-tree timing models |
| `make signoff` | rebuilds both levels and runs `signoff` on each (fails until routing exists) |
| `python3 model/check_model.py` | the reference model's self checks |
| `python3 model/schedule.py` | the slot-by-slot schedule replay of the partition |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases/` |

Every result is rebuilt from committed files. A stage is redone when the content of its inputs
changes. `build/` is scratch. `make ci` took about 19 minutes on 15 cores at commit 1d01d42 (from a
fresh clone, with an empty HOME), most of it in the mutants check (982 s) and the partition's
placement.
