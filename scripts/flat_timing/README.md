# Flat timing across the hierarchy

Sign-off times each level on its own, and the top sees every slice through
the slice's Liberty view. This check times the routed block flat in
OpenSTA (`sta`): the top's netlist with the slice's netlist linked under
`u_slice0` to `u_slice3`, the top's SPEF, and the slice's SPEF read once for
each copy with `read_spef -path`. It shows what neither level sees alone,
such as hold between a top register and a slice register on the same tree,
and the insertion delay of `core_clk` across both levels.

## Running

    make -C scripts/flat_timing check
    make -C scripts/flat_timing fault

`check` starts four `sta` sessions at once, one for each mode (`func`,
`shift`) and corner (`slow` with the SS Liberty, `fast` with FF). Each
session reads the flow's Liberty files for its corner, with LVT, RVT and SLVT
taken from the platform's configuration, and both SRAM views. It then sets
`::clock_tree_built` and sources `constraints/skive_vrf_MODE.sdc`, so that
the clocks are propagated. The results of `make -C flow slice-final` and
`top-final` are read by default. Other files are named on the command line:

| variable | default |
|---|---|
| `SLICE_NETLIST`, `SLICE_SPEF` | `build/flow/vrf_slice/results/asap7/vrf_slice/base/6_final.v`, `6_final.spef` |
| `TOP_NETLIST`, `TOP_SPEF` | `build/flow/skive_vrf/results/asap7/skive_vrf/base/6_final.v`, `6_final.spef` |
| `OUT` | `build/flat_timing` |
| `EXTRA_SDC` | none; sourced after the mode's SDC |
| `TIME_LIMIT` | 3600 s for each session |

Each session writes its log, the worst setup and hold paths (`setup.rpt`,
`hold.rpt`), the annotation and `check_setup` reports and its figures into
`OUT/MODE-CORNER/`. The functional sessions add `clock.rpt`, and the slow one
adds `loop_setup.rpt`. `OUT/summary.txt` collects the figures of every session
that got as far as measuring them.

## Figures

Every line of `summary.txt` is a key and a value. Times are in ns.

| key | meaning |
|---|---|
| `setup_slack_MODE_CORNER_ns` | worst setup slack over every path group, the `set_max_delay` bounds and clock gates included |
| `hold_slack_MODE_CORNER_ns` | worst hold slack, likewise |
| `scan_en_endpoints_CORNER` | endpoints that `scan_en` reaches in `shift`: the `SE` pins of the `core_clk` scan flops and the clock gates of both levels |
| `scan_ring_en_endpoints_CORNER` | endpoints that `scan_ring_en` reaches in `shift`: the `SE` pins of the `ring_clk` scan flops of both levels |
| `ENABLE_setup_slack_CORNER_ns`, `ENABLE_hold_slack_CORNER_ns` | worst setup and hold slack of the paths from `scan_en` or `scan_ring_en` (`ENABLE`) in `shift` |
| `loop_setup_slack_slow_ns` | worst setup slack at `slow` in `func` of the paths that start and end at registers of `u_issue0`, `u_issue1`, `u_age`, `u_tags` or `u_select` |
| `core_clk_insertion_STAT_CORNER_ns` | minimum, mean or maximum (`STAT`) insertion delay of `core_clk` at the flip-flops of both levels, in `func` |
| `core_clk_skew_CORNER_ns` | the maximum less the minimum of those |
| `core_clk_registers_CORNER` | the number of those flip-flops |
| `core_clk_top_...`, `core_clk_slice_...` | the same figures for the top's flip-flops and for those of the four slices |
| `core_clk_macro_...` | the same figures for the clock pins of the 36 SRAMs, which are not counted above |
| `spef_drivers_MODE_CORNER` | drivers in the linked netlist |
| `spef_unloaded_drivers_MODE_CORNER` | drivers without loads, which need no parasitics |
| `spef_annotated_pct_MODE_CORNER` | the share of the other drivers that the SPEF files annotate to every load |

A register's insertion delay is the mean of its early and late arrival of the
rising edge, so that the on-chip variation derates do not count as skew.

## When it fails

`make check` exits non-zero, with a `flat_timing: FAIL` line that names the
session and the cause, on any of these:

* negative setup or hold slack, in any mode at any corner, and in the shift
  mode on the paths from `scan_en` and from `scan_ring_en`
* a shift session in which either enable reaches no endpoint
* a missing netlist, SPEF or Liberty file, or a corner's Liberty set that
  lacks one of the five LVT, RVT and SLVT groups
* a link that fails, or `vrf_slice` instances other than the four slices
* a loaded driver that the SPEF files leave unannotated, fully or in part
* a clock that is not propagated, or an SDC whose `at_mean_arrival` found no
  registers
* `check_setup` warnings, such as unconstrained endpoints
* an error in `sta`, or a session over the time limit

The specification's 100 ps margin on the select loop is reported, not judged.

## Fault case

`make fault` runs the same four sessions with
`tests/cases/flat_timing/core_clk_uncertainty.sdc` sourced last, which raises
the setup uncertainty of `core_clk` from 35 ps to 600 ps. The target passes
only if the check fails, with setup slack in the functional mode at the slow
corner among the reasons. It then runs them again with
`tests/cases/flat_timing/scan_en_late.sdc`, which gives both scan enables
9.9 ns of the 10 ns shift period, and passes only if the shift mode fails at
the slow corner on the setup slack of the paths from each of them.

## Differences from sign-off

The session adds two constraints of the slice's own SDC, because the top's
SDC does not name the inside of a slice. These are the doubled derate on the
bank macros (`fakeregfile_128x64`) and the bound on the collision bit's
crossing from `core_clk` into the ring node's synchronizer. Without the bound,
`sta` times that crossing against a common period of the two clocks, which it
cannot find.

In the shift mode both enables are free, as in sign-off, so every clock gate
passes its clock edges. The kit's clock gate (`ICGx1`) passes no rising edge
in OpenSTA while a constant holds its `SE` or `ENA` at 1, which would leave
its registers untimed, and no mode sets such a constant.

`at_mean_arrival` from `/opt/signoff/sdc.tcl` sets the port budgets from the
mean clock arrival over every register of the session. Flat, that includes
the slices' flip-flops and the SRAMs, which sign-off's run of the top does not
count. Port paths can therefore differ from sign-off's by the difference of
the two means.
