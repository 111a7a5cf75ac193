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

![Routed top level melodica_nr with its four partitions as blocks, the row buffers in the spine and the partitions' scan pins on the spine's edges, run top-finish-16](runs/melodica_nr_final.png)

The partition `stripe_denoiser` is **signed off** on the flow as it now stands: stripe-signoff-12,
`signoff run` with every check on stripe-finish-13, a rebuild of the partition from synthesis in an
empty build folder, ended in SIGNOFF PASS with 28 checks passed (setup +12.9 ps and hold +37.0 ps at
SS, hold +12.8 ps at FF), the figures of stripe-finish-12 and stripe-signoff-11 at every stage
([runs/top-signoff-twelfth.rst](runs/top-signoff-twelfth.rst)). Two builds of the partition are
bit-identical through the views, and its ECO runs two rounds ([runs/flow-repeat.rst](runs/flow-repeat.rst)).

The top `melodica_nr` is **not signed off**, for one open item: top-signoff-18, `signoff run` with
every check on top-finish-16 with stripe-signoff-12 in place, ended in SIGNOFF OPEN with 29 checks
passed and the mutants bar open (24 of 30 caught against 26, control 15 of 20). Setup and hold are
met in every mode at every corner (func setup +18.3 ps at SS, hold +16.1 ps at FF in shift and
capture), and routing, DRC, LVS, static drop and every other layout check pass
([runs/top-signoff-thirteenth.rst](runs/top-signoff-thirteenth.rst)). The six surviving mutants
change no output, or move a write response or a row start by one cycle inside what the interface
allows ([runs/mutants-second.rst](runs/mutants-second.rst)). Two bench checks on the partitions' and
row buffers' clock gates had caught two more (26 of 30), but they bind probes inside the design,
which sign-off's design check fails, so they were withdrawn
([runs/mutants-third.rst](runs/mutants-third.rst)). The own checks (flat timing, clock report, scan
shift, memory BIST and four-state simulations, SLVT share, idle power and the shift drop) pass on
top-finish-16. The scan pins stand on the spine's west and east edges rather than on the south
edge, a floorplan target listed as missed. The RTL was frozen at commit f8c2041, and the changes
since are listed below. The
[specification](doc/specification.rst), the [interface](doc/interface.rst), the
[partition's storage and schedule](doc/partition.rst), the [design review](doc/design_review.rst)
and the [integration notes](doc/integration.rst) are in `doc/`. The runs are recorded in
[runs/](runs/runs.rst).

## Targets and results

The [run table](runs/runs.rst) names the run and commit behind each figure. Both levels' layouts
(stripe-finish-13 and top-finish-16) are built from this commit's RTL and constraints. Sign-off figures are
from `signoff run` on the extracted layouts; the SS corner is 0.63 V and 100 C, with 5% derates and
the clock uncertainty.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Input throughput | 1 pixel a cycle | 1.0 | bench `+test=workload` | met |
| Output throughput | 1 pixel a cycle | 1.0 | bench `+test=workload` | met |
| Latency | at most 20 input-row times | 14.98 | bench `+test=workload` | met |
| Partition setup, func and mbist | slack at least 0 | +12.9 ps (SS), +233.6 ps (TT), +306.7 ps (FF); +9.0 ps (SS) on stripe-finish-10 in stripe-signoff-8 | stripe-signoff-12 | met |
| Partition hold, every mode | slack at least 0 | +37.0 ps (SS), +22.1 ps (TT), +12.8 ps (FF); +3.5 ps (FF) in stripe-signoff-8 | stripe-signoff-12 | met |
| Partition setup, shift and capture | slack at least 0 | +25.2 ps (SS) in both; +14.3 ps in stripe-signoff-8 | stripe-signoff-12 | met |
| Partition slew | 320 ps | no pin over | stripe-signoff-12 | met |
| Partition clock | slew 60 ps at TT, insertion 300 ps | 39.9 ps; port registers at 299.6 ps mean at SS (296.4 ps in stripe-signoff-8), port skew 25.6 ps | stripe-signoff-12 | met, the insertion by 0.4 ps |
| Top setup and hold, func and mbist | slack at least 0 | setup +18.3 ps (SS), +109.5 ps (TT), +153.1 ps (FF); hold +34.8 ps (SS), +27.8 ps (TT), +18.7 ps (FF), with 40 ps of clk-to-aclk pin skew in the uncertainty | top-signoff-17 | met |
| Top setup and hold, shift and capture | slack at least 0 | setup +60.5 ps (SS), +298.3 ps (TT), +431.6 ps (FF); hold +21.3 ps (SS), +20.7 ps (TT), +16.1 ps (FF) in both | top-signoff-17 | met |
| Top slew and clock | slew 320 ps; clock pin slew 60 ps at TT, port register skew | electrical passes at every corner; clock pins 36.7 ps; port skew at most 16.2 ps on clk, 8.1 ps on aclk, 49.9 ps on `phase0` | top-signoff-17 | met |
| Top die | from the partitions and the spine | 553.07 x 369.90 um, 79% used with the partitions as macros (design area 160,651 um2) | top-finish-16 | |
| Pin sides | pixels enter west and leave east; AXI4-Lite and test pins south | pixels west and east; AXI4-Lite, clocks, resets, `test_mode` and `scan_en` south; the 172 scan pins (86 chains) on the spine's west and east edges, because on the south edge their nets rose about 140 um on M7 over a lower partition, where no buffer can stand, and reached the spine at up to 533 ps against the 320 ps slew limit (the design review, entry 24) | `make LEVEL=melodica_nr check` | missed for the scan pins, listed in `signoff/pending` |
| Flat timing, both netlists and SPEF | slack at least 0; slew within each cell's limit | every mode meets setup and hold at SS and FF (func and mbist setup +13.0 ps, hold +37.0 ps at SS, hold +6.6 ps at FF; shift and capture setup +49.4 ps, hold +26.2 ps at SS, hold +12.8 ps at FF); capture times the `phase0` paths into the upper partitions' reset-bearing port registers (+327.0 ps into `u_stripe1`); no pin over its slew limit. Left out as the constraints cut or relax them: `rst_n` into another phase's registers in shift and capture, `scan_out` setup and the scan inputs (bounded at 3,772 ps) outside test, four clk periods for `scan_en` and the retimed scan enables in capture, and 960 endpoints that only an SRAM reaches in shift and capture (timed in func) | `make flat_timing` on stripe-finish-13 and top-finish-16 | met |
| Partition cells | about 26,000 (estimate) | 48,139 synthesized, 53,908 placed as sign-off counts them on stripe-finish-13 (53,599 counted by `make slvt` on stripe-finish-10) | stripe-signoff-12 | over the estimate, reported as is |
| Top cells | about 15,000 (estimate) | 15,415 synthesized, 22,690 placed, without the partitions | top-signoff-17 | over the estimate, reported as is |
| Whole design | about 119,000 placed cells | 238,322 cells counted by `make slvt` (four partitions and the top, physical cells included) | `make slvt` on stripe-finish-13 and top-finish-16 | over the estimate, reported as is |
| SRAM macros | 72 | 72 (4 x 17 + 4) | synthesis | met |
| Partition utilization | 54% | 58% of the core as the finishing stage reports it (design area 20,672 um2, die 269.46 x 135.81 um) | stripe-finish-13 | at the floorplan check's 4 points |
| Scan chains | at most 500 flops, within 5% | 20 x 455-456 a partition, 6 x 459-460 at the top | placement | met |
| Scan shift through every chain | every chain passes | 20 of 20 on the partition's final netlist; 86 of 86 on the top's with the partitions' | `flow/shift_sim.py` on stripe-finish-13 and top-finish-16 | met |
| Memory BIST of every macro on the final netlists | all 72 pass | 72 of 72 written and read in every word, MBIST_FAIL 0 | `flow/gate_sim.py mbist` on stripe-finish-13 and top-finish-16 | met |
| Memory BIST with injected faults | MBIST_FAIL names each faulty group | 0x76 as expected, on RTL and on the partition's final netlist | bench `+test=mbist_faults`, stripe-signoff-3 | met |
| Control outputs known after reset, four-state | none unknown | pass; scan_out bits, which the interface leaves unsampled outside test, stay unknown and are not judged | `flow/gate_sim.py unknown` on stripe-finish-13 and top-finish-16 | met |
| SLVT share | at most 28% of cells | 0% at both levels and over the whole design | `make slvt` on stripe-finish-13 and top-finish-16 | met |
| clk insertion | at most 600 ps | 544.8 ps; the partitions' clock pins stand at 277.5 to 286.6 ps, which is the trunk's time (behind their gates) against the specification's 300 ps share | `make clock_report` on stripe-finish-13 and top-finish-16 | met, the trunk by 13.4 ps |
| clk skew over every register | at most 100 ps | 88.9 ps (455.9 to 544.8 ps) | `make clock_report` on stripe-finish-13 and top-finish-16 | met |
| Shift phase spacing | one clk period, at least 843 ps edge to edge | 885.1 to 899.3 ps edge to edge | `make clock_report` (shift) on stripe-finish-13 and top-finish-16 | met |
| Partition static IR | 0.8% | 0.55% (3.83 mV) at 52.62 mW; 0.57% in stripe-signoff-8 | stripe-signoff-12 | met |
| Top static IR | 1.6% | 0.74% (5.15 mV); sign-off 1.6d states 238.9 mW for the workload at TT, each partition counted at the 52.62 mW of its own run | top-signoff-17 | met |
| Static IR on the shift workload | the same limits | partition 0.16% (1.09 mV) at 40.40 mW; top 0.44% (3.08 mV) at 233.05 mW | `make shift_ir` on stripe-finish-13 and top-finish-16 | met |
| Idle standard-cell power | at most 15% of full load | preview at 1080p30 12.58%, blanking 7.31% of the 104.43 mW full load, on the final netlists with TT extraction | `make idle_power` on stripe-signoff-12 and top-signoff-17 | met |
| Coverage | 90% of lines and branches | partition 100.0% of lines, 99.74% of branches; top bench 99.93% and 99.34% | stripe-signoff-12, top-signoff-17 | met |
| Mutants | 85%, and the control share | partition 28 of 30 (93.3%), control 16 of 20; top 24 of 30 (80%), control 15 of 20, the same survivors as before (3, 8, 13, 15, 20, 21) | stripe-signoff-12, top-signoff-17 | open at the top |
| Bench run time | all runs under 40 s, the sign-off tool's note | 36.0 s of RTL simulation for the twelve runs in sign-off's bench check at commit 5d8752b; 42.0 s in top-signoff-18 beside sign-off's other checks, 42.9 s in top-signoff-17 and 44.4 s in stripe-signoff-12 with other runs beside them | sign-off's bench check at commit 5d8752b, top-signoff-17 and -18, stripe-signoff-12 | met on a quiet machine, over under load |
| DRC, LVS | no marker, no short | 0 markers in sign-off's DRC and LVS pass at both levels; the top's DRC ran on 415 of 2072 windows; the ECO's own routing check finds 0 markers on top-eco-18 | stripe-signoff-12, top-signoff-17 | met |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS, 28 checks passed, on stripe-finish-13; top SIGNOFF OPEN on top-finish-16, 29 passed, mutants (24 of 30) open | stripe-signoff-12, top-signoff-18 | met at the partition, not met at the top |

Open items stand in `signoff/pending` with their figures. The storage of the partition closes with
its sixteen 256x64 macros only if a frame of height H is followed by (4 - H mod 4) mod 4 flush slots;
the row scheduler inserts them, which costs up to three row times at a frame change for heights that
are not a multiple of four (the partition's storage and schedule document derives it).

**RTL freeze.** The RTL is frozen at commit f8c2041. The last changes that runs called for were
the output queue's count ahead of `m_axis_tready` (commit d2c6856, from a -133.7 ps path at the
top's global route) and the assertions armed after a reset (commits 6e90d5d and f8c2041, from the
sign-off gate-level runs), which synthesis drops. From here an RTL change needs a reason from a
report, a review finding or a failing test, named in its commit. The one since, commit 0570c5b,
arms those checks at the fifth reset edge in a row, because the gate-level run of top-signoff-3 from
one random start stopped on a check armed by a one-edge reset at power-up; synthesis drops it too.
Commit 7e391db mends two faults that two bench runs of commit 4da5e47 show: the row scheduler now
ends a drain only at a newer frame's first row slot, so a frame whose last rows wait behind an
output stall past the 4,000-cycle count still leaves whole (`+test=backpressure`), and the register
block answers SLVERR to a CTRL or WEIGHT_ADDR write whose response rises at or after the first clk
edge that samples `rst_n` low (`+test=resets`).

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
| `make views` | the top's LEF and a func-mode Liberty view for each corner from its final database, for chip integration |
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

Every result is rebuilt from committed files. Every change made on a routed database (the clock
trim, the repair rounds, hold repair in shift and capture, the reset taps, the routing and DRC checks) is a step of
the `eco` stage, and no ECO script or patch stands outside the build. A stage is redone when the content of its inputs
changes, and the top's stages rebuild the partition's first, since the top reads its views.
`build/` is scratch. `.ci/run` (`make ci`, mutants and coverage included) passed in 19 minutes on
15 cores at commit 40f7fad, from a fresh clone with an empty HOME and nothing else running, and in
22 minutes 10 seconds at commit 0993a4c beside the top's ECO on eight threads; the top's mutants
check stays open there at 24 of 30, which the pending list holds. Two builds of the partition from one commit are bit-identical up to the dates inside the
GDS and SPEF ([runs/flow-repeat.rst](runs/flow-repeat.rst)); the top has not yet been built twice.
