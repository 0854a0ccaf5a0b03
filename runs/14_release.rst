Runs 23 to 26: release 1.0
==========================

Runs 23 to 26 are one ``make signoff SIGNOFF_ARGS=--release`` in a fresh
clone of commit ``e9fb6ef``, with an empty build folder:
both revisions from synthesis (the narrow from the base's netlists) to GDS,
the sign-off command with the release bars on each level (base cluster 23,
base top 24, narrow cluster 25, narrow top 26), then the own checks of both
revisions and the pin comparison. The command exited 0 after 1 h 32 min of
wall time (8 layout threads, 12 sign-off jobs, peak 10.6 GB).

The only change from commit ``08d9ab3`` (runs 19 to 22) that reaches the
build is the default thread count of the layout stages, which is now the 8
that the recorded runs used. The final DEF, netlist and SPEF files of all
four levels came out byte-identical to those of runs 19 to 22; the GDS files
differ only in the write time in their header. Every figure below therefore
equals the one recorded for runs 19 to 22, and each run's ``record`` check
compared its figures with ``runs/signoff.csv`` and passed.

Verdicts
--------

Excerpt of the sign-off output (the last lines of each run)::

   signoff 1.6d: gjk_cluster (block, asap7)
   PASS  slack        36 of 36 items passed, 106 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... die_area_um2=17210 core_area_um2=16498 cell_area_um2=5551.5 power_mw=27.893
            period_ns=1.25 setup_slack_ns=0.046964 hold_slack_ns=0.008024 ...
   SIGNOFF PASS gjk_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: gjk_top (block, asap7)
   PASS  slack        39 of 39 items passed, 288 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... die_area_um2=1.8356e+05 cell_area_um2=3204.6 power_mw=232.25 period_ns=1.25
            setup_slack_ns=0.22545 hold_slack_ns=0.009092 exceptions=12 excepted_endpoints=252 ...
   SIGNOFF PASS gjk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff 1.6d: gjk_cluster-narrow (block, asap7)
   PASS  frozen       2 of 2 items passed, 77 s
   PASS  slack        36 of 36 items passed, 107 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... die_area_um2=16155 core_area_um2=15466 cell_area_um2=5579 power_mw=27.89
            period_ns=1.25 setup_slack_ns=0.048093 hold_slack_ns=0.00804 ...
   SIGNOFF PASS gjk_cluster-narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff 1.6d: gjk_top-narrow (block, asap7)
   PASS  frozen       2 of 2 items passed, 85 s
   PASS  slack        39 of 39 items passed, 276 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... die_area_um2=1.7433e+05 cell_area_um2=3139.9 power_mw=232.14 period_ns=1.25
            setup_slack_ns=0.16912 hold_slack_ns=0.003669 exceptions=12 excepted_endpoints=252 ...
   SIGNOFF PASS gjk_top-narrow: 31 passed; not applicable: antenna, rebuilt, faults

Own checks and pin comparison
-----------------------------

Excerpt of the same command's output::

   flat_timing: SS func setup WNS 38.8 ps, TNS 0.0 ps, 0 failing endpoints      (base)
   flat_timing: FF func hold WNS 8.3 ps, TNS 0.0 ps, 0 failing endpoints        (base)
   clock_insertion: insertion 490.1 ps (limit 595), skew 65.8 ps (limit 100)    (base)
   flat_timing: SS func setup WNS 37.5 ps, TNS 0.0 ps, 0 failing endpoints      (narrow)
   clock_insertion: insertion 507.7 ps (limit 595), skew 54.1 ps (limit 100)    (narrow)
   clock_insertion: design target missed: top trunk 312.8 ps to the cluster clock pins
                    (target 300), spread 31.5 ps (target 25)                    (narrow)
   vt_share: PASS
   check_channels: PASS
   scan_shift: PASS 18 chains
   reset_x: PASS, no unknown control output after reset (1 results, 7 ring bytes)
   compare_pins: PASS

Every own check of both revisions passed (flat timing in both modes at SS
and FF, clock insertion and skew, channels, Vt share, scan shift of both
levels, four-state reset). The trunk design targets (300 ps, 25 ps spread)
are missed in both revisions, as in runs 19 to 22; they are not limits.

Surviving mutants
-----------------

The release mutant draw left the same survivors as runs 19 to 22: one in
each cluster run and two in each top run, within the bars. No test yet
catches them; the reasons below are argued from the RTL, not proved.

* Cluster, survivor 17: a thread's ``done_a`` is set instead of cleared when
  it takes a query. With one lane the scans of a thread run in order, hull A
  first, so ``done_a`` is set again by A's own result before B's ends, and the
  next iterations clear it at each step. The mutant looks equivalent at
  ``LANES`` = 1.
* Top, survivor 25: the Johnson unit's round-robin pointer comes out of reset
  at thread 1 instead of 0. It changes a pick only when two threads, one of
  them thread 0, wait in the same cycle for the first pick after reset, which
  with one lane needs a malformed query to arrive in the cycle another
  thread's scans end. It then shifts one result by some cycles; the interface
  leaves the order and latency of results free, so a bench written from it
  has nothing to compare.
* Top, survivor 30: bit 9 of the Johnson unit's simplex head coordinate
  (``head_y``) toggles in every cycle in which the register holds instead of
  loading. The head is read by one instruction of each step, the second,
  which the scoreboard holds until the load. As far as the RTL shows, that
  read falls in the cycle after the load, before any toggle; a read after an
  even number of held cycles would also see the right value.
