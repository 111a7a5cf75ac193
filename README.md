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

![Placed top level melodica_nr with its four partitions and the row buffers in the spine, run top-place-5](runs/melodica_nr_place.png)

The design is **not signed off**, and the RTL is not frozen. The partition has a clock tree and is
globally routed with no overflow; its detailed routing had not ended when these figures were
written, so no GDS and no full `signoff` run of either level exist yet. The top has a clock tree on
the partition's clock-tree views, and its first global route overflowed beside the clock port. The
[specification](doc/specification.rst), the [interface](doc/interface.rst), the
[partition's storage and schedule](doc/partition.rst), the [design review](doc/design_review.rst)
and the [integration notes](doc/integration.rst) are in `doc/`. The runs are recorded in
[runs/](runs/runs.rst).

## Targets and results

The [run table](runs/runs.rst) names the run and commit behind each figure. Flow timing is at the
SS corner (0.63 V, 100 C) with 5% derates and uncertainty, and from the clock tree on with
propagated clocks and the FF corner beside it; no figure below comes from extracted parasitics.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Input throughput | 1 pixel a cycle | 1.0 | bench `+test=workload` | met |
| Output throughput | 1 pixel a cycle | 1.0 | bench `+test=workload` | met |
| Latency | at most 20 input-row times | 14.98 | bench `+test=workload` | met |
| Partition setup and hold in the flow | slack at least 0 | after global route -0.8 ps setup (SS), +21.1 ps (SS) and +8.9 ps (FF) hold | stripe-grt-1 | nearly met, not extracted |
| Top setup at placement, own paths | within about 5% of 0.943 ns (-47 ps) | -48.1 ps, TNS -332.1 ps, on `u_row_splitter.lane4` into `in_data`; the `s_axis_tready` path is gone | top-place-5, `flow/top_paths.tcl` | 1.1 ps over the aim |
| Top setup and hold in the flow | slack at least 0 | after the tree -585.6 ps setup on paths into the partitions' scan_in, -13,591.8 ps on paths into their unbuffered scan_en; hold +26.4 ps (SS), +10.0 ps (FF) | top-cts-1 | open |
| Setup and hold, every mode, SS and FF, extracted | slack at least 0 | not run | | open |
| Partition cells | about 26,000 (estimate) | 48,294 synthesized, no clock gates inferred; 39,219 with them | stripe-place-13 | over the estimate, reported as is |
| Top cells | about 15,000 (estimate) | 15,422 synthesized | top-place-5 | |
| SRAM macros | 72 | 72 (4 x 17 + 4) | synthesis | met |
| Partition utilization | 54% | 56% placed | stripe-place-13 | within the floorplan check's 4 points |
| Scan chains | at most 500 flops, within 5% | 20 x 455-456 a partition, 6 x 459-460 at the top | stripe-place-13, top-place-5 | met |
| SLVT share | at most 28% of cells | 0% | `make slvt` on the placed netlists | met |
| clk insertion | at most 600 ps | partition's own 310.8 to 372.4 ps; top's registers 631 to 752 ps, partitions' about 648 to 745 ps (pin plus the partition's own spread) | stripe-cts-1, top-cts-1 | open |
| clk skew over every register | at most 100 ps | about 120 ps (631 to 752 ps) from the trees' figures; the flat clock report has not run on final views | top-cts-1 | open |
| Static IR, both workloads | 3% at 1.25 x power | not run | | open |
| Idle standard-cell power | at most 15% of full load | preview at 1080p30 11.73%, blanking 6.41% of 100.88 mW, on both levels' clock-tree netlists with wires estimated from placement, after the flush-slot fix (46.9% and 45.9% before it) | `make idle_power` on stripe-cts-2 and top-cts-1 | met before routing |
| Scan shift through every chain | every chain passes | 20 of 20 and 86 of 86 on the clock-tree and global-route netlists | `make shift` development runs | met before routing |
| Memory BIST of every macro on the netlist | all 72 pass | 72 of 72 on the clock-tree netlists | `make mbist_sim` development run | met before routing |
| Coverage | 90% of lines and branches | 99.65% of lines and 99.02% of branches (sign-off's check); 98.42% and 98.56% (`make coverage`) | sign-off coverage check | met |
| Mutants | 26 of 30, and 14 of 20 in control | 24 of 30, 15 of 20 | sign-off mutants check | open |
| Bench run time | all runs under 40 s | 46.4 s | sign-off bench check | open |
| Sign-off | SIGNOFF PASS at both levels | not run at either level | | open |

Open items stand in `signoff/pending` with their figures. The storage of the partition closes with
its sixteen 256x64 macros only if a frame of height H is followed by (4 - H mod 4) mod 4 flush slots;
the row scheduler inserts them, which costs up to three row times at a frame change for heights that
are not a multiple of four (the partition's storage and schedule document derives it).

Synthesis infers no clock gates: at either level the inferred gates' branches could not be brought
within the skew limit (runs/stripe-cts-gating.rst), so enables stay as multiplexers, and clock gates
stand only behind the clock gate wrapper. `HIDDEN_CHANNELS` stays at 8: when the partition still
inferred gates, 6 gave 39,020 cells against 39,291 at 8, 0.7% fewer, because both use 11 x ceil(H /
4) = 22 multiply lanes; 9 and 10 need 33. The count over the estimate lies in the schedule's and the
engine's pipeline registers and, since then, the enable multiplexers, not in the network's width.

## Building

You need the tools installed on the build machine: Yosys with `read_slang`, OpenROAD, Verilator
5, Icarus Verilog, Python 3 with numpy, GNU make, ImageMagick, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME` (default `/opt/orfs/flow`), and the `signoff` command, which
is the project's sign-off tool.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, also run by `.ci/run` (the test command) |
| `make bench` | the top-level bench, every run, in Verilator |
| `make coverage` | line and branch coverage over every bench run, failing below 90% |
| `make LEVEL=stripe_denoiser place` | synthesis, floorplan, power grid, scan and placement of the partition |
| `make LEVEL=... cts grt route eco finish gds` | clock tree, global route, detailed route, the routed-design change, fill and extraction, and GDS of a level, one stage a target |
| `make LEVEL=stripe_denoiser abstract` | the partition's LEF and a Liberty view for each corner from its final database, for the top |
| `make LEVEL=melodica_nr place` | the top through placement, on the partition's views |
| `make LEVEL=... check` | the floorplan and scan check of a placed level |
| `make LEVEL=... shift` | the scan shift simulation through every chain of a level's final netlist |
| `make mbist_sim`, `make xsim` | memory BIST of all 72 macros, and the four-state run after reset, on the final netlists |
| `make clock_report`, `make flat_timing` | clk insertion and skew over every register of both levels, and flat timing of every mode at SS and FF, from the final views |
| `make slvt`, `make idle_power`, `make shift_ir` | the SLVT share, idle power against full load, and power and IR drop on the shift session |
| `make bump_sources` | the top's bump sources in its sign-off configuration, from its power grid |
| `make LEVEL=... picture` | the layout picture in `runs/` |
| `make LEVEL=melodica_nr top_paths` | the top's own paths at placement, without the partitions' views |
| `make signoff` | rebuilds both levels to GDS, runs `signoff` on each and every check above |
| `python3 model/check_model.py` | the reference model's self checks |
| `python3 model/schedule.py` | the slot-by-slot schedule replay of the partition |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases/` |

Every result is rebuilt from committed files. A stage is redone when the content of its inputs
changes, and the top's stages rebuild the partition's first, since the top reads its views.
`build/` is scratch. `make ci` took about 19 minutes on 15 cores at commit 1d01d42 (from a fresh
clone, with an empty HOME); the mutants check (26 to 28 minutes alone on the current bench) and the
coverage check now make it longer.
